# One path of the flat slice, and the delay calculation of every arc of the cell ahead of its end,
# for comparing two timers on the same netlists, parasitics and constraints

proc fail {message} {
  puts "timer arc: FAIL, $message"
  exit 1
}

proc input {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}
set slice_netlist [input ARC_SLICE_NETLIST]
set bank_netlist [input ARC_BANK_NETLIST]
set spef [input ARC_SPEF]
set sdc [input ARC_SDC]
set libraries [input ARC_LIBRARIES]
set from [input ARC_FROM]
set to [input ARC_TO]
foreach file [concat [list $slice_netlist $bank_netlist $spef $sdc] $libraries] {
  if {![file isfile $file] || ![file readable $file]} {
    fail "cannot read $file"
  }
}

if {[catch {
  set started [clock seconds]

  # The same reading as the flat timing: every library of one corner, both netlists and the
  # parasitics joined at the bank pins
  catch {suppress_msg 1212}
  foreach library $libraries {
    read_liberty $library
  }
  read_verilog $bank_netlist
  read_verilog $slice_netlist
  link_design pb_slice
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc $sdc
  foreach clock [all_clocks] {
    if {![get_property $clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
  set_operating_conditions -analysis_type on_chip_variation
  puts "timer arc: loaded in [expr {[clock seconds] - $started}] s"

  # The path
  set start_cells [get_cells -quiet $from]
  set end_pins [get_pins -quiet $to]
  if {[llength $start_cells] != 1 || [llength $end_pins] != 1} {
    fail "cannot find the register $from or the pin $to"
  }
  report_checks -from $start_cells -to $end_pins -path_delay max -format full_clock_expanded \
    -fields {slew cap input_pin fanout net} -digits 2
  set paths [find_timing_paths -from $start_cells -to $end_pins -path_delay max]
  if {[llength $paths] != 1} {
    fail "no path from $from to $to"
  }
  puts [format "timer arc: slack %.2f ps" [get_property [lindex $paths 0] slack]]

  # The cell that drives the end pin
  set net [get_nets -of_objects $end_pins]
  set driver ""
  foreach pin [get_pins -of_objects $net] {
    if {[get_property $pin direction] eq "output"} {
      set driver $pin
    }
  }
  if {$driver eq ""} {
    fail "no driver on [get_full_name $net]"
  }
  set cell [get_cells -of_objects $driver]
  set lib_cell [get_property $cell liberty_cell]
  puts "timer arc: [get_full_name $cell] ([get_property $cell ref_name]) of [get_name [get_property $lib_cell library]], drives [get_full_name $net]"

  # Its inputs: net, arrival and slew, and the calculation of each arc into the driving pin
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin direction] ne "input"} continue
    set values {}
    foreach property {arrival_max_rise arrival_max_fall slew_max_rise slew_max_fall} {
      set value [get_property $pin $property]
      lappend values [expr {[string is double -strict $value] ? [format %.2f $value] : $value}]
    }
    puts "timer arc: input [get_full_name $pin] on [get_full_name [get_nets -of_objects $pin]],\
      arrival rise/fall [lindex $values 0]/[lindex $values 1], slew rise/fall [lindex $values 2]/[lindex $values 3]"
  }
  foreach check {max min} {
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin direction] ne "input"} continue
      puts "timer arc: report_dcalc -from [get_full_name $pin] -to [get_full_name $driver] -$check"
      report_dcalc -from $pin -to $driver -$check -digits 3
    }
  }
  if {[info procs arc_more] ne ""} {
    arc_more $cell $driver
  }
  report_net -digits 3 [get_full_name $net]
  puts "timer arc: finished in [expr {[clock seconds] - $started}] s"
} message]} {
  fail "stopped, $message"
}
exit 0
