# Bank steps after global placement

source [file join [file dirname [info script]] scan_stitch.tcl]

# Place the spare cell clusters, fixed, clear of the edges and the down-bus stations
source [file join [file dirname [info script]] .. spares.tcl]
spare_clusters 20.0 2.0 3.0 1.0 {} {u_station.dn_out_*} 1.5 $::env(RESULTS_DIR)/spares.tsv
