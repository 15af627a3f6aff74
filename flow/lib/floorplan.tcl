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
# the edge), each on the edge's layer and snapped to that layer's tracks.
# The notch edges are inner edges of the polygon die, so pins are placed at
# their exact centres: force_to_die_boundary would move them to the bounding
# box.
proc place_pin_row {pins edge fixed from to} {
  set count [llength $pins]
  if {$count == 0} return
  set vertical [expr {$edge in {west notch_west}}]
  set layer_name [expr {$vertical ? "M4" : "M5"}]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set width [expr {double([$layer getWidth]) / $dbu}]
  set pitch [expr {double([$layer getPitch]) / $dbu}]
  set offset [expr {double([$layer getOffset]) / $dbu}]
  set length 0.3
  set inward [expr {$edge in {west south} ? $length / 2.0 : -$length / 2.0}]
  set step [expr {($to - $from) / double($count)}]
  if {abs($step) < 2 * $pitch} {
    utl::error FLW 953 "$count pins do not fit between $from and $to on the $edge edge"
  }
  set index 0
  foreach pin $pins {
    set along [expr {$from + ($index + 0.5) * $step}]
    set along [expr {$offset + round(($along - $offset) / $pitch) * $pitch}]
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
