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

# A net that shares its name with an instance cannot be written to Verilog
# next to it (the scan enable tree's buffers and nets took one base name), so
# such nets take a suffix.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
utl::info FLW 965 "Renamed $renamed nets that shared an instance's name."
