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
set channel [expr {($core_right - $core_left - $macro_width - 0.144) / 3}]
puts "macros: [format %.2f $channel] um channels"
if {$channel < 14} {
  error "macros: channels of [format %.2f $channel] um are too narrow for tap cells"
}

# Find the upright M5 tracks, on which the router drops into each memory pin
set m5_grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer M5]]
set m5_tracks [$m5_grid getGridX]
set track_origin [lindex $m5_tracks 0]
set track_step [expr {[lindex $m5_tracks 1] - $track_origin}]

# Place each pair against the north edge, the west one mirrored so that both pin edges face the
# channel. The pins are 24 nm squares at the pin edge, in line with the memory's M4 rails 48 nm inside
# it, so a via on an M5 track just inside the edge shorts to a rail. Each memory is therefore moved
# east by less than a track, until an M5 track lies 20 nm outside its pin edge, and the pairs keep a
# track's width between them and at the core's east edge for that move.
set x $core_left
foreach pair $pairs {
  lassign $pair west east
  set west_width [ord::dbu_to_microns [[$west getMaster] getWidth]]
  set east_width [ord::dbu_to_microns [[$east getMaster] getWidth]]
  foreach inst [list $west $east] orientation {MY R0} left [list $x [expr {$x + $west_width + $channel}]] {
    set width [[$inst getMaster] getWidth]
    set left_dbu [ord::microns_to_dbu $left]
    if {$orientation eq "MY"} {
      set residue [expr {($left_dbu + $width - $track_origin) % $track_step}]
      set target [expr {$track_step - 20}]
    } else {
      set residue [expr {($left_dbu - $track_origin) % $track_step}]
      set target 20
    }
    set left_dbu [expr {$left_dbu + ($target - $residue + $track_step) % $track_step}]
    set height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
    set bottom [expr {$core_bottom + $row_height * floor(($core_top - $height - $core_bottom) / $row_height)}]
    place_macro -macro_name [$inst getName] -location [list [ord::dbu_to_microns $left_dbu] $bottom] -orientation $orientation
    $inst setPlacementStatus FIRM
  }
  set x [expr {$x + $west_width + $channel + $east_width + [ord::dbu_to_microns $track_step]}]
}
