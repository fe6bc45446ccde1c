# Slice outline

# Snap bank corners to a grid that suits both the placement sites and the M5 pin tracks in x, and two rows in y
set slice_grid_x 0.432
set slice_grid_y 0.54

proc slice_snap {value grid} {
  return [expr {$grid * ceil($value / $grid - 1e-6)}]
}

# Lay two columns of four banks above the strip, bank n in column n / 4 and row n % 4
proc slice_outline {bank_width bank_height strip row_channel column_channel north} {
  global slice_grid_x slice_grid_y
  set column_pitch [slice_snap [expr {$bank_width + $column_channel}] $slice_grid_x]
  set row_pitch [slice_snap [expr {$bank_height + $row_channel}] $slice_grid_y]
  set first_row [slice_snap $strip $slice_grid_y]
  set width [slice_snap [expr {$column_pitch + $bank_width}] $slice_grid_x]
  set height [slice_snap [expr {$first_row + 3 * $row_pitch + $bank_height + $north}] $slice_grid_y]
  return [dict create column_pitch $column_pitch row_pitch $row_pitch first_row $first_row \
    width $width height $height]
}

# Read the bank size from its abstract
proc slice_bank_size {lef} {
  set file [open $lef]
  set text [read $file]
  close $file
  if {![regexp {MACRO\s+pb_bank\s.*?SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $text -> width height]} {
    error "outline: no size of pb_bank in $lef"
  }
  return [list $width $height]
}

# Print the die and core areas for the flow, which are the same box
if {[info exists argv0] && [file tail $argv0] eq [file tail [info script]]} {
  lassign $argv lef strip row_channel column_channel north
  lassign [slice_bank_size $lef] bank_width bank_height
  set outline [slice_outline $bank_width $bank_height $strip $row_channel $column_channel $north]
  set box [format "0 0 %.3f %.3f" [dict get $outline width] [dict get $outline height]]
  puts "$box $box"
}
