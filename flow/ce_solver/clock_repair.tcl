# After the tree: macro clock pins, port budgets, then repair
source flow/ce_solver/setup.tcl
source flow/lib/clock.tcl
source flow/lib/fanout_tree.tcl

# Macro clock pins onto the nearest leaves of the group subtrees
set group_roots {}
foreach gate [block_insts ICGx*] {
  if {![regexp {g_group\[\d\]} [plain_name $gate]]} { continue }
  lappend group_roots [[$gate findITerm GCLK] getNet]
}
attach_macro_clocks $::detached_macro_clocks $group_roots

set ::clock_tree_built 1
source $::env(CE_SDC)
estimate_parasitics -placement

# Scan enable tree
# scan_en is constant in functional mode, so the port buffers and every
# repair so far have left its 12,328 SE loads on the bare port, which in
# shift mode reached them with a 20 ns slew. repair_design leaves a net of
# that fanout alone, so the port gets a buffer, the loads get leaf buffers
# by 10 um tile and trunk buffers by 50 um tile, and repair_design then
# sizes the tree with the case analysis lifted.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set scan_enable_box [[$block findBTerm scan_en] getBBox]
set scan_enable_x [expr {double([$scan_enable_box xMin] + [$scan_enable_box xMax]) / 2 / $dbu}]
unset_case_analysis [get_ports scan_en]
set port_buffer [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net [get_nets scan_en] \
  -location [list $scan_enable_x 2.0] -buffer_name u_scan_en_buffer -net_name scan_en_loads]
set scan_enable_loads [[[$block findInst [get_full_name $port_buffer]] findITerm Y] getNet]

# scan_en must do nothing outside scan mode, so the port buffer takes it
# through an AND with test_mode, the signal that opens the scan port gates
set port_gate [lindex [block_insts AND2x*] [lsearch -glob [lmap inst [block_insts AND2x*] {$inst getName}] u_scan_in_gate_*]]
set test_mode [[$port_gate findITerm B] getNet]
set enable_gate [odb::dbInst_create $block [$port_gate getMaster] u_scan_en_gate]
$enable_gate setLocation [expr {round($scan_enable_x * $dbu)}] [expr {round(2.0 * $dbu)}]
$enable_gate setPlacementStatus PLACED
set port_buffer_input [[$block findInst [get_full_name $port_buffer]] findITerm A]
$port_buffer_input disconnect
[$enable_gate findITerm A] connect [[$block findBTerm scan_en] getNet]
[$enable_gate findITerm B] connect $test_mode
[$enable_gate findITerm Y] connect [odb::dbNet_create $block scan_en_gated]
$port_buffer_input connect [$block findNet scan_en_gated]
set leaves [buffer_by_tile [$scan_enable_loads getName] BUFx4_ASAP7_75t_L 10.0 scan_en_leaf]
set trunks [buffer_by_tile [$scan_enable_loads getName] BUFx12f_ASAP7_75t_L 50.0 scan_en_trunk]
utl::info FLW 963 "scan_en tree: $leaves leaf and $trunks trunk buffers."
estimate_parasitics -placement
repair_design_helper
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
report_clock_min_period
repair_timing_helper
detailed_placement
check_placement
global_connect
