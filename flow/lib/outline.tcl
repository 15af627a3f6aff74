# L-shaped outline and bump sites of a block

# Die or core polygon of a W x H rectangle without its north-east quarter,
# shrunk by inset on every edge.
proc l_outline {width height {inset 0}} {
  set half_width [expr {$width / 2.0}]
  set half_height [expr {$height / 2.0}]
  set points [list \
    $inset $inset \
    [expr {$width - $inset}] $inset \
    [expr {$width - $inset}] [expr {$half_height - $inset}] \
    [expr {$half_width - $inset}] [expr {$half_height - $inset}] \
    [expr {$half_width - $inset}] [expr {$height - $inset}] \
    $inset [expr {$height - $inset}]]
  return [lmap value $points { format %.3f $value }]
}

proc inside_l {width height x y} {
  if {$x < 0 || $y < 0 || $x > $width || $y > $height} { return 0 }
  return [expr {!($x > $width / 2.0 && $y > $height / 2.0)}]
}

# Bumps of a pitch x pitch checkerboard whose pads lie wholly over the L.
# Returns {net x y} triples; VDD where the column and row indices add up even.
proc bump_sites {width height pitch x0 y0 pad} {
  set half [expr {$pad / 2.0}]
  set sites {}
  for {set row 0} {$y0 + $row * $pitch + $half <= $height} {incr row} {
    for {set column 0} {$x0 + $column * $pitch + $half <= $width} {incr column} {
      set x [expr {$x0 + $column * $pitch}]
      set y [expr {$y0 + $row * $pitch}]
      set corners_inside 1
      foreach dx [list -$half $half] {
        foreach dy [list -$half $half] {
          if {![inside_l $width $height [expr {$x + $dx}] [expr {$y + $dy}]]} { set corners_inside 0 }
        }
      }
      if {!$corners_inside || $x - $half < 0 || $y - $half < 0} continue
      set net [expr {($row + $column) % 2 == 0 ? "VDD" : "VSS"}]
      lappend sites [list $net $x $y]
    }
  }
  return $sites
}

# Command line use from make: tclsh outline.tcl die|core WIDTH HEIGHT [INSET]
if {[info exists argv0] && [file tail $argv0] eq "outline.tcl"} {
  lassign $argv what width height inset
  if {$inset eq ""} { set inset 0 }
  puts [l_outline $width $height [expr {$what eq "die" ? 0 : $inset}]]
}
