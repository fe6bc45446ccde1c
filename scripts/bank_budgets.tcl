# Measure what the slice gives each bank pin at the fast corner: the earliest arrival at the bank's
# bus inputs and the hold requirement behind its bus outputs, both from the bank's own mean register
# clock arrival, and the hold slack of every register endpoint inside the banks. The figures feed the
# bank's minimum budgets and hold margin (Bank port budgets). With BUDGET_LEVEL=bank it reads the bank
# alone and writes only its endpoints.

proc fail {message} {
  puts "bank budgets: FAIL, $message"
  exit 1
}
proc input {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}
set level [input BUDGET_LEVEL]
set mode [input BUDGET_MODE]
set bank_netlist [input BUDGET_BANK_NETLIST]
set spef [input BUDGET_SPEF]
set sdc [input BUDGET_SDC]
set libraries [input BUDGET_LIBRARIES]
set out [input BUDGET_OUT]
set netlists [list $bank_netlist]
if {$level eq "flat"} {
  lappend netlists [input BUDGET_SLICE_NETLIST]
} elseif {$level ne "bank"} {
  fail "BUDGET_LEVEL is '$level', not flat or bank"
}
foreach file [concat $netlists [list $spef $sdc] $libraries] {
  if {![file isfile $file] || ![file readable $file]} {
    fail "cannot read $file"
  }
}

if {[catch {
  suppress_msg 1212
  foreach library $libraries {
    read_liberty $library
  }
  foreach netlist $netlists {
    read_verilog $netlist
  }
  link_design [expr {$level eq "flat" ? "pb_slice" : "pb_bank"}]
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc $sdc
  foreach clock [all_clocks] {
    if {![get_property $clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
  set_operating_conditions -analysis_type on_chip_variation
  set file [open $out w]

  # Worst hold path to each register endpoint under 200 ps of slack, with the clocks at its ends, which
  # tells a path between registers of one clock from one that starts at a port or another clock
  proc endpoints {file prefix} {
    set count 0
    foreach path [find_timing_paths -path_delay min -slack_max 200 -group_path_count 1000000 -endpoint_path_count 1] {
      set end [get_full_name [get_property $path endpoint]]
      if {![string match $prefix* $end]} continue
      set start [get_property $path startpoint]
      set kind [expr {[get_property $start is_port] ? "port" : "register"}]
      set start_clock [get_property $path startpoint_clock]
      set end_clock [get_property $path endpoint_clock]
      set start_clock [expr {$start_clock eq "" ? "none" : [get_name $start_clock]}]
      set end_clock [expr {$end_clock eq "" ? "none" : [get_name $end_clock]}]
      puts $file [format "endpoint\t%s\t%.2f\t%s\t%s\t%s" [string range $end [string length $prefix] end] \
        [get_property $path slack] $kind $start_clock $end_clock]
      incr count
    }
    return $count
  }
  if {$level eq "bank"} {
    set count [endpoints $file ""]
    close $file
    if {$count == 0} {
      fail "no register endpoints under 200 ps of hold slack"
    }
    puts "bank budgets: wrote $out, $count endpoints"
    exit 0
  }
  set banks [lsort [lmap cell [get_cells -filter "ref_name == pb_bank" *] { get_full_name $cell }]]
  if {[llength $banks] != 8} {
    fail "expected 8 bank instances, found [llength $banks]"
  }

  # Mean clk arrival, midway between early and late, at each bank's registers other than memories
  foreach bank $banks {
    set sum 0.0
    set count 0
    foreach pin [get_pins $bank/*/CLK] {
      set early [get_property $pin arrival_min_rise]
      set late [get_property $pin arrival_max_rise]
      if {$early eq "" || $late eq "" || abs($late) > 1e6} continue
      set sum [expr {$sum + ($early + $late) / 2}]
      incr count
    }
    if {$count < 1000} {
      fail "only $count register clock pins found in $bank"
    }
    set reference($bank) [expr {$sum / $count}]
    puts $file [format "reference\t%s\t%.2f\t%d" $bank $reference($bank) $count]
  }

  # Earliest arrival at each bus input, read at the driver outside the bank, and the latest hold
  # requirement at each bus output, read at the driver inside it. A net between two banks has its
  # driver inside the other bank, behind that bank's output pin.
  proc inner_driver {pin} {
    set drivers [get_pins -quiet -of_objects [get_nets [get_full_name $pin]] -filter "direction == output"]
    set leaves [lmap driver $drivers { expr {[get_property $driver is_hierarchical] ? [continue] : $driver} }]
    if {[llength $leaves] != 1} {
      error "[get_full_name $pin] has [llength $leaves] drivers inside its bank"
    }
    return [lindex $leaves 0]
  }
  proc outer_driver {pin} {
    set found {}
    foreach other [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      if {[get_property $other is_hierarchical]} {
        lappend found [inner_driver $other]
      } else {
        lappend found $other
      }
    }
    if {[llength $found] != 1} {
      error "[get_full_name $pin] has [llength $found] drivers outside its bank"
    }
    return [lindex $found 0]
  }
  # Only the functional mode times the bus pins; in mode shift each scan flop takes its scan input
  foreach bank [expr {$mode eq "func" ? $banks : {}}] {
    foreach pin [get_pins [list $bank/up_in_* $bank/dn_in_* $bank/dn_out_*]] {
      set port [string range [get_full_name $pin] [string length $bank/] end]
      if {[string match dn_out_* $port]} {
        set driver [inner_driver $pin]
        set early [tcl::mathfunc::min [get_property $driver arrival_min_rise] [get_property $driver arrival_min_fall]]
        set slack [get_property $driver slack_min]
        if {$slack eq "" || abs($slack) > 1e6 || abs($early) > 1e6} {
          puts $file [format "unchecked\t%s\t%s" $bank $port]
          continue
        }
        # A hold requirement of required = arrival - slack at the pin is an output budget of
        # reference - required
        puts $file [format "output\t%s\t%s\t%.2f\t%s" $bank $port [expr {$reference($bank) - ($early - $slack)}] [get_full_name $driver]]
      } else {
        set driver [outer_driver $pin]
        if {[string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]} {
          # The top row's down inputs, which no bank above drives
          puts $file [format "tied\t%s\t%s" $bank $port]
          continue
        }
        set early [tcl::mathfunc::min [get_property $driver arrival_min_rise] [get_property $driver arrival_min_fall]]
        if {$early eq "" || abs($early) > 1e6} {
          puts $file [format "unchecked\t%s\t%s" $bank $port]
          continue
        }
        puts $file [format "input\t%s\t%s\t%.2f\t%s" $bank $port [expr {$early - $reference($bank)}] [get_full_name $driver]]
      }
    }
  }

  # Worst hold path to each register endpoint inside a bank
  set count 0
  foreach bank $banks {
    incr count [endpoints $file $bank/]
  }
  if {$count == 0} {
    fail "no register endpoints under 200 ps of hold slack inside the banks"
  }
  close $file
} message]} {
  fail "stopped, $message"
}
puts "bank budgets: wrote $out"
exit 0
