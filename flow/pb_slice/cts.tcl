# Slice repair after the clock trees

# Report the trees at the registers and at the bank clock pins
estimate_parasitics -placement
report_clock_skew
report_clock_latency -include_internal_latency

# Read the constraints again, so that the port budgets count from the built trees
set ::clock_tree_built 1
read_sdc $::env(SLICE_FLOW_SDC)
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Repair and legalize
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
