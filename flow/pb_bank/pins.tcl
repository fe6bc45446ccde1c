# Bank pins

# Sort bus bits by field and index
proc bank_bits {pattern} {
  set bits {}
  foreach port [get_ports $pattern] {
    set name [get_name $port]
    regexp {^(.*?)(\[([0-9]+)\])?$} $name -> field - index
    if {$index eq ""} { set index 0 }
    lappend bits [list $field $index $name]
  }
  return [lmap bit [lsort -index 0 [lsort -integer -index 1 $bits]] { lindex $bit 2 }]
}

# Pair each south pin with the north pin that continues it
proc bank_pairs {pattern south_prefix north_prefix} {
  return [lmap name [bank_bits $pattern] {
    list $name [string map [list $south_prefix $north_prefix] $name]
  }]
}

# Read the outline
set block [ord::get_db_block]
set die [$block getDieArea]
set die_left [ord::dbu_to_microns [$die xMin]]
set die_width [ord::dbu_to_microns [expr {[$die xMax] - [$die xMin]}]]
set die_bottom [ord::dbu_to_microns [$die yMin]]
set die_top [ord::dbu_to_microns [$die yMax]]

# Interleave the up and down bits of each data lane
set up_data [bank_pairs up_in_wr_data* up_in_ up_out_]
set down_data [bank_pairs dn_out_rd_data* dn_out_ dn_in_]
set lanes {}
foreach up $up_data down $down_data {
  lappend lanes $up $down
}
set half [expr {[llength $lanes] / 2}]

# Collect the control fields, ring and scan between the two halves
set control {}
foreach pair [bank_pairs up_in_* up_in_ up_out_] {
  if {![string match up_in_wr_data* [lindex $pair 0]]} { lappend control $pair }
}
foreach pair [bank_pairs dn_out_* dn_out_ dn_in_] {
  if {![string match dn_out_rd_data* [lindex $pair 0]]} { lappend control $pair }
}
lappend control {*}[bank_pairs scan_in* scan_in scan_out]
lappend control {*}[bank_pairs cfg_in_* cfg_in_ cfg_out_]
foreach name {clk cfg_clk rst_n cfg_rst_n cfg_core_rst_n bank_row* scan_en} {
  foreach single [bank_bits $name] { lappend control [list $single {}] }
}
set slots [concat [lrange $lanes 0 [expr {$half - 1}]] $control [lrange $lanes $half end]]

# Place two M5 tracks apart, centred, each south pin below its north twin
set track_pitch 0.048
set track_offset 0.012
set pitch [expr {2 * $track_pitch}]
set span [expr {[llength $slots] * $pitch}]
set first [expr {$track_offset + $track_pitch * round(($die_width - $span) / 2 / $track_pitch)}]
puts "pins: [llength $slots] slots over $span um from x = $first"
set x $first
foreach slot $slots {
  lassign $slot south north
  place_pin -pin_name $south -layer M5 -location [list [expr {$die_left + $x}] $die_bottom] -pin_size {0.024 0.4} -force_to_die_boundary
  if {$north ne ""} {
    place_pin -pin_name $north -layer M5 -location [list [expr {$die_left + $x}] $die_top] -pin_size {0.024 0.4} -force_to_die_boundary
  }
  set x [expr {$x + $pitch}]
}
