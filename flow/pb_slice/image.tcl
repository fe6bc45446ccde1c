# Slice placement picture

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(SLICE_BANK_VIEWS)/pb_bank.lef
read_def $::env(SLICE_DEF)

# Hide the supply mesh, which would cover the cells, and draw the whole slice and then the strip
set hidden {}
foreach option {Nets/Power Nets/Ground} {
  lappend hidden -display_option [list $option false]
}
set image [file rootname $::env(SLICE_IMAGE)]
save_image -width 1400 {*}$hidden $image.png
source [file join [file dirname [info script]] banks.tcl]
set block [ord::get_db_block]
set die [$block getDieArea]
set strip_top [expr {[lindex [slice_bank_box [dict get [slice_banks $block] 0]] 1] + 10}]
save_image -width 2400 -area [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
  [ord::dbu_to_microns [$die xMax]] $strip_top] {*}$hidden ${image}_strip.png
puts "image: wrote $image.png and ${image}_strip.png"
