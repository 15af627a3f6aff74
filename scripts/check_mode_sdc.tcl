# One mode's SDC read on the routed block, with the sign-off parasitics
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(SDC_SPEF)
set ::clock_tree_built 1
set mode $::env(SDC_MODE)
if {[catch {read_sdc constraints/$mode.sdc} message]} {
  puts "sdc: $mode FAIL, $message"
  exit 1
}
set_propagated_clock [all_clocks]
set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
puts "sdc: $mode PASS, [llength $clocks] clocks ([join $clocks {, }])"
