# After the tree: macro clock pins, port budgets, then repair
source flow/ce_solver/setup.tcl
source flow/lib/clock.tcl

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
# shift mode reached them with a 20 ns slew. The port gets a buffer of its
# own here and the net is repaired with its case analysis lifted.
set scan_enable [[ord::get_db_block] findBTerm scan_en]
set scan_enable_box [$scan_enable getBBox]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set scan_enable_x [expr {double([$scan_enable_box xMin] + [$scan_enable_box xMax]) / 2 / $dbu}]
unset_case_analysis [get_ports scan_en]
insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets scan_en] -location [list $scan_enable_x 2.0] \
  -buffer_name u_scan_en_buffer -net_name scan_en_loads
estimate_parasitics -placement
repair_design_helper
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
report_clock_min_period
repair_timing_helper
detailed_placement
check_placement
