# After global placement: scan groups and chains by location
source flow/ce_solver/setup.tcl

if {![file exists flow/scan/stitch.tcl]} {
  utl::error FLW 930 "flow/scan/stitch.tcl is missing: chains cannot be stitched"
}
source flow/scan/stitch.tcl

source flow/ce_solver/spares.tcl
