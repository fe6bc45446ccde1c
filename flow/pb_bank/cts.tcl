# Bank repair after the clock tree

# Hang the memory clock pins on branches of their own beside the clock pin, ahead of the registers
# within the window that Bank floorplan and clocks in the plan sets for them. The memory pins stand
# at the north ends of the memories, about 115 um from the clock pin, and their wires alone take
# about 60 ps at the slow corner. Taps on the register tree, or a branch behind the tree's root,
# reached them 10 to 30 ps after the registers. So each pin gets a buffer beside it, and the pin
# buffers of up to four neighbouring memories share a branch buffer that stands beside the root on
# the pin's own net, two cells from the pin where the registers are four.
source [file join [file dirname [info script]] .. clock_tree.tcl]
set block [ord::get_db_block]
set earliest $::env(BANK_MACRO_CLOCK_EARLIEST)
set latest $::env(BANK_MACRO_CLOCK_LATEST)

proc bank_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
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

# Place a pin buffer one micron clear of the memory's pin edge. A pin buffer of twelve drives there
# raised the IR drop at the north end of the memory over the bank's 1%.
set pin_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_SL]
set branch_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_SL]
set clearance [ord::microns_to_dbu 1.0]
set added 0
set branch_loads [dict create]
set macro_pins {}
foreach entry $::bank_macro_clocks {
  lassign $entry inst_name pin_name port
  set macro [$block findInst $inst_name]
  set iterm [$macro findITerm $pin_name]
  lassign [bank_centre [$iterm getBBox]] x y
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
  dict lappend branch_loads $port [tree_load [$buffer findITerm A]]
  lappend macro_pins [list $inst_name $pin_name $port $iterm]
  incr added
}

# Share a branch buffer among up to four pin buffers, beside the root on the pin's net
dict for {port loads} $branch_loads {
  set root ""
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} { set root [$iterm getInst] }
  }
  if {$root eq ""} {
    error "clock tree: $port has no root buffer"
  }
  set inputs [tree_level $loads 4 $branch_master clktree_${port}_memory]
  lassign [$root getLocation] root_x root_y
  foreach input $inputs {
    [[lindex $input 2] getInst] setLocation $root_x $root_y
  }
  tree_connect [$root findITerm A] $inputs
  puts "clock tree: [llength $loads] memory clock pins of $port on [llength $inputs] branch buffers"
}

# Check each pin against the window at the slow corner
estimate_parasitics -placement
foreach entry $macro_pins {
  lassign $entry inst_name pin_name port iterm
  set registers [bank_register_arrival $port]
  set skew [expr {[bank_pin_arrival $iterm] - $registers}]
  puts [format "clock tree: %s/%s %.1f ps from the registers' mean of %.1f" $inst_name $pin_name $skew $registers]
  if {$skew < $earliest || $skew > $latest} {
    error [format "clock tree: %s/%s is %.1f ps from the registers, outside %.0f to %.0f ps" \
      $inst_name $pin_name $skew $earliest $latest]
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
bank_port_buffer_spread "repaired"
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
