# Port timing of one level at one corner, from its netlist and parasitics or from its timing view

proc fail {message} {
  puts "port timing: FAIL, $message"
  exit 1
}

# Inputs
proc input {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}
set level [input PORT_LEVEL]
set side [input PORT_SIDE]
set corner [input PORT_CORNER]
set sdc [input PORT_SDC]
set libraries [input PORT_LIBRARIES]
set report [input PORT_REPORT]
if {$side eq "netlist"} {
  set netlists [input PORT_NETLISTS]
  set spef [input PORT_SPEF]
  set files [concat $netlists [list $spef]]
} elseif {$side eq "view"} {
  set wrapper [input PORT_WRAPPER]
  set files [list $wrapper]
} else {
  fail "PORT_SIDE is $side, not netlist or view"
}
foreach file [concat [list $sdc] $libraries $files] {
  if {![file isfile $file] || ![file readable $file] || [file size $file] == 0} {
    fail "cannot read $file"
  }
}
puts "port timing: $level at the $corner corner from its $side"

if {[catch {
  set started [clock seconds]

  # Read the cells, and the level's netlist or the wrapper around its timing view
  suppress_msg 1212
  foreach library $libraries {
    if {![read_liberty $library]} {
      fail "cannot read the library $library"
    }
  }
  if {$side eq "netlist"} {
    foreach netlist $netlists {
      read_verilog $netlist
    }
    set top $level
  } else {
    read_verilog $wrapper
    set top ${level}_view
  }
  if {![link_design $top]} {
    fail "cannot link $top"
  }

  # Every leaf cell needs a timing view, since the link leaves a missing one a black box
  set unknown {}
  set leaves 0
  foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical]} continue
    incr leaves
    if {[get_property $cell liberty_cell] in {"" NULL}} {
      lappend unknown [get_property $cell ref_name]
    }
  }
  if {[llength $unknown]} {
    fail "[llength $unknown] cells have no timing view, [join [lrange [lsort -unique $unknown] 0 9] {, }]"
  }
  if {$leaves == 0} {
    fail "$top has no cells"
  }
  puts "port timing: $leaves cells, [llength [get_ports *]] ports"

  # Every driver with a load needs its parasitics
  if {$side eq "netlist"} {
    read_spef $spef
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> count]
        || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
      fail "cannot read the parasitic annotation report"
    }
    if {$partial} {
      fail "$partial drivers are annotated only in part"
    }
    set body [lindex [split [string map {"Found " "\x01Found "} $annotation] "\x01"] 1]
    set missing {}
    set unloaded 0
    foreach line [lrange [split $body "\n"] 1 end] {
      set name [string trim $line]
      if {$name eq ""} continue
      if {[string match "Found *" $name]} break
      if {[llength [get_pins -quiet $name]]} {
        set nets [get_nets -quiet -of_objects [get_pins $name]]
      } elseif {[llength [get_ports -quiet $name]]} {
        set nets [get_nets -quiet $name]
      } else {
        fail "cannot find the unannotated driver $name"
      }
      set loads 0
      foreach net $nets {
        incr loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
      }
      if {$loads} {
        lappend missing $name
      } else {
        incr unloaded
      }
    }
    if {$unloaded + [llength $missing] != $count} {
      fail "read [expr {$unloaded + [llength $missing]}] of $count unannotated drivers"
    }
    if {[llength $missing]} {
      fail "no parasitics for [llength $missing] loaded drivers, [join [lrange $missing 0 9] {, }]"
    }
    puts "port timing: parasitics on every loaded driver, $unloaded drivers without a load"
  }

  # Constrain the mode without driving cells, as the view was written, and with every port budget
  # set to zero. The budgets are read before the clocks propagate, so that each counts from the clock
  # edge at the port and not from a register inside: the view knows no register. Both sides leave out
  # the exceptions between clocks and those that ignore clock latency, which no timing view can carry:
  # its arcs hold the latency inside the level, and the view's writer leaves out exceptions with -to.
  set source [open $sdc]
  set lines [split [read $source] "\n"]
  close $source
  set kept {}
  set zeroed 0
  set crossings {}
  foreach line $lines {
    if {[regexp {^\s*set_driving_cell\s} $line]} continue
    if {[regexp {^\s*set_(false_path|max_delay|min_delay|multicycle_path)\s} $line]
        && ([regexp {\s-ignore_clock_latency\s} $line]
            || [regexp {\s-from\s+\[get_clocks\s.*\s-to\s+\[get_clocks\s} $line])} {
      lappend crossings [string trim $line]
      continue
    }
    if {[regexp {^\s*set_(input|output)_delay\s} $line]} {
      if {![regsub -all {(-max|-min)\s+[-+0-9.eE]+(\s)} $line {\1 0\2} line]} {
        fail "cannot find the -max or -min value of: $line"
      }
      incr zeroed
    }
    lappend kept $line
  }
  set measured [file rootname $report].sdc
  set copy [open $measured w]
  puts $copy [join $kept "\n"]
  close $copy
  puts "port timing: $zeroed port budgets set to zero, [llength $crossings] exceptions between clocks or without clock latency left out"
  unset -nocomplain ::clock_tree_built
  read_sdc $measured
  foreach clock [all_clocks] {
    if {![get_property $clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
  set sources {}
  foreach clock [all_clocks] {
    foreach port [get_property $clock sources] {
      lappend sources [get_full_name $port]
    }
  }
  puts "port timing: loaded and constrained in [expr {[clock seconds] - $started}] s"

  # Worst setup and hold slack through each port, and for an output the latest and earliest arrival
  proc value {number} {
    if {$number eq "" || abs($number) > 1e20} {
      return none
    }
    return [format %.2f $number]
  }
  set file [open $report w]
  puts $file "# level $level, corner $corner, from the $side, mode constraints [file tail $sdc] with zero port budgets"
  puts $file "port\tdirection\tsetup_slack\thold_slack\tlatest_arrival\tearliest_arrival"
  set count 0
  foreach port [lsort -dictionary -unique [lmap port [get_ports *] { get_full_name $port }]] {
    if {$port in $sources} continue
    set object [get_ports $port]
    set direction [get_property $object direction]
    set late none
    set early none
    # An input that drives nothing has no path, which the timer gives as zero slack
    if {$direction eq "input"} {
      set net [get_nets -quiet $port]
      if {[llength $net] != 1} {
        fail "cannot find the net of the port $port"
      }
      set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
      incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
      if {$loads == 0} {
        puts $file [join [list $port $direction none none none none] "\t"]
        incr count
        continue
      }
    }
    if {$direction eq "output"} {
      set pin [sta::find_pin $port]
      set late [value [tcl::mathfunc::max [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall]]]
      set early [value [tcl::mathfunc::min [get_property $pin arrival_min_rise] [get_property $pin arrival_min_fall]]]
    }
    puts $file [join [list $port $direction [value [get_property $object slack_max]] \
      [value [get_property $object slack_min]] $late $early] "\t"]
    incr count
  }
  close $file
  puts "port timing: $count ports written to $report in [expr {[clock seconds] - $started}] s"
} message]} {
  fail "stopped, $message"
}
exit 0
