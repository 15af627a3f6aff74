# Abstract LEF read back as a macro: outline, pins and obstructions
read_lef $::env(TECH_LEF)
read_lef -library $::env(LEF)
set view_dir $::env(VIEW_DIR)
set errors {}
proc fail {message} { lappend ::errors $message; puts "lef: $message" }
proc micron {value} { expr {$value / 1000.0} }

set master [[ord::get_db] findMaster ce_solver]
if {$master eq "NULL"} {
  puts "lef: FAIL, no macro ce_solver"
  exit 1
}

# Outline
set points [lmap value $::env(OUTLINE) { expr {round($value * 1000)} }]
set xs [lsort -integer -unique [lmap {x y} $points { set x }]]
set ys [lsort -integer -unique [lmap {x y} $points { set y }]]
lassign $xs left notch_x right
lassign $ys bottom notch_y top
if {[$master getWidth] != $right - $left || [$master getHeight] != $top - $bottom} {
  fail "size [micron [$master getWidth]] x [micron [$master getHeight]], outline [micron $right] x [micron $top]"
}
if {![$master isBlock]} { fail "macro class is not BLOCK" }

# Obstructions: none inside the notch, and the L covered on each layer
set covered {}
set obstructions 0
foreach box [$master getObstructions] {
  incr obstructions
  set layer [[$box getTechLayer] getName]
  if {[$box xMax] > $notch_x && [$box yMax] > $notch_y} {
    fail "obstruction on $layer reaches into the notch: [micron [$box xMin]] [micron [$box yMin]] [micron [$box xMax]] [micron [$box yMax]]"
  }
  dict incr covered $layer [expr {([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
}
set l_area [expr {($right - $left) * ($notch_y - $bottom) + ($notch_x - $left) * ($top - $notch_y)}]

# Supply pins, read first for the M9 area they leave open
set sites {}
set pin_area 0
set supply_file [open $view_dir/supply_pins.tsv]
gets $supply_file
while {[gets $supply_file line] >= 0} {
  lassign [split $line \t] net x y layer x0 y0 x1 y1
  dict lappend sites $net [list $x $y]
  set pin_area [expr {$pin_area + round(($x1 - $x0) * 1000) * round(($y1 - $y0) * 1000)}]
}
close $supply_file
dict for {layer area} $covered {
  set expected [expr {$layer eq "M9" ? $l_area - $pin_area : $l_area}]
  if {$area != $expected} { fail "obstruction on $layer covers [expr {$area / 1e6}] um2, expected [expr {$expected / 1e6}]" }
}

set half_pad [expr {round($::env(BUMP_PAD) * 500)}]
foreach net {VDD VSS} type {POWER GROUND} {
  set mterm [$master findMTerm $net]
  if {$mterm eq "NULL"} { fail "no pin $net"; continue }
  if {[$mterm getSigType] ne $type} { fail "pin $net is [$mterm getSigType], not $type" }
  set expected [lsort -unique [dict get $sites $net]]
  set found {}
  foreach mpin [$mterm getMPins] {
    set boxes [$mpin getGeometry]
    set centre {}
    foreach box $boxes {
      if {[$box getTechLayer] eq "NULL"} { fail "$net port has a via"; break }
      if {[[$box getTechLayer] getName] ne "M9"} { fail "$net port shape on [[$box getTechLayer] getName]"; break }
      foreach obstruction [$master getObstructions] {
        if {[[$obstruction getTechLayer] getName] eq "M9" && [$obstruction xMin] < [$box xMax] && [$obstruction xMax] > [$box xMin] \
            && [$obstruction yMin] < [$box yMax] && [$obstruction yMax] > [$box yMin]} {
          fail "$net port at [micron [$box xMin]] [micron [$box yMin]] is under an M9 obstruction"
        }
      }
    }
    # The port's site is the bump whose pad holds all its shapes
    foreach site $expected {
      lassign $site x y
      set inside 1
      foreach box $boxes {
        if {[$box xMin] < round($x * 1000) - $half_pad || [$box xMax] > round($x * 1000) + $half_pad ||
            [$box yMin] < round($y * 1000) - $half_pad || [$box yMax] > round($y * 1000) + $half_pad} { set inside 0 }
      }
      if {$inside} { set centre $site; break }
    }
    if {$centre eq ""} { fail "$net port outside every $net bump pad" } else { lappend found $centre }
  }
  if {[lsort $found] ne $expected} { fail "$net ports at [llength $found] sites, [llength $expected] expected" }
  puts "lef: $net [llength [$mterm getMPins]] ports on M9 at bump sites [join $found {, }]"
}

# Signal pins against the routed database's port shapes
set routed {}
set ports_file [open $view_dir/ports.tsv]
gets $ports_file
while {[gets $ports_file line] >= 0} {
  lassign [split $line \t] name direction layer x0 y0 x1 y1
  if {$name in {VDD VSS}} continue
  dict set routed $name [list $direction $layer {*}[lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * 1000)} }]]
}
close $ports_file

# Edges as in the pins document
proc expected_edge {name} {
  if {[regexp {^tap_data\[(\d+)\]$} $name -> bit] && $bit >= 64} { return notch_west }
  if {[string match tap_* $name]} { return notch_south }
  if {[string match cov_* $name]} { return west }
  return south
}
proc on_edge {edge layer x0 y0 x1 y1} {
  upvar left left bottom bottom notch_x notch_x notch_y notch_y right right top top
  switch $edge {
    west        { expr {$layer eq "M4" && $x0 == $left && $y0 >= $bottom && $y1 <= $top} }
    notch_west  { expr {$layer eq "M4" && $x1 == $notch_x && $y0 >= $notch_y && $y1 <= $top} }
    south       { expr {$layer eq "M5" && $y0 == $bottom && $x0 >= $left && $x1 <= $right} }
    notch_south { expr {$layer eq "M5" && $y1 == $notch_y && $x0 >= $notch_x && $x1 <= $right} }
  }
}
set signal_pins 0
set counts {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {$name in {VDD VSS}} continue
  incr signal_pins
  if {![dict exists $routed $name]} { fail "pin $name is not a port of the routed block"; continue }
  lassign [dict get $routed $name] direction layer x0 y0 x1 y1
  if {[$mterm getIoType] ne $direction} { fail "pin $name is [$mterm getIoType], the port $direction" }
  set boxes [concat {*}[lmap mpin [$mterm getMPins] { $mpin getGeometry }]]
  if {[llength $boxes] != 1} { fail "pin $name has [llength $boxes] shapes"; continue }
  set box [lindex $boxes 0]
  set shape [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {$shape ne [list $layer $x0 $y0 $x1 $y1]} { fail "pin $name at $shape, routed at $layer $x0 $y0 $x1 $y1" }
  set edge [expected_edge $name]
  if {![on_edge $edge {*}$shape]} { fail "pin $name at $shape is not on the $edge edge" }
  dict incr counts "$edge [lindex $shape 0]"
}
if {$signal_pins != [dict size $routed]} { fail "$signal_pins signal pins, the routed block has [dict size $routed] ports" }
dict for {edge count} $counts { puts "lef: $count signal pins on the $edge edge" }

# The macro in a top
set chip [odb::dbChip_create [ord::get_db] [[ord::get_db] getTech]]
set top [odb::dbBlock_create $chip view_top]
set inst [odb::dbInst_create $top $master u_block]
$inst setLocation 0 0
$inst setPlacementStatus FIRM
set bbox [$inst getBBox]
puts "lef: ce_solver placed in view_top at 0 0, [micron [$bbox xMax]] x [micron [$bbox yMax]] um, [llength [$inst getITerms]] pins"

puts "lef: [llength [$master getMTerms]] pins ($signal_pins signal), $obstructions obstruction shapes on [dict size $covered] layers"
if {[llength $errors]} {
  puts "lef: FAIL, [llength $errors] errors"
} else {
  puts "lef: PASS"
}
