# Slice clock trunks to the bank pins

source [file join [file dirname [info script]] .. clock_tree.tcl]
source [file join [file dirname [info script]] banks.tcl]

# Place a trunk buffer on a net, centred on a point in microns
proc trunk_buffer {name x y input_net} {
  set master [[ord::get_db] findMaster BUFx24_ASAP7_75t_SL]
  set buffer [tree_buffer $master $name [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]]
  [$buffer findITerm A] connect $input_net
  return $buffer
}

# Place a buffer for one bank pin, centred on a point in microns
proc trunk_pin_buffer {name x y input_net} {
  set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
  set buffer [tree_buffer $master $name [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]]
  [$buffer findITerm A] connect $input_net
  return $buffer
}

# Put one delay buffer in front of a buffer's input, beside it
proc trunk_delay {buffer name} {
  set master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_SL]
  set input [$buffer findITerm A]
  set net [$input getNet]
  lassign [tree_load $input] x y
  set delay [tree_buffer $master $name $x [expr {$y - [ord::microns_to_dbu 0.27]}]]
  [$delay findITerm A] connect $net
  $input disconnect
  $input connect [[$delay findITerm Y] getNet]
  return $delay
}

# Build the trunk of one clock from a source buffer at the top of the strip, below the channel between
# the bank columns and 50 um above the port. The column channel has no rows, so the trunk's buffers
# stand in the strip and in the channels between bank rows, and a row buffer below each bank row
# drives the clock pins of the two banks beside it. On the top layers a wire of 250 um is about as
# fast as two of 125 um with a buffer between, so the source drives the two lower rows' buffers and a
# spine buffer two rows up, which drives the two upper rows' buffers. The trunk's nets keep the default
# width: the router tapered a rule of double width to it, while the placement estimate, which levels
# the rows, read the rule and put rows 2 and 3 about 40 ps early. Returns the row buffers, lowest row
# first.
proc trunk_build {port banks} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port] getNet]
  set left [slice_bank_box [dict get $banks 0]]
  set right [slice_bank_box [dict get $banks 4]]
  set channel_x [expr {([lindex $left 2] + [lindex $right 0]) / 2}]

  # Height of each row's buffer: the strip's top, then the middle of each channel between rows
  set heights {}
  for {set row 0} {$row < 4} {incr row} {
    set bottom [lindex [slice_bank_box [dict get $banks $row]] 1]
    if {$row == 0} {
      lappend heights [expr {$bottom - 2.0}]
    } else {
      lappend heights [expr {([lindex [slice_bank_box [dict get $banks [expr {$row - 1}]]] 3] + $bottom) / 2}]
    }
  }

  set source [trunk_buffer ${port}_trunk_source $channel_x [lindex $heights 0] $net]
  set spine [trunk_buffer ${port}_trunk_spine $channel_x [lindex $heights 2] [[$source findITerm Y] getNet]]
  set rows {}
  for {set row 0} {$row < 4} {incr row} {
    set driver [expr {$row < 2 ? $source : $spine}]
    set row_buffer [trunk_buffer ${port}_trunk_row_$row $channel_x [lindex $heights $row] [[$driver findITerm Y] getNet]]
    foreach index [list $row [expr {$row + 4}]] {
      set iterm [[dict get $banks $index] findITerm $port]
      set load_net [[$row_buffer findITerm Y] getNet]

      # Give each row 0 pin a buffer of its own under it. Along the strip's top the buses turn up
      # into the bank pins, and the router took the row's shared wire 18 um down into the strip,
      # which left the two pins about 100 ps edges against 52 to 57 ps at the other rows.
      if {$row == 0} {
        set box [$iterm getBBox]
        set pin_x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set pin_buffer [trunk_pin_buffer ${port}_trunk_pin_$index $pin_x [lindex $heights 0] $load_net]
        set load_net [[$pin_buffer findITerm Y] getNet]
      }
      $iterm disconnect
      $iterm connect $load_net
    }
    lappend rows $row_buffer
  }
  puts "trunk: $port from [$source getName] up the channel at x = [format %.1f $channel_x] um"
  return $rows
}

# Delay the lower rows' buffers until each row's bank pins see the clock within a few picoseconds
# of the top row's, whose path is the longest. Levelled instead to whichever row the estimate put
# latest, the routed slice had row 0 latest by 20 ps and its top 30 ps later.
proc trunk_row_arrival {port row} {
  return [tcl::mathfunc::max \
    [get_property [get_pins u_bank_$row/$port] arrival_max_rise] \
    [get_property [get_pins u_bank_[expr {$row + 4}]/$port] arrival_max_rise]]
}

# Row 0's pins each have a buffer of their own, and once routed they saw the clock later against the
# other rows than the estimate had it: by 28.6 ps on clk and 17.7 ps on cfg_clk in a working slice,
# which left row 0 about 30 ps late on clk and tripled the hold buffers on the down bus into it.
# Row 0 is therefore levelled that much under the top row.
set ::trunk_row0_routed_excess {clk 28.0 cfg_clk 18.0}

proc trunk_level {port banks rows} {
  estimate_parasitics -placement
  set top [trunk_row_arrival $port 3]
  set added 0
  for {set row 0} {$row < 3} {incr row} {
    set row_buffer [lindex $rows $row]
    set target $top
    if {$row == 0} {
      set target [expr {$top - [dict get $::trunk_row0_routed_excess $port]}]
    }
    for {set round 0} {$round < 12} {incr round} {
      if {$target - [trunk_row_arrival $port $row] < 8.0} break
      set row_buffer [trunk_delay $row_buffer ${port}_trunk_row_${row}_delay_$round]
      incr added
      estimate_parasitics -placement
    }
  }
  foreach index {0 1 2 3 4 5 6 7} {
    puts [format "trunk: u_bank_%d/%s at %.1f ps" $index $port [get_property [get_pins u_bank_$index/$port] arrival_max_rise]]
  }
  puts "trunk: $added delay buffers on the rows of $port"
}

# Delay one input pin's driver until the mean of some arrivals reaches a target, a buffer at a time
proc trunk_balance {buffer name target measure} {
  set added 0
  for {set round 0} {$round < 24} {incr round} {
    estimate_parasitics -placement
    set mean [$measure]
    if {$target - $mean < 8.0} break
    set buffer [trunk_delay $buffer ${name}_$round]
    incr added
  }
  estimate_parasitics -placement
  puts [format "trunk: %s, %d delay buffers, mean %.1f ps against %.1f" $name $added [$measure] $target]
}
