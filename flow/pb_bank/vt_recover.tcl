# Leakage recovery on the routed bank: SLVT cells whose paths keep setup slack to spare take their LVT
# twin, which has the same outline and pins, so that no wire changes. Cells on clock nets are left as
# they are, so that the tree and its insertion stay as built; a slower data cell only adds to hold
# slack. The timer must hold the routed design's parasitics and its constraints.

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

  # The SLVT cells off the clock nets, with an LVT twin in the libraries
  set candidates {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*)_SL$} $master -> stem]} continue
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
  puts [format "vt recover: %d SLVT cells with over %.1f ps of setup slack, worst slack %.1f ps" \
    [llength $candidates] [expr {$margin + $headroom}] $before]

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
