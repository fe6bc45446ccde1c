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

  # Hand the extraction to the timer, which otherwise times the view without wires
  set spef [file rootname $output].spef
  write_spef $spef
  read_spef $spef
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
}
report_worst_slack -max
report_worst_slack -min

# Mean clock arrival at the registers behind the data ports, which the slice's tree balances the
# bank's clock pins against. The view's clock tree paths span every register and would skew it.
set data_inputs [get_ports -filter "direction == input" {up_in_* dn_in_* cfg_in_* scan_in*}]
set port_cells [concat [get_fanout -from $data_inputs -endpoints_only -only_cells] \
  [get_fanin -to [all_outputs] -startpoints_only -only_cells]]
set insertion [open [file rootname $output].insertion w]
foreach clock {clk cfg_clk} {
  set on_clock [dict create]
  foreach cell [all_registers -clock $clock -edge_triggered] {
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
    error "bank views: no $clock port registers"
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts $insertion [format "%s %.1f %d" $clock $mean [llength $arrivals]]
  set port_insertion($clock) $mean
  puts [format "bank views: %s port registers, %d clock pins at a mean of %.1f ps" $clock [llength $arrivals] $mean]
}
close $insertion

write_timing_model -library_name pb_bank_$view -cell_name pb_bank $output

# Give the view's clock tree paths the port registers' mean insertion (see the sourced file)
source [file join [file dirname [info script]] clock_tree_paths.tcl]
view_set_insertion $output [array get port_insertion]
puts "bank views: wrote $output"
