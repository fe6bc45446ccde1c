# Slice pins

# List the bits of a port from bit 0 up
proc slice_bits {name} {
  set bits [dict create]
  foreach port [get_ports -quiet $name] {
    set port_name [get_name $port]
    if {$port_name eq $name} {
      dict set bits 0 $port_name
    } elseif {[regexp {\[([0-9]+)\]$} $port_name -> index]} {
      dict set bits $index $port_name
    }
  }
  if {[dict size $bits] == 0} {
    error "pins: no port $name"
  }
  return [lmap index [lsort -integer [dict keys $bits]] { dict get $bits $index }]
}

# Order the data lanes from the west corner, each write lane beside its read lane
set slots {}
for {set lane 0} {$lane < 8} {incr lane} {
  foreach bus {wr_data rd_data} {
    set bits [slice_bits $bus]
    lappend slots {*}[lrange $bits [expr {64 * $lane}] [expr {64 * $lane + 63}]]
  }
}

# Follow with the control ports, interface by interface
set control {
  wr_valid wr_ready wr_sop wr_eop wr_empty wr_len
  rd_valid rd_sop rd_eop rd_empty rd_err
  qm_valid qm_ready qm_desc
  sch_valid sch_ready sch_req
  cfg_in_valid cfg_in_data cfg_out_valid cfg_out_data
  scan_en scan_in scan_out
  rst_n cfg_rst_n
}
foreach name $control {
  lappend slots {*}[slice_bits $name]
}

# Put both clocks between the fourth and fifth data lanes, near the middle of the edge and below the
# channel between the bank columns, where their trunks to the banks and the strip's trees start
set slots [linsert $slots 512 clk cfg_clk]
set port_count [llength [get_ports *]]
if {[llength [lsort -unique $slots]] != [llength $slots] || [llength $slots] != $port_count} {
  error "pins: [llength $slots] slots for $port_count ports"
}

# Spread the pins evenly over the south edge on M5 tracks, centred
set block [ord::get_db_block]
set die [$block getDieArea]
set die_left [ord::dbu_to_microns [$die xMin]]
set die_bottom [ord::dbu_to_microns [$die yMin]]
set die_width [ord::dbu_to_microns [expr {[$die xMax] - [$die xMin]}]]
set track_pitch 0.048
set track_offset 0.012
set track_count [expr {int(floor(($die_width - $track_offset) / $track_pitch))}]
set tracks_per_pin [expr {$track_count / [llength $slots]}]
if {$tracks_per_pin < 2} {
  error "pins: [llength $slots] pins need [expr {2 * [llength $slots]}] M5 tracks, and the south edge has $track_count"
}
set first_track [expr {($track_count - $tracks_per_pin * ([llength $slots] - 1)) / 2}]
set first [expr {$die_left + $track_offset + $track_pitch * $first_track}]
set pitch [expr {$track_pitch * $tracks_per_pin}]
puts "pins: [llength $slots] pins, one every $tracks_per_pin M5 tracks ([format %.3f $pitch] um), from x = [format %.3f $first] um"

# Place the pins in order from the west
set x $first
foreach name $slots {
  place_pin -pin_name $name -layer M5 -location [list $x $die_bottom] -pin_size {0.024 0.4} -force_to_die_boundary
  set x [expr {$x + $pitch}]
}
puts "pins: data lanes end at x = [format %.3f [expr {$first + $pitch * 1025}]] um, control ports at x = [format %.3f [expr {$x - $pitch}]] um"
