# Macro and pin placement helpers

proc block_insts {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} { lappend found $inst }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Instance name as the netlist writes it, without the database's escapes
proc plain_name {object} {
  return [string map {\\ ""} [$object getName]]
}

# One macro instance whose name matches the regular expression
proc macro_by_name {expression} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp -- $expression [plain_name $inst]]} { lappend found $inst }
  }
  if {[llength $found] != 1} {
    utl::error FLW 951 "macro query '$expression' matched [llength $found] instances"
  }
  return [lindex $found 0]
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# Lower-left corner in um; the orientation keeps the pin edge vertical.
proc place_fixed_macro {inst x y orientation halo} {
  if {$orientation ni {R0 MY MX R180}} {
    utl::error FLW 952 "[$inst getName]: orientation $orientation turns the pin edge horizontal"
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set width [expr {round($halo * $dbu)}]
  odb::dbBox_create $inst $width $width $width $width
}

# Pins in the given order along one die edge, from start to end (um along
# the edge), each on the edge's layer and centred on one of the block's
# routing tracks. The tracks are make_tracks', which lie 9 nm off the LEF's
# pitch and offset, so the LEF's are not used. The notch edges are inner
# edges of the polygon die, so pins are placed at their exact centres:
# force_to_die_boundary would move them to the bounding box.
proc place_pin_row {pins edge fixed from to} {
  set count [llength $pins]
  if {$count == 0} return
  set vertical [expr {$edge in {west notch_west}}]
  set layer_name [expr {$vertical ? "M4" : "M5"}]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set width [expr {double([$layer getWidth]) / $dbu}]
  set tracks [layer_tracks $layer_name]
  set length 0.3
  set inward [expr {$edge in {west south} ? $length / 2.0 : -$length / 2.0}]
  set step [expr {($to - $from) / double($count)}]
  set pitch [expr {double([lindex $tracks 1] - [lindex $tracks 0]) / $dbu}]
  if {abs($step) < 2 * $pitch} {
    utl::error FLW 953 "$count pins do not fit between $from and $to on the $edge edge"
  }
  set index 0
  foreach pin $pins {
    set along [expr {double([nearest_track $tracks [expr {round(($from + ($index + 0.5) * $step) * $dbu)}]]) / $dbu}]
    if {$vertical} {
      set location [list [expr {$fixed + $inward}] $along]
      set size [list $length $width]
    } else {
      set location [list $along [expr {$fixed + $inward}]]
      set size [list $width $length]
    }
    place_pin -pin_name $pin -layer $layer_name -location $location -pin_size $size
    incr index
  }
}

# Track positions (database units, ascending) that cross a pin on the layer:
# y for a horizontal layer, x for a vertical one
proc layer_tracks {layer_name} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL"} { utl::error FLW 957 "no routing tracks on $layer_name" }
  set tracks [expr {[$layer getDirection] eq "HORIZONTAL" ? [$grid getGridY] : [$grid getGridX]}]
  return [lsort -integer -unique $tracks]
}

proc nearest_track {tracks position} {
  set index [lsearch -sorted -integer -bisect $tracks $position]
  set below [lindex $tracks [expr {max($index, 0)}]]
  set above [lindex $tracks [expr {min($index + 1, [llength $tracks] - 1)}]]
  return [expr {abs($above - $position) < abs($position - $below) ? $above : $below}]
}

# Every signal pin's centre on a track of its layer, and no two pins on one
# track of the same edge
proc check_pins_on_tracks {} {
  set block [ord::get_db_block]
  set off {}
  set pins 0
  set seen {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        set layer_name [$layer getName]
        if {![dict exists $seen $layer_name]} { dict set seen $layer_name [layer_tracks $layer_name] }
        set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
        set centre [expr {$horizontal ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
        set across [expr {$horizontal ? [$box xMin] : [$box yMin]}]
        set tracks [dict get $seen $layer_name]
        if {[lsearch -sorted -integer -exact $tracks $centre] < 0} {
          lappend off "[$bterm getName] ($layer_name at $centre)"
        }
        set key "$layer_name $centre $across"
        if {[dict exists $seen $key]} { lappend off "[$bterm getName] shares a track with [dict get $seen $key]" }
        dict set seen $key [$bterm getName]
        incr pins
      }
    }
  }
  if {[llength $off]} {
    utl::error FLW 958 "[llength $off] of $pins pins are off their tracks: [join [lrange $off 0 9] {, }]"
  }
  utl::info FLW 959 "All $pins signal pins lie on routing tracks."
}

# Bus bits in ascending order, as the netlist names them.
proc bus_bits {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} { lappend bits "$name\[$bit\]" }
  return $bits
}

# Expand "name[a:b]" into its bits from a to b; other words stay as they are.
proc expand_pins {words} {
  set pins {}
  foreach word $words {
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $word -> name first last]} {
      set step [expr {$last >= $first ? 1 : -1}]
      for {set bit $first} {$bit != $last + $step} {incr bit $step} { lappend pins "$name\[$bit\]" }
    } else {
      lappend pins $word
    }
  }
  return $pins
}

# Edge and pins of each row of the pin table (a reStructuredText simple
# table: edge, slots, pins), in table order, merged by edge.
proc pin_table {path} {
  set file [open $path]
  set lines [split [read $file] "\n"]
  close $file
  set rulers 0
  set table {}
  foreach line $lines {
    if {[regexp {^=+(\s+=+)+\s*$} $line]} {
      incr rulers
      if {$rulers == 3} break
      continue
    }
    if {$rulers != 2 || [string trim $line] eq ""} continue
    set pins [expand_pins [lrange $line 2 end]]
    lassign [split [lindex $line 1] -] first last
    if {$last - $first + 1 != [llength $pins]} {
      utl::error FLW 955 "pin table row '$line' lists [llength $pins] pins for slots $first-$last"
    }
    dict lappend table [lindex $line 0] {*}$pins
  }
  if {![dict size $table]} { utl::error FLW 956 "no pin table in $path" }
  return $table
}
