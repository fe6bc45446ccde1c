# Slice repair after the clock trees

# Report the trees at the registers and at the bank clock pins
estimate_parasitics -placement
report_clock_skew
report_clock_latency -include_internal_latency

# Read the constraints again, so that the port budgets count from the built trees
set ::clock_tree_built 1
read_sdc $::env(SLICE_FLOW_SDC)
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Delay each bank's clk pin until the bank's port registers see the clock when the top's do. The
# tree builder balances the pins against the view's clock tree path, which gives the bank's port
# registers' mean insertion; the tree's own spread at the pins is what is left to take up.
set source [open $::env(SLICE_BANK_INSERTION)]
set bank_insertion ""
foreach line [split [read $source] "\n"] {
  if {[lindex $line 0] eq "clk"} { set bank_insertion [lindex $line 1] }
}
close $source
if {$bank_insertion eq ""} {
  error "cts: no clk insertion in $::env(SLICE_BANK_INSERTION)"
}
set data_inputs [get_ports -filter "direction == input" {wr_* qm_* sch_*}]
set on_clock [dict create]
foreach cell [get_cells -filter "ref_name != pb_bank" [all_registers -clock clk -edge_triggered]] {
  dict set on_clock [get_full_name $cell] 1
}
set top_arrivals {}
foreach cell [concat [get_fanout -from $data_inputs -endpoints_only -only_cells] \
  [get_fanin -to [all_outputs] -startpoints_only -only_cells]] {
  if {![dict exists $on_clock [get_full_name $cell]]} continue
  foreach pin [get_pins -of_objects $cell -filter "is_clock"] {
    lappend top_arrivals [get_property $pin arrival_max_rise]
  }
}
set top_mean [expr {[tcl::mathop::+ {*}$top_arrivals] / [llength $top_arrivals]}]
set wanted [expr {$top_mean - $bank_insertion}]
puts [format "cts: top port registers at %.1f ps, bank port registers %.1f ps behind their pin, so bank pins wanted at %.1f ps" \
  $top_mean $bank_insertion $wanted]

set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

# Put one delay buffer between a bank clock pin and its net
proc delay_bank_pin {block master bank pin_name round} {
  set iterm [$bank findITerm $pin_name]
  set name [$bank getName]_${pin_name}_delay_$round
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_y]
  $output setSigType CLOCK
  [$buffer findITerm A] connect [$iterm getNet]
  $iterm disconnect
  $iterm connect $output
  [$buffer findITerm Y] connect $output
  set box [$iterm getBBox]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$box yMin] - [ord::microns_to_dbu 2.0]}]
  $buffer setPlacementStatus PLACED
}

# Bring each clk pin to the wanted arrival, then each cfg_clk pin to SLICE_CFG_CLK_LAG after its
# bank's clk pin at the slow corner. The banks' shift-mode constraints allow the cfg_clk pin from
# 60 ps before to 120 ps after the clk pin, and the early and late derates of two trees about 600 ps
# deep spread the pair by about 60 ps either way at the slow corner, so the pins aim at the window's
# centre. Unbuffered, the cfg_clk tree reaches the banks about 80 ps before the clk tree does.
set cfg_lag $::env(SLICE_CFG_CLK_LAG)
set added 0
foreach clock {clk cfg_clk} {
  for {set round 0} {$round < 12} {incr round} {
    set late 0
    foreach pin [get_pins u_bank_*/$clock] {
      set cell [get_cells -of_objects $pin]
      set target [expr {$clock eq "clk" ? $wanted : [get_property [get_pins [get_full_name $cell]/clk] arrival_max_rise] + $cfg_lag}]
      set early [expr {$target - [get_property $pin arrival_max_rise]}]
      if {$early < 10.0} continue
      delay_bank_pin $block $delay_master [$block findInst [get_full_name $cell]] $clock $round
      incr added
      incr late
    }
    if {$late == 0} break
    estimate_parasitics -placement
  }
}
foreach pin [concat [get_pins u_bank_*/clk] [get_pins u_bank_*/cfg_clk]] {
  puts [format "cts: %s at %.1f ps" [get_full_name $pin] [get_property $pin arrival_max_rise]]
}
puts "cts: $added delay buffers on the bank clock pins"

# Repair and legalize
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
