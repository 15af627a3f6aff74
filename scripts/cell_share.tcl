# Hold buffer area and SLVT share of the standard cells
set hold_limit [expr {[info exists ::env(HOLD_AREA_LIMIT_PCT)] ? double($::env(HOLD_AREA_LIMIT_PCT)) : 8.0}]
set slvt_limit [expr {[info exists ::env(SLVT_LIMIT_PCT)] ? double($::env(SLVT_LIMIT_PCT)) : 25.0}]
set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Standard cells: every instance but macros, fill, decap (CORE SPACER in the
# kit's LEF) and tap cells. Hold buffers are the resizer's hold* buffers and
# any HB delay cell, which the flow bars from synthesis and the tree.
# Spare cells (spare_*, flow/ce_solver/spares.tcl) are counted apart: the
# shares are judged on the cells without them, and they get a line of their
# own. Every cell, spare or not, must carry a threshold suffix.
set cells 0
set area 0.0
set spare_cells 0
set spare_area 0.0
set spare_flavours {}
set hold_cells 0
set hold_area 0.0
set left_out {}
set flavours {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock] || [$master isFiller] || $type eq "CORE_WELLTAP"} {
    dict incr left_out $type
    continue
  }
  set name [$master getName]
  set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set spare [string match spare_* [$inst getName]]
  if {![regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavour]} {
    fail "$name ([$inst getName]) has no ASAP7 threshold suffix"
    set flavour ""
  }
  if {$spare} {
    incr spare_cells
    set spare_area [expr {$spare_area + $cell_area}]
    if {$flavour ne ""} { dict incr spare_flavours $flavour }
    continue
  }
  incr cells
  set area [expr {$area + $cell_area}]
  if {[regexp {^hold\d+$} [$inst getName]] || [string match HB* $name]} {
    incr hold_cells
    set hold_area [expr {$hold_area + $cell_area}]
    dict incr hold_masters $name
  }
  if {$flavour ne ""} { dict incr flavours $flavour }
}
dict for {type count} $left_out { puts "cells: $count $type instances left out" }
if {!$cells} {
  fail "no standard cells in $::env(ODB)"
  exit 1
}

set hold_pct [expr {100.0 * $hold_area / $area}]
set slvt [expr {[dict exists $flavours SL] ? [dict get $flavours SL] : 0}]
set slvt_pct [expr {100.0 * $slvt / $cells}]
set all_cells [expr {$cells + $spare_cells}]
set all_area [expr {$area + $spare_area}]
proc flavour_count {flavours flavour} { return [expr {[dict exists $flavours $flavour] ? [dict get $flavours $flavour] : 0}] }
puts [format "cells: %d standard cells, %.1f um2 with the spares; %d cells, %.1f um2 without them" \
  $all_cells $all_area $cells $area]
puts [format "cells: spares %d cells, %.1f um2 (%.2f%% of the cells, %.2f%% of the area; LVT %d, RVT %d, SLVT %d), not counted in the shares below" \
  $spare_cells $spare_area [expr {100.0 * $spare_cells / $all_cells}] [expr {100.0 * $spare_area / $all_area}] \
  [flavour_count $spare_flavours L] [flavour_count $spare_flavours R] [flavour_count $spare_flavours SL]]
puts [format "cells: %d hold buffers, %.1f um2, %.2f%% of the area without spares (limit %.1f%%)" \
  $hold_cells $hold_area $hold_pct $hold_limit]
if {$hold_cells} { puts "cells: hold buffer masters $hold_masters" }
puts [format "cells: LVT %d, RVT %d, SLVT %d without spares, SLVT %.2f%% of the cells (limit %.1f%%)" \
  [expr {[dict exists $flavours L] ? [dict get $flavours L] : 0}] \
  [expr {[dict exists $flavours R] ? [dict get $flavours R] : 0}] $slvt $slvt_pct $slvt_limit]
if {$hold_pct > $hold_limit} { fail [format "hold buffers take %.2f%% of the cell area, over %.1f%%" $hold_pct $hold_limit] }
if {$slvt_pct > $slvt_limit} { fail [format "SLVT cells are %.2f%% of the cells, over %.1f%%" $slvt_pct $slvt_limit] }

set report [open $::env(REPORT) w]
puts $report [join {figure part whole unit percent limit_pct result} \t]
puts $report [join [list hold_buffer_area [format %.1f $hold_area] [format %.1f $area] um2 [format %.2f $hold_pct] \
  $hold_limit [expr {$hold_pct > $hold_limit ? "fail" : "pass"}]] \t]
puts $report [join [list slvt_share $slvt $cells cells [format %.2f $slvt_pct] \
  $slvt_limit [expr {$slvt_pct > $slvt_limit ? "fail" : "pass"}]] \t]
puts $report [join [list spare_cells $spare_cells $all_cells cells [format %.2f [expr {100.0 * $spare_cells / $all_cells}]] - apart] \t]
puts $report [join [list spare_area [format %.1f $spare_area] [format %.1f $all_area] um2 \
  [format %.2f [expr {100.0 * $spare_area / $all_area}]] - apart] \t]
close $report

if {$failures} {
  puts "cells: $failures failures"
  exit 1
}
puts "cells: hold buffer area and SLVT share pass"
