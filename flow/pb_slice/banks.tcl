# Slice bank queries

# Find the banks by master, each under the index in its instance name
proc slice_banks {block} {
  set banks [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "pb_bank"} {
      if {![regexp {^u_bank_([0-9]+)$} [$inst getName] -> index]} {
        error "banks: bank [$inst getName] has no index"
      }
      dict set banks $index $inst
    }
  }
  if {[lsort -integer [dict keys $banks]] ne {0 1 2 3 4 5 6 7}} {
    error "banks: expected u_bank_0 to u_bank_7, found [lsort -integer [dict keys $banks]]"
  }
  return $banks
}

# Read a bank's box in microns
proc slice_bank_box {inst} {
  set box [$inst getBBox]
  return [lmap edge [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $edge }]
}

# Measure the strip and the channels between placed banks, and return the widest channel
proc slice_channels {block banks} {
  set die [$block getDieArea]
  set strip [expr {[lindex [slice_bank_box [dict get $banks 0]] 1] - [ord::dbu_to_microns [$die yMin]]}]
  set north [expr {[ord::dbu_to_microns [$die yMax]] - [lindex [slice_bank_box [dict get $banks 3]] 3]}]
  puts "banks: die [format %.3f [ord::dbu_to_microns [$die dx]]] x [format %.3f [ord::dbu_to_microns [$die dy]]] um"
  puts "banks: strip [format %.3f $strip] um high, [format %.3f $north] um above the top banks"
  set widest 0
  foreach column {0 1} {
    for {set row 0} {$row < 3} {incr row} {
      set lower [expr {4 * $column + $row}]
      set below [slice_bank_box [dict get $banks $lower]]
      set above [slice_bank_box [dict get $banks [expr {$lower + 1}]]]
      set channel [expr {[lindex $above 1] - [lindex $below 3]}]
      puts "banks: channel above u_bank_$lower [format %.3f $channel] um"
      set widest [expr {max($widest, $channel)}]
      if {[lindex $above 0] != [lindex $below 0]} {
        error "banks: u_bank_[expr {$lower + 1}] is not straight above u_bank_$lower"
      }
    }
  }
  for {set row 0} {$row < 4} {incr row} {
    set west [slice_bank_box [dict get $banks $row]]
    set east [slice_bank_box [dict get $banks [expr {$row + 4}]]]
    set channel [expr {[lindex $east 0] - [lindex $west 2]}]
    puts "banks: channel between u_bank_$row and u_bank_[expr {$row + 4}] [format %.3f $channel] um"
    set widest [expr {max($widest, $channel)}]
  }
  return $widest
}
