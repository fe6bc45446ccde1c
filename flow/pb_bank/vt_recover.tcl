# Leakage recovery on the routed bank: SLVT cells whose paths keep setup slack to spare take their LVT
# twin, which has the same outline and pins, so that no wire changes. Cells on clock nets are left as
# they are, so that the tree and its insertion stay as built, and so are cells on the paths from the
# data inputs and to the outputs, so that the bank's timing views stay as they were; a slower data cell
# only adds to hold slack. The timer must hold the routed design's parasitics and its constraints.

# Worst setup slack through an instance, over its pins; a pin on no timed path gives none
proc vt_recover_slack {inst} {
  set worst ""
  foreach pin [get_pins -quiet [get_full_name $inst]/*] {
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack] || abs($slack) > 1e6} continue
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Swap the SLVT cells whose slack is above the margin and the headroom, then take back each swap whose
# slack fell under the margin, and repeat until none does. Prints and returns the number of cells kept.
proc vt_recover {margin headroom} {
  set block [ord::get_db_block]
  set before [sta::worst_slack -max]

  # The cells on paths from the data inputs or to the outputs, whose delays the bank's timing views
  # give the slice: slowing them would hand the slice's paths into and out of the bank less slack
  set on_ports [dict create]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set inputs [lmap port [all_inputs] {
    if {[get_full_name $port] in $clock_ports} continue
    set port
  }]
  set port_cells [concat [get_fanout -from $inputs -only_cells] [get_fanin -to [all_outputs] -only_cells]]
  foreach cell $port_cells {
    dict set on_ports [get_full_name $cell] 1
  }

  # And the cells that load a net of those paths, whose input pins would change the paths' delays
  set loaders 0
  foreach cell $port_cells {
    set inst [[ord::get_db_block] findInst [get_full_name $cell]]
    if {$inst eq "NULL"} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      foreach other [$net getITerms] {
        set name [[$other getInst] getName]
        if {![dict exists $on_ports $name]} {
          dict set on_ports $name 1
          incr loaders
        }
      }
    }
  }
  puts "vt recover: $loaders cells that load the port paths' nets left out too"

  # The SLVT cells off the clock nets and the port paths, with an LVT twin in the libraries
  set candidates {}
  set port_cells 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*)_SL$} $master -> stem]} continue
    if {[dict exists $on_ports [$inst getName]]} {
      incr port_cells
      continue
    }
    set on_clock 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        set on_clock 1
      }
    }
    if {$on_clock} continue
    set twin [lindex [get_lib_cells -quiet */${stem}_L] 0]
    if {$twin eq ""} continue
    set slack [vt_recover_slack [get_cells [$inst getName]]]
    if {$slack eq "" || $slack < $margin + $headroom} continue
    lappend candidates [list [$inst getName] $master [get_name $twin] $slack]
  }
  puts [format "vt recover: %d SLVT cells on port paths left out, %d others with over %.1f ps of setup slack, worst slack %.1f ps" \
    $port_cells [llength $candidates] [expr {$margin + $headroom}] $before]

  # Swap them one at a time from the most slack down, each while its slack, as the swaps before it left
  # it, still keeps the headroom above the margin; then take back each swap on a path that now keeps
  # less than the margin
  set kept [dict create]
  foreach item [lsort -real -decreasing -index 3 $candidates] {
    lassign $item name master twin
    set slack [vt_recover_slack [get_cells $name]]
    if {$slack eq "" || $slack < $margin + $headroom} continue
    replace_cell [get_cells $name] [lindex [get_lib_cells */$twin] 0]
    dict set kept $name $master
  }
  puts [format "vt recover: %d of %d swapped one at a time" [dict size $kept] [llength $candidates]]
  for {set round 1} {$round <= 20} {incr round} {
    set back {}
    dict for {name master} $kept {
      set slack [vt_recover_slack [get_cells $name]]
      if {$slack ne "" && $slack < $margin} {
        lappend back $name
      }
    }
    puts [format "vt recover: round %d, %d of %d swaps under %.1f ps taken back" $round [llength $back] \
      [dict size $kept] $margin]
    if {[llength $back] == 0} break
    foreach name $back {
      replace_cell [get_cells $name] [lindex [get_lib_cells */[dict get $kept $name]] 0]
      dict unset kept $name
    }
  }
  if {$round > 20} {
    error "vt recover: swaps still under the margin after 20 rounds"
  }
  set after [sta::worst_slack -max]
  puts [format "vt recover: %d cells now LVT, worst setup slack %.1f ps (was %.1f ps)" [dict size $kept] $after $before]
  return [dict size $kept]
}
