# Clock tree paths of a block's timing view

# The model's clock tree paths run to the earliest and the latest of all the block's sinks, and a
# tree builder above balances the block's clock pin against the latest. Give both paths the port
# registers' mean insertion at the first slew of the table, keeping each table's rise with slew, so
# that the tree above balances the pin against the registers that its own registers talk to.
# The setup, hold and clock-to-output arcs keep the block's own clock tree, so no slack changes.
proc view_clock_tree_paths {lines pin_name target} {
  # Find the values lines of the pin's clock tree path tables
  set pin ""
  set kind ""
  set rows {}
  for {set i 0} {$i < [llength $lines]} {incr i} {
    set line [lindex $lines $i]
    if {[regexp {^\s*pin\("?([^"\)]+)"?\)} $line -> name]} {
      set pin $name
      set kind ""
    } elseif {[regexp {timing_type\s*:\s*(min|max)_clock_tree_path} $line -> which]} {
      set kind $which
    } elseif {$pin eq $pin_name && $kind ne "" && [regexp {^(\s*)values\("([^"]+)"\);\s*$} $line -> indent numbers]} {
      set edge [expr {[string match *cell_rise* [lindex $lines [expr {$i - 1}]]] ? "rise" : "fall"}]
      lappend rows [list $i $kind $edge $indent [split $numbers ,]]
    }
  }
  if {[llength $rows] != 4} {
    error "views: $pin_name has [llength $rows] clock tree path tables, not four"
  }
  # Shift both tables of each kind by what moves its rise at the first slew onto the target
  foreach row $rows {
    lassign $row i kind edge indent numbers
    if {$edge eq "rise"} {
      set shift($kind) [expr {$target - [lindex $numbers 0]}]
    }
  }
  foreach row $rows {
    lassign $row i kind edge indent numbers
    set moved [lmap number $numbers { format %.2f [expr {$number + $shift($kind)}] }]
    lset lines $i "${indent}values(\"[join $moved ,]\"); /* port registers' mean insertion, [format %+.2f $shift($kind)] */"
  }
  puts [format "views: %s clock tree paths moved by %+.1f (min) and %+.1f (max) to %.1f" \
    $pin_name $shift(min) $shift(max) $target]
  return $lines
}

# Rewrite the clock tree paths of a written view, each clock's to its port registers' mean insertion
proc view_set_insertion {path insertions} {
  set library [open $path]
  set lines [split [read $library] "\n"]
  close $library
  dict for {clock target} $insertions {
    set lines [view_clock_tree_paths $lines $clock $target]
  }
  set library [open $path w]
  puts -nonewline $library [join $lines "\n"]
  close $library
}
