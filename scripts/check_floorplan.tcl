# Holds a placed database and the flow's settings to the floorplan targets.
# To see it fail, move a pin or turn a macro in a copy of the database (for
# example place_pin cov_valid on the south edge, setOrient R90 on kernel_ram,
# write_db) and run: make check-floorplan CHECK_ODB=<that copy>
source flow/lib/outline.tcl
source flow/lib/floorplan.tcl

set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width $::env(OUTLINE_WIDTH)
set height $::env(OUTLINE_HEIGHT)
set inset $::env(CORE_INSET)
set notch_x [expr {$width / 2.0}]
set notch_y [expr {$height / 2.0}]
proc um {value} { return [expr {double($value) / $::dbu}] }

# Outline
set die {}
foreach {x y} [l_outline $width $height] { lappend die [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]] }
set die_points {}
set corners [[$block getDieAreaPolygon] getPoints]
for {set index 0} {$index < [$corners size]} {incr index} {
  set point [$corners get $index]
  lappend die_points [list [$point getX] [$point getY]]
}
if {[lsort -unique $die_points] ne [lsort -unique $die]} {
  fail "die outline $die_points is not the L of $width x $height"
}

# Utilization over the L's core. The judged figure counts every placed cell,
# the spare cells (spare_*, flow/ce_solver/spares.tcl) among them; the figure
# without the spares and the spares' own area are reported beside it.
set core_area [expr {($width - 2 * $inset) * ($height - 2 * $inset) - ($width / 2.0) * ($height / 2.0)}]
set cell_area 0.0
set macro_area 0.0
set spare_area 0.0
set spare_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
    if {[string match spare_* [$inst getName]]} {
      set spare_area [expr {$spare_area + $area}]
      incr spare_cells
    }
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set bare_utilization [expr {100.0 * ($cell_area - $spare_area + $macro_area) / $core_area}]
puts [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
  $utilization $cell_area $macro_area $core_area]
puts [format "utilization without spares %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2), not judged" \
  $bare_utilization [expr {$cell_area - $spare_area}] $macro_area $core_area]
puts [format "spares: %d cells, %.0f um2 (%.1f points of utilization), counted in the judged figure" \
  $spare_cells $spare_area [expr {$utilization - $bare_utilization}]]
if {abs($utilization - $::env(TARGET_UTILIZATION)) > 2.0} {
  fail [format "utilization %.1f%% is more than 2 points from %s%%" $utilization $::env(TARGET_UTILIZATION)]
}

# Macros: orientation, core-edge distance and halo
set core_edges [list $inset [expr {$width - $inset}] $inset [expr {$height - $inset}]]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [plain_name $inst]
  set orientation [$inst getOrient]
  if {$orientation ni {R0 MY MX R180}} { fail "$name orientation $orientation turns its pin edge" }
  set box [$inst getBBox]
  lassign [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] left bottom right top
  foreach gap [list [expr {$left - $inset}] [expr {$width - $inset - $right}] \
      [expr {$bottom - $inset}] [expr {$height - $inset - $top}]] {
    # Track alignment may leave a macro a few nm off the edge: that is flush
    if {$gap > 0.27 && $gap < 14.0} { fail "$name is [format %.2f $gap] um from a core edge (flush or 14 um)" }
  }
  if {$right > $notch_x - $inset + 0.01 && $top > $notch_y - $inset + 0.01} { fail "$name lies over the notch" }
  if {[$inst getHalo] eq "NULL"} { fail "$name has no halo" }
  set pins_east [expr {$orientation in {MY R180}}]
  if {[regexp {g_ws\[(\d)\]} $name -> bank]} {
    if {$pins_east != ($bank % 2 == 0)} { fail "$name ($orientation) does not face its pair's channel" }
  }
}
set keepouts {}
foreach macro [$block getInsts] {
  set halo [$macro getHalo]
  if {![[$macro getMaster] isBlock] || $halo eq "NULL"} continue
  set box [$macro getBBox]
  lappend keepouts [list [plain_name $macro] [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
    [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} continue
  set box [$inst getBBox]
  set left [$box xMin]
  set bottom [$box yMin]
  set right [$box xMax]
  set top [$box yMax]
  foreach keepout $keepouts {
    lassign $keepout macro x0 y0 x1 y1
    if {$right > $x0 && $left < $x1 && $top > $y0 && $bottom < $y1} {
      fail "[plain_name $inst] lies in the halo of $macro"
    }
  }
}

# Pin sides
set tap_order [pin_table $::env(PIN_TABLE)]
proc pin_location {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} { return {} }
  set box [$bterm getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
# The bank wall can reach under the inner corner, and then the clock pins
# sit just west of it, as the pin table states
set bank_wall_left 1e9
foreach inst [$block getInsts] {
  if {[string match {g_ws*} [$inst getName]] && [[$inst getMaster] isBlock]} {
    set bank_wall_left [expr {min($bank_wall_left, [um [[$inst getBBox] xMin]])}]
  }
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  lassign [pin_location $name] x y
  if {[string match cov_* $name]} {
    set side [expr {$x < 0.5 && $y > $notch_y}]
    set want "west edge of the short arm"
  } elseif {[string match tap_* $name]} {
    set side [expr {(abs($y - $notch_y) < 0.5 && $x > $notch_x) || (abs($x - $notch_x) < 0.5 && $y > $notch_y)}]
    set want "notch edges"
  } elseif {$name in {clk rst_n}} {
    set clock_x [expr {min($notch_x, $bank_wall_left)}]
    set side [expr {$y < 0.5 && abs($x - $clock_x) < 10.0}]
    set want "south edge below the inner corner or just west of the bank wall"
  } else {
    set side [expr {$y < 0.5}]
    set want "south edge"
  }
  if {!$side} { fail "pin $name at ($x, $y) is not on the $want" }
}
dict for {edge pins} $tap_order {
  set last -1
  foreach pin $pins {
    lassign [pin_location $pin] x y
    set along [expr {$edge eq "notch_south" ? $x : $y}]
    if {$along <= $last} { fail "tap pin $pin is out of the table's order on $edge" }
    set last $along
  }
}

# Routing layers: signals up to M7, supplies on M8 and M9
if {$::env(MAX_ROUTING_LAYER) ne "M7"} { fail "signal routing reaches $::env(MAX_ROUTING_LAYER)" }
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getRoutingLevel]
      if {$layer > 7} { fail "pin [$bterm getName] is on [[$box getTechLayer] getName]" }
    }
  }
}
foreach net_name {VDD VSS} {
  set layers {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} { dict set layers [[$box getTechLayer] getName] 1 }
    }
  }
  foreach layer {M1 M2 M8 M9} {
    if {![dict exists $layers $layer]} { fail "$net_name has no $layer straps" }
  }
}
if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: pass"
