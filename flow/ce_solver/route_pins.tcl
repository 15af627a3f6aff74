# Before detailed routing: port pins onto their layer's tracks
source flow/ce_solver/setup.tcl

# The floorplan snapped pins to the LEF pitch and offset, which sit 9 nm off
# the tracks that make_tracks lays. On the notch's west edge an M5 supply
# strap covers the pins as well, and the router could not reach 57 of the
# 64 there (DRT-0206 on r09). Each pin is moved across its edge to the
# nearest track.
set block [ord::get_db_block]
set moved 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} { continue }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set grid [$block findTrackGrid $layer]
      set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
      set centre [expr {$horizontal ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
      set tracks [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
      set nearest [lindex $tracks 0]
      foreach track $tracks {
        if {abs($track - $centre) < abs($nearest - $centre)} { set nearest $track }
      }
      set shift [expr {$nearest - $centre}]
      if {$shift == 0} { continue }
      set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
      set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
      set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
      set size [list [expr {double([$box xMax] - [$box xMin]) / $dbu}] [expr {double([$box yMax] - [$box yMin]) / $dbu}]]
      if {$horizontal} { set y [expr {$y + double($shift) / $dbu}] } else { set x [expr {$x + double($shift) / $dbu}] }
      place_pin -pin_name [$bterm getName] -layer [$layer getName] -location [list $x $y] -pin_size $size
      incr moved
    }
  }
}
utl::info FLW 964 "Moved $moved port pins onto their tracks."
