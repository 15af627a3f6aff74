# Hold repair in one mode at one corner, after the tree
#
# The clock tree stage repairs hold against the functional constraints. The
# scan hops in shift and the capture paths are repaired here, one mode and
# one corner a session, because with several corners loaded a generated
# clock's latency mixes them. HOLD_MODE names the mode's SDC; CORNERS holds
# the one corner; HOLD_INPUT and HOLD_OUTPUT are databases in RESULTS_DIR.
# With HOLD_OUTPUT empty the session only reports (the setup check).
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(HOLD_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/ce_solver/setup.tcl
source flow/lib/repair.tcl
set_wire_rc -clock -layer M5

set ::clock_tree_built 1
read_sdc constraints/$::env(HOLD_MODE).sdc
estimate_parasitics -placement
set_dont_use $::env(DONT_USE_CELLS)

set mode "$::env(HOLD_MODE) at $::env(CORNERS)"
proc count_insts {} { return [llength [[ord::get_db_block] getInsts]] }
utl::info FLW 970 "$mode before: setup [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps"

if {$::env(HOLD_OUTPUT) eq ""} { exit }

# The covariance and tap link ports are left to sign-off here. Their hold
# in the test modes is judged against a tester edge at the register clock's
# mean arrival, and the delay that repair puts at such a port is paid by the
# functional budget of 500 or 445 ps as well: on r09, 13 buffers for capture
# hold on tap_ready cost the tap output registers 248 ps of functional
# setup. scan_en and scan_in are repaired, since they carry no functional
# timing.
set link_ports [get_ports {cov_* tap_*}]
set_false_path -hold -from $link_ports
set_false_path -hold -to $link_ports

set before [count_insts]
repair_hold_around_adders repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 10 -verbose
detailed_placement
check_placement
estimate_parasitics -placement
set added [expr {[count_insts] - $before}]
utl::info FLW 971 "$mode after: setup [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps, $added hold buffers"

write_db $::env(RESULTS_DIR)/$::env(HOLD_OUTPUT)
