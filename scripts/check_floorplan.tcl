# Floorplan and scan target check

# Read the settings
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set root [file normalize [file join [file dirname [info script]] ..]]
set level [setting CHECK_LEVEL ""]
set def [setting CHECK_DEF [file join $root build $level placed.def]]
set chains_wanted [setting CHECK_CHAINS warn]
set port_buffers_wanted [setting CHECK_PORT_BUFFERS warn]
set platform [file join [setting FLOW_HOME /opt/orfs/flow] platforms asap7]
set cell_lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
  lappend cell_lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
if {$level eq "pb_bank"} {
  set default_lefs [concat $cell_lefs [lmap macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
    string cat $platform/lef/$macro.lef
  }]]
} else {
  set default_lefs [concat $cell_lefs [list [file join $root build pb_slice bank pb_bank.lef]]]
}
set lefs [setting CHECK_LEFS $default_lefs]

# Count and print results
set passed 0
set failed 0
set unmet {}

proc report {status item value} {
  puts [format "%-5s %-26s %s" $status $item $value]
}

proc check {item pass value {problems {}}} {
  if {[llength $problems] > 0} {
    append value ", [first_few $problems]"
    set pass 0
  }
  if {$pass} {
    incr ::passed
    report PASS $item $value
  } else {
    incr ::failed
    report FAIL $item $value
  }
}

proc note {text} {
  puts "      $text"
}

proc finish {} {
  set line "$::level: $::passed passed, $::failed failed"
  if {[llength $::unmet] > 0} {
    append line ", [llength $::unmet] unmet ([join $::unmet {, }])"
  }
  puts $line
  exit [expr {$::failed > 0 ? 1 : 0}]
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc box_um {box} {
  return [format "(%.3f %.3f) (%.3f %.3f)" [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc first_few {items} {
  set text [join [lrange $items 0 4] ", "]
  if {[llength $items] > 5} {
    append text " and [expr {[llength $items] - 5}] more"
  }
  return $text
}

# Read a variable that the flow's config.mk sets
proc flow_setting {path name} {
  set file [open $path]
  set text [read $file]
  close $file
  if {[regexp -line "^\\s*(?:export\\s+)?$name\\s*\[:?\]?=\\s*(.*?)\\s*$" $text -> value]} {
    return $value
  }
  return ""
}

# Read the list tables of the interface page, by section title
proc spec_tables {path} {
  set file [open $path]
  set lines [split [read $file] "\n"]
  close $file
  set tables [dict create]
  set title ""
  set rows {}
  set open 0
  for {set index 0} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    set next [lindex $lines [expr {$index + 1}]]
    if {[string trim $line] ne "" && ![regexp {^[=~-]{3,}$} $line] && [regexp {^[=~-]{3,}$} $next]} {
      if {$open} { dict lappend tables $title $rows }
      set open 0
      set title $line
      continue
    }
    if {[regexp {^\.\. list-table::} $line]} {
      if {$open} { dict lappend tables $title $rows }
      set open 1
      set rows {}
      continue
    }
    if {!$open} continue
    if {[regexp {^\s+\* - (.*)$} $line -> cell]} {
      lappend rows [list $cell]
    } elseif {[regexp {^\s+- (.*)$} $line -> cell]} {
      lset rows end [concat [lindex $rows end] [list $cell]]
    } elseif {[regexp {^\S} $line]} {
      dict lappend tables $title $rows
      set open 0
    } elseif {[string trim $line] ne "" && ![regexp {^\s+:} $line] && [llength $rows] > 0} {
      set row [lindex $rows end]
      lset rows end end "[lindex $row end] [string trim $line]"
    }
  }
  if {$open} { dict lappend tables $title $rows }
  return $tables
}

# Return the rows of the first table in a section whose first heading matches
proc spec_table {tables title heading} {
  if {[dict exists $tables $title]} {
    foreach rows [dict get $tables $title] {
      if {[lindex $rows 0 0] eq $heading} {
        return [lrange $rows 1 end]
      }
    }
  }
  error "no table headed '$heading' under '$title' in the interface page"
}

proc spec_names {cell} {
  return [lmap {- name} [regexp -all -inline {``([^`]+)``} $cell] { set name }]
}

# Count the bits of a port that a table gives as name[high:0]
proc spec_width {rows port} {
  foreach row $rows {
    foreach name [spec_names [lindex $row 0]] {
      if {[regexp "^$port\\\[(\[0-9\]+):0\\\]\$" $name -> high]} {
        return [expr {$high + 1}]
      }
    }
  }
  error "no width of $port in the interface page"
}

# Split a port name into its base and bit
proc port_base {name} {
  regexp {^(.*?)(\[([0-9]+)\])?$} $name -> base - bit
  return [list $base $bit]
}

# Find the edge of the die that a port's pins touch
proc port_box {bterm} {
  set box ""
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      if {$box eq ""} {
        set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      } else {
        lassign $box left bottom right top
        set box [list [expr {min($left, [$shape xMin])}] [expr {min($bottom, [$shape yMin])}] \
          [expr {max($right, [$shape xMax])}] [expr {max($top, [$shape yMax])}]]
      }
    }
  }
  return $box
}

proc port_edge {bterm} {
  set box [port_box $bterm]
  if {$box eq ""} {
    return unplaced
  }
  lassign $box left bottom right top
  set die [$::block getDieArea]
  set edges {}
  if {$bottom == [$die yMin]} { lappend edges south }
  if {$top == [$die yMax]} { lappend edges north }
  if {$left == [$die xMin]} { lappend edges west }
  if {$right == [$die xMax]} { lappend edges east }
  if {[llength $edges] == 0} {
    return inside
  }
  return [join $edges -]
}

proc port_x {bterm} {
  lassign [port_box $bterm] left - right
  return [expr {($left + $right) / 2}]
}

proc port_layers {bterm} {
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      lappend layers [[$shape getTechLayer] getName]
    }
  }
  return [lsort -unique $layers]
}

proc signal_ports {} {
  set ports {}
  foreach bterm [$::block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      lappend ports $bterm
    }
  }
  return $ports
}

# Find the synchronizer instances that the RTL of this level contains
proc synchronizers {root level} {
  package require json
  set file [open [file join $root designs $level.json]]
  set design [json::json2dict [read $file]]
  close $file
  set names {}
  set sources {}
  foreach pattern [dict get $design files] {
    lappend sources {*}[lsort [glob -directory $root $pattern]]
  }
  foreach source $sources {
    set file [open $source]
    set text [read $file]
    close $file
    foreach {- name} [regexp -all -inline -line {^\s*(?:pb_sync|pb_reset_sync)\s+(\w+)\s*\(} $text] {
      lappend names $name
    }
  }
  return [lsort -unique $names]
}

proc is_synchronizer {inst_name names} {
  foreach name $names {
    if {[string match "$name.*" $inst_name] || [string match "*.$name.*" $inst_name]} {
      return 1
    }
  }
  return 0
}

# Follow a net back through buffers and inverters to the port or cell that drives it. Repairs use the
# clock inverters (CKINVDC) in pairs as data buffers too.
proc net_source {net} {
  set inversions 0
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName] $inversions]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} break
    set master [[$driver getMaster] getName]
    if {![regexp {^(BUF|HB|INV|CKINV)} $master]} {
      return [list cell $driver $inversions]
    }
    if {[regexp {^(INV|CKINV)} $master]} {
      incr inversions
    }
    set net "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} { set net [$iterm getNet] }
    }
  }
  return [list none "" $inversions]
}

# Find the scan inputs that a net reaches through buffers, inverters and lock-up latches, nearest first.
# Hold repair can put several delay cells on one shift path, and a return from the top of a column
# to the south edge takes a dozen repeaters or so.
proc scan_targets {net self} {
  set frontier [list $net]
  set seen [dict create]
  for {set depth 0} {$depth < 32 && [llength $frontier] > 0} {incr depth} {
    set targets {}
    set next {}
    foreach net $frontier {
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [regexp {^scan_out\[[0-9]+\]$} [$bterm getName]]} {
          lappend targets [list port [$bterm getName]]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDF* $master] && $pin eq "SI" && $inst ne $self} {
          lappend targets [list flop $inst]
        } elseif {[[$inst getMaster] isBlock] && [regexp {^scan_in\[([0-9]+)\]$} $pin -> index]} {
          lappend targets [list block $inst $index]
        } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master] || ([regexp {^(DHL|DLL)} $master] && $pin eq "D")} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} { lappend next [$output getNet] }
          }
        }
      }
    }
    if {[llength $targets] > 0} {
      return $targets
    }
    set frontier $next
  }
  return {}
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return "NULL"
}

# Walk one chain from its scan input port, through flops and stitched partitions, to a scan output port
proc walk_chain {port} {
  set net [[$::block findBTerm $port] getNet]
  set self ""
  set last $port
  set flops {}
  set blocks {}
  set seen [dict create]
  while {1} {
    set targets [scan_targets $net $self]
    if {[llength $targets] == 0} {
      return [list end "" flops $flops blocks $blocks error "stops after $last"]
    }
    if {[llength $targets] > 1} {
      return [list end "" flops $flops blocks $blocks error "branches to [llength $targets] scan inputs"]
    }
    lassign [lindex $targets 0] kind object index
    if {$kind eq "port"} {
      return [list end $object flops $flops blocks $blocks error ""]
    }
    set key [expr {$kind eq "flop" ? [$object getName] : "[$object getName]/$index"}]
    if {[dict exists $seen $key]} {
      return [list end "" flops $flops blocks $blocks error "loops at $key"]
    }
    dict set seen $key 1
    set last $key
    if {$kind eq "flop"} {
      lappend flops [$object getName]
      set net [output_net $object]
      set self $object
    } else {
      lappend blocks [list [$object getName] $index]
      set net [[$object findITerm "scan_out\[$index\]"] getNet]
      set self ""
    }
    if {$net eq "NULL"} {
      return [list end "" flops $flops blocks $blocks error "ends at an open output of $key"]
    }
  }
}

# Check flops, scan enables and chains
proc check_scan {chain_count synchronizer_names expected_blocks} {
  set scan {}
  set plain {}
  set excepted 0
  set spares 0
  foreach inst [$::block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      lappend scan $inst
    } elseif {[regexp {^(DFF|ASYNC_DFF)} $master]} {
      if {[is_synchronizer [$inst getName] $synchronizer_names]} {
        incr excepted
      } elseif {[regexp {^spare_c[0-9]+_dff_[0-9]+$} [$inst getName]]} {
        incr spares
      } else {
        lappend plain [$inst getName]
      }
    }
  }
  check "scan flops" [expr {[llength $scan] > 0}] \
    "[llength $scan] scan, [llength $plain] plain, $excepted plain in synchronizers, $spares spare registers outside the chains" [lmap name $plain { string cat "plain " $name }]

  # Trace each scan enable back to the scan_en port, naming the cell where a trace stops
  set enables [dict create]
  set stray {}
  foreach inst $scan {
    set net [[$inst findITerm SE] getNet]
    if {$net eq "NULL"} {
      lappend stray "[$inst getName] off scan_en, open"
      continue
    }
    set name [$net getName]
    if {![dict exists $enables $name]} {
      lassign [net_source $net] kind source inversions
      if {$kind eq "port" && $source eq "scan_en" && $inversions % 2 == 0} {
        dict set enables $name ""
      } elseif {$kind eq "cell"} {
        dict set enables $name "at [$source getName] ([[$source getMaster] getName])"
      } else {
        dict set enables $name "at [expr {$kind eq "port" ? "port $source" : "no driver"}], $inversions inversions"
      }
    }
    if {[dict get $enables $name] ne ""} {
      lappend stray "[$inst getName] off scan_en [dict get $enables $name]"
    }
  }
  check "scan enables" [expr {[llength $scan] > 0}] \
    "[expr {[llength $scan] - [llength $stray]}] of [llength $scan] driven from scan_en" $stray

  # Tell an unstitched layout from a broken one, since the swap loops every flop onto itself
  set looped 0
  foreach inst $scan {
    lassign [net_source [[$inst findITerm SI] getNet]] kind source
    if {$kind eq "cell" && $source eq $inst} {
      incr looped
    }
  }
  if {[llength $scan] > 0 && $looped == [llength $scan]} {
    set value "not stitched, all [llength $scan] scan flops loop onto themselves"
    if {$::chains_wanted eq "required"} {
      check "scan chains" 0 $value
    } else {
      report UNMET "scan chains" "unmet target, $value"
      lappend ::unmet "scan chains not stitched"
    }
    return
  }

  # Walk every chain and account for every flop
  set problems {}
  set on_chains [dict create]
  set lengths {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set port "scan_in\[$chain\]"
    if {[$::block findBTerm $port] eq "NULL"} {
      lappend problems "no port $port"
      continue
    }
    set walk [walk_chain $port]
    set flops [dict get $walk flops]
    lappend lengths [llength $flops]
    foreach flop $flops {
      dict incr on_chains $flop
    }
    set blocks [lmap block [dict get $walk blocks] { join $block / }]
    set end [expr {[dict get $walk end] eq "" ? "no port" : [dict get $walk end]}]
    note "chain $chain: $port, [llength $flops] flops, [llength $blocks] partitions, to $end"
    if {[dict get $walk error] ne ""} {
      lappend problems "chain $chain [dict get $walk error]"
    } elseif {[dict get $walk end] ne "scan_out\[$chain\]"} {
      lappend problems "chain $chain ends at [dict get $walk end]"
    }
    if {$expected_blocks ne ""} {
      set wanted [lmap bank [lindex $expected_blocks $chain] { string cat $bank / [expr {$chain % 8}] }]
      if {$blocks ne $wanted} {
        lappend problems "chain $chain passes [join $blocks { }], not [join $wanted { }]"
      }
    }
  }
  set missing {}
  foreach inst $scan {
    if {![dict exists $on_chains [$inst getName]]} {
      lappend missing [$inst getName]
    }
  }
  if {[llength $missing] > 0} {
    lappend problems "[llength $missing] scan flops on no chain, such as [first_few $missing]"
  }
  check "scan chains" 1 \
    "$chain_count chains of [join $lengths {, }] flops" $problems
}

# Check the routing layers that the flow sets
proc check_layers {config bottom top} {
  set lowest [flow_setting $config MIN_ROUTING_LAYER]
  set highest [flow_setting $config MAX_ROUTING_LAYER]
  check "routing layers" [expr {$lowest eq $bottom && $highest eq $top}] \
    "flow routes signals on [expr {$lowest eq {} ? {unset} : $lowest}] to [expr {$highest eq {} ? {unset} : $highest}], target $bottom to $top"
}

# Bank: memories, keep-outs, pins, layers and scan
proc check_bank {root tables} {
  set block $::block
  set core [$block getCoreArea]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

  # Measure utilization, taps included as in the flow's own report. Fill and decap cells are left
  # out, since on a routed layout they fill every free site.
  set cell_area 0.0
  set macros {}
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
      lappend macros $inst
    } else {
      lappend cells $inst
    }
  }
  set core_area [expr {double([$core dx]) * [$core dy]}]
  set utilization [expr {100.0 * $cell_area / $core_area}]

  # Hold the outline between 45 and 60%. It was sized for 50% and is placed eight times in the slice,
  # so below 45% it wastes slice area. Above 60%, the flow's placement density, the placer has no
  # room left for the repair buffers and the clock tree.
  check "utilization" [expr {$utilization >= 45.0 && $utilization <= 60.0}] \
    "[format %.1f $utilization]% of [format %.0f [expr {$core_area / $::dbu / $::dbu}]] um2 core, bounds 45 to 60%"

  # Pair the memories from west to east
  set macros [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $macros]
  set masters [lmap inst $macros { [$inst getMaster] getName }]
  set planned [lsort {fakeram_256x128 fakeram_256x128 fakeram_256x128 fakeram_256x128 fakeram_256x64 fakeregfile_128x64}]
  check "memories" [expr {[lsort $masters] eq $planned}] "[llength $macros] macros: [join $masters {, }]"
  if {[llength $macros] != 6} {
    return
  }

  # Keep each top edge within a row of the core's north edge
  set low {}
  set gaps {}
  foreach inst $macros {
    set gap [expr {[$core yMax] - [[$inst getBBox] yMax]}]
    lappend gaps [format %.3f [um $gap]]
    if {$gap < 0 || $gap >= $row_height} {
      lappend low "[$inst getName] [format %.3f [um $gap]] um"
    }
  }
  check "memories on north edge" 1 \
    "top edges [join $gaps {, }] um below the core, limit one row ([format %.3f [um $row_height]] um)" $low

  # Face the pin edges of each pair across its channel, the west one mirrored
  set faults {}
  set channels {}
  foreach {west east} $macros {
    set channel [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]
    lappend channels [format %.2f [um $channel]]
    if {$channel <= 0} {
      lappend faults "[$west getName] and [$east getName] have no channel"
    }
    foreach inst [list $west $east] orientation {MY R0} side {east west} {
      if {[$inst getOrient] ne $orientation} {
        lappend faults "[$inst getName] is [$inst getOrient], not $orientation"
      }
      set pins [macro_pin_side $inst]
      if {$pins ne $side} {
        lappend faults "[$inst getName] has its pins on the $pins side, not the $side side"
      }
    }
  }
  check "memory pairs" 1 \
    "[join [lmap {west east} $macros { string cat [$west getOrient]/[$east getOrient] }] { }], channels [join $channels {, }] um" $faults

  # Keep rows and cells out of the halo that the tap cell step cuts around each memory
  set tapcell [file join $root flow pb_bank tapcell.tcl]
  set file [open $tapcell]
  set text [read $file]
  close $file
  if {![regexp {\-halo_width_x\s+([0-9.]+)} $text -> halo_x] || ![regexp {\-halo_width_y\s+([0-9.]+)} $text -> halo_y]} {
    check "memory halos" 0 "no halo widths in $tapcell"
  } else {
    check_halos $macros $cells [expr {round($halo_x * $::dbu)}] [expr {round($halo_y * $::dbu)}]
  }

  # Pins by the bank table of the interface page
  set edges [dict create]
  set globs {}
  foreach row [spec_table $tables "Bank partition" port] {
    lassign $row names edge
    foreach name [spec_names $names] {
      if {[regexp {^(\w+)\[([0-9]+):([0-9]+)\]$} $name -> base high low]} {
        for {set bit $low} {$bit <= $high} {incr bit} {
          dict set edges "$base\[$bit\]" $edge
        }
      } elseif {[string match {*\*} $name]} {
        lappend globs $name $edge
      } else {
        dict set edges $name $edge
      }
    }
  }
  set wrong {}
  set ports [signal_ports]
  foreach bterm $ports {
    set name [$bterm getName]
    set wanted ""
    if {[dict exists $edges $name]} {
      set wanted [dict get $edges $name]
    } else {
      foreach {glob edge} $globs {
        if {[string match $glob $name]} {
          set wanted $edge
          break
        }
      }
    }
    set actual [port_edge $bterm]
    if {$wanted eq ""} {
      lappend wrong "$name is in no row of the bank table"
    } elseif {$actual ne $wanted} {
      lappend wrong "$name on $actual, not $wanted"
    }
  }
  check "port edges" [expr {[llength $ports] > 0}] \
    "[expr {[llength $ports] - [llength $wrong]}] of [llength $ports] ports on their edge" $wrong

  # Line up each south bus pin with its north twin
  set pairs 0
  set wrong {}
  foreach {south_prefix north_prefix} {up_in_ up_out_ dn_out_ dn_in_} {
    foreach bterm $ports {
      set name [$bterm getName]
      if {![string match $south_prefix* $name]} continue
      set twin_name $north_prefix[string range $name [string length $south_prefix] end]
      set twin [$block findBTerm $twin_name]
      if {$twin eq "NULL"} {
        lappend wrong "$name has no $twin_name"
        continue
      }
      incr pairs
      if {[port_x $bterm] != [port_x $twin]} {
        lappend wrong "$name at x [format %.3f [um [port_x $bterm]]], $twin_name at [format %.3f [um [port_x $twin]]]"
      }
    }
  }
  check "bus pin pairs" [expr {$pairs > 0}] \
    "$pairs up and down pairs, [expr {$pairs - [llength $wrong]}] at equal x" $wrong

  # Bus pins on M5, supply pins on M6
  set wrong {}
  set count 0
  foreach bterm $ports {
    if {![regexp {^(up|dn)_} [$bterm getName]]} continue
    incr count
    set layers [port_layers $bterm]
    if {$layers ne "M5"} {
      lappend wrong "[$bterm getName] on [join $layers +]"
    }
  }
  check "bus pin layer" [expr {$count > 0}] "[expr {$count - [llength $wrong]}] of $count bus pins on M5" $wrong
  check_port_buffers $root $ports $macros
  check_supply_pins M6

  check_layers [file join $root flow pb_bank config.mk] M2 M6
  check_scan [spec_width [spec_table $tables "Bank partition" port] scan_in] [synchronizers $root pb_bank] ""
}

# Keep each bus port's input buffer or output driver beside its pin: no further from the pin than the
# nearest point of the core outside the memories and their halos, plus a bound. The layout flow moves
# them there before the clock tree, so a placed bank has them where placement left them.
proc check_port_buffers {root ports macros} {
  set block $::block
  set core [$block getCoreArea]
  set bound [expr {[setting CHECK_PORT_BUFFER_UM 20] * $::dbu}]
  set file [open [file join $root flow pb_bank tapcell.tcl]]
  set text [read $file]
  close $file
  if {![regexp {\-halo_width_x\s+([0-9.]+)} $text -> halo_x]} {
    check "port buffers" 0 "no halo width in the tap cell step"
    return
  }
  set halo_x [expr {round($halo_x * $::dbu)}]
  set count 0
  set worst 0
  set worst_name ""
  set far {}
  set wrong {}
  foreach bterm $ports {
    set name [$bterm getName]
    if {![regexp {^(up_in|up_out|dn_in|dn_out)_} $name]} continue
    incr count
    set net [$bterm getNet]
    set cells {}
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {([$bterm getIoType] eq "INPUT") != [$iterm isOutputSignal]} {
          lappend cells [$iterm getInst]
        }
      }
    }
    if {[llength $cells] != 1} {
      lappend wrong "$name has [llength $cells] cells at its pin"
      continue
    }
    set cell [lindex $cells 0]
    lassign [port_box $bterm] left bottom right top
    set x [expr {($left + $right) / 2}]
    set y [expr {($bottom + $top) / 2}]
    set box [$cell getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]

    # Nearest free point: the core edge below the pin, or beside a memory that stands under it
    set free [expr {$y < [$core yMin] ? [$core yMin] - $y : ($y > [$core yMax] ? $y - [$core yMax] : 0)}]
    foreach macro $macros {
      set mbox [$macro getBBox]
      set west [expr {[$mbox xMin] - $halo_x}]
      set east [expr {[$mbox xMax] + $halo_x}]
      if {$x > $west && $x < $east && ($y > [$mbox yMax] ? $y - [$mbox yMax] : [$mbox yMin] - $y) < $free + [[$cell getMaster] getHeight]} {
        set free [expr {$free + min($x - $west, $east - $x)}]
      }
    }
    set excess [expr {$distance - $free}]
    if {$excess > $worst} {
      set worst $excess
      set worst_name "$name [format %.2f [um $distance]] um from its pin, [format %.2f [um $free]] um to the nearest free point"
    }
    if {$excess > $bound} {
      lappend far "[$cell getName] of $name [format %.2f [um $excess]] um beyond the nearest free point"
    }
  }
  set value "$count bus ports, worst [format %.2f [um $worst]] um beyond the nearest free point ($worst_name), bound [format %.1f [um $bound]] um"
  if {$count == 0} {
    check "port buffers" 0 "no bus ports"
  } elseif {[llength $wrong] > 0 || [llength $far] == 0 || $::port_buffers_wanted eq "required"} {
    check "port buffers" 1 $value [concat $wrong $far]
  } else {
    report UNMET "port buffers" "unmet target, $value, [first_few $far]"
    lappend ::unmet "port buffers not beside their pins"
  }
}

# Find which side of a memory its signal pins sit on
proc macro_pin_side {inst} {
  set box [$inst getBBox]
  set left ""
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set pin [$iterm getBBox]
    if {$left eq ""} {
      set left [$pin xMin]
      set right [$pin xMax]
    } else {
      set left [expr {min($left, [$pin xMin])}]
      set right [expr {max($right, [$pin xMax])}]
    }
  }
  if {$left eq ""} {
    return none
  }
  set middle [expr {([$box xMin] + [$box xMax]) / 2}]
  if {$left == [$box xMin] && $right < $middle} { return west }
  if {$right == [$box xMax] && $left > $middle} { return east }
  return mixed
}

# Count rows and cells inside each memory's halo, and the nearest clearance beside and below
proc check_halos {macros cells halo_x halo_y} {
  set intruders {}
  set beside ""
  set below ""
  set shapes {}
  foreach row [$::block getRows] {
    lappend shapes "row [$row getName]" [$row getBBox]
  }
  foreach inst $cells {
    lappend shapes [$inst getName] [$inst getBBox]
  }
  foreach macro $macros {
    set box [$macro getBBox]
    foreach {name shape} $shapes {
      set dx [expr {max([$shape xMin] - [$box xMax], [$box xMin] - [$shape xMax])}]
      set dy [expr {max([$shape yMin] - [$box yMax], [$box yMin] - [$shape yMax])}]
      if {$dx < $halo_x && $dy < $halo_y} {
        lappend intruders "$name by [$macro getName]"
      }
      if {$dy < 0 && $dx >= 0 && ($beside eq "" || $dx < $beside)} { set beside $dx }
      if {$dx < 0 && $dy >= 0 && ($below eq "" || $dy < $below)} { set below $dy }
    }
  }
  set value "[llength $intruders] rows or cells inside [format %.2f [um $halo_x]] x [format %.2f [um $halo_y]] um"
  if {$beside ne ""} { append value ", nearest [format %.3f [um $beside]] um beside" }
  if {$below ne ""} { append value ", [format %.3f [um $below]] um below" }
  check "memory halos" 1 $value $intruders
}

proc check_supply_pins {layer} {
  set wrong {}
  set kinds {}
  foreach bterm [$::block getBTerms] {
    set kind [$bterm getSigType]
    if {$kind ni {POWER GROUND}} continue
    lappend kinds $kind
    set layers [port_layers $bterm]
    if {$layers ne $layer} {
      lappend wrong "[$bterm getName] on [expr {$layers eq {} ? {no layer} : [join $layers +]}]"
    }
  }
  foreach kind {POWER GROUND} {
    if {$kind ni $kinds} {
      lappend wrong "no [string tolower $kind] port"
    }
  }
  check "supply pin layer" 1 "[llength $kinds] supply ports, target $layer" $wrong
}

# Slice: banks, channels, pin order, layers and scan
proc check_slice {root tables} {
  set block $::block

  # Find the banks, bank n in column n / 4 and row n % 4
  set banks {}
  set missing {}
  for {set index 0} {$index < 8} {incr index} {
    set inst [$block findInst u_bank_$index]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne "pb_bank"} {
      lappend missing u_bank_$index
    } else {
      lappend banks $inst
    }
  }
  check "banks" 1 "[llength $banks] of 8 pb_bank instances" [lmap name $missing { string cat "no " $name }]
  if {[llength $missing] > 0} {
    return
  }

  # Stack each column straight, rows upward, west column first
  set faults {}
  foreach column {0 1} {
    set base [lindex $banks [expr {4 * $column}]]
    for {set row 1} {$row < 4} {incr row} {
      set upper [lindex $banks [expr {4 * $column + $row}]]
      set lower [lindex $banks [expr {4 * $column + $row - 1}]]
      if {[[$upper getBBox] xMin] != [[$base getBBox] xMin]} {
        lappend faults "[$upper getName] not in the column of [$base getName]"
      }
      if {[[$upper getBBox] yMin] <= [[$lower getBBox] yMin]} {
        lappend faults "[$upper getName] not above [$lower getName]"
      }
    }
  }
  set west [[lindex $banks 0] getBBox]
  set east [[lindex $banks 4] getBBox]
  if {[$east xMin] <= [$west xMin]} {
    lappend faults "u_bank_4 not east of u_bank_0"
  }
  check "bank columns" 1 \
    "columns at x [format %.3f [um [$west xMin]]] and [format %.3f [um [$east xMin]]] um" $faults

  set orientations [lsort -unique [lmap inst $banks { $inst getOrient }]]
  check "bank orientation" [expr {[llength $orientations] == 1}] "[join $orientations {, }]"

  # Measure the channels between neighbouring banks
  set widths {}
  set wrong {}
  foreach column {0 1} {
    for {set row 0} {$row < 3} {incr row} {
      set lower [lindex $banks [expr {4 * $column + $row}]]
      set upper [lindex $banks [expr {4 * $column + $row + 1}]]
      lappend widths "[$lower getName]-[$upper getName]" [expr {[[$upper getBBox] yMin] - [[$lower getBBox] yMax]}]
    }
  }
  for {set row 0} {$row < 4} {incr row} {
    set left [lindex $banks $row]
    set right [lindex $banks [expr {$row + 4}]]
    lappend widths "[$left getName]-[$right getName]" [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]
  }
  set widest 0
  set narrowest ""
  foreach {pair width} $widths {
    set widest [expr {max($widest, $width)}]
    if {$narrowest eq "" || $width < $narrowest} { set narrowest $width }
    if {$width > 10 * $::dbu || $width < 0} {
      lappend wrong "$pair [format %.3f [um $width]] um"
    }
  }
  check "bank channels" 1 \
    "[expr {[llength $widths] / 2}] channels of [format %.3f [um $narrowest]] to [format %.3f [um $widest]] um, limit 10 um" $wrong

  # Line up each north bus pin with the south pin of the bank above
  set pairs 0
  set offset 0
  set wrong {}
  foreach column {0 1} {
    for {set row 0} {$row < 3} {incr row} {
      set lower [lindex $banks [expr {4 * $column + $row}]]
      set upper [lindex $banks [expr {4 * $column + $row + 1}]]
      foreach iterm [$lower getITerms] {
        set name [[$iterm getMTerm] getName]
        if {[regexp {^up_out_(.*)$} $name -> field]} {
          set twin [$upper findITerm up_in_$field]
        } elseif {[regexp {^dn_in_(.*)$} $name -> field]} {
          set twin [$upper findITerm dn_out_$field]
        } else {
          continue
        }
        if {$twin eq "NULL"} {
          lappend wrong "[$upper getName] has no twin of $name"
          continue
        }
        incr pairs
        set shift [expr {abs(([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) - ([[$twin getBBox] xMin] + [[$twin getBBox] xMax])) / 2}]
        set offset [expr {max($offset, $shift)}]
        if {$shift != 0} {
          lappend wrong "[$lower getName]/$name [format %.3f [um $shift]] um off"
        }
      }
    }
  }
  check "bus pin alignment" [expr {$pairs > 0}] \
    "$pairs pin pairs over 6 bank joints, largest offset [format %.3f [um $offset]] um" $wrong

  # Order the ports by the slice pin sentence: data lanes, then each interface table, then clocks and resets
  set slots [dict create]
  set order 16
  foreach {title heading} {
    "Write interface" port "Read interface" port "Queue manager interface" port
    "Scheduler interface" port "Configuration ring" port Scan port "Clocks and resets" port
  } {
    foreach row [spec_table $tables $title $heading] {
      foreach name [spec_names [lindex $row 0]] {
        set base [lindex [port_base [regsub {\[[0-9]+:[0-9]+\]$} $name ""]] 0]
        if {$base in {wr_data rd_data} || [dict exists $slots $base]} continue
        dict set slots $base $order
        incr order
      }
    }
  }
  # Both clocks stand between the fourth and fifth data lanes
  dict set slots clk 7.25
  dict set slots cfg_clk 7.5
  set ports [signal_ports]
  set wrong {}
  foreach bterm $ports {
    set edge [port_edge $bterm]
    if {$edge ne "south"} {
      lappend wrong "[$bterm getName] on $edge"
    }
  }
  check "port edges" [expr {[llength $ports] > 0}] \
    "[expr {[llength $ports] - [llength $wrong]}] of [llength $ports] ports on the south edge" $wrong

  set placed {}
  set wrong {}
  foreach bterm $ports {
    set name [$bterm getName]
    lassign [port_base $name] base bit
    if {$base in {wr_data rd_data} && $bit ne ""} {
      set slot [expr {2 * ($bit / 64) + ($base eq "rd_data")}]
    } elseif {[dict exists $slots $base]} {
      set slot [dict get $slots $base]
    } else {
      lappend wrong "$name is in no table of the interface page"
      continue
    }
    lappend placed [list [port_x $bterm] $slot $name]
  }
  set placed [lsort -integer -index 0 $placed]
  set last -1
  set previous ""
  foreach pin $placed {
    lassign $pin x slot name
    if {$slot < $last} {
      lappend wrong "$name east of $previous"
    }
    set last [expr {max($last, $slot)}]
    set previous $name
  }
  check "port order" [expr {[llength $placed] > 0}] \
    "[llength $placed] ports in [expr {[dict size $slots] + 16}] groups, [llength $wrong] out of place" $wrong

  # Power mesh on M8 and M9 for both supplies
  set wrong {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    set layers {}
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia]} { lappend layers [[$shape getTechLayer] getName] }
      }
    }
    foreach layer {M8 M9} {
      if {$layer ni $layers} {
        lappend wrong "[$net getName] has no $layer"
      }
    }
    lappend supplies [$net getName]
  }
  if {![info exists supplies]} {
    lappend wrong "no supply nets"
    set supplies {}
  }
  check "power mesh" 1 "[join $supplies { and }] on M8 and M9" $wrong

  check_layers [file join $root flow pb_slice config.mk] M2 M7

  # Chain i runs through the four banks of column i / 8
  set scan_count [spec_width [spec_table $tables Scan port] scan_in]
  set expected {}
  for {set chain 0} {$chain < $scan_count} {incr chain} {
    set column [expr {$chain / 8}]
    lappend expected [lmap row {0 1 2 3} { string cat u_bank_ [expr {4 * $column + $row}] }]
  }
  check_scan $scan_count [synchronizers $root pb_slice] $expected
}

# Check the arguments
puts "check: level $level, layout $def"
if {$level ni {pb_bank pb_slice}} {
  check "level" 0 "CHECK_LEVEL is '$level', not pb_bank or pb_slice"
  finish
}
if {$chains_wanted ni {warn required}} {
  check "chain option" 0 "CHECK_CHAINS is '$chains_wanted', not warn or required"
  finish
}
if {$port_buffers_wanted ni {warn required}} {
  check "port buffer option" 0 "CHECK_PORT_BUFFERS is '$port_buffers_wanted', not warn or required"
  finish
}
set needed [concat $lefs [list $def [file join $root doc interface.rst] [file join $root flow $level config.mk]]]
set absent {}
foreach path $needed {
  if {![file readable $path]} {
    lappend absent $path
  }
}
if {[llength $absent] > 0} {
  check "inputs" 0 "missing [join $absent {, }]"
  finish
}

# Read the layout and the interface page
if {[catch {
  foreach lef $lefs {
    read_lef $lef
  }
  read_def $def
} message]} {
  check "inputs" 0 "cannot read the layout: $message"
  finish
}
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
if {[$block getName] ne $level} {
  check "inputs" 0 "the layout holds [$block getName], not $level"
  finish
}
set tables [spec_tables [file join $root doc interface.rst]]
puts "check: [llength [$block getInsts]] instances, [llength [$block getBTerms]] ports, die [box_um [$block getDieArea]]"

# Run the level's checks, failing on any that cannot run
if {[catch {check_[string range $level 3 end] $root $tables} message]} {
  check "check ran" 0 "stopped: $message"
}
finish
