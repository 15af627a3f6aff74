# After detailed placement: setup repair on the legal placement
source flow/ce_solver/setup.tcl

# Only the worst fifth of the failing endpoints are worked on here. The rest
# waits for the built tree, where the clock arrivals are real.
estimate_parasitics -placement
repair_timing -setup -repair_tns 20 -skip_last_gasp
detailed_placement
optimize_mirroring
check_placement
estimate_parasitics -placement
report_worst_slack -max
report_tns
