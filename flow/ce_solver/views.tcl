# Liberty timing model of one corner, for the hand-off views
#
# CORNERS holds one corner only, since with several loaded the fast model
# gets the slow clock-to-output. VIEW_SDC has no set_driving_cell, which the
# model would count into every arc, the clock port's too.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source flow/ce_solver/setup.tcl
set corner $::env(CORNERS)
set view_dir $::env(VIEW_DIR)

# Parasitics go in ahead of the SDC, whose port budgets count from the mean
# clock arrival at the registers
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# The model carries the block's own insertion delay, not a source latency
set_clock_latency -source 0 [all_clocks]
report_checks -path_delay min_max -format end -group_path_count 5 > $view_dir/boundary_$corner.rpt
write_timing_model -library_name ce_solver_$corner $view_dir/ce_solver_$corner.lib
