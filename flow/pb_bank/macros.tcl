# Bank memories

# Find the memories by master
set block [ord::get_db_block]
proc bank_macros {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} { lappend found $inst }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}
set data [bank_macros fakeram_256x128]
set check [bank_macros fakeram_256x64]
set link [bank_macros fakeregfile_128x64]
if {[llength $data] != 4 || [llength $check] != 1 || [llength $link] != 1} {
  error "macros: expected four data memories, one check-bit memory and one link memory"
}

# Pair them west to east: the low data words, check bits with links, the high data words
set pairs [list [lrange $data 0 1] [concat $check $link] [lrange $data 2 3]]

# Share the width left over between the three pin channels
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
set row_height 0.27
set macro_width 0
foreach inst [concat $data $check $link] {
  set macro_width [expr {$macro_width + [ord::dbu_to_microns [[$inst getMaster] getWidth]]}]
}
set channel [expr {($core_right - $core_left - $macro_width) / 3}]
puts "macros: [format %.2f $channel] um channels"
if {$channel < 14} {
  error "macros: channels of [format %.2f $channel] um are too narrow for tap cells"
}

# Place each pair against the north edge, the west one mirrored so that both pin edges face the channel
set x $core_left
foreach pair $pairs {
  lassign $pair west east
  set west_width [ord::dbu_to_microns [[$west getMaster] getWidth]]
  set east_width [ord::dbu_to_microns [[$east getMaster] getWidth]]
  foreach inst [list $west $east] orientation {MY R0} left [list $x [expr {$x + $west_width + $channel}]] {
    set height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
    set bottom [expr {$core_bottom + $row_height * floor(($core_top - $height - $core_bottom) / $row_height)}]
    place_macro -macro_name [$inst getName] -location [list $left $bottom] -orientation $orientation
    $inst setPlacementStatus FIRM
  }
  set x [expr {$x + $west_width + $channel + $east_width}]
}
