# After global placement: scan groups and chains by location
source flow/ce_solver/setup.tcl

if {[file exists flow/scan/stitch.tcl]} {
  source flow/scan/stitch.tcl
} else {
  utl::warn FLW 957 "flow/scan/stitch.tcl is missing: chains are not stitched"
}
