# Bank repair after global routing

# Repair slew and load once more, since the hold buffers come after the stage's own design repair
# and one of them drove 32 mask pins of the link memory at 350 ps
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators
