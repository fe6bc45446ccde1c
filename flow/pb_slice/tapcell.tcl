# Slice tap cells

# Find the tap by its layout master, since it has no timing view
set tap TAPCELL_ASAP7_75t_R
if {[[ord::get_db] findMaster $tap] eq "NULL"} {
  error "tapcell: no master $tap"
}

# Remove the rows within 0.54 um of the south and north edges of the die. The north rail lies on the
# die edge, half outside it, and the lowest VDD rail runs under the M5 pins, which keep the grid's vias
# off it. The cells there saw up to 78% of drop in a trial.
set block [ord::get_db_block]
set die [$block getDieArea]
set edge [ord::microns_to_dbu 0.54]
set edge_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < [$die yMin] + $edge || [$box yMax] > [$die yMax] - $edge} {
    odb::dbRow_destroy $row
    incr edge_rows
  }
}
puts "tapcell: removed $edge_rows rows along the die edges"

# Cut the rows beside the banks wider than half the channel between the columns, which leaves that
# channel without rows. Legalization would otherwise stack the overflow of the strip there, far from
# its loads.
set halo_x [expr {$::env(SLICE_COLUMN_CHANNEL) / 2 + 0.5}]

# Place taps 25 um apart, well inside the 30 um reach, with rows cut 0.54 um clear of the banks above and below
tapcell -distance 25 -tapcell_master $tap -endcap_master $tap -halo_width_x $halo_x -halo_width_y 0.54
