# Slice scan chains in clock tree order

# The chains were stitched by place before the clock trees stood, so neighbouring flops often hang on
# different leaves of the strip's tree, and the derates of the clock path below the point where their
# paths part made most shift links need a hold buffer. Each segment between lock-up latches keeps its
# flops and its ends, and takes them again leaf by leaf: the leaves in the order of their flops'
# mean place along the segment, and each leaf's flops in their old order. The latch behind the segment
# takes the clock net of its new last flop.

proc order_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return "NULL"
}

# Walk a segment back from a lock-up latch through the flops' scan inputs, past buffers that repairs
# put on the links but not past a port's buffer. Returns the segment's input net, its flops, first to
# last, and the link buffers passed.
proc order_segment {latch} {
  set net [[$latch findITerm D] getNet]
  set flops {}
  set buffers {}
  for {set step 0} {$step < 4096} {incr step} {
    set driver [order_driver $net]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$driver getMTerm] getName] eq "QN"} {
      set flops [linsert $flops 0 $inst]
      set net [[$inst findITerm SI] getNet]
    } elseif {[regexp {^(BUF|HB)} $master] && [llength [[[$inst findITerm A] getNet] getBTerms]] == 0} {
      lappend buffers $inst
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return [list $net $flops $buffers]
}

set block [ord::get_db_block]
set segments 0
set moved 0
set removed 0
set latches {}
foreach inst [$block getInsts] {
  if {[string match scan_lockup_* [$inst getName]]} { lappend latches $inst }
}
foreach latch $latches {
  lassign [order_segment $latch] input flops buffers
  if {[llength $flops] < 2} continue

  # Group the flops by the clock net at their pins, in the order of each group's mean place
  set groups [dict create]
  set index 0
  foreach flop $flops {
    dict lappend groups [[[$flop findITerm CLK] getNet] getName] [list $index $flop]
    incr index
  }
  set keyed {}
  dict for {clock members} $groups {
    set mean [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 0 }]] / double([llength $members])}]
    lappend keyed [list $mean $members]
  }
  set ordered {}
  foreach entry [lsort -real -index 0 $keyed] {
    foreach member [lindex $entry 1] {
      lappend ordered [lindex $member 1]
    }
  }

  # Keep a synchronizer's first stage off the end of the segment, where it would drive the latch
  if {[regexp {(^|\.)stage_1(\$|$)} [[lindex $ordered end] getName]]} {
    for {set position [expr {[llength $ordered] - 2}]} {$position >= 0} {incr position -1} {
      if {![regexp {(^|\.)stage_1(\$|$)} [[lindex $ordered $position] getName]]} {
        set ordered [concat [lreplace $ordered $position $position] [list [lindex $ordered $position]]]
        break
      }
    }
  }

  # Stitch the segment again, and take out the buffers that no longer drive anything
  set previous $input
  foreach flop $ordered old $flops {
    if {$flop ne $old} { incr moved }
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  set d [$latch findITerm D]
  $d disconnect
  $d connect $previous
  set clock [$latch findITerm CLK]
  $clock disconnect
  $clock connect [[[lindex $ordered end] findITerm CLK] getNet]
  foreach buffer $buffers {
    set output [[$buffer findITerm Y] getNet]
    if {[llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
      incr removed
    }
  }
  incr segments
}
puts "scan order: $segments segments taken leaf by leaf, $moved flops moved, $removed link buffers taken out"
