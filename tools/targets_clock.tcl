# Clock arrivals of a final layout

# Read the settings
set level $::env(TARGETS_LEVEL)
set corner $::env(TARGETS_CORNER)
set out $::env(TARGETS_OUT)
set codes {slow SS fast FF}
if {$level ni {pb_bank pb_slice flat} || ![dict exists $codes $corner]} {
  error "clock: level '$level' or corner '$corner' unknown"
}
puts "clock: $level at the $corner corner, parasitics from $::env(TARGETS_SPEF)"

# Read the corner's cells and the level's macros
set platform $::env(FLOW_HOME)/platforms/asap7
source [file join [file dirname [info script]] .. flow pb_slice libraries.tcl]
slice_read_cells [dict get $codes $corner]
if {$level eq "pb_slice"} {
  read_liberty $::env(TARGETS_BANK_VIEWS)/pb_bank_$corner.lib
} else {
  foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
  }
}

# Read the layout and its extracted wires, or for the flat slice both netlists with each bank's wires
# under its instance
if {$level eq "flat"} {
  read_verilog $::env(TARGETS_BANK_NETLIST)
  read_verilog $::env(TARGETS_SLICE_NETLIST)
  link_design pb_slice
  read_spef $::env(TARGETS_SPEF)
  foreach cell [get_cells -filter "ref_name == pb_bank" *] {
    read_spef -path [get_full_name $cell] $::env(TARGETS_BANK_SPEF)
  }
} else {
  foreach lef $::env(TARGETS_LEFS) {
    read_lef $lef
  }
  read_def $::env(TARGETS_DEF)
  read_spef $::env(TARGETS_SPEF)
}

report_parasitic_annotation

# Read the functional constraints with the trees as built. The bank alone is read without its driving
# cells, as its timing views are: in the slice its clock pins are driven by the slice's row buffers,
# whose delay the slice's arrival at the pin already holds, and not by the 2-drive buffer of the bank's
# own constraints, which would add its delay and slow edge to the bank's insertion behind the pin. The
# edge that each bank's pin sees in the slice is given to it further down.
set ::clock_tree_built 1
set sdc $::env(TARGETS_SDC)
if {$level eq "pb_bank"} {
  set source [open $sdc]
  set lines [split [read $source] "\n"]
  close $source
  set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
  if {[llength $kept] == [llength $lines]} {
    error "clock: no driving cell in $sdc to leave out"
  }
  set sdc $out.sdc
  set copy [open $sdc w]
  puts $copy [join $kept "\n"]
  close $copy
  puts "clock: [expr {[llength $lines] - [llength $kept]}] driving-cell lines left out of the bank's constraints"
}
read_sdc $sdc
set_propagated_clock [get_clocks {clk cfg_clk}]

# Take each clock pin midway between its early and late arrival, as the port budgets do
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Find the registers at the ports, from every input but the clocks and the scan enable
set at_ports [dict create]
if {$level ne "flat"} {
  set inputs [get_ports -filter "direction == input" *]
  set inputs [lsearch -all -inline -not -regexp [lmap port $inputs { get_full_name $port }] {^(clk|cfg_clk|scan_en)$}]
  foreach cell [concat [get_fanout -from [get_ports $inputs] -endpoints_only -only_cells] \
    [get_fanin -to [all_outputs] -startpoints_only -only_cells]] {
    dict set at_ports [get_full_name $cell] 1
  }
}

# Measure each tree at its registers, leaving out macros, banks and clock gates, which are no sinks.
# In the flat slice the registers of each bank are kept apart from the top's.
set result [open $out.new w]
foreach clock {clk cfg_clk} {
  set all {}
  set ports {}
  set late_ports {}
  set in_banks [dict create]
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[regexp {^(pb_bank|fakeram|fakeregfile|ICG)} [get_property $cell ref_name]]} continue
    set time [arrival $pin]
    if {$time eq ""} continue
    set name [get_full_name $pin]
    if {$level eq "flat" && [regexp {^(u_bank_[0-9]+)/} $name -> bank]} {
      dict lappend in_banks $bank $time
      continue
    }
    lappend all $time
    if {[dict exists $at_ports [get_full_name $cell]]} {
      lappend ports [list $name $time]
      lappend late_ports [get_property $pin arrival_max_rise]
    }
  }
  if {[llength $all] == 0} {
    puts "clock: $clock reaches no register"
    continue
  }
  set top_mean [mean $all]
  puts $result "$clock port [arrival [get_ports $clock]]"
  puts $result "$clock registers [llength $all] mean [format %.2f $top_mean]"
  puts [format "clock: %s at %d registers, mean %.1f ps" $clock [llength $all] $top_mean]

  # Give the registers at the ports and the one farthest from the mean
  if {[llength $ports] > 0} {
    set times [lsort -real [lmap item $ports { lindex $item 1 }]]
    set worst [lindex [lsort -real -decreasing -index 1 [lmap item $ports {
      list [lindex $item 0] [expr {abs([lindex $item 1] - $top_mean)}]
    }]] 0]
    puts $result "$clock port_registers [llength $ports] min [format %.2f [lindex $times 0]] max [format %.2f [lindex $times end]]\
      worst [format %.2f [lindex $worst 1]] at [lindex $worst 0]"
    puts [format "clock: %s at %d port registers, %.1f to %.1f ps, worst %.1f ps off the mean at %s" \
      $clock [llength $ports] [lindex $times 0] [lindex $times end] [lindex $worst 1] [lindex $worst 0]]

    # Give their mean, as sign-off takes its clock latency, and their late arrival, as the clock tree
    # stage balances it
    set port_mean [mean [lmap item $ports { lindex $item 1 }]]
    puts $result "$clock port_registers_mean [llength $ports] mean [format %.2f $port_mean]"
    puts $result "$clock port_registers_late [llength $late_ports] mean [format %.2f [mean $late_ports]]"
    puts [format "clock: %s at %d port registers, mean %.1f ps, late mean %.1f ps" $clock [llength $late_ports] \
      $port_mean [mean $late_ports]]
  }

  # Give the slice's arrival at each bank's clock pin and the edge there, rising and falling at the late
  # and early corner of the derate, and in the flat slice the arrival at each bank's registers
  foreach pin [get_pins -quiet u_bank_*/$clock] {
    set time [arrival $pin]
    set bank [get_full_name [get_cells -of_objects $pin]]
    puts $result "$clock bank $bank $time"
    puts [format "clock: %s at %s %s ps" $clock [get_full_name $pin] [expr {$time eq "" ? "none" : [format %.1f $time]}]]
    if {$level eq "pb_slice"} {
      set slews [lmap property {slew_max_rise slew_min_rise slew_max_fall slew_min_fall} {
        get_property $pin $property
      }]
      puts $result "$clock bank_slew $bank [join [lmap slew $slews { format %.2f $slew }]]"
      puts [format "clock: %s edge at %s %.1f ps late, %.1f ps early (rising)" $clock [get_full_name $pin] \
        [lindex $slews 0] [lindex $slews 1]]
    }
  }
  foreach bank [lsort -dictionary [dict keys $in_banks]] {
    set times [dict get $in_banks $bank]
    puts $result "$clock bank_registers $bank [llength $times] mean [format %.2f [mean $times]]"
    puts [format "clock: %s at %d registers of %s, mean %.1f ps" $clock [llength $times] $bank [mean $times]]
  }
}

# The bank's mean insertion behind its pin with the edge that each bank's pin sees in the slice, from
# the slice's report of the same corner
if {$level eq "pb_bank"} {
  set slice_report $::env(TARGETS_PIN_SLEWS)
  set source [open $slice_report]
  set lines [split [read $source] "\n"]
  close $source
  foreach clock {clk cfg_clk} {
    set registers [lmap pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
      if {[regexp {^(fakeram|fakeregfile|ICG)} [get_property [get_cells -of_objects $pin] ref_name]]} continue
      set pin
    }]
    set banks 0
    foreach line $lines {
      if {[lindex $line 0] ne $clock || [lindex $line 1] ne "bank_slew"} continue
      if {[llength $line] != 7} {
        error "clock: unreadable line in $slice_report: $line"
      }
      lassign [lrange $line 2 end] bank rise_late rise_early fall_late fall_early
      set port [get_ports $clock]
      set_input_transition -rise -max $rise_late $port
      set_input_transition -rise -min $rise_early $port
      set_input_transition -fall -max $fall_late $port
      set_input_transition -fall -min $fall_early $port
      set times {}
      foreach pin $registers {
        set time [arrival $pin]
        if {$time ne ""} {
          lappend times $time
        }
      }
      if {[llength $times] == 0} {
        error "clock: $clock reaches no register with the edge of $bank"
      }
      puts $result "$clock insertion $bank [llength $times] mean [format %.2f [mean $times]]"
      puts [format "clock: %s at %d registers with the edge of %s (%.1f ps late), mean %.1f ps" $clock \
        [llength $times] $bank $rise_late [mean $times]]
      incr banks
    }
    if {$banks == 0} {
      error "clock: no $clock edges at the bank pins in $slice_report"
    }
  }
}

close $result
file rename -force $out.new $out
puts "clock: written to $out"
