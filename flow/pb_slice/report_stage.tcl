# Slice stage report

# Read a stage of the slice at both corners
set results $::env(SLICE_RESULTS)
set stage $::env(SLICE_STAGE)
source [file join [file dirname [info script]] libraries.tcl]
define_corners slow fast
foreach corner {slow fast} code {SS FF} {
  slice_read_cells $code -corner $corner
  read_liberty -corner $corner $::env(SLICE_BANK_VIEWS)/pb_bank_$corner.lib
}
read_db $results/$stage.odb
read_sdc $results/$stage.sdc
if {[regexp {^(4_|5_|6_)} $stage]} {
  set_propagated_clock [all_clocks]
}
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
puts "report: $stage"

# Estimate the wires from the global routes, or read the router's extraction once it exists
set spef $results/$stage.spef
if {[file readable $spef]} {
  read_spef $spef
  puts "report: parasitics from $spef"
} elseif {[regexp {^(5_|6_)} $stage]} {
  estimate_parasitics -global_routing
  puts "report: parasitics from the global routes"
} else {
  estimate_parasitics -placement
  puts "report: parasitics from the placement"
}

# Count cells and area
set block [ord::get_db_block]
set counts [dict create banks 0 cells 0 physical 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict incr counts banks
  } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    dict incr counts physical
  } else {
    dict incr counts cells
  }
}
puts "report: [dict get $counts cells] cells, [dict get $counts banks] banks, [dict get $counts physical] tap and fill cells"
report_design_area

# Timing at each corner
foreach corner {slow fast} {
  puts [format "report: %s setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f ps" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}

# Hold at the bank bus inputs, which carry the bank's minimum budgets
foreach corner {slow fast} {
  foreach pattern {up_in_* dn_in_*} {
    set path [find_timing_paths -path_delay min -to [get_pins u_bank_*/$pattern] -corner $corner]
    puts [format "report: %s hold at the bank pins %s, worst %.1f ps at %s" $corner $pattern \
      [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  }
}
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
report_checks -path_delay max -fields {fanout capacitance slew}
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Clock trees: skew, and arrival at the port registers and at the bank clock pins
report_clock_skew
foreach corner {slow fast} {
  report_clock_latency -corner $corner
}
set data_inputs [get_ports -filter "direction == input" {wr_* qm_* sch_* cfg_in_*}]
set port_cells [concat [get_fanout -from $data_inputs -endpoints_only -only_cells] \
  [get_fanin -to [all_outputs] -startpoints_only -only_cells]]
foreach clock {clk cfg_clk} {
  set registers [get_cells -filter "ref_name != pb_bank" [all_registers -clock $clock -edge_triggered]]
  set on_clock [dict create]
  foreach cell $registers {
    dict set on_clock [get_full_name $cell] 1
  }
  set at_ports [lsearch -all -inline -exact -not [lmap cell $port_cells {
    expr {[dict exists $on_clock [get_full_name $cell]] ? $cell : ""}
  }] ""]
  foreach group {top port} cells [list $registers $at_ports] {
    if {[llength $cells] == 0} continue
    set arrivals [lsort -real [lmap pin [get_pins -of_objects $cells -filter "is_clock"] {
      get_property $pin arrival_max_rise
    }]]
    puts [format "report: %s %s registers, %d clock pins at %.1f to %.1f ps (mean %.1f, spread %.1f)" $clock $group \
      [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] \
      [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
  }
  set banks [lmap pin [get_pins u_bank_*/$clock] { format %.1f [get_property $pin arrival_max_rise] }]
  puts "report: $clock bank pins at [join $banks {, }] ps"
}

# Write the stage for pictures and checks
write_def $::env(SLICE_DEF)
