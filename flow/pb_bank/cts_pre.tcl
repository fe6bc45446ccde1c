# Bank set-up before the clock tree

# Estimate clock wires on M5, where the tree is routed, rather than at the platform's average
set_wire_rc -clock -layer M5

# Take the memories' clock pins off the tree, which would otherwise give them a macro tree of their
# own and clock them well ahead of the registers. The repair hook hangs them on the register tree.
set block [ord::get_db_block]
set ::bank_macro_clocks {}
foreach port {clk cfg_clk} {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock]} continue
    lappend ::bank_macro_clocks [list [$inst getName] [[$iterm getMTerm] getName] $port]
    $iterm disconnect
  }
}
puts "clock tree: [llength $::bank_macro_clocks] memory clock pins taken off the tree"

# Swap each clock gate for its SLVT twin. The gates sit near the root and see the clock well before
# the registers, so the up-bus enable misses their setup time, which is 25 ps shorter in SLVT. The
# strongest gate cell took 17 ps off the clock of the gated registers at the slow corner, but the
# repair then added about 570 hold buffers to the bank, and a gate of four drives about 440.
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(ICGx[0-9p]+(DC)?)_ASAP7_75t_(R|L)$} $name -> base]} continue
  set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
  if {$twin eq "NULL"} {
    error "clock tree: no SLVT twin of $name"
  }
  $inst swapMaster $twin
  incr swapped
}
puts "clock tree: $swapped clock gates swapped to SLVT"

# Move each bus port's input buffer and output driver beside its pin, so that the pin's load and the
# feedthrough delay do not depend on where placement left the buffer. The bus pins stand two M5 tracks
# apart along the north and south edges, closer than the buffers are wide, and most north pins stand
# over a memory. So the buffers of each edge are packed, in the order of their pins, each into the free
# sites nearest its pin, counting a row's height as far as a site's width. Repair may size a buffer but
# leaves the short net between it and its pin alone.
set core [$block getCoreArea]
set die [$block getDieArea]
set edges [dict create south {} north {}]
set ::bank_port_buffers {}
foreach bterm [$block getBTerms] {
  if {![regexp {^(up_in|up_out|dn_in|dn_out)_} [$bterm getName]]} continue
  set net [$bterm getNet]
  set cells {}
  foreach iterm [$net getITerms] {
    if {([$bterm getIoType] eq "INPUT") != [$iterm isOutputSignal]} {
      lappend cells [$iterm getInst]
    }
  }
  if {[llength $cells] != 1} {
    error "port buffers: [$bterm getName] has [llength $cells] cells at its pin, not one buffer"
  }
  # Keep repair off the wire between pin and buffer, which it would otherwise buffer again
  $net setDoNotTouch 1
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set edge [expr {[$box yMin] - [$die yMin] < [$die yMax] - [$box yMax] ? "south" : "north"}]
  dict lappend edges $edge [list $x [lindex $cells 0]]
}

# Row segments by height, each with the fixed cells in it; the tap step cut the rows around the memories
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient] [$box yMax]]
}
set taken [dict create]
foreach inst [$block getInsts] {
  if {![$inst isFixed] || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

# Free gaps of a row at height y, as {left right} pairs
proc bank_row_gaps {y} {
  set gaps {}
  set busy [lsort -integer -index 0 [expr {[dict exists $::bank_taken $y] ? [dict get $::bank_taken $y] : {}}]]
  foreach segment [dict get $::bank_rows $y] {
    lassign $segment left right
    set at $left
    foreach interval $busy {
      lassign $interval from to
      if {$to <= $at || $from >= $right} continue
      if {$from > $at} { lappend gaps [list $at $from] }
      set at [expr {max($at, $to)}]
    }
    if {$at < $right} { lappend gaps [list $at $right] }
  }
  return $gaps
}
set ::bank_rows $rows
set ::bank_taken $taken

set moved 0
set heights [lsort -integer [dict keys $rows]]
foreach edge {south north} {
  set order [expr {$edge eq "south" ? $heights : [lreverse $heights]}]
  set edge_y [expr {$edge eq "south" ? [$core yMin] : [$core yMax]}]
  foreach entry [lsort -integer -index 0 [dict get $edges $edge]] {
    lassign $entry x inst
    set width [[$inst getMaster] getWidth]
    set best {}
    foreach y $order {
      set rise [expr {$edge eq "south" ? $y - $edge_y : $edge_y - [lindex [dict get $rows $y] 0 4]}]
      if {[llength $best] && $rise >= [lindex $best 0]} break
      lassign [lindex [dict get $rows $y] 0] row_left - site orient
      foreach gap [bank_row_gaps $y] {
        lassign $gap left right
        # Nearest site-aligned place in the gap to the pin, centre on the pin
        set want [expr {$x - $width / 2}]
        set place [expr {$row_left + $site * int(ceil(double(max($want, $left) - $row_left) / $site))}]
        if {$place + $width > $right} {
          set place [expr {$row_left + $site * int(floor(double($right - $width - $row_left) / $site))}]
        }
        if {$place < $left} continue
        set cost [expr {abs($place + $width / 2 - $x) + $rise}]
        if {![llength $best] || $cost < [lindex $best 0]} {
          set best [list $cost $place $y $orient]
        }
      }
    }
    if {![llength $best]} {
      error "port buffers: no free site for [$inst getName]"
    }
    lassign $best cost place y orient
    $inst setOrient $orient
    $inst setLocation $place $y
    $inst setPlacementStatus FIRM
    dict lappend ::bank_taken $y [list $place [expr {$place + $width}]]
    lappend ::bank_port_buffers [list [$inst getName] $x $y]
    incr moved
  }
}

# Legalize the other cells around them; the buffers stay put through this and every later legalization
detailed_placement
puts "port buffers: $moved buffers packed beside their pins"

# Report the buffer furthest from its place beside the pin, here and after each later legalization
proc bank_port_buffer_spread {step} {
  set block [ord::get_db_block]
  set worst {0 ""}
  foreach entry $::bank_port_buffers {
    lassign $entry name x y
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    lassign [$inst getLocation] ix iy
    set distance [expr {abs($ix + [[$inst getMaster] getWidth] / 2 - $x) + abs($iy - $y)}]
    if {$distance > [lindex $worst 0]} {
      set worst [list $distance $name]
    }
  }
  puts [format "port buffers: %s, furthest %.2f um from its place, %s" $step [ord::dbu_to_microns [lindex $worst 0]] [lindex $worst 1]]
}
bank_port_buffer_spread "legalized"
