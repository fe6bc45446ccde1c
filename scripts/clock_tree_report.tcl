# Clock tree report

proc fail {message} {
  puts "clock tree: FAIL, $message"
  exit 1
}

proc input {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default ne ""} {
    return $default
  }
  fail "$name is not set"
}

set top [input CLOCK_TOP]
set database [input CLOCK_DB]
set spef [input CLOCK_SPEF]
set sdc [input CLOCK_SDC]
set corner [input CLOCK_CORNER]
set part [input CLOCK_PART]
if {$corner ni {SS FF}} {
  fail "unknown corner $corner"
}
if {$part ni {tree hold}} {
  fail "unknown part $part"
}
foreach file [list $database $spef $sdc] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

# Read the corner's libraries, the database and its parasitics
set root [file normalize [file join [file dirname [info script]] ..]]
set platform $::env(FLOW_HOME)/platforms/asap7
catch {suppress_msg 1212}
source $root/flow/pb_slice/libraries.tcl
slice_read_cells $corner
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
if {$top eq "pb_slice"} {
  read_liberty [input CLOCK_BANK_LIB]
}
read_db $database
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc
foreach clock [all_clocks] {
  if {![get_property $clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
set block [ord::get_db_block]
puts "clock tree: $top, $corner corner, $database with $spef and $sdc"

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

proc cell_kind {inst iterm} {
  set master [$inst getMaster]
  set name [$master getName]
  set pin [[$iterm getMTerm] getName]
  if {[$master isBlock]} {
    return sink
  }
  if {[regexp {^(BUF|INV|HB)} $name]} {
    return buffer
  }
  if {[regexp {^ICG} $name]} {
    return [expr {$pin eq "CLK" ? "gate" : "other"}]
  }
  if {$pin eq "CLK"} {
    return sink
  }
  return other
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc net_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0.0
  }
  return [microns [$wire getLength]]
}

proc subtree_sinks {inst} {
  set count 0
  set net [output_net $inst]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set kind [cell_kind [$iterm getInst] $iterm]
    if {$kind eq "sink"} {
      incr count
    } elseif {$kind in {buffer gate}} {
      incr count [subtree_sinks [$iterm getInst]]
    }
  }
  return $count
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc iterm_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc location {inst} {
  set box [$inst getBBox]
  return [format "(%.1f, %.1f)" [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Walk a clock from its port, a level at a time, through buffers, inverters and clock gates. A
# cell's level counts the clock cells from the port to it, itself included, and a level's wire and
# sinks are those of the nets that its cells drive (level 0 is the port's net).
proc walk_tree {port} {
  set block [ord::get_db_block]
  set ::level_of [dict create]
  set ::sinks_of [dict create]
  set ::levels {}
  set nets [list [[$block findBTerm $port] getNet]]
  set cells {}
  for {set level 0} {[llength $nets] > 0 && $level < 64} {incr level} {
    set next_cells {}
    set next {}
    set sinks 0
    set wire 0.0
    set memory_wire 0.0
    foreach net $nets {
      set out [driver $net]
      if {$out ne "NULL" && [string match clkbuf_macro* [[$out getInst] getName]]} {
        set memory_wire [expr {$memory_wire + [net_length $net]}]
      } else {
        set wire [expr {$wire + [net_length $net]}]
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set kind [cell_kind $inst $iterm]
        if {$kind eq "sink"} {
          incr sinks
          dict lappend ::sinks_of $level $iterm
        } elseif {$kind in {buffer gate}} {
          set out [output_net $inst]
          if {$out eq "NULL"} continue
          lappend next_cells $inst
          dict set ::level_of [$inst getName] [expr {$level + 1}]
          lappend next $out
        }
      }
    }
    lappend ::levels [list $level $wire $sinks $cells $memory_wire]
    set cells $next_cells
    set nets $next
  }
}

# The clock cells from the port to a clock pin, root first
proc clock_path {pin_name} {
  set block [ord::get_db_block]
  if {[regexp {^(.*)/([^/]+)$} $pin_name -> inst_name mterm] == 0} {
    return {}
  }
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    return {}
  }
  set net [[$inst findITerm $mterm] getNet]
  set cells {}
  for {set step 0} {$net ne "NULL" && $step < 64} {incr step} {
    set out [driver $net]
    if {$out eq "NULL"} break
    set cell [$out getInst]
    set cells [linsert $cells 0 $cell]
    set input "NULL"
    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] in {A CLK}} {
        set input $iterm
      }
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return $cells
}

proc input_iterm {cell} {
  foreach iterm [$cell getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
      return $iterm
    }
  }
  return "NULL"
}

# Print each stage of the clock path to a pin, with its late arrivals
proc print_stages {label pin_name} {
  set cells [clock_path $pin_name]
  puts "clock tree: $label path to $pin_name, [llength $cells] cells"
  set previous 0.0
  foreach cell $cells {
    set in_pin [iterm_pin [input_iterm $cell]]
    set out_net [output_net $cell]
    set out_pin [iterm_pin [driver $out_net]]
    set arrive [get_property $in_pin arrival_max_rise]
    set leave [get_property $out_pin arrival_max_rise]
    set wire_delay [expr {$arrive - $previous}]
    puts [format "clock tree: %s stage %-40s %-22s %-15s fanout %3d net %6.1f um wire %5.1f cell %5.1f ps, at %6.1f ps" \
      $label [$cell getName] [[$cell getMaster] getName] [location $cell] \
      [expr {[llength [$out_net getITerms]] - 1}] [net_length $out_net] $wire_delay [expr {$leave - $arrive}] $leave]
    set previous $leave
  }
  set end [get_property [get_pins $pin_name] arrival_max_rise]
  puts [format "clock tree: %s end %s wire %.1f ps, at %.1f ps" $label $pin_name [expr {$end - $previous}] $end]
}

# Late arrivals at the clock pins of a clock's sinks
proc sink_arrivals {} {
  set arrivals {}
  dict for {level iterms} $::sinks_of {
    foreach iterm $iterms {
      set pin [iterm_pin $iterm]
      set at [get_property $pin arrival_max_rise]
      if {$at eq "" || abs($at) > 1e6} continue
      lappend arrivals [list [get_full_name $pin] $at [[[$iterm getInst] getMaster] isBlock]]
    }
  }
  return [lsort -real -index 1 $arrivals]
}

if {$part eq "tree"} {
  set bank_bottom ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "pb_bank"} {
      set y [microns [[$inst getBBox] yMin]]
      if {$bank_bottom eq "" || $y < $bank_bottom} {
        set bank_bottom $y
      }
    }
  }

  foreach port {clk cfg_clk} {
    walk_tree $port

    # Cells, sinks and routed wire per level
    foreach row $::levels {
      lassign $row level wire sinks cells memory_wire
      set masters [dict create]
      foreach cell $cells {
        set master [[$cell getMaster] getName]
        if {[string match clkbuf_macro* [$cell getName]]} {
          set master "$master (memory)"
        }
        dict incr masters $master
      }
      set names [lmap {master count} [lsort -stride 2 -index 0 $masters] {format "%s %d" $master $count}]
      puts [format "clock tree: %s level %d wire %.1f um and %.1f um to memories, %d sinks, cells %s" $port $level \
        $wire $memory_wire $sinks \
        [expr {[llength $names] ? [join $names {, }] : "none"}]]
    }

    # Clock gates and memory taps
    dict for {name level} $::level_of {
      set inst [$block findInst $name]
      set master [[$inst getMaster] getName]
      if {[regexp {^ICG} $master] || [string match clkbuf_macro* $name]} {
        set parent [[driver [[input_iterm $inst] getNet]] getInst]
        set out [output_net $inst]
        puts [format "clock tree: %s cell %s %s at level %d %s, fed by %s, drives %d pins, %.1f um, %d sinks below" $port \
          $name $master $level [location $inst] [$parent getName] [expr {[llength [$out getITerms]] - 1}] [net_length $out] \
          [subtree_sinks $inst]]
      }
    }

    # Typical and latest register, and the blocks' clock pins
    set arrivals [sink_arrivals]
    foreach row [lsearch -all -inline -index 2 $arrivals 1] {
      puts [format "clock tree: %s block pin %s at %.1f ps" $port [lindex $row 0] [lindex $row 1]]
    }
    set registers [lsearch -all -inline -index 2 $arrivals 0]
    if {[llength $registers] == 0} {
      fail "no registers on $port"
    }
    set sum 0.0
    foreach row $registers {
      set sum [expr {$sum + [lindex $row 1]}]
    }
    puts [format "clock tree: %s %d registers late arrival %.1f to %.1f ps, mean %.1f" $port [llength $registers] \
      [lindex $registers 0 1] [lindex $registers end 1] [expr {$sum / [llength $registers]}]]
    print_stages "$port typical" [lindex $registers [expr {[llength $registers] / 2}] 0]
    print_stages "$port latest" [lindex $registers end 0]
    print_stages "$port earliest" [lindex $registers 0 0]

    if {$top ne "pb_slice"} continue

    # Branch points near the root: clock cells that drive more than one clock cell
    foreach row $::levels {
      lassign $row level wire sinks cells
      if {$level > 6} break
      foreach cell $cells {
        set loads [lmap iterm [[output_net $cell] getITerms] {
          expr {[$iterm isOutputSignal] ? [continue] : [$iterm getInst]}
        }]
        set tree [llength [lsearch -all -inline -not -regexp [lmap inst $loads {dict exists $::level_of [$inst getName]}] 0]]
        if {$tree > 1} {
          puts [format "clock tree: %s branch %s level %d %s, %d clock cells and %d pins" $port [$cell getName] \
            [dict get $::level_of [$cell getName]] [location $cell] $tree [llength $loads]]
        }
      }
    }

    # Strip registers whose clock path climbs into the bank rows
    set climbing 0
    set highest 0.0
    set strip 0
    foreach row $registers {
      set pin [lindex $row 0]
      set cells [clock_path $pin]
      regexp {^(.*)/[^/]+$} $pin -> name
      set register_y [microns [[[$block findInst $name] getBBox] yMin]]
      if {$register_y >= $bank_bottom} continue
      incr strip
      set top_y 0.0
      foreach cell $cells {
        set top_y [expr {max($top_y, [microns [[$cell getBBox] yMax]])}]
      }
      if {$top_y > $bank_bottom} {
        incr climbing
      }
      set highest [expr {max($highest, $top_y)}]
    }
    puts [format "clock tree: %s %d strip registers below y %.1f um, %d with a clock path above it, highest clock cell %.1f um" \
      $port $strip $bank_bottom $climbing $highest]

    # Trunk to each bank pin and its delay buffers
    set bank_pins [lsort [lmap pin [get_pins u_bank_*/$port] {get_full_name $pin}]]
    foreach pin $bank_pins {
      set cells [clock_path $pin]
      set wire 0.0
      set delay_cells {}
      set delay 0.0
      foreach cell $cells {
        set wire [expr {$wire + [net_length [output_net $cell]]}]
        if {[string match *_delay_* [$cell getName]]} {
          lappend delay_cells [[$cell getMaster] getName]
          set delay [expr {$delay + [get_property [iterm_pin [driver [output_net $cell]]] arrival_max_rise] \
            - [get_property [iterm_pin [input_iterm $cell]] arrival_max_rise]}]
        }
      }
      set masters [dict create]
      foreach master $delay_cells {
        dict incr masters $master
      }
      puts [format "clock tree: %s trunk %s depth %d wire %.1f um, at %.1f ps, %d delay cells (%s) %.1f ps" $port $pin \
        [llength $cells] $wire [get_property [get_pins $pin] arrival_max_rise] [llength $delay_cells] \
        [join [lmap {master count} $masters {format "%s %d" $master $count}] {, }] $delay]
    }
    print_stages "$port bank" [lindex $bank_pins end]
  }
  exit 0
}

# Hold buffers: the worst hold path through each, classified by its ends
set table [input CLOCK_HOLD_TABLE]
set seed [input CLOCK_SEED 1]
set sample_size [input CLOCK_SAMPLE 200]
set buffers [lsort [lmap inst [$block getInsts] {
  expr {[string match hold* [$inst getName]] ? [$inst getName] : [continue]}
}]]
if {[llength $buffers] == 0} {
  fail "no hold buffers"
}
expr {srand($seed)}
set shuffled [lmap name $buffers { list [expr {rand()}] $name }]
set sample [dict create]
foreach row [lrange [lsort -real -index 0 $shuffled] 0 [expr {$sample_size - 1}]] {
  dict set sample [lindex $row 1] 1
}
puts [format "clock tree: worst hold slack %.1f ps" [worst_slack -min]]
puts "clock tree: [llength $buffers] hold buffers, a sample of [dict size $sample] with seed $seed"

set out [open $table w]
puts $out [join {buffer sample class start end start_clock end_clock slack need launch capture crpr skew rest depth hold_cells hold_delay} "\t"]
set started [clock seconds]
set done 0
foreach name $buffers {
  set inst [$block findInst $name]
  set in_pin [iterm_pin [input_iterm $inst]]
  set path [lindex [find_timing_paths -path_delay min -through $in_pin] 0]
  if {$path eq ""} {
    puts $out [join [list $name [dict exists $sample $name] unconstrained] "\t"]
    continue
  }
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set start_name [get_full_name $start]
  set end_name [get_full_name $end]
  set start_clock [get_name [get_property $path startpoint_clock]]
  set end_clock [get_name [get_property $path endpoint_clock]]
  set slack [get_property $path slack]
  set points [get_property $path points]
  set data_arrival [get_property [lindex $points end] arrival]
  set launch [get_property [lindex $points 0] arrival]
  set required [expr {$data_arrival - $slack}]

  # Hold cells on the path and their delay
  set hold_cells 0
  set hold_delay 0.0
  set previous ""
  foreach point $points {
    set pin [get_property $point pin]
    set pin_name [get_full_name $pin]
    set at [get_property $point arrival]
    if {[regexp {^(hold[0-9]+)/Y$} $pin_name -> cell] && $previous ne ""} {
      incr hold_cells
      set hold_delay [expr {$hold_delay + $at - $previous}]
    }
    set previous $at
  }

  # Clock arrivals at both ends, with the pessimism of the common clock path taken out
  set capture_pin [get_property $path endpoint_clock_pin]
  set capture 0.0
  set capture_cells {}
  if {$capture_pin ne ""} {
    set capture [get_property $capture_pin arrival_max_rise]
    set capture_cells [clock_path [get_full_name $capture_pin]]
  }
  set launch_cells {}
  if {[regexp {^(.*)/[^/]+$} $start_name -> start_cell]} {
    set clock_pins [get_pins -of_objects [get_cells $start_cell] -filter "is_clock"]
    if {[llength $clock_pins] > 0} {
      set launch_clock_pin [lindex $clock_pins 0]
      set launch_cells [clock_path [get_full_name $launch_clock_pin]]
      set launch [get_property $launch_clock_pin arrival_min_rise]
    }
  }
  set common 0
  while {$common < [llength $launch_cells] && $common < [llength $capture_cells] && \
      [lindex $launch_cells $common] eq [lindex $capture_cells $common]} {
    incr common
  }
  set crpr 0.0
  if {$common > 0} {
    set branch [iterm_pin [driver [output_net [lindex $capture_cells [expr {$common - 1}]]]]]
    set crpr [expr {[get_property $branch arrival_max_rise] - [get_property $branch arrival_min_rise]}]
  }
  set depth [expr {[llength $capture_cells] - $common}]
  set skew [expr {$capture - $crpr - $launch}]

  # Requirement on the data path from the launch, less the skew: the library's hold time and the
  # hold uncertainty
  set need [expr {$required - $launch}]
  set rest [expr {$need - $skew}]

  # Class of the path
  set start_is_port [expr {![regexp {/} $start_name]}]
  set end_is_port [expr {![regexp {/} $end_name]}]
  set at_bank [expr {[regexp {^u_bank_[0-9]+/} $start_name] || [regexp {^u_bank_[0-9]+/} $end_name]}]
  set at_memory [expr {[regexp {u_macro/} $start_name] || [regexp {u_macro/} $end_name]}]
  if {[string match */SI $end_name]} {
    set class scan
  } elseif {$start_clock eq "up_bus" || $end_clock eq "up_bus"} {
    set class up_bus
  } elseif {$start_is_port || $end_is_port} {
    set class port
  } elseif {$start_clock ne $end_clock} {
    set class crossing
  } elseif {$at_bank} {
    set class bank_pin
  } elseif {$at_memory} {
    set class memory
  } else {
    set class register
  }
  puts $out [join [list $name [dict exists $sample $name] $class $start_name $end_name $start_clock $end_clock \
    [format %.1f $slack] [format %.1f $need] [format %.1f $launch] [format %.1f $capture] [format %.1f $crpr] \
    [format %.1f $skew] [format %.1f $rest] $depth $hold_cells [format %.1f $hold_delay]] "\t"]
  incr done
  if {$done % 500 == 0} {
    puts "clock tree: $done hold buffers in [expr {[clock seconds] - $started}] s"
  }
}
close $out
puts "clock tree: $done hold buffers classified in [expr {[clock seconds] - $started}] s, rows in $table"
exit 0
