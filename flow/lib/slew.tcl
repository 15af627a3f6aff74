# Slew repair on routed nets
#
# The placement repair judges slew on estimated wires. On a routed database
# whose parasitics are loaded, the nets whose pins break the slew limit are
# found from the timer's own check. A net with more than max_pins loads is
# split: its loads are cut in halves along the longer side of their box until
# no part has more than max_pins pins, and a buffer at each part's centre
# drives that part. A net with fewer loads, or one that drives a port, gets a
# stronger driver of the same kind and threshold voltage, since its wire
# stays as routed and keeps its parasitics, so the timer judges the new
# driver at once. Where no stronger kind is allowed (a scan flop), a buffer
# beside the driver takes the net. Returns the new and resized cells.
#
# Only routed nets count: a net whose wires an earlier repair destroyed
# still carries the parasitics of its old shape, which no longer hold, and
# is routed and judged again after the ECO.
proc slew_violating_pins {} {
  set pins {}
  foreach net [slew_violating_nets] {
    lappend pins {*}[dict get $::slew_violating_pin_count [$net getName]]
  }
  return [llength $pins]
}

proc slew_violating_nets {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -max_count 1000000 -no_line_splits
  set text [sta::redirect_string_end]
  set nets [dict create]
  set ::slew_violating_pin_count [dict create]
  foreach line [split $text "\n"] {
    if {![string match "*(VIOLATED)*" $line]} { continue }
    # The first word as printed, which the timer finds (the database's
    # names keep escapes that the report leaves out)
    regexp {^\s*(\S+)} $line -> name
    # A port's name finds no instance pin
    set pin [sta::find_pin $name]
    set dbpin [expr {$pin in {"" NULL} ? "NULL" : [sta::sta_to_db_pin $pin]}]
    if {$dbpin in {"" NULL}} { set dbpin [[ord::get_db_block] findBTerm $name] }
    if {$dbpin in {"" NULL}} { utl::error FLW 990 "slew check names $name, which the database does not have" }
    set net [$dbpin getNet]
    if {[$net getWire] eq "NULL"} { continue }
    dict set nets [$net getName] $net
    dict lappend ::slew_violating_pin_count [$net getName] $name
  }
  return [dict values $nets]
}

proc sta_pin {name} {
  set pin [sta::find_pin $name]
  if {$pin in {"" NULL}} { utl::error FLW 994 "slew: the timer has no pin $name" }
  return $pin
}

proc bisect_loads {loads max_pins} {
  # loads: list of {iterm x y}
  if {[llength $loads] <= $max_pins} { return [list $loads] }
  set xs [lmap l $loads {lindex $l 1}]
  set ys [lmap l $loads {lindex $l 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$wide >= $tall ? 1 : 2}]
  set sorted [lsort -integer -index $axis [lsort -dictionary -index 0 $loads]]
  set half [expr {[llength $sorted] / 2}]
  return [concat [bisect_loads [lrange $sorted 0 [expr {$half - 1}]] $max_pins] \
                 [bisect_loads [lrange $sorted $half end] $max_pins]]
}

proc split_slew_nets {buffer_cell max_pins prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set added {}
  set count 0
  foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [slew_violating_nets]] {
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[$iterm isOutputSignal]} {
        set driver [list $iterm $x $y]
      } else {
        lappend loads [list [$iterm getName] $x $y]
      }
    }
    if {$driver eq "" || [llength $loads] + [llength [$net getBTerms]] == 0} {
      utl::warn FLW 991 "slew: net [$net getName] has no cell driver or no load; left alone"
      continue
    }
    set parts [bisect_loads $loads $max_pins]
    if {[llength $parts] == 1 || [llength [$net getBTerms]] > 0} {
      set inst [[lindex $driver 0] getInst]
      set from [[$inst getMaster] getName]
      set stronger [stronger_master $from 4]
      if {$stronger ne ""} {
        $inst swapMaster $stronger
        lappend added $inst
        utl::info FLW 997 "slew: [$net getName] ([llength $loads] loads): [$inst getName] $from -> [$stronger getName]"
        continue
      }
      if {[llength [$net getBTerms]] > 0} {
        utl::warn FLW 991 "slew: net [$net getName] drives a port from [$inst getName] ($from), which has no stronger kind; left alone"
        continue
      }
    }
    foreach part $parts {
      if {[llength $parts] == 1} {
        set x [lindex $driver 1]; set y [lindex $driver 2]
      } else {
        set x [expr {round([tcl::mathop::+ {*}[lmap l $part {lindex $l 1}]] / double([llength $part]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap l $part {lindex $l 2}]] / double([llength $part]))}]
      }
      incr count
      set name ${prefix}_buf_$count
      set buffer [insert_buffer -buffer_cell $buffer_cell -net [$net getName] \
        -load_pins [lmap l $part {sta_pin [lindex $l 0]}] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name $name -net_name ${prefix}_net_$count]
      # The resizer appends a number to the names that it is given
      set inst [expr {$buffer in {"" NULL} ? "NULL" : [$block findInst [get_full_name $buffer]]}]
      if {$inst eq "NULL"} { utl::error FLW 992 "slew: buffer $name was not inserted on [$net getName]" }
      lappend added $inst
    }
    utl::info FLW 993 "slew: [$net getName] ([llength $loads] loads) split into [llength $parts] parts"
  }
  return $added
}

# The weakest allowed master of the same kind and threshold voltage with at
# least factor times the drive, else the strongest one above the present
# drive; "" when none is stronger. Fractional drives (x1p5, xp33) are the
# flow's dont-use cells.
proc stronger_master {name factor} {
  if {![regexp {^(\w+?)x(\d+)f?(_ASAP7_75t_\w+)$} $name -> kind drive suffix]} { return "" }
  set candidates {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set other [$master getName]
      if {![regexp "^${kind}x(\\d+)f?$suffix\$" $other -> other_drive]} { continue }
      if {$other_drive <= $drive || [dont_use_master $other] || [get_lib_cells -quiet $other] eq ""} { continue }
      lappend candidates [list $other_drive $other $master]
    }
  }
  if {$candidates eq ""} { return "" }
  set candidates [lsort -integer -index 0 [lsort -index 1 $candidates]]
  foreach candidate $candidates {
    if {[lindex $candidate 0] >= $factor * $drive} { return [lindex $candidate 2] }
  }
  return [lindex $candidates end 2]
}

proc dont_use_master {name} {
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

# The worst pin of the slew check, as "pin slew/limit ps" (the pin with the
# least slack against its limit)
proc worst_slew_ps {} {
  sta::redirect_string_begin
  report_check_types -max_slew -no_line_splits
  set text [sta::redirect_string_end]
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s*(\(\S+\))?\s*$} $line -> pin limit slew slack]} {
      return "$pin [format %.1f $slew]/[format %.1f $limit]"
    }
  }
  utl::error FLW 995 "slew: no pin line in the slew check's report"
}
