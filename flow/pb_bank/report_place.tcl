# Bank report at placement

# Read the slow corner and the placed bank
set platform $::env(FLOW_HOME)/platforms/asap7
set results $::env(BANK_RESULTS)
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $results/3_place.odb
read_sdc $::env(BANK_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

# Count cells by kind and threshold
set block [ord::get_db_block]
set cells 0
set area 0.0
set scan 0
set gates 0
set slvt 0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    incr macros
    continue
  }
  if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} continue
  incr cells
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[string match SDFH* $name]} { incr scan }
  if {[string match ICG* $name]} { incr gates }
  if {[string match *_SL $name]} { incr slvt }
}
puts "placed: $cells cells, [format %.1f $area] um2, $scan scan flops, $gates clock gates, $macros macros"
puts "placed: SLVT [format %.1f [expr {100.0 * $slvt / $cells}]]% of cells"

# Utilization of the core, macros included
set core [$block getCoreArea]
puts "placed: core [format %.2f [ord::dbu_to_microns [$core dx]]] x [format %.2f [ord::dbu_to_microns [$core dy]]] um"
report_design_area

# Timing
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 30 -format end
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Write the placed layout for sign-off and pictures
write_def $::env(BANK_DEF)
