# Hand-off views of one corner: the Liberty timing model, and the LEF once
#
# CORNERS holds the one corner, so that the model gets that corner's delays
# alone. VIEW_SDC is the functional SDC without set_driving_cell, because the
# timing model would count the driver into every arc. VIEW_SPEF is the
# sign-off run's parasitics of the corner.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source flow/ce_solver/setup.tcl

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)
set_propagated_clock [all_clocks]

# The model carries the block's own insertion delay, not a source latency
set_clock_latency -source 0 [all_clocks]
set corner $::env(CORNERS)
write_timing_model -library_name ce_solver_$corner $::env(VIEW_DIR)/ce_solver_$corner.lib
report_checks -path_delay min_max -format end -group_path_count 5 > $::env(VIEW_DIR)/boundary_$corner.rpt

if {$::env(VIEW_LEF)} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/ce_solver.lef
}
