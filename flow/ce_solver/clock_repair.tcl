# After the tree: macro clock leaves, scan enable tree, port budgets, repair
source flow/ce_solver/setup.tcl
source flow/lib/clock.tcl
source flow/lib/fanout_tree.tcl
source flow/lib/repair.tcl

set ::clock_tree_built 1
source $::env(CE_SDC)
estimate_parasitics -placement

# Macro clock leaves
# Each macro clock pin goes back into the subtree of the group around it on
# a leaf buffer of its own, sized for the group's mean register arrival at
# the slow corner. In the RTL every macro is on group 0, whose subtree covers
# only the south-west, and the east banks then hung on 170 um of wire (up to
# 100 ps after the group's registers). The size stays at or below 50 ps of
# slew at the pin.
set group_roots {}
foreach gate [block_insts ICGx*] {
  if {[regexp {g_group\[\d\]} [plain_name $gate]]} { lappend group_roots [[$gate findITerm GCLK] getNet] }
}
attach_macro_clock_leaves $::detached_macro_clocks $group_roots \
  {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} 50.0

# Spare flops
# They stay free while the tree is built and are held from here on, with
# the tie net of their cluster, like the other spares.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { $net setDoNotTouch 1 }
    }
  }
}

# Group gate ties
# The group gates' SE pins share one tie cell, which stays where placement
# left it while the tree builder moves each gate to its group (up to 150 um
# apart, 358 ps of slew on the tie net). Each gate gets a tie beside it.
set block [ord::get_db_block]
set tie_master [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L]
set old_ties {}
foreach gate [block_insts ICGx*] {
  if {![regexp {g_group\[(\d)\]} [plain_name $gate] -> group]} { continue }
  set pin [$gate findITerm SE]
  set shared [$pin getNet]
  foreach iterm [$shared getITerms] {
    if {[$iterm isOutputSignal]} { lappend old_ties [$iterm getInst] }
  }
  $pin disconnect
  set tie [odb::dbInst_create $block $tie_master u_group_gate_tie_$group]
  [$tie findITerm L] connect [odb::dbNet_create $block group_gate_tie_${group}_net]
  $pin connect [[$tie findITerm L] getNet]
  lassign [$gate getLocation] x y
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
}
foreach tie [lsort -unique $old_ties] {
  set net [[$tie findITerm L] getNet]
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}

# Scan enable tree
# scan_en is held at 0 in the functional SDC, so the flow has never buffered
# its 12,328 SE loads. The tree below is planned level by level (see the
# specification's scan enable section) and repair_design then only checks
# it, with the case analysis lifted.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
unset_case_analysis [get_ports scan_en]

# Port buffer
# The placement step buffers the port. A database without that buffer gets
# one here, so that the port meets a buffer and not the gate.
set port_net [[$block findBTerm scan_en] getNet]
set port_box [[$block findBTerm scan_en] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set port_loads {}
foreach iterm [$port_net getITerms] {
  if {[[$iterm getMTerm] getIoType] eq "INPUT"} { lappend port_loads $iterm }
}
set port_buffer [lindex $port_loads 0]
if {[llength $port_loads] == 1 && [string match BUF* [[[$port_buffer getInst] getMaster] getName]]} {
  set source_net [[[$port_buffer getInst] findITerm Y] getNet]
} else {
  set buffer [tree_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] scan_en_port $port_x [expr {$port_y + 2 * $dbu}]]
  set source_net [[$buffer findITerm Y] getNet]
  foreach iterm $port_loads {
    $iterm disconnect
    $iterm connect $source_net
  }
  [$buffer findITerm A] connect $port_net
}

# SE loads, and any buffers between them and the port buffer
lassign [loads_through_buffers $source_net] scan_enable_loads old_buffers
foreach iterm $scan_enable_loads { $iterm disconnect }
foreach inst $old_buffers {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  if {$net ne "NULL"} { odb::dbNet_destroy $net }
}
utl::info FLW 967 "scan_en: [llength $scan_enable_loads] loads, [llength $old_buffers] old buffers removed."

# scan_en must do nothing outside scan mode, so the port buffer feeds the
# tree through an AND with test_mode, the signal that opens the scan port
# gates
set port_gate [lindex [block_insts AND2x*] [lsearch -glob [lmap inst [block_insts AND2x*] {$inst getName}] u_scan_in_gate_*]]
set test_mode [[$port_gate findITerm B] getNet]
set enable_gate [odb::dbInst_create $block [$port_gate getMaster] [claim_name u_scan_en_gate]]
$enable_gate setLocation $port_x [expr {$port_y + 4 * $dbu}]
$enable_gate setPlacementStatus PLACED
[$enable_gate findITerm A] connect $source_net
[$enable_gate findITerm B] connect $test_mode
set root [tree_buffer [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L] scan_en_root $port_x [expr {$port_y + 6 * $dbu}]]
[$enable_gate findITerm Y] connect [odb::dbNet_create $block [claim_name scan_en_gated]]
[$root findITerm A] connect [$block findNet scan_en_gated]

# Levels: leaves of up to 36 SE pins in 12 um tiles, branches of up to 12
# leaves in 36 um tiles, then trunks in 72 and 144 um tiles. No wire runs
# further than 70 um without a repeater.
set reach [expr {70 * $dbu}]
set nodes [lmap iterm $scan_enable_loads { pin_node $iterm }]
set buffer_cells [dict create]
foreach {level cell pitch fanout} {
  leaf   BUFx12f_ASAP7_75t_L  12 36
  branch BUFx12f_ASAP7_75t_L  36 12
  trunk  BUFx16f_ASAP7_75t_L  72  8
  trunk  BUFx16f_ASAP7_75t_L 144  8
  trunk  BUFx16f_ASAP7_75t_L 400  8
} {
  set master [[ord::get_db] findMaster $cell]
  set nodes [tree_level $nodes $master $pitch $fanout $reach scan_en_$level [expr {$level eq "leaf"}]]
}
set root_net [[$root findITerm Y] getNet]
lassign [$root getLocation] root_x root_y
foreach node $nodes {
  drive_node $root_net $root_x $root_y $node $reach [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L] scan_en_root_repeater
}
global tree_buffer_count
utl::info FLW 963 "scan_en tree: [join [lmap {prefix count} [array get tree_buffer_count scan_en*] { format {%d %s} $count $prefix }] {, }]."

estimate_parasitics -placement
repair_design_helper
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
report_clock_min_period
repair_timing_helper -setup
repair_hold_around_adders repair_timing_helper -hold
detailed_placement
check_placement
global_connect
