# Slice power grid, trimmed to the die

# The grid runs its M9 straps, which are the supply pins, 9 nm past the south and north edges of the
# die. Cut every supply shape and pin shape back to the die, so that the abstract and the GDS keep
# to the outline.
set block [ord::get_db_block]
set die [$block getDieArea]
proc slice_clip {box} {
  set die [[ord::get_db_block] getDieArea]
  return [list [expr {max([$box xMin], [$die xMin])}] [expr {max([$box yMin], [$die yMin])}] \
    [expr {min([$box xMax], [$die xMax])}] [expr {min([$box yMax], [$die yMax])}]]
}
proc slice_outside {box} {
  set die [[ord::get_db_block] getDieArea]
  return [expr {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]}]
}

set wires 0
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || ![slice_outside $box]} continue
      set layer [$box getTechLayer]
      set type [$box getWireShapeType]
      set direction [$box getDirection]
      lassign [slice_clip $box] x1 y1 x2 y2
      odb::dbSBox_destroy $box
      odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 $type
      incr wires
    }
  }
}

set pins 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    set boxes [$bpin getBoxes]
    if {[llength [lmap box $boxes { expr {[slice_outside $box] ? 1 : [continue]} }]] == 0} continue
    set shapes [lmap box $boxes { list [$box getTechLayer] {*}[slice_clip $box] }]
    set status [$bpin getPlacementStatus]
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    $bpin setPlacementStatus $status
    foreach shape $shapes {
      odb::dbBox_create $bpin {*}$shape
      incr pins
    }
  }
}
puts "power grid: $wires supply shapes and the $pins shapes of their pins trimmed to the die"

# Check that nothing is left outside
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [slice_outside $box]} {
        error "power grid: a [[$box getTechLayer] getName] shape of [$net getName] is still outside the die"
      }
    }
  }
}
