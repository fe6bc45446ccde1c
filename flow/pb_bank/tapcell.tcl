# Bank tap cells

# Find the tap cell, which has a layout view only
set tap TAPCELL_ASAP7_75t_R
if {[[ord::get_db] findMaster $tap] eq "NULL"} {
  error "tapcell: no master $tap"
}

# Place taps 25 um apart, well inside the 30 um reach, with rows cut 1 um clear of the memories
tapcell -distance 25 -tapcell_master $tap -endcap_master $tap -halo_width_x 1.0 -halo_width_y 0.54
