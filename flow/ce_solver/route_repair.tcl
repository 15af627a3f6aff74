# After global route: repair on the routed estimate
source flow/ce_solver/setup.tcl
source flow/lib/repair.tcl

# The flow's own repair here is skipped, because on r08 it ran over a
# thousand iterations on one endpoint without gain. This one has a bound.
global_route -start_incremental
estimate_parasitics -global_routing
repair_design_helper
repair_timing -setup -repair_tns 100 -setup_margin 0 -max_iterations 1500 -verbose
repair_hold_around_adders repair_timing -hold -hold_margin 12 -verbose
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
write_guides $::env(RESULTS_DIR)/route.guide
