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
# scan_en is constant in functional mode, so no repair so far has buffered
# its 12,328 SE loads, and in shift mode it reached them with a 20 ns slew.
# The net is repaired with its case analysis lifted.
unset_case_analysis [get_ports scan_en]
repair_design_helper
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
report_clock_min_period
repair_timing_helper
detailed_placement
check_placement
