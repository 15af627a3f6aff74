# Before the floorplan's dead-logic sweep
source flow/ce_solver/setup.tcl

# The gates of scan groups 1 to 3 have no loads until the scan flow moves
# flops onto them, so the sweep would remove them
foreach inst [block_insts ICGx*] {
  if {[regexp {g_group\[\d\]} [plain_name $inst]]} { $inst setDoNotTouch 1 }
}
