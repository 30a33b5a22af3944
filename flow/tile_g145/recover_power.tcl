# POWER RECOVERY
# Paths with slack beyond the margin get smaller cells and higher thresholds. The margin keeps 15 ps on
# the global routes for the detailed route.
global_route -start_incremental
repair_timing -recover_power 100 -setup_margin 15 -verbose
detailed_placement
check_placement -verbose
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_guides $::env(RESULTS_DIR)/route.guide
