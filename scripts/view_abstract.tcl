# Raw abstract, bump pins and scan trace of a routed block, for the hand-off views
#
# The stock abstract gives the bounding box on every layer and the whole
# grid as the supply pins. scripts/abstract_lef.py cuts the notch out and
# keeps as supply pins only the M9 straps under the bumps that the block
# uses, which are listed here from the routed grid.
read_db $::env(RESULTS_DIR)/6_final.odb
set view_dir $::env(VIEW_DIR)
write_abstract_lef -bloat_occupied_layers $view_dir/ce_solver_raw.lef

# Bump pins
source flow/lib/outline.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set half_pad [expr {$::env(BUMP_PAD) / 2.0}]
set outline [open $view_dir/outline.txt w]
puts $outline [l_outline $::env(OUTLINE_WIDTH) $::env(OUTLINE_HEIGHT)]
close $outline
set sites [bump_sites $::env(OUTLINE_WIDTH) $::env(OUTLINE_HEIGHT) $::env(BUMP_PITCH) \
  $::env(BUMP_X0) $::env(BUMP_Y0) $::env(BUMP_PAD)]
set pins [open $view_dir/supply_pins.tsv w]
puts $pins "net\tsite_x\tsite_y\tlayer\tx0\ty0\tx1\ty1"
foreach site $sites {
  lassign $site net x y
  set pad [list [expr {round(($x - $half_pad) * $dbu)}] [expr {round(($y - $half_pad) * $dbu)}] \
    [expr {round(($x + $half_pad) * $dbu)}] [expr {round(($y + $half_pad) * $dbu)}]]
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      # Whole straps only, not one that the pad's edge grazes
      if {[$box getDX] < [$box getDY]} {
        if {[$box xMin] < [lindex $pad 0] || [$box xMax] > [lindex $pad 2]} continue
      } elseif {[$box yMin] < [lindex $pad 1] || [$box yMax] > [lindex $pad 3]} continue
      set x0 [expr {max([$box xMin], [lindex $pad 0])}]
      set y0 [expr {max([$box yMin], [lindex $pad 1])}]
      set x1 [expr {min([$box xMax], [lindex $pad 2])}]
      set y1 [expr {min([$box yMax], [lindex $pad 3])}]
      if {$x0 >= $x1 || $y0 >= $y1} continue
      set corners [lmap value [list $x0 $y0 $x1 $y1] { format %.3f [expr {double($value) / $dbu}] }]
      puts $pins [join [list $net $x $y M9 {*}$corners] \t]
      incr found($net,$x,$y)
    }
  }
  # Sites of another grid than the database's find no whole strap
  if {![info exists found($net,$x,$y)]} {
    utl::error FLW 981 "No whole M9 $net strap under the bump at $x $y: are BUMP_X0 and BUMP_Y0 those of this database?"
  }
}
close $pins

# Scan chains as routed
source scripts/scan_trace.tcl
scan_trace $view_dir/scan_trace.tsv

# Port shapes, for the check of the abstract
set ports [open $view_dir/ports.tsv w]
puts $ports "port\tdirection\tlayer\tx0\ty0\tx1\ty1"
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set corners [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { format %.3f [expr {double($value) / $dbu}] }]
      puts $ports [join [list [$bterm getName] [$bterm getIoType] [[$box getTechLayer] getName] {*}$corners] \t]
    }
  }
}
close $ports
