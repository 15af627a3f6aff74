# Port pins against tracks and supply straps, after the grid and again before
# detailed routing
source flow/ce_solver/setup.tcl

# r09 placed its pins 9 nm off the tracks, and the router could not reach 57
# of the 64 on the notch's west edge (DRT-0206). The floorplan now puts them
# on the tracks; this stops the flow if a later step has moved one off, or if
# a supply shape on a pin's layer comes within the layer's spacing of it,
# instead of the router failing an hour later.
check_pins_on_tracks

set block [ord::get_db_block]
set pin_layers {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] { dict set pin_layers [[$box getTechLayer] getName] 1 }
  }
}
set shapes {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} {
        set layer_name [[$box getTechLayer] getName]
        if {[dict exists $pin_layers $layer_name]} {
          dict lappend shapes $layer_name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} { set via [$box getBlockVia] }
      lassign [$box getViaXY] x y
      foreach shape [$via getBoxes] {
        set layer [$shape getTechLayer]
        if {$layer eq "NULL" || ![dict exists $pin_layers [$layer getName]]} continue
        dict lappend shapes [$layer getName] [list [expr {[$shape xMin] + $x}] [expr {[$shape yMin] + $y}] \
          [expr {[$shape xMax] + $x}] [expr {[$shape yMax] + $y}]]
      }
    }
  }
}

set covered {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set layer_name [$layer getName]
      if {![dict exists $shapes $layer_name]} continue
      set spacing [$layer getSpacing]
      set x0 [expr {[$box xMin] - $spacing}]
      set y0 [expr {[$box yMin] - $spacing}]
      set x1 [expr {[$box xMax] + $spacing}]
      set y1 [expr {[$box yMax] + $spacing}]
      foreach shape [dict get $shapes $layer_name] {
        lassign $shape sx0 sy0 sx1 sy1
        if {$sx0 < $x1 && $sx1 > $x0 && $sy0 < $y1 && $sy1 > $y0} {
          lappend covered "[$bterm getName] ($layer_name)"
          break
        }
      }
    }
  }
}
if {[llength $covered]} {
  utl::error FLW 975 "[llength $covered] pins have a supply shape on their layer within spacing: [join [lrange $covered 0 9] {, }]"
}
utl::info FLW 974 "No supply shape lies on or beside a signal pin on its layer."
