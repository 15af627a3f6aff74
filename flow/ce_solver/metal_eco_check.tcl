# Metal-only ECO: the result METAL_ECO_RESULT against its base
#
# Every cell of the base, fill included, must stand in the result with the
# same master, place and orientation, and the result may have no other.
# Every signal wire shape is compared layer by layer; after the splice
# route only the nets that the patch touched and the held nets released for
# the route may differ.
source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(METAL_ECO_RESULT)
source flow/lib/metal_eco.tcl
set result [ord::get_db_block]
set base_db [odb::dbDatabase_create]
odb::read_db $base_db $::env(METAL_ECO_BASE)
set base [[$base_db getChip] getBlock]
set report [open $::env(REPORTS_DIR)/6_metal_eco.rpt w]

proc say {message} {
  puts $::report $message
  puts $message
}

# Cells
set before [cell_places $base]
set after [cell_places $result]
set cell_changes [dict create added {} removed {} moved {} "master changed" {}]
dict for {name place} $before {
  if {![dict exists $after $name]} {
    dict lappend cell_changes removed $name
    continue
  }
  set now [dict get $after $name]
  if {[lindex $now 0] ne [lindex $place 0]} {
    dict lappend cell_changes "master changed" "$name [lindex $place 0] -> [lindex $now 0]"
  }
  if {[lrange $now 1 end] ne [lrange $place 1 end]} {
    dict lappend cell_changes moved "$name ([lrange $place 1 end]) -> ([lrange $now 1 end])"
  }
}
dict for {name place} $after {
  if {![dict exists $before $name]} { dict lappend cell_changes added $name }
}
set cells_changed 0
say "cells: [dict size $before] in the base, [dict size $after] in the result"
dict for {kind names} $cell_changes {
  say [format "  %-15s %d%s" $kind [llength $names] [expr {[llength $names] ? ": [join [lrange $names 0 9] {, }]" : ""}]]
  incr cells_changed [llength $names]
}

# Signal wires
proc net_shapes {block} {
  set shapes [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} { continue }
    dict set shapes [$net getName] [wire_shape_keys [$net getWire]]
  }
  return $shapes
}
set start [clock milliseconds]
set shapes_before [net_shapes $base]
set shapes_after [net_shapes $result]
set names [lsort -unique [concat [dict keys $shapes_before] [dict keys $shapes_after]]]
set rerouted {}
array set added {}
array set removed {}
foreach name $names {
  set old [expr {[dict exists $shapes_before $name] ? [dict get $shapes_before $name] : {}}]
  set new [expr {[dict exists $shapes_after $name] ? [dict get $shapes_after $name] : {}}]
  if {$old eq $new} { continue }
  lappend rerouted $name
  set kept [dict create]
  foreach key $old { dict set kept $key 1 }
  foreach key $new {
    if {[dict exists $kept $key]} {
      dict unset kept $key
    } else {
      incr added([lindex $key 0])
    }
  }
  foreach key [dict keys $kept] { incr removed([lindex $key 0]) }
}

say "signal wires: [llength $rerouted] of [llength $names] routed nets differ\
  ([format %.1f [expr {([clock milliseconds] - $start) / 1000.0}]] s)"
say [format "  %-6s %8s %8s" layer added removed]
set unchanged {}
foreach layer [[$base_db getTech] getLayers] {
  if {[$layer getType] ni {ROUTING CUT}} { continue }
  set name [$layer getName]
  set plus [expr {[info exists added($name)] ? $added($name) : 0}]
  set minus [expr {[info exists removed($name)] ? $removed($name) : 0}]
  if {$plus == 0 && $minus == 0} {
    lappend unchanged $name
  } else {
    say [format "  %-6s %8d %8d" $name $plus $minus]
  }
}
say "  unchanged: [join $unchanged { }]"
say "nets rerouted: [join [lrange $rerouted 0 49] { }][expr {[llength $rerouted] > 50 ? " and [expr {[llength $rerouted] - 50}] more" : ""}]"

# Supply wires
proc supply_shapes {block} {
  set keys {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} { continue }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} { set via [$box getBlockVia] }
          lappend keys "[$net getName] via [$via getName] [$box getViaXY]"
        } else {
          lappend keys "[$net getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
      }
    }
  }
  return [lsort $keys]
}
set supply_before [supply_shapes $base]
set supply_after [supply_shapes $result]
say "supply shapes: [llength $supply_before] in the base, [llength $supply_after] in the result,\
  [expr {$supply_before eq $supply_after ? "equal" : "different"}]"

# Verdict
if {$cells_changed > 0} {
  close $report
  utl::error FLW 1130 "Metal ECO: $cells_changed cells added, removed, moved or changed against the base"
}
if {$::env(METAL_ECO_ROUTE) eq "splice"} {
  set touched {}
  foreach file {metal_eco_touched.txt metal_eco_released.txt} {
    set stream [open $::env(RESULTS_DIR)/$file]
    lappend touched {*}[split [string trim [read $stream]] \n]
    close $stream
  }
  set others {}
  foreach name $rerouted {
    if {$name ni $touched} { lappend others $name }
  }
  if {[llength $others] || $supply_before ne $supply_after} {
    close $report
    utl::error FLW 1131 "Metal ECO: the splice changed [llength $others] nets that it did not route\
      ([join [lrange $others 0 9] {, }]) or the supply wires"
  }
}
close $report
