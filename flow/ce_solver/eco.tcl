# ECO on the routed database: timing repair against extracted parasitics
#
# ECO_MODE names the mode's SDC and CORNERS its corners (one corner for a
# test mode, since a generated clock's latency mixes corners). ECO_INPUT and
# ECO_OUTPUT are databases in RESULTS_DIR. Each corner's parasitics come
# from the sign-off run's SPEF in ECO_SPEF_DIR (CORNER.spef, as slow or fast
# maps to SS or FF).
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/ce_solver/setup.tcl

set ::clock_tree_built 1
read_sdc constraints/$::env(ECO_MODE).sdc
foreach corner $::env(CORNERS) {
  set spef $::env(ECO_SPEF_DIR)/[dict get {slow SS fast FF} $corner].spef
  read_spef -corner $corner $spef
}
set_dont_use $::env(DONT_USE_CELLS)
report_worst_slack -max
report_worst_slack -min
report_tns

# Only new and resized cells may move
set block [ord::get_db_block]
set unchanged {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend unchanged $inst
  }
}
remove_fillers
global_route -start_incremental

set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
# Buffers stay, so that no net gains the loads of a removed one unseen
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_iterations 1000 -skip_buffer_removal -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
foreach inst $unchanged {
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}

# The wires of every net on a new, resized or moved cell are routed again
set touched [dict create]
foreach inst [$block getInsts] {
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $now} { continue }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} { continue }
    dict set touched [$net getName] $net
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
set touched [dict size $touched]
utl::info FLW 980 "ECO in $::env(ECO_MODE): $touched nets to route again."
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
