#!/usr/bin/env tclsh
# Writes the bump feed points into the [power] table of a signoff configuration
# Usage: tclsh scripts/power_sources.tcl signoff/ce_solver.common.toml (with the
# flow's outline, bump and mesh variables in the environment, as make sets them)
source [file join [file dirname [info script]] .. flow lib outline.tcl]

lassign $argv config
foreach name {OUTLINE_WIDTH OUTLINE_HEIGHT BUMP_PITCH BUMP_X0 BUMP_Y0 BUMP_PAD MESH_STRAP_WIDTH MESH_STRAP_SPACING} {
  set $name $env($name)
}

# Straps as flow/ce_solver/pdn.tcl lays them: each net every eighth of the
# bump pitch, VDD and VSS alternating at half that, and a bump's centre midway
# between a VDD strap and the VSS strap east of it. Each bump feeds every whole
# strap of its own net under its pad, at points 2 um apart over the pad's
# height, since one point per bump reads about twice the drop.
set inset $env(CORE_INSET)
set mesh_pitch [expr {$BUMP_PITCH / 8.0}]
set pair [expr {$MESH_STRAP_WIDTH + $MESH_STRAP_SPACING}]
set half_pad [expr {$BUMP_PAD / 2.0}]
set half_strap [expr {$MESH_STRAP_WIDTH / 2.0}]

# pdngen ends each M9 strap at the last M8 strap of its own net, so a point
# beyond that is on no wire. The core's top is the notch east of the inner
# corner.
set first_vdd [expr {$inset + fmod($BUMP_Y0 - $inset - $pair / 2.0 + $BUMP_PITCH, $mesh_pitch)}]
proc on_strap {net x y} {
  upvar OUTLINE_WIDTH width OUTLINE_HEIGHT height half_strap half_strap
  upvar inset inset mesh_pitch mesh_pitch pair pair first_vdd first_vdd
  set top [expr {$x < $width / 2.0 ? $height - $inset : $height / 2.0 - $inset}]
  set centre [expr {$net eq "VDD" ? $first_vdd : $first_vdd + $pair}]
  set low [expr {$centre - $half_strap}]
  set high $low
  while {$centre + $half_strap <= $top} {
    set high [expr {$centre + $half_strap}]
    set centre [expr {$centre + $mesh_pitch}]
  }
  return [expr {$y >= $low && $y <= $high}]
}

set points {VDD {} VSS {}}
set dropped {}
foreach site [bump_sites $OUTLINE_WIDTH $OUTLINE_HEIGHT $BUMP_PITCH $BUMP_X0 $BUMP_Y0 $BUMP_PAD] {
  lassign $site net x y
  set nearest [expr {$net eq "VDD" ? $x - $pair / 2.0 : $x + $pair / 2.0}]
  for {set k -4} {$k <= 4} {incr k} {
    set strap_x [expr {$nearest + $k * $mesh_pitch}]
    if {abs($strap_x - $x) + $half_strap > $half_pad} continue
    for {set dy [expr {-$half_pad + 1.0}]} {$dy < $half_pad} {set dy [expr {$dy + 2.0}]} {
      set point_y [expr {$y + $dy}]
      if {![on_strap $net $strap_x $point_y]} {
        lappend dropped [format {%s (%.2f, %.2f)} $net $strap_x $point_y]
        continue
      }
      dict lappend points $net [format {["M9", %.4f, %.3f]} $strap_x $point_y]
    }
  }
}

# A point off its strap means the mesh's phase no longer matches the bumps,
# and sign-off would feed the grid at fewer points than the pads give.
if {[llength $dropped]} {
  puts stderr "[llength $dropped] feed points lie beyond their straps' ends: [join $dropped {, }]"
  exit 1
}

set lines [list "# Bump feed points, written by scripts/power_sources.tcl"]
foreach net {VDD VSS} {
  lappend lines "sources.$net = \[\n  [join [dict get $points $net] ",\n  "],\n\]"
}

set file [open $config]
set text [read $file]
close $file
set begin "# Bump feed points, written by scripts/power_sources.tcl"
set start [string first $begin $text]
if {$start < 0} { error "$config has no generated bump feed points to replace" }
set end [string first "\n\n" $text $start]
if {$end < 0} { set end [string length [string trimright $text]] }
set text "[string range $text 0 [expr {$start - 1}]][join $lines \n][string range $text $end end]"
set file [open $config w]
puts -nonewline $file $text
close $file
