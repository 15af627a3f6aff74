# ECO on the routed database against the sign-off parasitics
#
# One mode at one corner a session, because with several corners loaded a
# generated clock's latency mixes them. ECO_MODE names the mode's SDC,
# CORNERS the corner and ECO_SPEF its parasitics. ECO_INPUT and ECO_OUTPUT
# are databases in RESULTS_DIR. A session with ECO_OUTPUT empty only
# reports, and one with ECO_ROUTE = 1 routes what the repair sessions left
# unrouted.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/ce_solver/setup.tcl
source flow/lib/repair.tcl
source flow/lib/slew.tcl
# The routing layers and adjustments of the route stage, for the incremental
# global routes and the detailed route
if {[env_var_exists_and_non_empty FASTROUTE_TCL]} { source $::env(FASTROUTE_TCL) }
source flow/ce_solver/route.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc elapsed {start} { format "%.1f min" [expr {([clock seconds] - $start) / 60.0}] }

# Route session
if {[info exists ::env(ECO_ROUTE)] && $::env(ECO_ROUTE)} {
  # The router can stop with DRT-1231 on a pin of a net that the ECO did not
  # touch (on r09 the scan enable leaf at u_kernel_ram.wdata_q[19], whose D
  # net was routed again; on r10 the leaf at a register of g_update[0], with
  # no new cell within a micron), after pin access and most of its first
  # pass. The wires of the nets in ECO_REROUTE_NETS go first, and those of
  # the nets whose pins such a message names go before the router runs
  # again.
  foreach name [expr {[info exists ::env(ECO_REROUTE_NETS)] ? $::env(ECO_REROUTE_NETS) : ""}] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} { continue }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { incr unrouted }
  }
  utl::info FLW 984 "ECO route: $unrouted nets without wires."
  # The route stage's arguments (the flow's detail_route.tcl)
  set additional_args ""
  append_env_var additional_args dbProcessNode -db_process_node 1
  append_env_var additional_args OR_SEED -or_seed 1
  append_env_var additional_args OR_K -or_k 1
  append_env_var additional_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var additional_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var additional_args DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var additional_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  append_env_var additional_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  set attempt 1
  while {$unrouted > 0} {
    set start [clock seconds]
    # The router's messages are kept, since the error itself names no pin
    utl::teeStringBegin
    set failed [catch {
      detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1 {*}$additional_args
    } message]
    set routed_log [utl::teeStringEnd]
    utl::info FLW 985 "ECO route: detailed_route attempt $attempt took [elapsed $start]."
    if {!$failed} { break }
    if {!([string match *1231* $message] || [string match "*access point*" $message]) || $attempt >= 3} {
      error $message
    }
    set freed 0
    foreach {line pin} [regexp -all -inline {Pin (\S+) does not have access point} $routed_log] {
      set iterm [$block findITerm $pin]
      set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        utl::info FLW 988 "ECO route: wires of [$net getName] destroyed, for the pin $pin"
        incr freed
      }
    }
    if {$freed == 0} { error $message }
    utl::warn FLW 986 "ECO route: DRT-1231, $freed nets to route again."
    incr attempt
  }

  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
  exit
}

# Timing in this mode and corner
# Parasitics go in ahead of the SDC: its port budgets count from the register
# whose clock arrival lies nearest the mean, and that register is chosen when
# the SDC is read. Read before the parasitics, it was chosen from estimated
# wires, 8 ps later than sign-off's at FF in capture, so that the ECO saw
# +12.1 ps of hold from scan_in[14] where sign-off saw +4.1 ps (r11).
read_spef -corner $::env(CORNERS) $::env(ECO_SPEF)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC_DIR)/$::env(ECO_MODE).sdc
# The ECO keeps a tenth of Liberty's 320 ps slew limit in hand. A repair
# session aims at ECO_SLEW_TARGET, a little inside the ECO_SLEW_LIMIT that
# the final check counts against, because the nets it touches are routed
# again afterwards.
set slew_limit [expr {$::env(ECO_OUTPUT) eq "" ? "ECO_SLEW_LIMIT" : "ECO_SLEW_TARGET"}]
if {[env_var_exists_and_non_empty $slew_limit]} {
  set_max_transition $::env($slew_limit) [current_design]
}
set_dont_use $::env(DONT_USE_CELLS)

set mode "$::env(ECO_MODE) at $::env(CORNERS)"
proc slack {side} { format %.1f [sta::worst_slack -$side] }
set hold_all [slack min]

# tap_ready and the link outputs are judged by sign-off only: a delay at
# such a port is paid by its functional budget of 445 or 500 ps as well, and
# tap_ready reaches every tap output register (on r09, 13 buffers for
# capture hold on tap_ready cost those registers 248 ps of functional
# setup). The covariance inputs each reach only the input buffer's
# registers and are repaired with the rest: left out, they were r12's
# worst hold at FF (+7.0 ps in capture, +9.0 ps in func).
set_false_path -hold -from [get_ports tap_ready]
set_false_path -hold -to [get_ports -filter "direction == output" {cov_* tap_*}]
utl::info FLW 980 "$mode before: setup [slack max] ps, hold [slack min] ps off tap_ready and the link outputs, $hold_all ps with them,\
  [slew_violating_pins] pins over the slew limit on routed nets, worst slew [worst_slew_ps] ps"
report_tns

if {$::env(ECO_OUTPUT) eq ""} {
  report_check_types -max_slew -violators -no_line_splits
  exit
}

# Repair, unchanged cells locked
set start [clock seconds]
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
remove_fillers
global_route -start_incremental

# Nets over the slew limit on the routed wires are split first
set split [split_slew_nets $::env(ECO_SLEW_BUFFER) $::env(ECO_SLEW_PINS) eco_slew_$::env(ECO_MODE)_$::env(CORNERS)]
utl::info FLW 987 "$mode: [llength $split] buffers or stronger drivers on nets over the slew limit"
if {[llength $split] > 0} {
  utl::info FLW 989 "$mode after the slew repair: [slew_violating_pins] pins over the slew limit on routed nets,\
    worst slew [worst_slew_ps] ps"
}

# Functional setup at SS must not fall below release 1.0's slack
set setup_floor [expr {[env_var_exists_and_non_empty ECO_SETUP_FLOOR] ? $::env(ECO_SETUP_FLOOR) : 0}]
if {[sta::worst_slack -max] < $setup_floor} {
  repair_timing -setup -setup_margin $setup_floor -repair_tns 100 -max_iterations 1000 -skip_buffer_removal -verbose
}
repair_hold_around_adders repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent 2 -verbose

set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $now} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement

# Nets to route again
# Besides the nets of every new, resized or moved cell, the signal nets of
# the cells beside them in the row (within a micron) lose their wires, as a
# guard against DRT-1231 at an access that a new cell covers.
set reach $dbu
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set spans [dict create]
set area_added 0.0
set added 0
foreach inst $changed {
  set box [$inst getBBox]
  dict lappend spans [expr {[$box yMin] / $row_height}] [list [expr {[$box xMin] - $reach}] [expr {[$box xMax] + $reach}]]
  if {![dict exists $cells_before [$inst getName]]} {
    incr added
    set master [$inst getMaster]
    set area_added [expr {$area_added + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set touched [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} { continue }
    dict set touched [$net getName] $net
  }
}
set neighbours 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set row [expr {[$box yMin] / $row_height}]
  if {![dict exists $spans $row] || [lsearch -exact $changed $inst] >= 0} { continue }
  set near 0
  foreach span [dict get $spans $row] {
    if {[$box xMax] >= [lindex $span 0] && [$box xMin] <= [lindex $span 1]} { set near 1; break }
  }
  if {!$near} { continue }
  incr neighbours
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} { continue }
    dict set touched [$net getName] $net
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental

set unguided 0
dict for {name net} $touched {
  if {[llength [$net getGuides]] == 0} { incr unguided }
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} { continue }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
utl::info FLW 981 "$mode: [llength $changed] new or changed cells ($added new, [format %.2f $area_added] um2,\
  [format %.3f [expr {100 * $area_added / $cell_area}]]% of [format %.0f $cell_area] um2 of cells), $neighbours neighbours,\
  [dict size $touched] nets to route again, $unguided of them without a guide, in [elapsed $start]"

# The new nets have no parasitics in this session, so these figures are rough
utl::info FLW 982 "$mode after: setup [slack max] ps, hold [slack min] ps off tap_ready and the link outputs,\
  [slew_violating_pins] pins over the slew limit on routed nets"

write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
