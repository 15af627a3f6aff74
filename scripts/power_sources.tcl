#!/usr/bin/env tclsh
# Writes the bump feed points into the [power] table of a signoff configuration
# Usage: tclsh scripts/power_sources.tcl signoff/ce_solver.toml (with the
# flow's outline, bump and mesh variables in the environment, as make sets them)
source [file join [file dirname [info script]] .. flow lib outline.tcl]

lassign $argv config
foreach name {OUTLINE_WIDTH OUTLINE_HEIGHT BUMP_PITCH BUMP_X0 BUMP_Y0 BUMP_PAD MESH_STRAP_WIDTH MESH_STRAP_SPACING} {
  set $name $env($name)
}

# A pad covers one M9 strap of each net: VDD west of the bump's centre line,
# VSS east of it. Each bump feeds its own net's strap at points 2 um apart
# over the pad's height, since one point per bump reads about twice the drop.
set strap_offset [expr {($MESH_STRAP_WIDTH + $MESH_STRAP_SPACING) / 2.0}]
set points {VDD {} VSS {}}
foreach site [bump_sites $OUTLINE_WIDTH $OUTLINE_HEIGHT $BUMP_PITCH $BUMP_X0 $BUMP_Y0 $BUMP_PAD] {
  lassign $site net x y
  set strap_x [expr {$net eq "VDD" ? $x - $strap_offset : $x + $strap_offset}]
  for {set dy [expr {-$BUMP_PAD / 2.0 + 1.0}]} {$dy < $BUMP_PAD / 2.0} {set dy [expr {$dy + 2.0}]} {
    dict lappend points $net [format {["M9", %.3f, %.3f]} $strap_x [expr {$y + $dy}]]
  }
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
set end [string first "\n\n" $text $start]
if {$start < 0 || $end < 0} { error "$config has no generated bump feed points to replace" }
set text "[string range $text 0 [expr {$start - 1}]][join $lines \n][string range $text $end end]"
set file [open $config w]
puts -nonewline $file $text
close $file
