# Measure what the slice gives each bank pin at the fast corner: the earliest arrival at the bank's
# bus inputs and the hold requirement and hold slack behind its bus outputs, both from the bank's own
# mean register clock arrival, and the hold slack of every register endpoint inside the banks. The figures feed the
# bank's minimum budgets and hold margin (Bank port budgets). At the flat level it also gives, for each
# bank, the arrival of clk and cfg_clk at the driver outside each clock pin and at the first leaf pin
# inside it, since the timer gives no arrival at a hierarchical pin. With BUDGET_LEVEL=bank it reads
# the bank alone and writes only its endpoints. BUDGET_MEASURE=clocks (flat level only) measures the
# clock pins alone. BUDGET_SLACK_MAX (ps, default 200) bounds the hold slack of the endpoints written.
# The last line of the file is 'end' with the count of lines before it, so that a cut file is seen.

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
set measure [expr {[info exists ::env(BUDGET_MEASURE)] && $::env(BUDGET_MEASURE) ne "" ? $::env(BUDGET_MEASURE) : "all"}]
set slack_max [expr {[info exists ::env(BUDGET_SLACK_MAX)] && $::env(BUDGET_SLACK_MAX) ne "" ? $::env(BUDGET_SLACK_MAX) : 200}]
if {$measure ni {all clocks}} {
  fail "BUDGET_MEASURE is '$measure', not all or clocks"
}
if {![string is double -strict $slack_max] || $slack_max <= 0} {
  fail "BUDGET_SLACK_MAX is '$slack_max', not a positive number"
}
set netlists [list $bank_netlist]
if {$level eq "flat"} {
  lappend netlists [input BUDGET_SLICE_NETLIST]
} elseif {$level ne "bank"} {
  fail "BUDGET_LEVEL is '$level', not flat or bank"
} elseif {$measure ne "all"} {
  fail "BUDGET_MEASURE=$measure needs BUDGET_LEVEL=flat"
}
file delete -force $out $out.new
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

  # Every driver with a load must have parasitics, which also catches a SPEF of another netlist
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    fail "cannot read the parasitic annotation report"
  }
  if {$partial} {
    fail "$partial drivers are annotated only in part"
  }
  set loaded {}
  foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    if {[llength [get_pins -quiet $name]]} {
      set nets [get_nets -quiet -of_objects [get_pins $name]]
    } elseif {[llength [get_ports -quiet $name]]} {
      set nets [get_nets -quiet $name]
    } else {
      fail "cannot find the unannotated driver $name"
    }
    foreach net $nets {
      if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
          || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
        lappend loaded $name
        break
      }
    }
  }
  if {[llength $loaded]} {
    fail "no parasitics for [llength $loaded] of $unannotated unannotated drivers that have a load, such as [join [lrange $loaded 0 4] {, }]"
  }
  puts "bank budgets: $unannotated unannotated drivers, none with a load"

  set ::clock_tree_built 1
  read_sdc $sdc
  foreach clock [all_clocks] {
    if {![get_property $clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
  set_operating_conditions -analysis_type on_chip_variation
  set file [open $out.new w]
  set lines 0
  proc record {file text} {
    puts $file $text
    incr ::lines
  }
  record $file [format "search\t%s" $slack_max]

  # Worst hold path to each register endpoint under the slack bound, with the clocks at its ends, which
  # tells a path between registers of one clock from one that starts at a port or another clock. One
  # search serves every prefix; an endpoint is written under the first prefix that it starts with.
  proc endpoints {file prefixes} {
    set count 0
    foreach path [find_timing_paths -path_delay min -slack_max $::slack_max -group_path_count 1000000 -endpoint_path_count 1] {
      set end [get_full_name [get_property $path endpoint]]
      set found ""
      foreach prefix $prefixes {
        if {[string match $prefix* $end]} {
          set found $prefix
          break
        }
      }
      if {$found eq "" && "" ni $prefixes} continue
      set start [get_property $path startpoint]
      set kind [expr {[get_property $start is_port] ? "port" : "register"}]
      set start_clock [get_property $path startpoint_clock]
      set end_clock [get_property $path endpoint_clock]
      set start_clock [expr {$start_clock eq "" ? "none" : [get_name $start_clock]}]
      set end_clock [expr {$end_clock eq "" ? "none" : [get_name $end_clock]}]
      record $file [format "endpoint\t%s\t%.2f\t%s\t%s\t%s" [string range $end [string length $found] end] \
        [get_property $path slack] $kind $start_clock $end_clock]
      incr count
    }
    return $count
  }
  proc finish {file} {
    puts $file [format "end\t%d" $::lines]
    close $file
    file rename -force $::out.new $::out
  }
  if {$level eq "bank"} {
    set count [endpoints $file [list ""]]
    if {$count == 0} {
      fail "no register endpoints under $slack_max ps of hold slack"
    }
    finish $file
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
    record $file [format "reference\t%s\t%.2f\t%d" $bank $reference($bank) $count]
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
  # Arrival of clk and cfg_clk at each bank's clock pins. The timer gives none at a hierarchical pin,
  # so take the driver outside the pin and the leaf pins inside it, between which the pin lies on one
  # net: its early arrival is no earlier than the driver's and its late one no later than the leaves'.
  # The rising edge is taken, as at the slice's clock ports; an arrival beyond half the period would be
  # the other edge, behind an inverting tree, and stops the measurement.
  proc arrivals {pins clock} {
    set early {}
    set late {}
    set half [expr {[get_property [get_clocks $clock] period] / 2.0}]
    foreach pin $pins {
      set pin_early [get_property $pin arrival_min_rise]
      set pin_late [get_property $pin arrival_max_rise]
      if {![string is double -strict $pin_early] || ![string is double -strict $pin_late]
          || abs($pin_early) > $half || abs($pin_late) > $half} {
        error "no rising $clock arrival within half a period at [get_full_name $pin] ($pin_early, $pin_late)"
      }
      lappend early $pin_early
      lappend late $pin_late
    }
    return [list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
  }
  foreach bank $banks {
    foreach clock_pin {clk cfg_clk} {
      set pin [get_pins $bank/$clock_pin]
      set driver [outer_driver $pin]
      set leaves [get_pins -quiet -of_objects [get_nets $bank/$clock_pin] -filter "direction == input"]
      set leaves [lmap leaf $leaves { expr {[get_property $leaf is_hierarchical] ? [continue] : $leaf} }]
      if {![llength $leaves]} {
        error "$bank/$clock_pin reaches no leaf pin inside its bank"
      }
      lassign [arrivals [list $driver] $clock_pin] driver_early driver_late
      lassign [arrivals $leaves $clock_pin] leaf_early leaf_late
      record $file [format "clock\t%s\t%s\t%.2f\t%.2f\t%.2f\t%.2f\t%s\t%s" $bank $clock_pin \
        $driver_early $driver_late $leaf_early $leaf_late [get_full_name $driver] \
        [join [lmap leaf $leaves { get_full_name $leaf }] ,]]
    }
  }
  if {$measure eq "clocks"} {
    finish $file
    puts "bank budgets: wrote $out, clock pins only"
    exit 0
  }

  # Bus pins of every bank, in either mode
  foreach bank $banks {
    foreach pin [get_pins [list $bank/up_in_* $bank/dn_in_* $bank/dn_out_*]] {
      set port [string range [get_full_name $pin] [string length $bank/] end]
      if {[string match dn_out_* $port]} {
        set driver [inner_driver $pin]
        # The hold requirement of each edge is required = arrival - slack at the driver, and the later
        # of the two binds. It is written as an output budget, reference - required, in which the
        # smallest binds, with the worst hold slack through the driver. The pin lies on the driver's
        # net, a buffer placed beside it.
        set required {}
        set slacks {}
        foreach rf {rise fall} {
          set early [get_property $driver arrival_min_$rf]
          set slack [get_property $driver slack_min_$rf]
          if {[string is double -strict $early] && [string is double -strict $slack]
              && abs($early) < 1e6 && abs($slack) < 1e6} {
            lappend required [expr {$early - $slack}]
            lappend slacks $slack
          }
        }
        if {![llength $required]} {
          record $file [format "unchecked\t%s\t%s" $bank $port]
          continue
        }
        record $file [format "output\t%s\t%s\t%.2f\t%s\t%.2f" $bank $port \
          [expr {$reference($bank) - [tcl::mathfunc::max {*}$required]}] [get_full_name $driver] \
          [tcl::mathfunc::min {*}$slacks]]
      } else {
        set driver [outer_driver $pin]
        if {[string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]} {
          # The top row's down inputs, which no bank above drives
          record $file [format "tied\t%s\t%s" $bank $port]
          continue
        }
        set early [tcl::mathfunc::min [get_property $driver arrival_min_rise] [get_property $driver arrival_min_fall]]
        if {$early eq "" || abs($early) > 1e6} {
          record $file [format "unchecked\t%s\t%s" $bank $port]
          continue
        }
        record $file [format "input\t%s\t%s\t%.2f\t%s" $bank $port [expr {$early - $reference($bank)}] [get_full_name $driver]]
      }
    }
  }

  # Worst hold path to each register endpoint inside a bank
  set count [endpoints $file [lmap bank $banks { string cat $bank / }]]
  if {$count == 0} {
    fail "no register endpoints under $slack_max ps of hold slack inside the banks"
  }
  finish $file
} message]} {
  fail "stopped, $message"
}
puts "bank budgets: wrote $out"
exit 0
