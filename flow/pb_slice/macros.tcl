# Slice banks

source [file join [file dirname [info script]] outline.tcl]
source [file join [file dirname [info script]] banks.tcl]
set block [ord::get_db_block]
set banks [slice_banks $block]

# Lay out the columns from the bank's own size
set master [[dict get $banks 0] getMaster]
set bank_width [ord::dbu_to_microns [$master getWidth]]
set bank_height [ord::dbu_to_microns [$master getHeight]]
set outline [slice_outline $bank_width $bank_height $::env(SLICE_STRIP_HEIGHT) \
  $::env(SLICE_ROW_CHANNEL) $::env(SLICE_COLUMN_CHANNEL) $::env(SLICE_NORTH_MARGIN)]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
puts "macros: bank [format %.3f $bank_width] x [format %.3f $bank_height] um"

# Place and lock every bank upright, bank n in column n / 4 and row n % 4, so that each north pin lies
# straight below the south pin above it
dict for {index inst} $banks {
  set column [expr {$index / 4}]
  set row [expr {$index % 4}]
  set x [expr {$core_left + $column * [dict get $outline column_pitch]}]
  set y [expr {$core_bottom + [dict get $outline first_row] + $row * [dict get $outline row_pitch]}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
}

# Check the channels
set widest [slice_channels $block $banks]
if {$widest > 10.0} {
  error "macros: a channel of [format %.3f $widest] um is wider than 10 um"
}


# Keep the global placer out of the channels between rows and above the top banks with soft
# blockages. Without them it left launch registers and their buffers in the channel above row 0,
# whose few horizontal tracks then overflowed. Repairs and the clock trees may still use the rows there.
set die [$block getDieArea]
set spans {}
for {set row 0} {$row < 4} {incr row} {
  set bottom [[[dict get $banks $row] getBBox] yMax]
  if {$row < 3} {
    set top [[[dict get $banks [expr {$row + 1}]] getBBox] yMin]
  } else {
    set top [$die yMax]
  }
  lappend spans [list $bottom $top]
  set blockage [odb::dbBlockage_create $block [$die xMin] $bottom [$die xMax] $top]
  $blockage setSoft
}
puts "macros: soft blockages over [llength $spans] channels above the bank rows"
