# Global routing settings
source flow/ce_solver/setup.tcl
