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

# Netlist names
# A net that shares its name with an instance cannot be written to Verilog
# next to it, and the netlist readers of sign-off refuse it. The tree builders
# name their cells and nets apart, so a clash here is an error.
set block [ord::get_db_block]
set clashes {}
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} { lappend clashes [$net getName] }
}
if {[llength $clashes]} {
  utl::error FLW 968 "[llength $clashes] nets share an instance's name: [join [lrange $clashes 0 9] {, }]"
}
