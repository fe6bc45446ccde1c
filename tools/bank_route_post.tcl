# Bank timing repair on the routed design

# Time the routes with the bank's own constraints, the port budgets counted from the built tree
set ::clock_tree_built 1
read_sdc $::env(BANK_FLOW_SDC)
set_propagated_clock [all_clocks]

# Repair setup and hold on the extracted routes, and route each round's changes
define_process_corner -ext_model_index 0 X
repair_routed_timing -setup_margin $::env(BANK_ROUTE_SETUP_MARGIN) -hold_margin $::env(BANK_ROUTE_HOLD_MARGIN) \
  -more_rounds -extract_args [list -exact -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
report_worst_slack -max
report_worst_slack -min
report_tns
