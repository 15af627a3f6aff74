# Clock tree: root placement, wire model and macro pins
source flow/ce_solver/setup.tcl
source flow/lib/clock.tcl

# Clock wire estimate
# The platform's estimate is 51 ohm/um; the tree is routed on M5 to M7
# (route.tcl), whose M5 has 19.
set_wire_rc -clock -layer M5

# Root and group gates
# The root mux sits just inside the notch's inner corner, near the L's
# centroid, with the four group gates beside it, so that each group's
# subtree starts at the same point and runs out to its own region.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set corner_x [expr {$::env(OUTLINE_WIDTH) / 2.0 - 6.0}]
set corner_y [expr {$::env(OUTLINE_HEIGHT) / 2.0 - 6.0}]
foreach mux [block_insts AO22x*] {
  if {[string match *u_root_mux* [plain_name $mux]]} {
    $mux setLocation [expr {round($corner_x * $dbu)}] [expr {round($corner_y * $dbu)}]
  }
}
set gate_offsets {{-3.0 2.16} {3.0 2.16} {-3.0 -2.16} {3.0 -2.16}}
foreach gate [block_insts ICGx*] {
  if {![regexp {g_group\[(\d)\]} [plain_name $gate] -> group]} { continue }
  lassign [lindex $gate_offsets $group] dx dy
  $gate setLocation [expr {round(($corner_x + $dx) * $dbu)}] [expr {round(($corner_y + $dy) * $dbu)}]
}
detailed_placement

# The group gates were kept through the floorplan's sweep (keep.tcl). The
# tree builder must be free to drive their clock pins.
foreach gate [block_insts ICGx*] {
  if {[regexp {g_group\[\d\]} [plain_name $gate]]} { $gate setDoNotTouch 0 }
}

# Macro clock pins
# They leave the tree here and join the register tree's leaves after it
# (clock_repair.tcl): otherwise the builder gives the macros a branch of
# their own, which r08 clocked 139 ps ahead of the lane registers.
set ::detached_macro_clocks [detach_macro_clocks]
