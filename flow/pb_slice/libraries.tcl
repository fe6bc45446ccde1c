# Slice cell libraries

# Read the cell libraries of one corner, taking the earliest release of each family as the flow does
proc slice_read_cells {corner args} {
  set platform $::env(FLOW_HOME)/platforms/asap7
  foreach vt {RVT LVT SLVT} {
    foreach family {AO INVBUF OA SEQ SIMPLE} {
      set releases [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${corner}_nldm_2*.lib*]]
      read_liberty {*}$args [lindex $releases 0]
    }
  }
}
