# After detailed placement: setup repair on the legal placement
source flow/ce_solver/setup.tcl

estimate_parasitics -placement
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT) -setup_margin $::env(SETUP_SLACK_MARGIN)
detailed_placement
optimize_mirroring
check_placement
estimate_parasitics -placement
report_worst_slack -max
report_tns
