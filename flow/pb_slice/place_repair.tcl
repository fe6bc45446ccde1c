# Slice repair after placement

# Repair setup on the placed slice before the tree. The stock flow first repairs timing after the tree,
# and the placer's own buffering of the strip's long crossings and wide selects is far from the clock.
estimate_parasitics -placement
repair_timing_helper -setup

# Legalize the repair
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_tns
