# Slice placement report

# Read the placed slice at the slow corner
set results $::env(SLICE_RESULTS)
set platform $::env(FLOW_HOME)/platforms/asap7
read_db $results/3_place.odb
source [file join [file dirname [info script]] libraries.tcl]
slice_read_cells SS
read_liberty $::env(SLICE_BANK_VIEWS)/pb_bank_slow.lib
read_sdc $::env(SLICE_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

# Outline and channels
source [file join [file dirname [info script]] banks.tcl]
set block [ord::get_db_block]
set banks [slice_banks $block]
slice_channels $block $banks
set strip_top [lindex [slice_bank_box [dict get $banks 0]] 1]

# Count the top's cells apart from the banks, and their area in the strip and above it
set counts [dict create logic 0 registers 0 taps 0 banks 0 above 0]
set area [dict create strip 0.0 above 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {$name eq "pb_bank"} {
    dict incr counts banks
    continue
  }
  if {[string match TAPCELL* $name]} {
    dict incr counts taps
  } else {
    dict incr counts logic
    if {[regexp {^(SDF|DFF|ASYNC_DFF)} $name]} { dict incr counts registers }
  }
  set where [expr {[ord::dbu_to_microns [lindex [$inst getLocation] 1]] < $strip_top ? "strip" : "above"}]
  if {$where eq "above"} { dict incr counts above }
  dict set area $where [expr {[dict get $area $where] + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
puts "report: [dict get $counts logic] logic cells ([dict get $counts registers] registers) and [dict get $counts taps] taps beside [dict get $counts banks] banks"
puts "report: [dict get $counts above] cells in the channels and above the top banks"

# Utilization of the rows in the strip and of those between and above the banks, taps included
set rows [dict create strip 0.0 above 0.0]
foreach row [$block getRows] {
  set box [$row getBBox]
  set where [expr {[ord::dbu_to_microns [$box yMin]] < $strip_top ? "strip" : "above"}]
  dict set rows $where [expr {[dict get $rows $where] + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
}
foreach where {strip above} {
  puts "report: $where cells [format %.1f [dict get $area $where]] um2 in rows of [format %.1f [dict get $rows $where]] um2,\
    utilization [format %.1f [expr {100.0 * [dict get $area $where] / [dict get $rows $where]}]]%"
}
report_design_area

# Timing
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 20 -format end
report_checks -path_delay max -group_path_count 3 -fields {fanout capacitance slew}
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Write the placement for the picture and for sign-off
write_def $::env(SLICE_DEF)
