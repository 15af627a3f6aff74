# Clock insertion and skew per domain and scan group, one corner and one mode a session
set mode $::env(MODE)
set corner $::env(CORNER)
set limit [expr {[info exists ::env(SKEW_LIMIT_PS)] ? double($::env(SKEW_LIMIT_PS)) : 80.0}]
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

if {![llength $::env(LIBS)]} { error "no Liberty files for $corner" }
foreach lib $::env(LIBS) { read_liberty $lib }
read_db $::env(ODB)

# The flow's wire estimate, clock nets on M5 as in its clock tree step
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5

set ::clock_tree_built 1
source constraints/$mode.sdc
set_propagated_clock [all_clocks]

# Parasitics
if {$spef ne ""} {
  # sign-off writes a bar divider when a flat name holds a slash
  set header [open $spef]
  while {[gets $header line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
  }
  close $header
  if {[info exists divider] && $divider ne "/"} { sta::set_path_divider $divider }
  read_spef $spef
  set parasitics "SPEF $spef"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
puts "skew: $mode at $corner, parasitics $parasitics, limit $limit ps"

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set unannotated {}
foreach line [split [sta::redirect_string_end] \n] {
  set line [string trim $line]
  if {$line ne "" && ![string match Found* $line]} { dict set unannotated $line 1 }
}

# What a load pin is to the walk, by master and port: pass (a buffer or an
# inverter), sink (a register or macro clock pin) or stop. A macro's write
# clock has no clock-to-output arc, so STA does not call it a register clock.
proc load_kind {pin} {
  global kind_cache
  set inst [$pin instance]
  set cell [$inst liberty_cell]
  set key [expr {$cell eq "NULL" ? [get_name [$inst cell]] : [$cell name]}]/[$pin port_name]
  if {![info exists kind_cache($key)]} {
    set macro [[[sta::sta_to_db_inst $inst] getMaster] isBlock]
    if {$cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter])} {
      set kind_cache($key) pass
    } elseif {[get_property $pin is_register_clock] || ($macro && [get_property $pin is_clock])} {
      set kind_cache($key) [expr {$macro ? "macro" : "register"}]
    } else {
      set kind_cache($key) stop
    }
  }
  return $kind_cache($key)
}

# Clock tree below a net, walked through buffers, inverters and the
# instances in pass: {sinks stops driver pins}, sinks as {pin kind}
proc tree {net pass} {
  set sinks {}
  set stops {}
  set drivers {}
  set queue [expr {$net in {"" NULL} ? {} : [list $net]}]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set pins [$net pin_iterator]
    while {[$pins has_next]} {
      set pin [$pins next]
      if {[$pin is_driver]} { lappend drivers $pin }
      if {![$pin is_load]} continue
      set inst [$pin instance]
      set kind [load_kind $pin]
      if {$kind eq "pass" || $inst in $pass} {
        set outputs [$inst pin_iterator]
        while {[$outputs has_next]} {
          set output [$outputs next]
          if {[$output is_driver] && [$output net] ne "NULL"} { lappend queue [$output net] }
        }
        $outputs finish
      } elseif {$kind eq "stop"} {
        lappend stops $pin
      } else {
        lappend sinks [list $pin $kind]
      }
    }
    $pins finish
  }
  return [list $sinks $stops $drivers]
}

# Edges that clock a sink, from its Liberty arcs: launch, or else checks
proc active_edges {pin} {
  global edge_cache
  set cell [[$pin instance] liberty_cell]
  set port [$pin port_name]
  set key [$cell name]/$port
  if {![info exists edge_cache($key)]} {
    set launch {}
    set check {}
    foreach arcs [$cell timing_arc_sets] {
      if {[[$arcs from] name] ne $port} continue
      foreach arc [$arcs timing_arcs] {
        switch -- [$arcs role] {
          "Reg Clk to Q" - "Latch En to Q" { lappend launch [$arc from_edge_name] }
          setup - hold { lappend check [$arc from_edge_name] }
        }
      }
    }
    set edge_cache($key) [lsort -unique [expr {[llength $launch] ? $launch : $check}]]
  }
  return $edge_cache($key)
}

# Propagated arrival of the clock at a pin, less the clock's own edge, in ps.
# Every sink is read on the late side, so the 5% late derate scales the
# spread a little and early and late arrivals are never mixed.
proc latency {pin edge clock} {
  set found {}
  set paths [[lindex [$pin vertices] 0] path_iterator $edge max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ [v^]max (\S+) ([v^]) \(clock prop\)} [$path tag] -> name mark]} continue
    if {$name ne $clock} continue
    set source_edge [expr {$mark eq "^" ? "rise" : "fall"}]
    lappend found [expr {([$path arrival] - [[sta::find_clock $clock] time $source_edge]) * 1e12}]
  }
  $paths finish
  if {![llength $found]} { return "" }
  return [tcl::mathfunc::max {*}$found]
}

proc port_net {name} {
  set net [get_nets -quiet $name]
  if {$net eq "" || [get_full_name [get_ports -of_objects $net]] ne $name} {
    error "no net of port $name"
  }
  return $net
}

# Domains: name, clock, root net, instances walked through, limited. The
# core domain is the tree below the root multiplexer. The multiplexer's
# clk-side enable flops sit ahead of it (mux) and time only among themselves
# and into the tck side's synchronizers.
set root_mux [get_cells -filter "ref_name =~ AO22x*" *u_root_mux.u_output]
set group_gates {}
foreach gate [get_cells -filter "ref_name =~ ICGx*" *g_group*] {
  regexp {g_group\[(\d)\]} [get_full_name $gate] -> group
  dict set group_gates $group $gate
}
if {[llength $root_mux] != 1} { fail "found [llength $root_mux] root multiplexers, not 1" }
if {[dict size $group_gates] != 4} { fail "found [dict size $group_gates] group gates, not 4" }
proc output_net {inst} {
  return [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]]
}
set domains {}
if {$mode eq "func"} {
  lappend domains [list core clk [output_net $root_mux] [dict values $group_gates] 1]
} else {
  foreach group [lsort [dict keys $group_gates]] {
    lappend domains [list group$group shift_clk$group [output_net [dict get $group_gates $group]] {} 1]
  }
}
lappend domains [list mux clk [port_net clk] {} 0]
lappend domains [list ring ring_clk [port_net ring_clk] {} 0]
lappend domains [list tap tck [port_net jtag_tck] [expr {$mode eq "func" ? {} : $root_mux}] 0]

report_clock_latency -clocks [get_clocks [lsort -unique [lmap domain $domains { lindex $domain 1 }]]]

# Measure
set report [open $::env(REPORT) w]
puts $report [join {mode corner domain clock sinks macro_pins insertion_min_ps insertion_max_ps skew_ps limit_ps result} \t]
set reached {}
foreach domain $domains {
  lassign $domain name clock net pass limited
  lassign [tree $net $pass] sinks stops drivers
  set bare {}
  foreach driver $drivers {
    if {[dict exists $unannotated [get_full_name $driver]]} { lappend bare [get_full_name [$driver net]] }
  }
  if {[llength $bare]} {
    fail "$name: [llength $bare] nets of the tree have no parasitics, such as [join [lrange $bare 0 4] {, }]"
  }
  set times {}
  dict set times register {}
  dict set times macro {}
  set unmeasured 0
  set first {}
  set last {}
  foreach sink $sinks {
    lassign $sink pin kind
    set edges [active_edges $pin]
    set time [expr {[llength $edges] == 1 ? [latency $pin [lindex $edges 0] $clock] : ""}]
    if {$time eq ""} {
      if {[incr unmeasured] <= 5} { puts "skew: $name: no arrival of $clock at [get_full_name $pin] (edges: $edges)" }
      continue
    }
    dict lappend times $kind $time
    if {![llength $first] || $time < [lindex $first 0]} { set first [list $time $pin] }
    if {![llength $last] || $time > [lindex $last 0]} { set last [list $time $pin] }
    dict set reached $pin 1
  }
  set all [concat [dict get $times register] [dict get $times macro]]
  set macros [llength [dict get $times macro]]
  set limit_text [expr {$limited ? $limit : "-"}]
  if {![llength $all]} {
    fail "$name: no sink of $clock measured ([llength $sinks] found)"
    puts $report [join [list $mode $corner $name $clock [llength $sinks] $macros - - - $limit_text unmeasured] \t]
    continue
  }

  set shortest [tcl::mathfunc::min {*}$all]
  set longest [tcl::mathfunc::max {*}$all]
  set skew [expr {$longest - $shortest}]
  set result [expr {!$limited ? "info" : $skew > $limit ? "fail" : "pass"}]
  if {[llength $bare]} {
    set result unmeasured
  } elseif {$unmeasured} {
    fail "$name: $unmeasured of [llength $sinks] sinks have no arrival of $clock"
    set result unmeasured
  } elseif {$result eq "fail"} {
    fail [format "%s: skew %.1f ps is over %.1f ps" $name $skew $limit]
  }
  puts [format "%-7s %-11s %5d sinks  insertion %6.1f to %6.1f ps  skew %6.1f ps  %s" \
    $name $clock [llength $all] $shortest $longest $skew $result]
  puts "          earliest [get_full_name [lindex $first 1]], latest [get_full_name [lindex $last 1]]"
  if {$macros && $macros < [llength $all]} {
    foreach kind {register macro} {
      set kind_times [dict get $times $kind]
      puts [format "          %5d %s pins %6.1f to %6.1f ps" [llength $kind_times] $kind \
        [tcl::mathfunc::min {*}$kind_times] [tcl::mathfunc::max {*}$kind_times]]
    }
  }
  if {[llength $stops]} {
    set stop_pins [lmap stop $stops { format "%s (%s)" [get_full_name $stop] [get_property [$stop instance] ref_name] }]
    puts "          tree ends at [join $stop_pins {, }]"
  }
  puts $report [join [list $mode $corner $name $clock [llength $all] $macros \
    [format %.1f $shortest] [format %.1f $longest] [format %.1f $skew] $limit_text $result] \t]
}
close $report

# Every register must lie in one of the domains, or a tree was missed. The
# spare flops (spare_*, flow/ce_solver/spares.tcl) are on no tree by design:
# they are listed apart, and only if their clock pin is driven by a tie cell,
# so that a spare flop left on an open or a functional clock net fails too.
set others {}
set spare_flops 0
foreach pin [all_registers -clock_pins] {
  if {[dict exists $reached $pin]} continue
  set name [get_full_name $pin]
  if {[string match spare_* $name]} {
    set net [get_nets -quiet -of_objects $pin]
    set drivers [expr {$net eq "" ? {} : [get_pins -quiet -of_objects $net -filter "direction == output"]}]
    if {[llength $drivers] == 1 && [string match TIE* [get_property [[lindex $drivers 0] instance] ref_name]]} {
      incr spare_flops
      continue
    }
  }
  lappend others $name
}
puts "spares: $spare_flops spare flops with their clock pins tied, on no tree, not judged"
if {[llength $others]} {
  fail "[llength $others] register clock pins lie in no domain, such as [join [lrange $others 0 2] {, }]"
}

# The timer's own figures, for comparison only. Its -clocks option fails in
# this OpenROAD (the command reads an unset variable), so every clock is
# reported.
report_clock_skew -setup
report_clock_skew -hold

if {$failures} {
  puts "skew: $failures failures in $mode at $corner"
  exit 1
}
puts "skew: $mode at $corner passes"
