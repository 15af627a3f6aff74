# Spare cells and the revision ties, placed after the chains are stitched
#
# Clusters stand on a SPARE_PITCH grid over the L. A grid point that falls
# off the rows or on a macro moves to the nearest usable point, and is
# dropped where there is none. Each memory also
# gets a small cluster of buffers and inverters at the middle of its pin
# edge, where hold is tightest. Every spare input is tied low by a tie cell
# of its own cluster and every output is left open.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set width $::env(OUTLINE_WIDTH)
set height $::env(OUTLINE_HEIGHT)
set inset $::env(CORE_INSET)
set halo $::env(MACRO_HALO)
set pitch $::env(SPARE_PITCH)

# Cluster contents
set grid_kinds {
  INVx2_ASAP7_75t_L   inv2   3
  INVx4_ASAP7_75t_L   inv4   1
  BUFx2_ASAP7_75t_L   buf2   3
  BUFx4_ASAP7_75t_L   buf4   1
  NAND2x1_ASAP7_75t_L nand2  2
  NOR2x1_ASAP7_75t_L  nor2   2
  AOI22x1_ASAP7_75t_L aoi22  1
  OAI22x1_ASAP7_75t_L oai22  1
  XOR2x1_ASAP7_75t_L  xor2   1
  XNOR2x1_ASAP7_75t_L xnor2  1
  SDFHx1_ASAP7_75t_L  flop   2
}
set pin_kinds {
  BUFx2_ASAP7_75t_L   buf2   2
  INVx2_ASAP7_75t_L   inv2   2
}

# Rows and sites
set rows [$block getRows]
set row_height [[[lindex $rows 0] getSite] getHeight]
set site_width [[[lindex $rows 0] getSite] getWidth]
set row_bottoms [lsort -integer -unique [lmap row $rows { [$row getBBox] yMin }]]

proc nearest_row {y} {
  global row_bottoms
  set best [lindex $row_bottoms 0]
  foreach bottom $row_bottoms {
    if {abs($bottom - $y) < abs($best - $y)} { set best $bottom }
  }
  return $best
}

proc row_orient {y} {
  foreach row [[ord::get_db_block] getRows] {
    if {[[$row getBBox] yMin] == $y} { return [$row getOrient] }
  }
  return R0
}

# Macro keep-outs in microns, halo and one micron more
set keepouts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set box [$inst getBBox]
  set margin [expr {$halo + 1.0}]
  lappend keepouts [list $inst \
    [expr {[$box xMin] / double($dbu) - $margin}] [expr {[$box yMin] / double($dbu) - $margin}] \
    [expr {[$box xMax] / double($dbu) + $margin}] [expr {[$box yMax] / double($dbu) + $margin}]]
}

# The flow sources hooks inside a procedure, so what the procedures below
# share must be global
foreach name {block db dbu width height inset halo row_height site_width row_bottoms keepouts} {
  set ::$name [set $name]
}

proc blocked {x y} {
  global keepouts
  foreach keepout $keepouts {
    lassign $keepout inst x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { return $keepout }
  }
  return {}
}

proc inside_core {x y} {
  global width height inset
  if {$x < $inset || $y < $inset || $x > $width - $inset || $y > $height - $inset} { return 0 }
  return [expr {!($x > $width / 2.0 - $inset && $y > $height / 2.0 - $inset)}]
}

# A usable point lies inside the L's core, clear of every macro, with room
# for a cluster of 2 * reach um by two rows
proc usable {x y reach} {
  foreach {dx dy} [list -$reach -1 $reach -1 -$reach 1 $reach 1] {
    set px [expr {$x + $dx}]
    set py [expr {$y + $dy}]
    if {![inside_core $px $py] || [blocked $px $py] ne ""} { return 0 }
  }
  return 1
}

# Usable points nearest to x, y on rings of growing Manhattan distance, up
# to limit um in steps of 0.5 um, as {x y distance}
proc nearest_usable {x y reach limit} {
  for {set ring 0} {$ring <= 2 * $limit} {incr ring} {
    set found {}
    for {set step -$ring} {$step <= $ring} {incr step} {
      set dx [expr {$step / 2.0}]
      set rest [expr {($ring - abs($step)) / 2.0}]
      foreach dy [lsort -unique [list $rest -$rest]] {
        if {[usable [expr {$x + $dx}] [expr {$y + $dy}] $reach]} {
          lappend found [list [expr {$x + $dx}] [expr {$y + $dy}] [expr {$ring / 2.0}]]
        }
      }
    }
    if {$found ne ""} { return $found }
  }
  return {}
}

proc tie_cell {master_name name net_name} {
  global block db
  set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
  set net [odb::dbNet_create $block $net_name]
  [$inst findITerm [expr {[string match TIEHI* $master_name] ? "H" : "L"}]] connect $net
  return [list $inst $net]
}

# Cells of a cluster side by side from its centre, two rows high
proc place_cluster {prefix x y kinds} {
  global block db dbu row_height site_width
  set cells {}
  lassign [tie_cell TIELOx1_ASAP7_75t_L ${prefix}_tielo ${prefix}_low] low_inst low_net
  lassign [tie_cell TIEHIx1_ASAP7_75t_L ${prefix}_tiehi ${prefix}_high] high_inst high_net
  lappend cells $low_inst $high_inst
  set flop_net NULL
  foreach {master_name kind count} $kinds {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { utl::error FLW 940 "Spares: no master $master_name" }
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$index]
      # Flops are tied by a tie cell of their own, whose net stays free of
      # dont_touch until the tree is built
      set net $low_net
      if {[string match SDF* $master_name]} {
        if {$flop_net eq "NULL"} {
          lassign [tie_cell TIELOx1_ASAP7_75t_L ${prefix}_tielo_flop ${prefix}_flop_low] flop_tie flop_net
          lappend cells $flop_tie
        }
        set net $flop_net
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { $iterm connect $net }
      }
      lappend cells $inst
    }
  }

  set total 0
  foreach inst $cells { incr total [[$inst getMaster] getWidth] }
  set row_width [expr {($total / 2 / $site_width + 1) * $site_width}]
  set x_start [expr {int($x * $dbu) - $row_width / 2}]
  set x_start [expr {$x_start - $x_start % $site_width}]
  set y_row [nearest_row [expr {int($y * $dbu)}]]
  set cursor $x_start
  foreach inst $cells {
    if {$cursor + [[$inst getMaster] getWidth] > $x_start + $row_width} {
      set cursor $x_start
      set y_row [expr {$y_row + $row_height}]
    }
    $inst setOrient [row_orient $y_row]
    $inst setLocation $cursor $y_row
    $inst setPlacementStatus PLACED
    incr cursor [[$inst getMaster] getWidth]
  }

  foreach inst $cells {
    if {![string match SDF* [[$inst getMaster] getName]] && ![string match *_tielo_flop [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
  $low_net setDoNotTouch 1
  $high_net setDoNotTouch 1
  return [llength $cells]
}

# Grid clusters
# The grid covers the core's box with less than half a pitch at each edge.
# A point off the rows moves to the nearest usable point within a pitch,
# one on a macro to just outside the macro's nearest edge.
set clusters 0
set cells 0
set columns [expr {int(ceil(($width - 2 * $inset) / $pitch))}]
set grid_rows [expr {int(ceil(($height - 2 * $inset) / $pitch))}]
set x_offset [expr {$inset + ($width - 2 * $inset - ($columns - 1) * $pitch) / 2.0}]
set y_offset [expr {$inset + ($height - 2 * $inset - ($grid_rows - 1) * $pitch) / 2.0}]
for {set row 0} {$row < $grid_rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$x_offset + $column * $pitch}]
    set y [expr {$y_offset + $row * $pitch}]
    set candidates [nearest_usable $x $y 2.4 [expr {$pitch / 2.0}]]
    set keepout [blocked $x $y]
    if {$candidates eq "" && $keepout ne ""} {
      lassign $keepout inst x0 y0 x1 y1
      foreach {mx my} [list [expr {$x0 - 2.5}] $y [expr {$x1 + 2.5}] $y $x [expr {$y0 - 1.5}] $x [expr {$y1 + 1.5}]] {
        if {[usable $mx $my 2.4]} { lappend candidates [list $mx $my [expr {abs($mx - $x) + abs($my - $y)}]] }
      }
    }
    if {$candidates eq ""} { continue }
    lassign [lindex [lsort -real -index 2 $candidates] 0] x y
    incr cells [place_cluster spare_${column}_${row} $x $y $grid_kinds]
    incr clusters
  }
}

# Pin-edge clusters of the memories
set pin_clusters 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set pins_x {}
  set pins_y {}
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} { continue }
    set iterm [$inst findITerm [$mterm getName]]
    set box [$iterm getBBox]
    lappend pins_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    lappend pins_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
  if {$pins_x eq ""} { continue }
  set box [$inst getBBox]
  set pin_x [expr {[tcl::mathop::+ {*}$pins_x] / [llength $pins_x]}]
  set pin_y [expr {[tcl::mathop::+ {*}$pins_y] / [llength $pins_y]}]
  set left [expr {[$box xMin] / double($dbu)}]
  set right [expr {[$box xMax] / double($dbu)}]
  set x [expr {abs($pin_x - $left) < abs($pin_x - $right) ? $left - $halo - 2.5 : $right + $halo + 2.5}]
  if {![usable $x $pin_y 1.0]} {
    utl::warn FLW 941 "Spares: no room at the pin edge of [plain_name $inst]"
    continue
  }
  set name [string map {[ _ ] "" . _} [plain_name $inst]]
  incr cells [place_cluster spare_pins_$name $x $pin_y $pin_kinds]
  incr pin_clusters
}
utl::info FLW 942 "Spares: $clusters grid clusters at a $pitch um pitch, $pin_clusters pin-edge clusters, $cells cells"

# Revision ties
# The four TIEHI/TIELO pairs stand side by side in one row beside the
# TAP's IDCODE capture, each pair kept whole so that a bit can move to the
# other cell of its pair in metal alone.
set tap_x {}
set tap_y {}
foreach inst [$block getInsts] {
  if {[regexp {^u_jtag_tap\.dr_shift\[(2[89]|3[01])\]} [plain_name $inst]]} {
    set box [$inst getBBox]
    lappend tap_x [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend tap_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
}
if {[llength $tap_x] != 4} {
  utl::error FLW 943 "Revision: found [llength $tap_x] of the four IDCODE version flops"
}
set cursor [expr {[tcl::mathop::+ {*}$tap_x] / 4}]
set cursor [expr {$cursor - $cursor % $site_width}]
set y_row [nearest_row [expr {[tcl::mathop::+ {*}$tap_y] / 4}]]
set revision_ties {}
foreach inst [$block getInsts] {
  if {[regexp {^u_revision\.g_bit\[(\d)\]\.u_(high|low)$} [plain_name $inst] -> bit cell]} {
    dict set revision_ties $bit $cell $inst
  }
}
set span 0
for {set bit 0} {$bit < 4} {incr bit} {
  foreach cell {high low} {
    if {![dict exists $revision_ties $bit $cell]} { utl::error FLW 944 "Revision: no tie cell u_revision.g_bit\[$bit\].u_$cell" }
    incr span [[[dict get $revision_ties $bit $cell] getMaster] getWidth]
  }
}

# The row of ties is fixed, so that legalization keeps each pair side by
# side, and it starts past any tap cell that it would overlap
set moved 1
while {$moved} {
  set moved 0
  foreach inst [$block getInsts] {
    if {![$inst isFixed]} { continue }
    set box [$inst getBBox]
    if {[$box yMin] < $y_row + $row_height && [$box yMax] > $y_row &&
        [$box xMin] < $cursor + $span && [$box xMax] > $cursor} {
      set cursor [expr {[$box xMax] + $site_width - [$box xMax] % $site_width}]
      set moved 1
    }
  }
}
set ties 0
for {set bit 0} {$bit < 4} {incr bit} {
  foreach cell {high low} {
    set inst [dict get $revision_ties $bit $cell]
    $inst setOrient [row_orient $y_row]
    $inst setLocation $cursor $y_row
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
    incr cursor [[$inst getMaster] getWidth]
    incr ties
  }
}
utl::info FLW 945 "Revision: $ties tie cells fixed side by side beside the TAP"
