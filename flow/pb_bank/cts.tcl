# Bank repair after the clock tree

# Hang the memory clock pins on the register tree of their clock. The pins sit at the memories'
# north ends, up to 70 um from the nearest leaf. A leaf that drove them clocked the memories 200 ps
# after the registers, and buffers on the leaf's own parent made its other leaves 50 ps late. So each
# clock gets one trunk buffer among the pins, fed from two levels above the nearest leaf, and each
# pin a buffer of its own beside it.
set block [ord::get_db_block]
proc bank_clock_root {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver [bank_driver $net]
    if {$driver eq "NULL" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} { return "" }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

proc bank_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return "NULL"
}

proc bank_pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Find the leaf buffers of each clock's ungated register tree
set leaves {}
set seen [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} continue
  set driver [bank_driver $net]
  if {$driver eq "NULL" || [dict exists $seen [$driver getName]]} continue
  dict set seen [$driver getName] 1
  if {![string match BUF* [[$driver getMaster] getName]]} continue
  set root [bank_clock_root $net]
  if {$root ne ""} {
    lappend leaves [list $driver $root {*}[$driver getLocation]]
  }
}

# Group the pins by clock
set pins [dict create]
foreach entry $::bank_macro_clocks {
  lassign $entry inst_name pin_name port
  dict lappend pins $port [[$block findInst $inst_name] findITerm $pin_name]
}

set trunk_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
set clearance [ord::microns_to_dbu 1.0]
set added 0
dict for {port iterms} $pins {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [bank_pin_centre $iterm] x y
    incr sum_x $x
    incr sum_y $y
  }
  set centre_x [expr {$sum_x / [llength $iterms]}]
  set centre_y [expr {$sum_y / [llength $iterms]}]

  # Take the net two levels above the leaf nearest to the pins' centre
  set best ""
  foreach leaf $leaves {
    lassign $leaf driver root leaf_x leaf_y
    if {$root ne $port} continue
    set distance [expr {abs($leaf_x - $centre_x) + abs($leaf_y - $centre_y)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $driver $distance]
    }
  }
  if {$best eq ""} {
    error "clock tree: no leaf buffer of $port for its memory clock pins"
  }
  set leaf [lindex $best 0]
  set feed [[$leaf findITerm A] getNet]
  set parent [bank_driver $feed]
  if {$parent ne "NULL" && [regexp {^BUF} [[$parent getMaster] getName]]} {
    set feed [[$parent findITerm A] getNet]
  }

  # Trunk buffer at the pins' centre, a row below the memories
  set trunk [odb::dbInst_create $block $trunk_master clkbuf_macro_trunk_$port]
  set trunk_net [odb::dbNet_create $block clknet_macro_trunk_$port]
  $trunk_net setSigType CLOCK
  [$trunk findITerm A] connect $feed
  [$trunk findITerm Y] connect $trunk_net
  set lowest [tcl::mathfunc::min {*}[lmap iterm $iterms { [[$iterm getInst] getBBox] yMin }]]
  $trunk setLocation $centre_x [expr {$lowest - 2 * $clearance}]
  $trunk setPlacementStatus PLACED
  puts "clock tree: [llength $iterms] memory clock pins of $port on a trunk from [$feed getName]"

  # A buffer beside each pin, one micron clear of its memory
  foreach iterm $iterms {
    lassign [bank_pin_centre $iterm] x y
    set macro [$iterm getInst]
    set name clkbuf_macro_$added
    set buffer [odb::dbInst_create $block [$leaf getMaster] $name]
    set net [odb::dbNet_create $block clknet_macro_$added]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $trunk_net
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    set macro_box [$macro getBBox]
    if {$x - [$macro_box xMin] < [$macro_box xMax] - $x} {
      set buffer_x [expr {[$macro_box xMin] - $clearance - [[$leaf getMaster] getWidth]}]
    } else {
      set buffer_x [expr {[$macro_box xMax] + $clearance}]
    }
    $buffer setLocation $buffer_x [expr {$y - $clearance}]
    $buffer setPlacementStatus PLACED
    incr added
  }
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
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
