# Slice steps after global placement

source [file join [file dirname [info script]] scan_stitch.tcl]

# Place the spare cell clusters, fixed, clear of the edges, the column channel with its clock trunks,
# and the bus stations of the strip
source [file join [file dirname [info script]] .. spares.tcl]
set banks [slice_banks [ord::get_db_block]]
set channel_left [lindex [slice_bank_box [dict get $banks 0]] 2]
set channel_right [lindex [slice_bank_box [dict get $banks 4]] 0]
set die_top [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] yMax]]
spare_clusters 21.0 2.0 3.0 3.0 [list [list [expr {$channel_left - 2.0}] 0.0 [expr {$channel_right + 2.0}] $die_top]] \
  {u_column_bus.* u_allocator.message_*} 0.0 $::env(RESULTS_DIR)/spares.tsv
