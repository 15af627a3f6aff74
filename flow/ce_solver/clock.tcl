# Clock tree settings
source flow/ce_solver/setup.tcl

# The platform's clock wire estimate is 51 ohm/um; the tree is routed on M5
# and above, which has 19.
set_wire_rc -clock -layer M5

# The scan group gates were kept through the floorplan's sweep; the tree
# builder must be free to drive their clock pins
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} { $inst setDoNotTouch 0 }
}
