# Bank repair after the clock tree

# Hang the memory clock pins on the register tree of their clock, ahead of the registers within the
# window that Bank floorplan and clocks in the plan sets for them. Each pin gets a buffer of its own beside
# it, fed by a tap buffer beside a tree buffer, so that the long wire to the pin loads neither the
# tree nor the pin. The tap starts on the parents of the leaves nearest to the pin and climbs a level
# at a time, towards the root, until the pin's arrival at the slow corner falls within the window.
set block [ord::get_db_block]
set earliest $::env(BANK_MACRO_CLOCK_EARLIEST)
set latest $::env(BANK_MACRO_CLOCK_LATEST)

proc bank_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return "NULL"
}

proc bank_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Walk each clock's buffer tree from its port, a level at a time, up to the first gate or register
proc bank_tree_levels {port} {
  set block [ord::get_db_block]
  set levels {}
  set nets [list [[$block findBTerm $port] getNet]]
  for {set level 0} {[llength $nets] > 0 && $level < 32} {incr level} {
    set buffers {}
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^BUF} [[$inst getMaster] getName]] || [string match clkbuf_macro_* [$inst getName]]} continue
        set out [[$inst findITerm Y] getNet]
        if {$out eq "NULL"} continue
        lappend buffers $inst
        lappend next $out
      }
    }
    if {[llength $buffers] == 0} break
    lappend levels $buffers
    set nets $next
  }
  return $levels
}

# Mean late arrival at the registers of a clock, which a session with both corners reads at the slow one
proc bank_register_arrival {port} {
  set sum 0.0
  set count 0
  foreach pin [get_pins -of_objects [all_registers -clock $port -edge_triggered] -filter "is_clock"] {
    if {[string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  if {$count == 0} {
    error "clock tree: no registers on $port"
  }
  return [expr {$sum / $count}]
}

proc bank_pin_arrival {iterm} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  return [get_property $pin arrival_max_rise]
}

# The buffer of a level nearest to a point
proc bank_nearest {buffers x y} {
  set best ""
  foreach inst $buffers {
    lassign [bank_centre [$inst getBBox]] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $inst $distance]
    }
  }
  return [lindex $best 0]
}

set tap_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
set pin_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_R]
set clearance [ord::microns_to_dbu 1.0]
set added 0
foreach entry $::bank_macro_clocks {
  lassign $entry inst_name pin_name port
  set macro [$block findInst $inst_name]
  set iterm [$macro findITerm $pin_name]
  lassign [bank_centre [$iterm getBBox]] x y
  set levels [bank_tree_levels $port]
  if {[llength $levels] < 2} {
    error "clock tree: $port has a tree of [llength $levels] levels"
  }

  # Pin buffer one micron clear of the memory's pin edge, tap net to it
  set buffer [odb::dbInst_create $block $pin_master clkbuf_macro_$added]
  set net [odb::dbNet_create $block clknet_macro_$added]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  set macro_box [$macro getBBox]
  if {$x - [$macro_box xMin] < [$macro_box xMax] - $x} {
    set buffer_x [expr {[$macro_box xMin] - $clearance - [$pin_master getWidth]}]
  } else {
    set buffer_x [expr {[$macro_box xMax] + $clearance}]
  }
  $buffer setLocation $buffer_x [expr {$y - $clearance}]
  $buffer setPlacementStatus PLACED
  set tap [odb::dbInst_create $block $tap_master clkbuf_macro_tap_$added]
  set tap_net [odb::dbNet_create $block clknet_macro_tap_$added]
  $tap_net setSigType CLOCK
  [$tap findITerm Y] connect $tap_net
  [$buffer findITerm A] connect $tap_net

  # Climb from the parents of the leaves until the pin is early enough
  set level [expr {[llength $levels] - 2}]
  while {1} {
    set source [bank_nearest [lindex $levels $level] $x $y]
    [$tap findITerm A] disconnect
    [$tap findITerm A] connect [[$source findITerm Y] getNet]
    lassign [$source getLocation] sx sy
    $tap setLocation $sx [expr {$sy + [[$source getMaster] getHeight]}]
    $tap setPlacementStatus PLACED
    estimate_parasitics -placement
    set registers [bank_register_arrival $port]
    set skew [expr {[bank_pin_arrival $iterm] - $registers}]
    puts [format "clock tree: %s/%s on level %d from %s, %.1f ps from the registers' mean of %.1f" \
      $inst_name $pin_name $level [$source getName] $skew $registers]
    if {$skew <= $latest || $level == 0} break
    incr level -1
  }
  if {$skew < $earliest || $skew > $latest} {
    error [format "clock tree: %s/%s is %.1f ps from the registers, outside %.0f to %.0f ps" \
      $inst_name $pin_name $skew $earliest $latest]
  }
  incr added
}

# Read the constraints again, so that the port budgets count from the built tree
set ::clock_tree_built 1
read_sdc $::env(BANK_FLOW_SDC)
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# Repair and legalize
repair_timing_helper
detailed_placement
bank_port_buffer_spread "repaired"
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
