# After the tree: port budgets against the built tree, then repair
source flow/ce_solver/setup.tcl

set ::clock_tree_built 1
source $::env(CE_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement
