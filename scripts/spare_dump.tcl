# Instances, macros, memory pins, rows and the die outline of a database,
# for scripts/spare_reach.py, one record a line, tab separated, in um:
#
#   die    x0 y0 x1 y1 ...              outline polygon
#   row    x0 y0 x1 y1                  placement rows (the open area)
#   macro  name master x0 y0 x1 y1
#   pin    macro pin sigtype x y net    every non-supply pin of a macro
#   inst   name master status x y w h   every other instance, centre and size
#
# Names lose the database's escapes. With SPARE_STRIP=1 the script dumps
# nothing: it deletes every spare cluster whose centre lies north of the
# notch (the L's short arm) and writes the result to SPARE_STRIP_ODB, the
# bad copy on which the reach check must fail.
read_db $::env(ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "spares: $::env(ODB) holds no block"
  exit 2
}
set dbu [expr {double([$block getDbUnitsPerMicron])}]
proc um {value} { return [format %.4f [expr {$value / $::dbu}]] }
proc plain {object} { return [string map {\\ ""} [$object getName]] }

# The notch: the die polygon's one corner that is not on its bounding box
set die_points {}
set points [[$block getDieAreaPolygon] getPoints]
for {set index 0} {$index < [$points size]} {incr index} {
  set point [$points get $index]
  lappend die_points [$point getX] [$point getY]
}
set die_box [$block getDieArea]

if {[info exists ::env(SPARE_STRIP)] && $::env(SPARE_STRIP)} {
  set notch_y ""
  foreach {x y} $die_points {
    if {$x != [$die_box xMin] && $x != [$die_box xMax] && $y != [$die_box yMin] && $y != [$die_box yMax]} {
      set notch_y $y
    }
  }
  if {$notch_y eq ""} {
    puts "spares: the die outline of $::env(ODB) has no notch, so there is no short arm to strip"
    exit 2
  }
  # Clusters by name: spare_<column>_<row>_<kind>_<n> or spare_pins_<macro>_<kind>_<n>, and the ties
  set members {}
  foreach inst [$block getInsts] {
    set name [plain $inst]
    if {![regexp {^(spare_.+?)_(tielo_flop|tielo|tiehi|[a-z]+[0-9]*_[0-9]+)$} $name -> cluster]} { continue }
    dict lappend members $cluster $inst
  }
  set removed_clusters 0
  set removed_cells 0
  dict for {cluster insts} $members {
    set y_sum 0.0
    foreach inst $insts {
      set box [$inst getBBox]
      set y_sum [expr {$y_sum + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    if {$y_sum / [llength $insts] <= $notch_y} { continue }
    # Spares and their tie nets are dont_touch, which odb honours even here
    foreach inst $insts {
      $inst setDoNotTouch 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { $net setDoNotTouch 0 }
      }
      odb::dbInst_destroy $inst
      incr removed_cells
    }
    incr removed_clusters
  }
  puts "spares: stripped $removed_clusters clusters, $removed_cells spare cells north of y = [um $notch_y] um (the short arm)"
  if {!$removed_cells} { exit 2 }
  write_db $::env(SPARE_STRIP_ODB)
  exit 0
}

set out [open $::env(DUMP) w]
puts $out "die\t[join [lmap value $die_points { um $value }] \t]"
foreach row [$block getRows] {
  set box [$row getBBox]
  puts $out [join [list row [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] \t]
}
set counts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    set name [plain $inst]
    puts $out [join [list macro $name [$master getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] \t]
    dict incr counts macro
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type in {POWER GROUND}} { continue }
      set pin_box [$iterm getBBox]
      set net [$iterm getNet]
      puts $out [join [list pin $name [[$iterm getMTerm] getName] $type \
        [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0}]] [um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0}]] \
        [expr {$net eq "NULL" ? "-" : [plain $net]}]] \t]
      dict incr counts pin
    }
    continue
  }
  puts $out [join [list inst [plain $inst] [$master getName] [$inst getPlacementStatus] \
    [um [expr {([$box xMin] + [$box xMax]) / 2.0}]] [um [expr {([$box yMin] + [$box yMax]) / 2.0}]] \
    [um [$master getWidth]] [um [$master getHeight]]] \t]
  dict incr counts inst
}
close $out
puts "spares: dumped $counts from $::env(ODB)"
