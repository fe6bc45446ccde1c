# Spare cell clusters. No stage of the flow sources this file while release 1.2 is not made; the
# placement hooks of both levels called spare_clusters at d16ef7a (Spare cells in the plan).

# One cluster, in placing order: name, master. Every input is tied low and every output left open
# (Spare cells in the plan).
set ::spare_recipe {
  dff_0 DFFHQNx1_ASAP7_75t_L
  dff_1 DFFHQNx1_ASAP7_75t_L
  xor2 XOR2x1_ASAP7_75t_L
  aoi22 AOI22x1_ASAP7_75t_L
  oai22 OAI22x1_ASAP7_75t_L
  ao22 AO22x1_ASAP7_75t_L
  buf4 BUFx4_ASAP7_75t_L
  nand2 NAND2x1_ASAP7_75t_L
  nor2 NOR2x1_ASAP7_75t_L
  inv4 INVx4_ASAP7_75t_L
  inv2_0 INVx2_ASAP7_75t_L
  inv2_1 INVx2_ASAP7_75t_L
  tielo TIELOx1_ASAP7_75t_L
}
set ::spare_rows 4

# Register and logic cells as the target check counts them, as {x y} centres in microns
proc spare_served_cells {block} {
  set cells {}
  set dbu [$block getDefUnits]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    set name [$master getName]
    set register [regexp {^(DFF|SDF|DLL|DHL|ASYNC_DFF)} $name]
    if {!$register && ![regexp {^(_\d+_|u_.*|remap\d+)$} [$inst getName]]} continue
    if {[regexp {^(TIE|TAP|FILL|DECAP)} $name]} continue
    set box [$inst getBBox]
    lappend cells [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
  return $cells
}

# Row segments by height in database units, each {left right site orient top}, and the fixed cells
# in each row as {left right}
proc spare_row_segments {block} {
  set rows [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient] [$box yMax]]
  }
  return $rows
}

proc spare_taken {block} {
  set taken [dict create]
  foreach inst [$block getInsts] {
    if {![$inst isFixed] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
  return $taken
}

# Pack the recipe into the given rows from a left edge: each cell goes to the row that ends first,
# past any fixed cell. Returns {name master x y orient} entries, or {} where a row runs out.
proc spare_pack {rows taken heights left} {
  set ends {}
  foreach y $heights { lappend ends $left }
  set placed {}
  foreach {name master_name} $::spare_recipe {
    set master [[ord::get_db] findMaster $master_name]
    set width [$master getWidth]
    set index 0
    set first [lindex $ends 0]
    for {set row 1} {$row < [llength $ends]} {incr row} {
      if {[lindex $ends $row] < $first} {
        set first [lindex $ends $row]
        set index $row
      }
    }
    set y [lindex $heights $index]
    set x [lindex $ends $index]
    set busy [expr {[dict exists $taken $y] ? [lsort -integer -index 0 [dict get $taken $y]] : {}}]
    foreach interval $busy {
      lassign $interval from to
      if {$to > $x && $from < $x + $width} { set x $to }
    }
    set fits 0
    foreach segment [dict get $rows $y] {
      lassign $segment row_left row_right site orient
      if {$x >= $row_left && $x + $width <= $row_right} {
        set fits 1
        break
      }
    }
    if {!$fits} { return {} }
    lappend placed [list $name $master_name $x $y $orient]
    lset ends $index [expr {$x + $width}]
  }
  return $placed
}

# Choose cluster places by greedy cover: each new cluster goes where it serves the most cells not yet
# within the radius, until every cell is served. Manhattan distance is the larger of the distances
# along x + y and x - y, so each cell marks a square of candidates in those coordinates.
proc spare_centres {cells candidates radius} {
  set count [llength $candidates]
  set served [lrepeat $count 0]

  # Candidates lie on a grid, so bucket them by grid cell for the search around each served cell
  set buckets [dict create]
  set step [expr {$radius}]
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $candidates $index] x y
    dict lappend buckets [list [expr {int(floor($x / $step))}] [expr {int(floor($y / $step))}]] $index
  }
  set near_cells [dict create]
  set cell_index 0
  foreach cell $cells {
    lassign $cell x y
    set bx [expr {int(floor($x / $step))}]
    set by [expr {int(floor($y / $step))}]
    set near {}
    for {set dx -1} {$dx <= 1} {incr dx} {
      for {set dy -1} {$dy <= 1} {incr dy} {
        set key [list [expr {$bx + $dx}] [expr {$by + $dy}]]
        if {![dict exists $buckets $key]} continue
        foreach index [dict get $buckets $key] {
          lassign [lindex $candidates $index] cx cy
          if {abs($cx - $x) + abs($cy - $y) <= $radius} {
            lappend near $index
            lset served $index [expr {[lindex $served $index] + 1}]
          }
        }
      }
    }
    dict set near_cells $cell_index $near
    incr cell_index
  }

  # Reverse map: the cells near each candidate
  set cells_near [dict create]
  dict for {cell near} $near_cells {
    foreach index $near { dict lappend cells_near $index $cell }
  }

  # Leave out the cells that no cluster place can reach, for the target check to report
  set open [llength $cells]
  set covered [lrepeat $open 0]
  set unreached {}
  dict for {cell near} $near_cells {
    if {[llength $near] == 0} {
      lset covered $cell 1
      incr open -1
      lappend unreached [lmap value [lindex $cells $cell] { format %.1f $value }]
    }
  }
  if {[llength $unreached]} {
    puts "spares: [llength $unreached] cells out of reach of every place a cluster can take, at [lrange $unreached 0 9]"
  }
  set chosen {}
  while {$open > 0} {
    set best -1
    set best_count 0
    for {set index 0} {$index < $count} {incr index} {
      if {[lindex $served $index] > $best_count} {
        set best $index
        set best_count [lindex $served $index]
      }
    }
    if {$best < 0} {
      set far {}
      for {set cell 0} {$cell < [llength $cells]} {incr cell} {
        if {![lindex $covered $cell]} { lappend far [lmap value [lindex $cells $cell] { format %.1f $value }] }
      }
      error "spares: $open cells lie out of reach of every place a cluster can take, at [lrange $far 0 9]"
    }
    lappend chosen $best
    foreach cell [dict get $cells_near $best] {
      if {[lindex $covered $cell]} continue
      lset covered $cell 1
      incr open -1
      foreach index [dict get $near_cells $cell] {
        lset served $index [expr {[lindex $served $index] - 1}]
      }
    }
  }
  return $chosen
}

# Place the clusters, tie their inputs and write the list that the target check compares with the
# final layout. Clusters keep edge microns from the core's edges and halo microns from macros.
# Exclusions are boxes in microns {left bottom right top} that no cluster may touch,
# keep-outs are name patterns of cells that no cluster may come within clearance microns of.
proc spare_clusters {radius pitch edge halo exclusions keepouts clearance list_file} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set core [$block getCoreArea]
  set rows [spare_row_segments $block]
  set taken [spare_taken $block]
  set heights [lsort -integer [dict keys $rows]]
  set row_height [expr {[lindex [dict get $rows [lindex $heights 0]] 0 4] - [lindex $heights 0]}]

  # Macros and their halo, and the cells to keep clear of
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      set exclusions [linsert $exclusions 0 [list [expr {double([$box xMin]) / $dbu - $halo}] [expr {double([$box yMin]) / $dbu - $halo}] \
        [expr {double([$box xMax]) / $dbu + $halo}] [expr {double([$box yMax]) / $dbu + $halo}]]]
    }
  }
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    foreach pattern $keepouts {
      if {[string match $pattern [$inst getName]]} {
        lappend exclusions [list [expr {double([$box xMin]) / $dbu - $clearance}] [expr {double([$box yMin]) / $dbu - $clearance}] \
          [expr {double([$box xMax]) / $dbu + $clearance}] [expr {double([$box yMax]) / $dbu + $clearance}]]
        break
      }
    }
  }

  # Trial packing for the cluster's size
  set trial [spare_pack $rows {} [lrange $heights 0 [expr {$::spare_rows - 1}]] [lindex [dict get $rows [lindex $heights 0]] 0 0]]
  set width 0
  foreach cell $trial {
    lassign $cell name master_name x
    set right [expr {$x + [[[ord::get_db] findMaster $master_name] getWidth] - [lindex [dict get $rows [lindex $heights 0]] 0 0]}]
    set width [expr {max($width, $right)}]
  }
  set half_width [expr {double($width) / $dbu / 2 + 0.5}]
  set half_height [expr {double($row_height) * $::spare_rows / $dbu / 2}]

  # Candidate centres on a grid inside the core, clear of the edge band and every exclusion
  set candidates {}
  set left [expr {double([$core xMin]) / $dbu + $edge + $half_width}]
  set right [expr {double([$core xMax]) / $dbu - $edge - $half_width}]
  set bottom [expr {double([$core yMin]) / $dbu + $edge + $half_height}]
  set top [expr {double([$core yMax]) / $dbu - $edge - $half_height}]
  for {set y $bottom} {$y <= $top} {set y [expr {$y + $pitch}]} {
    for {set x $left} {$x <= $right} {set x [expr {$x + $pitch}]} {
      set clear 1
      foreach box $exclusions {
        lassign $box xl yl xh yh
        if {$x + $half_width > $xl && $x - $half_width < $xh && $y + $half_height > $yl && $y - $half_height < $yh} {
          set clear 0
          break
        }
      }
      if {$clear} { lappend candidates [list $x $y] }
    }
  }
  # Global placement leaves some cells over macros or channels without rows, which legalization
  # moves out; serve those at the nearest point of a row
  set cells {}
  set off_rows 0
  set segments {}
  dict for {height list} $rows {
    foreach segment $list {
      lassign $segment row_left row_right - - row_top
      lappend segments [list [expr {double($row_left) / $dbu}] [expr {double($height) / $dbu}] \
        [expr {double($row_right) / $dbu}] [expr {double($row_top) / $dbu}]]
    }
  }
  foreach cell [spare_served_cells $block] {
    lassign $cell x y
    set at [lsearch -exact -integer -sorted -bisect $heights [expr {round($y * $dbu)}]]
    set on_row 0
    if {$at >= 0} {
      foreach segment [dict get $rows [lindex $heights $at]] {
        lassign $segment row_left row_right - - row_top
        if {$x * $dbu >= $row_left && $x * $dbu <= $row_right && $y * $dbu < $row_top} {
          set on_row 1
          break
        }
      }
    }
    if {$on_row} {
      lappend cells $cell
      continue
    }
    set best ""
    foreach segment $segments {
      lassign $segment xl yl xh yh
      set px [expr {min(max($x, $xl), $xh)}]
      set py [expr {min(max($y, $yl), $yh)}]
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $px $py] }
    }
    lappend cells [lrange $best 1 2]
    incr off_rows
  }
  puts "spares: [llength $cells] register and logic cells, $off_rows of them moved onto the nearest row, [llength $candidates] candidate places"
  set chosen [spare_centres $cells $candidates $radius]

  # Number the clusters from the bottom left, row by row
  set centres [lsort -real -index 1 [lsort -real -index 0 [lmap index $chosen { lindex $candidates $index }]]]
  set output [open $list_file.new w]
  puts $output "# spare cells of [$block getName] as placed by the flow, in DEF units ($dbu per um)"
  puts $output "instance\tmaster\tx\ty\torient\tcluster"
  set written 0
  set number 0
  foreach centre $centres {
    lassign $centre x y

    # Four whole rows around the centre, and a site-aligned left edge
    set low [expr {round($y * $dbu) - $::spare_rows * $row_height / 2}]
    set start [lsearch -exact -integer -sorted -bisect $heights $low]
    set start [expr {max(0, $start)}]
    set cluster_rows [lrange $heights $start [expr {$start + $::spare_rows - 1}]]
    if {[llength $cluster_rows] < $::spare_rows} {
      error "spares: no four rows around ([format %.1f $x], [format %.1f $y]) um"
    }
    lassign [lindex [dict get $rows [lindex $cluster_rows 0]] 0] row_left - site
    set edge_x [expr {round(($x - $half_width + 0.5) * $dbu)}]
    set edge_x [expr {$row_left + $site * int(ceil(double($edge_x - $row_left) / $site))}]
    set placed [spare_pack $rows $taken $cluster_rows $edge_x]
    if {![llength $placed]} {
      error "spares: cluster at ([format %.1f $x], [format %.1f $y]) um leaves its rows"
    }

    # Create the cells fixed in place, tie every input to the cluster's own tie cell
    set prefix [format "spare_c%02d" $number]
    set tie_net [odb::dbNet_create $block ${prefix}_lo]
    foreach cell $placed {
      lassign $cell name master_name cell_x cell_y orient
      set master [[ord::get_db] findMaster $master_name]
      set inst [odb::dbInst_create $block $master ${prefix}_$name]
      $inst setOrient $orient
      $inst setLocation $cell_x $cell_y
      $inst setPlacementStatus FIRM
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set iterm [$inst findITerm [$mterm getName]]
        if {$name eq "tielo" || [$mterm getIoType] eq "INPUT"} {
          $iterm connect $tie_net
        }
      }
      $inst setDoNotTouch 1
      dict lappend taken $cell_y [list $cell_x [expr {$cell_x + [$master getWidth]}]]
      set def_orient [dict get {R0 N MX FS MY FN R180 S} $orient]
      puts $output [format "%s\t%s\t%d\t%d\t%s\t%d" ${prefix}_$name $master_name $cell_x $cell_y $def_orient $number]
      incr written
    }
    $tie_net setDoNotTouch 1
    incr number
  }
  puts $output "end\t$written"
  close $output
  file rename -force $list_file.new $list_file
  puts "spares: $number clusters of [expr {[llength $::spare_recipe] / 2}] cells, $written cells, written to $list_file"
}
