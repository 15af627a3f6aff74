# Boundary arcs of the block or of its timing models
#
# Every figure counts from the clock port's arrival in the same path, so that
# a driver on the clock port drops out, and setup and hold get the clock
# uncertainty added back, since a model carries none.

proc path_text {args} {
  sta::redirect_string_begin
  report_checks {*}$args -format full_clock_expanded -fields {} -digits 3
  return [sta::redirect_string_end]
}

# Time column of the first line matching the pattern, in the launch or the capture part
proc column {text part pattern {column time}} {
  set split [string first "data arrival time" $text]
  if {$split < 0} { return "" }
  set split [expr {$split + [string length "data arrival time"]}]
  set text [expr {$part eq "launch" ? [string range $text 0 $split] : [string range $text $split end]}]
  foreach line [split $text \n] {
    if {![regexp -- $pattern $line]} continue
    # Totals such as the data arrival time have the time column alone
    if {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s} $line -> delay time]} { return [set $column] }
    if {[regexp {^\s*(-?[\d.]+)\s} $line -> time]} { return $time }
  }
  return ""
}

proc quoted {name} {
  return [string map {[ \\[ ] \\] . \\. $ \\$} $name]
}

# The figure of one path report, given its capture or launch clock port
proc path_figure {kind text port clock_port} {
  set port_pattern [quoted $port]
  set clock_pattern "\\s[quoted $clock_port] \\(in\\)"
  if {$kind in {setup hold}} {
    set at_port [column $text launch "\\s$port_pattern \\(in\\)"]
    set arrival [column $text launch "data arrival time"]
    set at_clock [column $text capture $clock_pattern]
    set uncertainty [column $text capture "clock uncertainty" delay]
    set required [column $text capture "data required time"]
    set parts [list $at_port $arrival $at_clock $uncertainty $required]
  } else {
    set at_clock [column $text launch $clock_pattern]
    set at_port [column $text launch "\\s$port_pattern \\(out\\)"]
    set parts [list $at_clock $at_port]
  }
  if {"" in $parts} {
    error "arcs: unread $kind report of $port against $clock_port:\n$text"
  }
  switch $kind {
    setup { return [expr {($arrival - $at_port) - ($required - $at_clock) + $uncertainty}] }
    hold { return [expr {($required - $at_clock) - $uncertainty - ($arrival - $at_port)}] }
    default { return [expr {$at_port - $at_clock}] }
  }
}

# Setup and hold of an input against every clock that captures it, as rows
# of {port kind clock_port edge transition value}. A path from a port costs
# a search of its own, so each data edge takes one report with the worst
# path of every path group. A path bounded by a path delay has no clock
# edge and is marked unclocked.
proc input_arcs {port clocks} {
  set rows {}
  foreach transition {rise fall} {
    set text [path_text -${transition}_from [get_ports $port] -path_delay min_max \
      -group_path_count 1 -endpoint_path_count 1]
    if {[string match "*No paths found*" $text]} continue
    foreach chunk [lrange [split [string map {Startpoint: \x01} $text] \x01] 1 end] {
      if {![regexp {Path Type: (max|min)} $chunk -> delay]} {
        error "arcs: no path type in a report of $port:\n$chunk"
      }
      set kind [expr {$delay eq "max" ? "setup" : "hold"}]
      set endpoint [string range $chunk [string first "Endpoint:" $chunk] end]
      if {[regexp {\m(max|min)_delay\M} $chunk]} {
        if {![regexp {clocked by ([^\s)']+)} $endpoint -> clock] || ![dict exists $clocks $clock]} {
          error "arcs: no capture clock in a report of $port:\n$chunk"
        }
        lappend rows [list $port $kind [dict get $clocks $clock] - $transition unclocked]
        continue
      }
      set capture [string range $chunk [string first "data arrival time" $chunk] end]
      if {![regexp {clock (\S+) \((rise|fall) edge\)} $capture -> clock edge]} {
        error "arcs: no capture edge in a report of $port:\n$chunk"
      }
      # An inverted clock (tck') rising is the clock's own falling edge
      if {[string index $clock end] eq "'"} {
        set clock [string range $clock 0 end-1]
        set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
      }
      if {![dict exists $clocks $clock]} { error "arcs: unknown clock $clock in a report of $port" }
      set clock_port [dict get $clocks $clock]
      set value [path_figure $kind $chunk $port $clock_port]
      lappend rows [list $port $kind $clock_port $edge $transition [format %.3f $value]]
    }
  }
  return $rows
}

# Late and early clock to output against one clock edge, or "none" where no
# path exists, or "unclocked" where the path is bounded by a path delay
proc output_arc {kind port clock clock_port edge transition} {
  set delay [expr {$kind eq "late" ? "max" : "min"}]
  set text [path_text -${edge}_from [get_clocks $clock] -${transition}_to [get_ports $port] -path_delay $delay]
  if {[string match "*No paths found*" $text]} { return none }
  if {[regexp {\m(max|min)_delay\M} $text]} { return unclocked }
  return [format %.3f [path_figure $kind $text $port $clock_port]]
}

# The clocks of the session with their source ports, as {clock port ...}
proc clock_ports {} {
  set pairs {}
  foreach clock [all_clocks] {
    set sources [get_property $clock sources]
    if {[llength $sources] != 1} {
      error "arcs: clock [get_name $clock] has [llength $sources] sources, not one port"
    }
    lappend pairs [get_name $clock] [get_full_name [lindex $sources 0]]
  }
  return $pairs
}

# Every figure of every data port against every clock edge, as rows of
# {port kind clock_port edge transition value}
proc boundary_arcs {ports} {
  set clocks [clock_ports]
  set rows {}
  foreach port $ports {
    set name [get_full_name $port]
    if {$name in [dict values $clocks]} continue
    if {[get_property $port direction] eq "input"} {
      lappend rows {*}[input_arcs $name $clocks]
      continue
    }
    foreach {clock clock_port} $clocks {
      foreach kind {late early} {
        foreach edge {rise fall} {
          foreach transition {rise fall} {
            set value [output_arc $kind $name $clock $clock_port $edge $transition]
            if {$value ne "none"} {
              lappend rows [list $name $kind $clock_port [expr {$value eq "unclocked" ? "-" : $edge}] $transition $value]
            }
          }
        }
      }
    }
  }
  return [lsort -unique $rows]
}

# Arrival of a clock edge at the gates that its port drives, early or late,
# after the edge. A port's own arrival is the bare edge, since a driving
# cell's delay goes on the port's net.
proc port_arrival {port clock edge delay} {
  set mark [expr {$edge eq "rise" ? "^" : "v"}]
  set found {}
  sta::worst_slack_cmd max
  set net [[[sta::get_port_pin [get_ports $port]] term] net]
  foreach pin [get_pins -of_objects $net] {
    set paths [[lindex [$pin vertices] 0] path_iterator $edge $delay]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> name sign]
          && $name eq $clock && $sign eq $mark} {
        lappend found [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]]
      }
    }
    $paths finish
  }
  if {![llength $found]} { error "arcs: no $edge arrival of $clock behind its port $port" }
  return [tcl::mathfunc::$delay {*}$found]
}

# Earliest and latest clock arrival at the registers of each clock, from the
# clock port, as rows of {clock_port kind port_edge register_edge value}
proc clock_insertion {} {
  set rows {}
  foreach {clock port} [clock_ports] {
    set count [llength $rows]
    sta::redirect_string_begin
    report_clock_latency -clock [get_clocks $clock] -digits 3
    set text [sta::redirect_string_end]
    set edges ""
    foreach line [split $text \n] {
      if {[regexp {^(rise|fall) -> (rise|fall)$} $line -> from to]} { set edges [list $from $to] }
      if {$edges ne "" && [regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+latency$} $line -> early late]} {
        lassign $edges from to
        lappend rows [list $port insertion_min $from $to [format %.3f [expr {$early - [port_arrival $port $clock $from min]}]]]
        lappend rows [list $port insertion_max $from $to [format %.3f [expr {$late - [port_arrival $port $clock $from max]}]]]
        set edges ""
      }
    }
    if {[llength $rows] == $count} { error "arcs: no latency read for clock $clock" }
  }
  return $rows
}

proc write_rows {path header rows} {
  set out [open $path w]
  puts $out [join $header \t]
  foreach row $rows { puts $out [join $row \t] }
  close $out
}
