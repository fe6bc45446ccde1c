# Slice tap cells

# Find the tap by its layout master, since it has no timing view
set tap TAPCELL_ASAP7_75t_R
if {[[ord::get_db] findMaster $tap] eq "NULL"} {
  error "tapcell: no master $tap"
}

# Cut the rows beside the banks wider than half the channel between the columns, which leaves that
# channel without rows. Legalization would otherwise stack the overflow of the strip there, far from
# its loads.
set halo_x [expr {$::env(SLICE_COLUMN_CHANNEL) / 2 + 0.5}]

# Place taps 25 um apart, well inside the 30 um reach, with rows cut 0.54 um clear of the banks above and below
tapcell -distance 25 -tapcell_master $tap -endcap_master $tap -halo_width_x $halo_x -halo_width_y 0.54
