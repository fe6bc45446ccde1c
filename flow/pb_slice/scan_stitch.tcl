# Slice scan chains

set block [ord::get_db_block]
set db [ord::get_db]
set clock_order {clk cfg_clk}
set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]
set leaf_master [$db findMaster BUFx4_ASAP7_75t_R]
set trunk_master [$db findMaster BUFx8_ASAP7_75t_R]
set root_master [$db findMaster BUFx12_ASAP7_75t_R]
foreach master [list $lockup_master $leaf_master $trunk_master $root_master] {
  if {$master eq "NULL"} {
    error "scan stitch: a lock-up latch or buffer master is missing"
  }
}
source [file join [file dirname [info script]] banks.tcl]
set banks [slice_banks $block]
set strip_top [lindex [slice_bank_box [dict get $banks 0]] 1]

proc stitch_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return "NULL"
}

proc stitch_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return "NULL"
}

proc stitch_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Find the clock port behind a clock pin, through buffers, inverters and clock gates
proc stitch_clock_root {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver [stitch_driver $net]
    if {$driver eq "NULL"} { return "" }
    set next "NULL"
    foreach pin {CLK A} {
      set iterm [[$driver getInst] findITerm $pin]
      if {$iterm ne "NULL"} {
        set next [$iterm getNet]
        break
      }
    }
    set net $next
  }
  return ""
}

# Place a new cell centred on a point, for the detailed placer to legalize
proc stitch_place {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
}

# Collect the scan flops by clock port, with their places and whether each is a synchronizer's first stage
set groups [dict create]
foreach root $clock_order {
  dict set groups $root {}
}
set above 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set root [stitch_clock_root [[$inst findITerm CLK] getNet]]
  if {$root ni $clock_order} {
    error "scan stitch: [$inst getName] is clocked from '$root', not from [join $clock_order { or }]"
  }
  lassign [stitch_centre [$inst getBBox]] x y
  if {$y > [ord::microns_to_dbu $strip_top]} { incr above }
  set first [regexp {(^|\.)stage_1(\$|$)} [$inst getName]]
  dict lappend groups $root [list $inst $x $y $first]
}
foreach root $clock_order {
  puts "scan stitch: [llength [dict get $groups $root]] flops on $root"
}
puts "scan stitch: $above flops above the strip"

# Find where each chain leaves its column: scan_out[k] of the row 3 bank of column i / 8 drives
# scan_out[i], with k = i % 8. Take out the buffers between them, and hang the bank pin on a net of
# its own, where the chain's top segment starts. The bank inputs stay as the netlist has them.
set chain_count [llength [lsearch -all -regexp [lmap bterm [$block getBTerms] { $bterm getName }] {^scan_out\[[0-9]+\]$}]]
set bank_chains [expr {$chain_count / 2}]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set bank [dict get $banks [expr {4 * ($chain / $bank_chains) + 3}]]
  set port [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$port getNet]
  set net $port_net
  set buffers {}
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [stitch_driver $net]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} break
    lappend buffers [$driver getInst]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  set pin [stitch_driver $net]
  set expected "scan_out\[[expr {$chain % $bank_chains}]\]"
  if {$pin eq "NULL" || [$pin getInst] ne $bank || [[$pin getMTerm] getName] ne $expected} {
    error "scan stitch: [$port getName] is not driven from [$bank getName]/$expected"
  }
  foreach inst $buffers {
    set output [stitch_output $inst]
    odb::dbInst_destroy $inst
    if {$output ne $port_net} {
      odb::dbNet_destroy $output
    }
  }
  if {$net eq $port_net} {
    $pin disconnect
    set net [odb::dbNet_create $block scan_return_$chain]
    $pin connect $net
  }
  lappend chains [list $chain $port_net $net {*}[stitch_centre [$pin getBBox]]]
}

# Give each chain a strip of each clock's flops, west to east in the order of the bank pins
set by_pin [lsort -integer -index 3 $chains]
set strips [dict create]
foreach root $clock_order {
  set flops [lsort -integer -index 1 [dict get $groups $root]]
  set count [llength $flops]
  set start 0
  foreach entry $by_pin part [lsearch -all $by_pin *] {
    set end [expr {($part + 1) * $count / $chain_count}]
    dict set strips [lindex $entry 0] $root [lrange $flops $start [expr {$end - 1}]]
    set start $end
  }
}

# Order a strip south to north in bands two rows high, snaking west and east
set band_height [expr {2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
proc stitch_order {strip band_height} {
  set bands [dict create]
  foreach entry $strip {
    dict lappend bands [expr {[lindex $entry 2] / $band_height}] $entry
  }
  set ordered {}
  set east 1
  foreach band [lsort -integer [dict keys $bands]] {
    set row [lsort -integer -index 1 [dict get $bands $band]]
    if {!$east} {
      set row [lreverse $row]
    }
    lappend ordered {*}$row
    set east [expr {!$east}]
  }

  # Keep a synchronizer's first stage off the end of the strip, where it would drive a lock-up latch
  if {[lindex $ordered end 3]} {
    for {set index [expr {[llength $ordered] - 2}]} {$index >= 0} {incr index -1} {
      if {![lindex $ordered $index 3]} {
        set ordered [concat [lreplace $ordered $index $index] [list [lindex $ordered $index]]]
        break
      }
    }
  }
  return $ordered
}

# Stitch each chain through its strips, with a lock-up latch behind each strip on the clock net of its
# last flop. The latch behind the last strip drives the scan output.
set lengths {}
set latches 0
set first_at_end 0
foreach entry [lsort -integer -index 0 $chains] {
  lassign $entry chain port_net previous
  set length 0
  set roots [lmap root $clock_order {
    if {[llength [dict get $strips $chain $root]] == 0} continue
    set root
  }]
  if {[llength $roots] == 0} {
    error "scan stitch: chain $chain has no top flops"
  }
  foreach root $roots {
    set strip [stitch_order [dict get $strips $chain $root] $band_height]
    incr first_at_end [lindex $strip end 3]
    foreach flop $strip {
      set inst [lindex $flop 0]
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
      incr length
    }
    set last [lindex $strip end 0]
    set name "scan_lockup_${chain}_$root"
    set latch [odb::dbInst_create $block $lockup_master $name]
    [$latch findITerm D] connect $previous
    [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
    if {$root eq [lindex $roots end]} {
      set output $port_net
    } else {
      set output [odb::dbNet_create $block ${name}_q]
    }
    [$latch findITerm Q] connect $output
    stitch_place $latch {*}[stitch_centre [$last getBBox]]
    set previous $output
    incr latches
  }
  lappend lengths $length
}
puts "scan stitch: $chain_count chains of [join $lengths {, }] top flops, $latches lock-up latches"
if {$first_at_end > 0} {
  error "scan stitch: $first_at_end strips end on a synchronizer first stage"
}

# Collect the pins that scan_en reaches through the port buffer and the buffers that repairs added,
# and take those buffers out
set enable [[$block findBTerm scan_en] getNet]
set loads {}
set removed 0
set frontier [list $enable]
while {[llength $frontier] > 0} {
  set next {}
  foreach net $frontier {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match INV* $master]} {
        error "scan stitch: scan_en reaches [$inst getName] inverted"
      }
      if {[string match BUF* $master]} {
        set output [stitch_output $inst]
        odb::dbInst_destroy $inst
        incr removed
        if {$output ne "NULL"} { lappend next $output }
      } else {
        lappend loads [list $iterm {*}[stitch_centre [$iterm getBBox]]]
      }
    }
    if {$net ne $enable} {
      odb::dbNet_destroy $net
    }
  }
  set frontier $next
}
foreach iterm [$enable getITerms] {
  $iterm disconnect
}
puts "scan stitch: took $removed buffers off scan_en, which reaches [llength $loads] pins"

# Cluster the loads in tiles of about 14 um, each tile split into leaves of at most 24 pins
proc stitch_tiles {items size} {
  set tiles [dict create]
  foreach item $items {
    set key [list [expr {[lindex $item 1] / $size}] [expr {[lindex $item 2] / $size}]]
    dict lappend tiles $key $item
  }
  return [lmap key [lsort [dict keys $tiles]] { dict get $tiles $key }]
}

proc stitch_centroid {items} {
  set x 0
  set y 0
  foreach item $items {
    incr x [lindex $item 1]
    incr y [lindex $item 2]
  }
  return [list [expr {$x / [llength $items]}] [expr {$y / [llength $items]}]]
}

set leaf_size 24
set leaves {}
foreach tile [stitch_tiles $loads [ord::microns_to_dbu 14.0]] {
  set tile [lsort -integer -index 2 $tile]
  for {set start 0} {$start < [llength $tile]} {incr start $leaf_size} {
    set cluster [lrange $tile $start [expr {$start + $leaf_size - 1}]]
    set name scan_en_leaf_[llength $leaves]
    set buffer [odb::dbInst_create $block $leaf_master $name]
    set net [odb::dbNet_create $block ${name}_y]
    [$buffer findITerm Y] connect $net
    foreach load $cluster {
      [lindex $load 0] connect $net
    }
    lassign [stitch_centroid $cluster] x y
    stitch_place $buffer $x $y
    lappend leaves [list $buffer $x $y]
  }
}

# Drive the leaves from trunks in tiles of about 56 um, and the trunks from a root beside the port
set root_net [odb::dbNet_create $block scan_en_root_y]
set root [odb::dbInst_create $block $root_master scan_en_root]
[$root findITerm A] connect $enable
[$root findITerm Y] connect $root_net
foreach bpin [[$block findBTerm scan_en] getBPins] {
  lassign [stitch_centre [lindex [$bpin getBoxes] 0]] port_x port_y
}
stitch_place $root $port_x [expr {[[$block getCoreArea] yMin] + [ord::microns_to_dbu 1.0]}]
set trunks {}
foreach tile [stitch_tiles $leaves [ord::microns_to_dbu 56.0]] {
  set name scan_en_trunk_[llength $trunks]
  set buffer [odb::dbInst_create $block $trunk_master $name]
  set net [odb::dbNet_create $block ${name}_y]
  [$buffer findITerm A] connect $root_net
  [$buffer findITerm Y] connect $net
  foreach leaf $tile {
    [[lindex $leaf 0] findITerm A] connect $net
  }
  stitch_place $buffer {*}[stitch_centroid $tile]
  lappend trunks $buffer
}

# Keep the tree's buffers and its leaf and trunk nets as built. The root net spans the die and is
# left to design repair, which puts repeaters on it against its slew.
foreach inst [concat [list $root] $trunks [lmap leaf $leaves { lindex $leaf 0 }]] {
  $inst setDoNotTouch 1
  set output [stitch_output $inst]
  if {$output ne $root_net} {
    $output setDoNotTouch 1
  }
}
puts "scan stitch: scan_en tree of one root, [llength $trunks] trunk and [llength $leaves] leaf buffers"

# Buffer again the input ports whose buffers placement took out
source [file join [file dirname [info script]] port_buffers.tcl]
