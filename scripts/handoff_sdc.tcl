# Constraints of one mode of a level with its port budgets resolved on the final layout, for the
# hand-off. The mode's SDC takes each budget from the register nearest the mean clock arrival at all
# three corners; the written SDC names that register's clock pin and needs no helper.

proc fail {message} {
  puts "handoff sdc: FAIL, $message"
  exit 1
}
foreach name {SDC_LEVEL SDC_MODE SDC_SOURCE SDC_NETLISTS SDC_OUT SDC_LIBRARIES_slow SDC_LIBRARIES_typical
    SDC_LIBRARIES_fast SDC_SPEF_slow SDC_SPEF_typical SDC_SPEF_fast} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set level $::env(SDC_LEVEL)
set corners {slow typical fast}
foreach file [concat [list $::env(SDC_SOURCE)] $::env(SDC_NETLISTS) \
    [lmap corner $corners { set ::env(SDC_SPEF_$corner) }]] {
  if {![file isfile $file] || ![file readable $file] || [file size $file] == 0} {
    fail "cannot read $file"
  }
}

if {[catch {
  suppress_msg 1212
  define_corners {*}$corners
  foreach corner $corners {
    foreach library $::env(SDC_LIBRARIES_$corner) {
      read_liberty -corner $corner $library
    }
  }
  foreach netlist $::env(SDC_NETLISTS) {
    read_verilog $netlist
  }
  link_design $level
  foreach corner $corners {
    read_spef -corner $corner $::env(SDC_SPEF_$corner)
  }
  set ::clock_tree_built 1
  read_sdc $::env(SDC_SOURCE)
  foreach clock [all_clocks] {
    if {![get_property $clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
  set written $::env(SDC_OUT).new
  write_sdc -no_timestamp -digits 4 $written
  foreach corner $corners {
    puts [format "handoff sdc: %s mode, %s corner, setup WNS %.1f ps, hold WNS %.1f ps" $::env(SDC_MODE) $corner \
      [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
  }
} message]} {
  fail "stopped, $message"
}

# Head the file with what it is, in the timer's units
set source [open $written]
set text [read $source]
close $source
file delete $written
set out [open $::env(SDC_OUT) w]
puts $out "# $level constraints, mode $::env(SDC_MODE), written by scripts/handoff_sdc.tcl from [file tail $::env(SDC_SOURCE)]"
puts $out "# with the port budgets taken on the final layout at the corners [join $corners {, }]. Times in ps, loads in fF."
puts -nonewline $out $text
close $out
set delays [regexp -all -line {^set_(input|output)_delay } $text]
if {$delays == 0} {
  fail "$::env(SDC_OUT) has no port budget"
}
puts "handoff sdc: wrote $::env(SDC_OUT) with $delays port budgets"
exit 0
