# Hand-off views from a level's final database, run by laypnr: the slice's abstract, either level's
# netlist, or the slice's timing view, SPEF and clock insertion at one corner. The bank's abstract and
# timing views come from flow/pb_slice/bank_views.tcl, as the slice's layout took them.

proc fail {message} {
  puts "handoff views: FAIL, $message"
  exit 1
}
foreach name {HANDOFF_DB HANDOFF_LEVEL HANDOFF_VIEW HANDOFF_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set database $::env(HANDOFF_DB)
set level $::env(HANDOFF_LEVEL)
set view $::env(HANDOFF_VIEW)
set output $::env(HANDOFF_OUT)
set platform $::env(FLOW_HOME)/platforms/asap7
source [file join [file dirname [info script]] .. flow pb_slice libraries.tcl]
puts "handoff views: $level $view from $database"
read_db $database
set block [ord::get_db_block]
if {[$block getName] ne $level} {
  fail "$database holds [$block getName], not $level"
}

# The abstract, with every layer the level uses blocked outside its pins, as the bank's
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $output
  puts "handoff views: wrote $output"
  exit
}

# The netlist with its scan chains, without the cells that have no function (taps, fill and decaps):
# those are the masters that neither the cell libraries nor the memories and banks give a timing view
if {$view eq "netlist"} {
  slice_read_cells SS
  foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
  }
  if {$level eq "pb_slice"} {
    read_liberty $::env(HANDOFF_BANK_LIB)
  }
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      if {[$master isBlock] || [llength [get_lib_cells -quiet */$name]]} continue
      lappend physical $name
    }
  }
  puts "handoff views: [llength $physical] masters left out as physical only, [join [lsort $physical] {, }]"
  write_verilog -remove_cells $physical $output
  puts "handoff views: wrote $output"
  exit
}

# The timing view of one corner, which only the slice takes here
set corners {slow SS typical TT fast FF}
if {![dict exists $corners $view]} {
  fail "unknown view $view"
}
if {$level ne "pb_slice"} {
  fail "the $level timing views come from flow/pb_slice/bank_views.tcl"
}
slice_read_cells [dict get $corners $view]
read_liberty $::env(HANDOFF_BANK_LIB)

# Read the slice's constraints without their driving cells, which the view would add into every arc
set source [open $::env(HANDOFF_SDC)]
set lines [split [read $source] "\n"]
close $source
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
set sdc $::env(HANDOFF_SCRATCH)/${level}_$view.sdc
set copy [open $sdc w]
puts $copy [join $kept "\n"]
close $copy
puts "handoff views: [expr {[llength $lines] - [llength $kept]}] driving-cell lines left out"
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Extract the routed slice and hand the extraction to the timer: laypnr times an extraction only once
# write_spef and read_spef bring it back (LPN-0014)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(HANDOFF_SPEF)
read_spef $::env(HANDOFF_SPEF)
report_worst_slack -max
report_worst_slack -min

# Mean clock arrival at the top registers behind the data ports, as the bank's insertion file gives it
set data_inputs [get_ports -filter "direction == input" {wr_* qm_* sch_* cfg_in_* scan_in*}]
set port_cells [concat [get_fanout -from $data_inputs -endpoints_only -only_cells] \
  [get_fanin -to [all_outputs] -startpoints_only -only_cells]]
set insertion [open $::env(HANDOFF_INSERTION) w]
foreach clock {clk cfg_clk} {
  set on_clock [dict create]
  foreach cell [get_cells -filter "ref_name != pb_bank" [all_registers -clock $clock -edge_triggered]] {
    dict set on_clock [get_full_name $cell] 1
  }
  set arrivals {}
  foreach cell $port_cells {
    if {![dict exists $on_clock [get_full_name $cell]]} continue
    foreach pin [get_pins -of_objects $cell -filter "is_clock"] {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  if {[llength $arrivals] == 0} {
    fail "no $clock port registers"
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts $insertion [format "%s %.1f %d" $clock $mean [llength $arrivals]]
  set port_insertion($clock) $mean
  puts [format "handoff views: %s port registers, %d clock pins at a mean of %.1f ps" $clock [llength $arrivals] $mean]
}
close $insertion

write_timing_model -library_name ${level}_$view -cell_name $level $output

# Give the view's clock tree paths the port registers' mean insertion, as the bank's views have
source [file join [file dirname [info script]] .. flow pb_slice clock_tree_paths.tcl]
view_set_insertion $output [array get port_insertion]
puts "handoff views: wrote $output"
