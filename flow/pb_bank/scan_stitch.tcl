# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 8
set clock_order {clk cfg_clk}
set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]
set leaf_master [$db findMaster BUFx4_ASAP7_75t_R]
set trunk_master [$db findMaster BUFx8_ASAP7_75t_R]
if {$lockup_master eq "NULL" || $leaf_master eq "NULL" || $trunk_master eq "NULL"} {
  error "scan stitch: lock-up latch or buffer master missing"
}

# Find the port that a clock pin's net comes from, through buffers, inverters and clock gates
proc scan_clock_root {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver [scan_driver $net]
    if {$driver eq "NULL"} { return "" }
    set next "NULL"
    foreach name {CLK A} {
      set pin [[$driver getInst] findITerm $name]
      if {$pin ne "NULL"} {
        set next [$pin getNet]
        break
      }
    }
    set net $next
  }
  return ""
}

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return "NULL"
}

proc scan_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return "NULL"
}

proc scan_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_port_centre {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan stitch: no port $name"
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return [scan_centre $box]
    }
  }
  error "scan stitch: port $name is not placed"
}

# Place a new cell at a point, for the detailed placer to legalize
proc scan_place {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
}

# Remove the driver of a net, and the buffers and tie cells behind it that drive nothing else
proc scan_remove_driver {net} {
  set removed 0
  set iterm [scan_driver $net]
  while {$iterm ne "NULL"} {
    set inst [$iterm getInst]
    set output [$iterm getNet]
    $iterm disconnect
    if {$output ne $net && [llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
      odb::dbNet_destroy $output
    }
    set input "NULL"
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} { set input [$pin getNet] }
    }
    odb::dbInst_destroy $inst
    incr removed
    if {$input eq "NULL" || [llength [$input getITerms]] > 1 || [llength [$input getBTerms]] > 0} break
    set iterm [scan_driver $input]
  }
  return $removed
}

# Take the net that a port feeds, past the input buffer that the flow adds
proc scan_input_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set buffered [scan_output_net [[lindex $loads 0] getInst]]
    if {$buffered ne "NULL"} { return $buffered }
  }
  return $net
}

# Split a sorted list into parts of nearly equal length, the longer parts first or last
proc scan_split {items parts longer_first} {
  set size [expr {[llength $items] / $parts}]
  set extra [expr {[llength $items] % $parts}]
  set result {}
  set start 0
  for {set part 0} {$part < $parts} {incr part} {
    set long [expr {$longer_first ? $part < $extra : $part >= $parts - $extra}]
    set end [expr {$start + $size + $long}]
    lappend result [lrange $items $start [expr {$end - 1}]]
    set start $end
  }
  return $result
}

# Collect the scan flops by the port that clocks them
set groups [dict create]
foreach root $clock_order {
  dict set groups $root {}
}
set first_stages 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set root [scan_clock_root [[$inst findITerm CLK] getNet]]
  if {$root ni $clock_order} {
    error "scan stitch: [$inst getName] is clocked from '$root', not from [join $clock_order { or }]"
  }
  lassign [scan_centre [$inst getBBox]] x y
  set first [regexp {(^|\.)stage_1($|\$)} [$inst getName]]
  incr first_stages $first
  dict lappend groups $root [list $inst $x $y $first]
}
foreach root $clock_order {
  puts "scan stitch: [llength [dict get $groups $root]] flops on $root"
}
puts "scan stitch: $first_stages synchronizer first stages"

# Free the scan outputs from the tie that the netlist gives them. Where the tie net serves other
# pins, only the port leaves it, and the tie net loses the port's name, which a netlist reader would
# otherwise take for the port's bit and join to the chain.
set removed 0
set detached 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set name "scan_out\[$chain\]"
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  set driver "NULL"
  if {$net ne "NULL"} {
    set driver [scan_driver $net]
  }
  if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 1 || $driver eq "NULL")} {
    $bterm disconnect
    if {[$net getName] eq $name} {
      $net rename scan_out_tie_$chain
    }
    set net "NULL"
    incr detached
  }
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  } else {
    incr removed [scan_remove_driver $net]
  }
}
puts "scan stitch: scan outputs freed, $detached taken off shared nets, $removed tie and buffer cells removed"

# Order the chains west to east by their scan input pins
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend chains [list $chain [lindex [scan_port_centre $block "scan_in\[$chain\]"] 0]]
}
set chains [lmap entry [lsort -integer -index 1 $chains] { lindex $entry 0 }]

# Cut each clock's flops into strips west to east, one for each chain, with the longer strips of clk
# and cfg_clk at opposite ends so that the chains come out even
set strips [dict create]
foreach root $clock_order longer_first {1 0} {
  set by_x [lsort -integer -index 1 [dict get $groups $root]]
  foreach chain $chains part [scan_split $by_x $chain_count $longer_first] {
    dict set strips $chain $root [lsort -integer -index 2 $part]
  }
}

# Keep a synchronizer's first stage off the end of a strip, where it would drive a lock-up latch
proc scan_clear_end {strip} {
  set last [expr {[llength $strip] - 1}]
  if {$last < 1 || ![lindex $strip end 3]} {
    return $strip
  }
  for {set index [expr {$last - 1}]} {$index >= 0} {incr index -1} {
    if {![lindex $strip $index 3]} {
      set moved [lindex $strip $index]
      return [concat [lreplace $strip $index $index] [list $moved]]
    }
  }
  return $strip
}

# Stitch each chain: clk strip south to north, a lock-up latch, the cfg_clk strip, a lock-up latch
set latches 0
set lengths {}
set first_at_end 0
foreach chain [lsort -integer $chains] {
  set previous [scan_input_net $block "scan_in\[$chain\]"]
  set length 0
  set segment 0
  set roots [lmap root $clock_order {
    if {[llength [dict get $strips $chain $root]] == 0} continue
    set root
  }]
  foreach root $roots {
    set strip [scan_clear_end [dict get $strips $chain $root]]
    if {[lindex $strip end 3]} { incr first_at_end }
    foreach entry $strip {
      set inst [lindex $entry 0]
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
      incr length
    }

    # Latch behind the strip, on the clock net of its last flop
    set last [lindex $strip end 0]
    set name "scan_lockup_${chain}_$segment"
    set latch [odb::dbInst_create $block $lockup_master $name]
    [$latch findITerm D] connect $previous
    [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
    if {$root eq [lindex $roots end]} {
      set output [[$block findBTerm "scan_out\[$chain\]"] getNet]
    } else {
      set output [odb::dbNet_create $block ${name}_q]
    }
    [$latch findITerm Q] connect $output
    scan_place $latch {*}[scan_centre [$last getBBox]]
    set previous $output
    incr latches
    incr segment
  }
  if {$segment == 0} {
    error "scan stitch: chain $chain has no flops"
  }
  lappend lengths $length
}
puts "scan stitch: $chain_count chains of [join $lengths {, }] flops, $latches lock-up latches"
if {$first_at_end > 0} {
  puts "scan stitch: warning, $first_at_end strips end on a synchronizer first stage"
}

# Collect the pins that scan_en reaches through buffers and inverters, and take those cells out
set enable [[$block findBTerm scan_en] getNet]
set loads {}
set inverted {}
set stripped 0
set frontier [list $enable 0]
while {[llength $frontier] > 0} {
  set next {}
  foreach {net parity} $frontier {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        set output [scan_output_net $inst]
        set flip [string match INV* [[$inst getMaster] getName]]
        odb::dbInst_destroy $inst
        incr stripped
        if {$output ne "NULL"} {
          lappend next $output [expr {$parity ^ $flip}]
        }
      } elseif {$parity} {
        lappend inverted $iterm
      } else {
        lappend loads [list $iterm {*}[scan_centre [$inst getBBox]]]
      }
    }
    if {$net ne $enable} {
      foreach iterm [$net getITerms] {
        $iterm disconnect
      }
      odb::dbNet_destroy $net
    }
  }
  set frontier $next
}
if {[llength $inverted] > 0} {
  error "scan stitch: [llength $inverted] pins take scan_en inverted, such as [[[lindex $inverted 0] getInst] getName]"
}
puts "scan stitch: took $stripped buffers and inverters off scan_en"

# Give scan_en a buffer tree, leaves of 32 loads in bands from south to north. Its buffers are kept
# from timing repair, which would size them down to delay cells, since scan_en is untimed.
set leaf_size 32
set leaf_count [expr {int(ceil([llength $loads] / double($leaf_size)))}]
set bands [expr {max(1, int(ceil(sqrt($leaf_count))))}]
set band_size [expr {int(ceil([llength $loads] / double($bands)))}]
set by_y [lsort -integer -index 2 $loads]
set leaves {}
for {set band 0} {$band < $bands} {incr band} {
  set row [lsort -integer -index 1 [lrange $by_y [expr {$band * $band_size}] [expr {($band + 1) * $band_size - 1}]]]
  for {set start 0} {$start < [llength $row]} {incr start $leaf_size} {
    set cluster [lrange $row $start [expr {$start + $leaf_size - 1}]]
    set index [llength $leaves]
    set net [odb::dbNet_create $block scan_en_leaf_${index}_y]
    set buffer [odb::dbInst_create $block $leaf_master scan_en_leaf_$index]
    [$buffer findITerm Y] connect $net
    set sum_x 0
    set sum_y 0
    foreach load $cluster {
      lassign $load iterm x y
      $iterm disconnect
      $iterm connect $net
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $cluster]}]
    set y [expr {$sum_y / [llength $cluster]}]
    scan_place $buffer $x $y
    lappend leaves [list $buffer $x $y]
  }
}

# Drive the leaves from trunk buffers of eight, in the same order, and the trunks from one root
# buffer beside the port
set root_net [odb::dbNet_create $block scan_en_root_y]
set root_buffer [odb::dbInst_create $block $trunk_master scan_en_root]
[$root_buffer findITerm A] connect $enable
[$root_buffer findITerm Y] connect $root_net
lassign [scan_port_centre $block scan_en] port_x port_y
set core [$block getCoreArea]
scan_place $root_buffer $port_x [expr {[$core yMin] + [ord::microns_to_dbu 1.0]}]
set trunks 0
for {set start 0} {$start < [llength $leaves]} {incr start 8} {
  set group [lrange $leaves $start [expr {$start + 7}]]
  set net [odb::dbNet_create $block scan_en_trunk_${trunks}_y]
  set buffer [odb::dbInst_create $block $trunk_master scan_en_trunk_$trunks]
  [$buffer findITerm A] connect $root_net
  [$buffer findITerm Y] connect $net
  set sum_x 0
  set sum_y 0
  foreach leaf $group {
    lassign $leaf leaf_buffer x y
    [$leaf_buffer findITerm A] connect $net
    incr sum_x $x
    incr sum_y $y
  }
  scan_place $buffer [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
  incr trunks
}
puts "scan stitch: scan_en drives [llength $loads] pins through [llength $leaves] leaf, $trunks trunk and one root buffer"

# Keep the tree's buffers as built
foreach inst [$block getInsts] {
  if {[string match scan_en_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
