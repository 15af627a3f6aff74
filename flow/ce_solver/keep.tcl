# Before the floorplan's dead-logic sweep
source flow/ce_solver/setup.tcl

# The gates of scan groups 1 to 3 have no loads until the scan flow moves
# flops onto them, so the sweep would remove them
foreach inst [block_insts ICGx*] {
  if {[regexp {g_group\[\d\]} [plain_name $inst]]} { $inst setDoNotTouch 1 }
}

# The revision's TIEHI/TIELO pairs stay whole, one net a bit, so the tie
# fanout repair must not clone them and the sweep must not take the unused
# cell of each pair
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^u_revision\.g_bit\[\d\]\.u_(high|low)$} [plain_name $inst]]} { continue }
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal]} { $net setDoNotTouch 1 }
  }
}
