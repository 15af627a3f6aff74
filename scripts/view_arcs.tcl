# Boundary arcs at one corner, from the routed block or from its timing models
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source scripts/view_paths.tcl
set side $::env(ARC_SIDE)
set corner $::env(CORNERS)

# The routed block under the given constraints
if {$side eq "block"} {
  read_db $::env(RESULTS_DIR)/6_final.odb
  read_spef $::env(ARC_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(ARC_SDC)
  set_propagated_clock [all_clocks]
  write_rows $::env(ARC_OUT) {port kind clock edge transition ps} [boundary_arcs [get_ports *]]
  write_rows $::env(ARC_INSERTION) {port kind clock_edge register_edge ps} [clock_insertion]
  exit
}

# The model as the top reads it: late delays and setup from the -max
# library, early delays and hold from the -min one
read_lef $::env(TECH_LEF)
read_lef $::env(ARC_LEF)
read_liberty -corner $corner -max $::env(ARC_MODEL)
# Without an early model the one library serves both sides, as the release
# 1.0 models were read
if {[info exists ::env(ARC_EARLY)]} {
  read_liberty -corner $corner -min $::env(ARC_EARLY)
}
read_verilog $::env(ARC_WRAPPER)
link_design view_top

# The constraints' clocks, uncertainty, drivers and loads, with every data
# port timed against every clock from 0, since the model's arcs start at
# the clock port
eval [exec grep -E {^(create_clock|set_clock_uncertainty|set_driving_cell|set_load) } $::env(ARC_SDC)]
set_propagated_clock [all_clocks]
set data_in [all_inputs -no_clocks]
set groups {}
foreach clock [all_clocks] {
  set_input_delay 0 -clock $clock -add_delay $data_in
  set_output_delay 0 -clock $clock -add_delay [all_outputs]
  lappend groups -group $clock
}

# Clocks apart
# A path between two clocks lands microseconds out, where the timer's
# single precision rounds to an eighth of a ps. The block's own crossings
# are bounded without a clock edge, so no figure needs them.
set_clock_groups -asynchronous {*}$groups
write_rows $::env(ARC_OUT) {port kind clock edge transition ps} [boundary_arcs [get_ports *]]
