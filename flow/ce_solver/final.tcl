# Final report settings
source flow/ce_solver/setup.tcl

# The L die's notch is an obstruction that OpenROAD creates and owns. The
# flow's final report deletes every obstruction before writing the DEF, and
# stops at that one (ODB-1111), so obstructions that the system owns are
# skipped.
rename odb::dbObstruction_destroy odb::dbObstruction_destroy_any
proc odb::dbObstruction_destroy {obstruction} {
  if {![$obstruction isSystemReserved]} {
    odb::dbObstruction_destroy_any $obstruction
  }
}
