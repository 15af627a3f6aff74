# Metal-only ECO: the routed nets' wires spliced into the patched database
source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/5_metal_patched.odb
source flow/lib/metal_eco.tcl
set block [ord::get_db_block]

set stream [open $::env(RESULTS_DIR)/metal_eco_wires.txt]
set spliced {}
set extents {}
while {[gets $stream line] >= 0} {
  lassign $line name records keys
  set net [$block findNet $name]
  if {$net eq "NULL"} { utl::error FLW 1125 "Metal ECO: the patched database has no net $name" }
  set wire [replay_wire $net $records]
  if {[wire_shape_keys $wire] ne $keys} {
    utl::error FLW 1126 "Metal ECO: the spliced wire of $name differs from the routed one"
  }
  lappend spliced $name
  lappend extents [wire_extent $wire]
}
close $stream
utl::info FLW 1127 "Metal ECO: [llength $spliced] wires spliced, each equal to its route"

# Check
# The router took the held wires for special wires, against which it skips
# some rules: on the test block it passed a corner spacing between a new
# wire and a held one, which its checker found afterwards. That checker
# also flags spots in signed-off layouts (42 in r10's routed database,
# within the box of a two-net patch), so it decides nothing about the
# held nets among themselves. A spot between a spliced wire and a held net
# is the router's own miss: with attempts left, it becomes a keep-out of
# the next route (metal_eco_route.tcl), and the last attempt lists what is
# left for sign-off's DRC to judge. Releasing the held nets instead moved
# the spots onto others in the rehearsal (runs/rehearsal-1.2.rst).
#
# The checker's memory grows with its box: one box around the wires of a
# patch that joins the revision ties near the TAP and a cluster at the far
# end of the L took over 25 GB. The wires' boxes, grown by a micron, are
# merged where they overlap, and each merged box is checked on its own.
proc overlap {a b} {
  lassign $a x0 y0 x1 y1
  lassign $b u0 v0 u1 v1
  expr {$x0 <= $u1 && $u0 <= $x1 && $y0 <= $v1 && $v0 <= $y1}
}
set dbu [$block getDbUnitsPerMicron]
set boxes [lmap extent $extents {
  lassign $extent x0 y0 x1 y1
  list [expr {$x0 - $dbu}] [expr {$y0 - $dbu}] [expr {$x1 + $dbu}] [expr {$y1 + $dbu}]
}]
set merged 1
while {$merged} {
  set merged 0
  set next {}
  foreach box $boxes {
    set joined 0
    for {set index 0} {$index < [llength $next]} {incr index} {
      set other [lindex $next $index]
      if {[overlap $box $other]} {
        lassign $box x0 y0 x1 y1
        lassign $other u0 v0 u1 v1
        lset next $index [list [expr {min($x0, $u0)}] [expr {min($y0, $v0)}] [expr {max($x1, $u1)}] [expr {max($y1, $v1)}]]
        set joined 1
        set merged 1
        break
      }
    }
    if {!$joined} { lappend next $box }
  }
  set boxes $next
}
set report $::env(REPORTS_DIR)/5_metal_splice_drc.rpt
set contents ""
set index 0
foreach box $boxes {
  set part $::env(REPORTS_DIR)/5_metal_splice_drc_[incr index].rpt
  drt::check_drc -box $box -output_file $part
  set stream [open $part]
  append contents [read $stream]
  close $stream
}
set stream [open $report w]
puts -nonewline $stream $contents
close $stream
utl::info FLW 1132 "Metal ECO: the router's checker ran on [llength $boxes] boxes around the spliced wires"
set spots {}
set keepouts {}
set grow [expr {round($::env(METAL_ECO_KEEPOUT_GROW) * $dbu)}]
set pattern {violation type: ([^\n]+)\n\s*srcs: ([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)}
set markers [regexp -all -inline $pattern $contents]
if {[llength $markers] / 8 != [route_violations $report]} {
  utl::error FLW 1138 "Metal ECO: [expr {[llength $markers] / 8}] of [route_violations $report] markers of $report parsed"
}
foreach {match type sources mx0 my0 mx1 my1 layer} $markers {
  set names [lmap source [regexp -all -inline {net:\S+} $sources] { string range $source 4 end }]
  set new 0
  foreach name $names {
    if {$name in $spliced} { incr new }
  }
  if {$new > 0 && $new < [llength $names]} {
    lappend spots "$type ([join $names {, }])"
    set held [lmap name $names { if {$name in $spliced} continue; set name }]
    lappend keepouts [list $layer [expr {round($mx0 * $dbu) - $grow}] [expr {round($my0 * $dbu) - $grow}] \
      [expr {round($mx1 * $dbu) + $grow}] [expr {round($my1 * $dbu) + $grow}] $held]
  }
}
# With attempts left, the spots become keep-outs of the next route
if {[llength $spots] && !$::env(METAL_ECO_FINAL_ATTEMPT)} {
  set stream [open $::env(RESULTS_DIR)/metal_eco_keepouts.txt a]
  puts $stream [join $keepouts \n]
  close $stream
  close [open $::env(RESULTS_DIR)/metal_eco_retry w]
  utl::error FLW 1135 "Metal ECO: [llength $spots] spots between a spliced wire and a held net, kept out in the next\
    attempt: [join [lrange $spots 0 9] {; }]"
}
if {[llength $spots]} {
  utl::warn FLW 1128 "Metal ECO: [llength $spots] of [route_violations $report] spots that the router's checker flags\
    around the spliced wires lie between a spliced wire and a held net: [join [lrange $spots 0 9] {; }]"
} else {
  utl::info FLW 1129 "Metal ECO: the router's checker flags [route_violations $report] spots around the spliced wires,\
    none between a spliced wire and a held net"
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
