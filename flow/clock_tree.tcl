# Clock buffers by cluster

# Loads are lists {x y iterm} in database units. A load is an input pin of a register, clock gate,
# buffer or block, and a tree level puts one buffer over each cluster of loads.

# Split loads into count clusters of near-equal size, each time at the median of the wider span
proc tree_cluster {loads count} {
  if {$count <= 1 || [llength $loads] <= 1} {
    return [list $loads]
  }
  set xs [lmap load $loads { lindex $load 0 }]
  set ys [lmap load $loads { lindex $load 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $loads]
  set left_count [expr {$count / 2}]
  set split [expr {int(round(double([llength $sorted]) * $left_count / $count))}]
  set split [expr {max(1, min([llength $sorted] - 1, $split))}]
  return [concat \
    [tree_cluster [lrange $sorted 0 [expr {$split - 1}]] $left_count] \
    [tree_cluster [lrange $sorted $split end] [expr {$count - $left_count}]]]
}

# Give an iterm's place as the centre of its instance
proc tree_load {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
}

# Create a clock buffer and its output net at a point, left for legalization
proc tree_buffer {master name x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_y]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  set site [[lindex [$block getRows] 0] getSite]
  set x [expr {$x - [$master getWidth] / 2}]
  set y [expr {$y - [$master getHeight] / 2}]
  set x [expr {$x - $x % [$site getWidth]}]
  set y [expr {$y - $y % [$site getHeight]}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Hang each load on a new net driven by an output pin
proc tree_connect {output loads} {
  set net [$output getNet]
  foreach load $loads {
    set iterm [lindex $load 2]
    $iterm disconnect
    $iterm connect $net
  }
}

# Put the buffer of a cluster on the load nearest its centroid, which is a legal place near the
# middle of the cluster even where the centroid falls on a macro
proc tree_cluster_place {loads} {
  set sum_x 0
  set sum_y 0
  foreach load $loads {
    incr sum_x [lindex $load 0]
    incr sum_y [lindex $load 1]
  }
  set cx [expr {$sum_x / [llength $loads]}]
  set cy [expr {$sum_y / [llength $loads]}]
  set best ""
  foreach load $loads {
    set distance [expr {abs([lindex $load 0] - $cx) + abs([lindex $load 1] - $cy)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance [lindex $load 0] [lindex $load 1]]
    }
  }
  return [lrange $best 1 2]
}

# Build one level: a buffer over each cluster of at most size loads. Returns the buffers' inputs.
proc tree_level {loads size master prefix} {
  set count [expr {([llength $loads] + $size - 1) / $size}]
  set inputs {}
  set index 0
  foreach cluster [tree_cluster $loads $count] {
    lassign [tree_cluster_place $cluster] x y
    set buffer [tree_buffer $master ${prefix}_$index $x $y]
    tree_connect [$buffer findITerm Y] $cluster
    lappend inputs [tree_load [$buffer findITerm A]]
    incr index
  }
  return $inputs
}
