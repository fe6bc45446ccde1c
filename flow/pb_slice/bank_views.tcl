# Bank views for the slice

# Read the arguments
set database $::env(BANK_VIEW_DB)
set view $::env(BANK_VIEW)
set output $::env(BANK_VIEW_OUT)
set platform $::env(FLOW_HOME)/platforms/asap7
puts "bank views: $view from $database"
read_db $database

# Write the abstract, with every layer the bank uses blocked outside its pins
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $output
  puts "bank views: wrote $output"
  exit
}

# Read the cell and memory libraries of this corner alone
set corners {slow SS typical TT fast FF}
if {![dict exists $corners $view]} {
  error "bank views: unknown view $view"
}
source [file join [file dirname [info script]] libraries.tcl]
slice_read_cells [dict get $corners $view]
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# Read the bank's constraints without their driving cells, which the view would add into every arc
set source [open $::env(BANK_VIEW_SDC)]
set lines [split [read $source] "\n"]
close $source
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
set sdc [file rootname $output].sdc
set copy [open $sdc w]
puts $copy [join $kept "\n"]
close $copy
puts "bank views: [expr {[llength $lines] - [llength $kept]}] driving-cell lines left out"

# Time the clocks through the tree once it is built, from the clock tree stage on
set stage [lindex [regexp -inline {^([0-9])_} [file tail $database]] 1]
if {$stage ne "" && $stage >= 4} {
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
} else {
  read_sdc $sdc
}

# Extract a routed bank, estimate the wires of a placed one, and write the view
if {$stage ne "" && $stage >= 5} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
}
report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name pb_bank_$view -cell_name pb_bank $output
puts "bank views: wrote $output"
