# Read-back of a hand-off abstract: the router reads it, checks its pins and blockages, and places it in
# an empty die larger than itself

proc fail {message} {
  puts "lef check: FAIL, $message"
  exit 1
}
foreach name {LEF_VIEW LEF_MACRO LEF_TECH LEF_CELLS LEF_PINS LEF_SCRATCH} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set macro $::env(LEF_MACRO)
set view $::env(LEF_VIEW)
foreach file [concat [list $::env(LEF_TECH) $view] $::env(LEF_CELLS)] {
  if {![file isfile $file] || ![file readable $file] || [file size $file] == 0} {
    fail "cannot read $file"
  }
}
# Margin around the block in the die, in um
set margin 10.0

if {[catch {
  read_lef $::env(LEF_TECH)
  foreach lef $::env(LEF_CELLS) {
    read_lef $lef
  }
  set before [llength [[ord::get_db] getLibs]]
  read_lef $view
  if {[llength [[ord::get_db] getLibs]] != $before + 1} {
    fail "$view added no library"
  }
  set master [[ord::get_db] findMaster $macro]
  if {$master eq "NULL" || $master eq ""} {
    fail "$view has no macro $macro"
  }

  # The block's outline, pins and blockages
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  if {[$master getType] ne "BLOCK"} {
    fail "$macro is of class [$master getType], not BLOCK"
  }
  if {$width <= 0 || $height <= 0} {
    fail "$macro has an outline of $width x $height um"
  }
  set signals 0
  set supplies {}
  set empty {}
  set outside {}
  foreach mterm [$master getMTerms] {
    set type [$mterm getSigType]
    if {$type in {POWER GROUND}} {
      lappend supplies [$mterm getName]
    } else {
      incr signals
    }
    set shapes 0
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        incr shapes
        if {[$box xMin] < 0 || [$box yMin] < 0 || [$box xMax] > [$master getWidth] || [$box yMax] > [$master getHeight]} {
          lappend outside [$mterm getName]
        }
      }
    }
    if {$shapes == 0} {
      lappend empty [$mterm getName]
    }
  }
  if {$signals != $::env(LEF_PINS)} {
    fail "$macro has $signals signal pins, and its netlist $::env(LEF_PINS) port bits"
  }
  if {[llength $empty]} {
    fail "[llength $empty] pins without a shape, [join [lrange $empty 0 9] {, }]"
  }
  if {[llength $outside]} {
    fail "[llength $outside] pin shapes outside the outline, [join [lrange [lsort -unique $outside] 0 9] {, }]"
  }
  foreach supply {VDD VSS} {
    if {$supply ni $supplies} {
      fail "$macro has no $supply pin"
    }
  }
  set layers {}
  foreach box [$master getObstructions] {
    dict incr layers [[$box getTechLayer] getName]
  }
  if {![dict size $layers]} {
    fail "$macro has no obstruction"
  }
  puts [format "lef check: %s %.3f x %.3f um, %d signal pins, supplies %s, obstructions on %s" $macro $width $height \
    $signals [join $supplies {, }] [join [lsort [dict keys $layers]] {, }]]

  # A die with the block and a margin of standard-cell rows round it
  set netlist $::env(LEF_SCRATCH)/${macro}_die.v
  set file [open $netlist w]
  puts $file "module ${macro}_die ();\n  $macro u_block ();"
  foreach corner {0 1 2 3} {
    puts $file "  BUFx2_ASAP7_75t_R u_cell_$corner ();"
  }
  puts $file "endmodule"
  close $file
  read_verilog $netlist
  link_design ${macro}_die
  set die_width [expr {$width + 2 * $margin}]
  set die_height [expr {$height + 2 * $margin}]
  initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 1 1 [expr {$die_width - 1}] [expr {$die_height - 1}]] -site asap7sc7p5t
  set block [ord::get_db_block]
  set rows [llength [$block getRows]]
  if {$rows == 0} {
    fail "the die has no rows"
  }

  # Place the block on the row and site grid near the middle and fix it
  set instance [$block findInst u_block]
  set row [lindex [$block getRows] 0]
  set site [$row getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set core [$block getCoreArea]
  set x [expr {[$core xMin] + (int($margin * $dbu - [$core xMin]) / $site_width + 1) * $site_width}]
  set y [expr {[$core yMin] + (int($margin * $dbu - [$core yMin]) / $row_height + 1) * $row_height}]
  $instance setOrient R0
  $instance setLocation $x $y
  $instance setPlacementStatus FIRM
  set box [$instance getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "the placed block leaves the core"
  }
  if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
    fail "the placed block is off the site grid"
  }
  puts [format "lef check: die %.3f x %.3f um, %d rows, %s placed at (%.3f, %.3f)" $die_width $die_height $rows \
    $macro [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]

  # Drop a cell on each corner of the block and let the router's detailed placement legalise them:
  # each must leave the block's outline, and the placement must then check legal
  set corners [list [list [$box xMin] [$box yMin]] [list [$box xMax] [$box yMin]] \
    [list [$box xMin] [$box yMax]] [list [$box xMax] [$box yMax]]]
  foreach corner {0 1 2 3} point $corners {
    set cell [$block findInst u_cell_$corner]
    set cell_box [$cell getBBox]
    $cell setLocation [expr {[lindex $point 0] - ([$cell_box xMax] - [$cell_box xMin]) / 2}] \
      [expr {[lindex $point 1] - ([$cell_box yMax] - [$cell_box yMin]) / 2}]
    $cell setPlacementStatus PLACED
  }
  detailed_placement
  foreach corner {0 1 2 3} {
    set cell_box [[$block findInst u_cell_$corner] getBBox]
    if {[$cell_box xMin] < [$box xMax] && [$cell_box xMax] > [$box xMin]
        && [$cell_box yMin] < [$box yMax] && [$cell_box yMax] > [$box yMin]} {
      fail "the cell u_cell_$corner overlaps the block after detailed placement"
    }
  }
  if {[catch {check_placement -verbose} message]} {
    fail "placement is not legal: $message"
  }
  puts "lef check: four cells legalised round the block, placement legal"
} message]} {
  fail "stopped, $message"
}
puts "lef check: pass, $view"
exit 0
