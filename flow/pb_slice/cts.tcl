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

# Build the trunks to the bank pins, and bring each row's pins level with the top row's
source [file join [file dirname [info script]] trunks.tcl]
set block [ord::get_db_block]
set banks [slice_banks $block]
set trunk_rows [dict create]
foreach clock {clk cfg_clk} {
  dict set trunk_rows $clock [trunk_build $clock $banks]
}

# Give each clock port one buffer beside its pin, which drives the trunk's source and the strip's
# tree. The port's own driver is weak, and the wire to the source alone took about 50 ps.
foreach clock {clk cfg_clk} {
  set bterm [$block findBTerm $clock]
  set net [$bterm getNet]
  set box [$bterm getBBox]
  set port_buffer [tree_buffer [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL] ${clock}_port_buffer \
    [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$box yMax] + [ord::microns_to_dbu 1.0]}]]
  set loads [lmap iterm [$net getITerms] { tree_load $iterm }]
  tree_connect [$port_buffer findITerm Y] $loads
  [$port_buffer findITerm A] connect $net
}
estimate_parasitics -placement
foreach clock {clk cfg_clk} {
  trunk_level $clock $banks [dict get $trunk_rows $clock]
}

# The strip trees part from the trunks at the port's buffer. Hung on the trunk after row 0's delay
# buffers, the strip's port registers saw the clock 38 ps later (449 ps against 411 ps, routed),
# since the strip's own tree is about 190 ps deep and row 0's buffer took the extra load.
set strip_roots [dict create]
foreach clock {clk cfg_clk} {
  foreach iterm [[[[$block findInst ${clock}_port_buffer] findITerm Y] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[[$iterm getInst] getName] ne "${clock}_trunk_source"} { dict set strip_roots $clock [$iterm getInst] }
  }
  if {![dict exists $strip_roots $clock]} {
    error "cts: no strip tree on $clock"
  }
}

# The bank's view gives the mean clock arrival at its port registers behind its pin
set source [open $::env(SLICE_BANK_INSERTION)]
set bank_insertion [dict create]
foreach line [split [read $source] "\n"] {
  if {[llength $line] >= 2} { dict set bank_insertion [lindex $line 0] [lindex $line 1] }
}
close $source
foreach clock {clk cfg_clk} {
  if {![dict exists $bank_insertion $clock]} {
    error "cts: no $clock insertion in $::env(SLICE_BANK_INSERTION)"
  }
}

# Mean arrival at the top's port registers of each clock, and at the bank pins
set ::data_inputs [get_ports -filter "direction == input" {wr_* qm_* sch_*}]
proc slice_top_mean {} {
  set on_clock [dict create]
  foreach cell [get_cells -filter "ref_name != pb_bank" [all_registers -clock clk -edge_triggered]] {
    dict set on_clock [get_full_name $cell] 1
  }
  set arrivals {}
  foreach cell [concat [get_fanout -from $::data_inputs -endpoints_only -only_cells] \
    [get_fanin -to [all_outputs] -startpoints_only -only_cells]] {
    if {![dict exists $on_clock [get_full_name $cell]]} continue
    foreach pin [get_pins -of_objects $cell -filter "is_clock"] {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}
proc slice_cfg_mean {} {
  set arrivals {}
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name != pb_bank" [all_registers -clock cfg_clk -edge_triggered]] -filter "is_clock"] {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}
proc slice_pin_mean {clock} {
  set arrivals [lmap pin [get_pins u_bank_*/$clock] { get_property $pin arrival_max_rise }]
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}
proc slice_cfg_clk_pin_mean {} { return [slice_pin_mean cfg_clk] }

# Balance the strip against the banks at one point. The top's port registers should see the clock
# when the banks' port registers do, so the strip tree's root takes delay buffers in front of it.
estimate_parasitics -placement
set top_mean [slice_top_mean]
set wanted [expr {[slice_pin_mean clk] + [dict get $bank_insertion clk]}]
puts [format "cts: top port registers at %.1f ps, bank port registers at %.1f ps" $top_mean $wanted]
if {$top_mean > $wanted + 8.0} {
  error [format "cts: the strip's port registers at %.1f ps are later than the banks' at %.1f ps" $top_mean $wanted]
}
trunk_balance [dict get $strip_roots clk] clk_strip_delay $wanted slice_top_mean

# Bring cfg_clk's pins SLICE_CFG_CLK_LAG after clk's, the centre of the window that the banks' shift
# constraints allow, by delay buffers in front of the cfg_clk trunk's source, and balance its strip
# against its banks as above
trunk_balance [$block findInst cfg_clk_trunk_source] cfg_clk_trunk_delay \
  [expr {[slice_pin_mean clk] + $::env(SLICE_CFG_CLK_LAG)}] slice_cfg_clk_pin_mean
set cfg_wanted [expr {[slice_pin_mean cfg_clk] + [dict get $bank_insertion cfg_clk]}]
if {[slice_cfg_mean] < $cfg_wanted} {
  trunk_balance [dict get $strip_roots cfg_clk] cfg_clk_strip_delay $cfg_wanted slice_cfg_mean
}
foreach pin [concat [get_pins u_bank_*/clk] [get_pins u_bank_*/cfg_clk]] {
  puts [format "cts: %s at %.1f ps" [get_full_name $pin] [get_property $pin arrival_max_rise]]
}
puts [format "cts: top port registers at %.1f ps, cfg_clk registers at %.1f ps" [slice_top_mean] [slice_cfg_mean]]

# Take each scan segment in the order of the strip tree's leaves
source [file join [file dirname [info script]] scan_order.tcl]

# Move each scan enable cell that the tree stage took away from its leaf to the nearest leaf
# The tree builder moves clock gates after the scan_en leaves were built around them, and the leaf
# nets are kept from repair, so a gate moved 160 um from its leaf saw a 360 ps edge at sign-off.
proc scan_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set scan_leaves {}
foreach inst [$block getInsts] {
  if {[string match scan_en_leaf_* [$inst getName]]} {
    lappend scan_leaves [list $inst {*}[scan_centre $inst]]
  }
}
set scan_far [ord::microns_to_dbu 20.0]
set scan_moved 0
foreach leaf $scan_leaves {
  set leaf_net [[[lindex $leaf 0] findITerm Y] getNet]
  foreach iterm [$leaf_net getITerms] {
    if {[$iterm isOutputSignal] || [[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    lassign [scan_centre [$iterm getInst]] x y
    if {abs($x - [lindex $leaf 1]) + abs($y - [lindex $leaf 2]) <= $scan_far} {
      continue
    }
    set nearest $leaf
    set best [expr {abs($x - [lindex $leaf 1]) + abs($y - [lindex $leaf 2])}]
    foreach other $scan_leaves {
      set distance [expr {abs($x - [lindex $other 1]) + abs($y - [lindex $other 2])}]
      if {$distance < $best} {
        set nearest $other
        set best $distance
      }
    }
    set nearest_net [[[lindex $nearest 0] findITerm Y] getNet]
    $leaf_net setDoNotTouch 0
    $nearest_net setDoNotTouch 0
    $iterm disconnect
    $iterm connect $nearest_net
    $leaf_net setDoNotTouch 1
    $nearest_net setDoNotTouch 1
    incr scan_moved
    puts [format "cts: scan enable of %s to %s, %.1f um away" [[$iterm getInst] getName] \
      [[lindex $nearest 0] getName] [ord::dbu_to_microns $best]]
  }
}
puts "cts: $scan_moved scan enable loads moved to a nearer leaf"

# Repair and legalize
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
