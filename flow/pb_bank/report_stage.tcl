# Bank report at one stage and corner

# Read the corner's libraries and the stage's database
set platform $::env(FLOW_HOME)/platforms/asap7
set database $::env(BANK_REPORT_DB)
set corner $::env(BANK_REPORT_CORNER)
set corners {slow SS typical TT fast FF}
if {![dict exists $corners $corner]} {
  error "report: unknown corner $corner"
}
source [file join [file dirname [info script]] .. pb_slice libraries.tcl]
slice_read_cells [dict get $corners $corner]
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $database
set stage [lindex [regexp -inline {^([0-9])_} [file tail $database]] 1]
puts "report: stage $stage from $database, $corner corner"

# Extract a routed bank, route a globally routed one again for its estimate, and estimate the wires
# of an earlier one, clock wires on M5
source $platform/setRC.tcl
set name [file tail $database]
if {[regexp {^(5_2|5_3|5_route|6_)} $name]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules

  # Hand the extraction to the timer, which otherwise reports without wires
  set spef $::env(BANK_REPORT_SPEF)
  write_spef $spef
  read_spef $spef
} elseif {[string match 5_1* $name]} {
  set_routing_layers -signal M2-M6 -clock M2-M6
  set_global_routing_layer_adjustment M2-M6 0.25
  global_route
  estimate_parasitics -global_routing
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# Read the functional constraints once the wires are known, so that the port budgets count from the
# tree as built
if {$stage >= 4} {
  set ::clock_tree_built 1
}
read_sdc $::env(BANK_SDC)
if {$stage >= 4} {
  set_propagated_clock [all_clocks]
}

# Count cells without fill, decap and taps
set cells 0
set hold 0
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
  incr cells
  if {[string match hold* [$inst getName]]} { incr hold }
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
puts "report: $cells cells, [format %.1f $area] um2, $hold hold buffers"

# Slack, skew and limits
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
report_clock_skew
report_check_types -max_slew -max_capacitance -violators
