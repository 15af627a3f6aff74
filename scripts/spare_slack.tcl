# Slack through nets, one mode and one corner a session, for metal-only
# changes on spare cells (doc/spec.rst, "Spare cells and metal-only changes")
#
# With NETS, every pin of each named net gets its worst setup (max) and hold
# (min) slack, one row a net: the worst over its pins. NEAR (instance names)
# adds the neighbours: every signal net with a pin on an instance whose
# centre lies within RADIUS um (Manhattan, default 5) of a NEAR instance's. With CANDIDATES=1, it
# lists the nets that a spare buffer pair can be put into without a timing
# risk: driven by a logic cell, not a register, with one load that is a logic
# cell, both within CANDIDATE_REACH um of a spare cluster's first BUFx2, and
# not on a clock, a spare, a tie or a revision net. The caller joins the
# slow and fast sessions and judges the slack.
#
# Environment: ODB, LIBS, SPEF (empty: estimated from placement), MODE,
# CORNER, OUT (tab-separated rows), NETS with NEAR and RADIUS, or
# CANDIDATES with CANDIDATE_REACH. Slack is in the Liberty's time unit (ps in
# this kit). A named net or NEAR instance that the database lacks fails the
# session.
set mode $::env(MODE)
set corner $::env(CORNER)
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
if {![llength $::env(LIBS)]} { error "no Liberty files for $corner" }
foreach lib $::env(LIBS) { read_liberty $lib }
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
# Parasitics go in ahead of the SDC, whose port budgets count from the
# register chosen by its clock arrival when the SDC is read
if {$spef ne ""} {
  set header [open $spef]
  while {[gets $header line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
  }
  close $header
  if {[info exists divider] && $divider ne "/"} { sta::set_path_divider $divider }
  read_spef $spef
  set parasitics "SPEF $spef"
} else {
  set parasitics "estimated from placement"
}
set ::clock_tree_built 1
source constraints/$mode.sdc
set_propagated_clock [all_clocks]
if {$spef eq ""} { estimate_parasitics -placement }
puts "spare slack: $mode at $corner, parasitics $parasitics"

# Worst slack over a net's pins, in ps; "none" where no path is timed
proc net_slack {net kind} {
  set worst ""
  foreach pin [get_pins -quiet -of_objects $net] {
    set value [get_property $pin slack_$kind]
    if {$value eq "" || abs($value) > 1e20} continue
    if {$worst eq "" || $value < $worst} { set worst $value }
  }
  return [expr {$worst eq "" ? "none" : [format %.1f $worst]}]
}
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}
proc plain {name} { return [string map {\\ ""} $name] }

set out [open $::env(OUT) w]
if {[info exists ::env(CANDIDATES)] && $::env(CANDIDATES)} {
  set reach [expr {[info exists ::env(CANDIDATE_REACH)] ? double($::env(CANDIDATE_REACH)) : 10.0}]
  # The first BUFx2 of every grid cluster
  set anchors {}
  foreach inst [$block getInsts] {
    if {[regexp {^spare_[0-9]+_[0-9]+_buf2_0$} [$inst getName]]} {
      lappend anchors [$inst getName] {*}[centre $inst]
    }
  }
  if {![llength $anchors]} { error "spare slack: no spare BUFx2 in $::env(ODB)" }
  puts $out [join {net driver driver_master load load_pin cluster distance_um setup_ps hold_ps} "\t"]
  set listed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] ne "SIGNAL" || [string match spare_* $name] || [string match *u_revision* $name]} continue
    set iterms [$net getITerms]
    if {[llength $iterms] != 2 || [llength [$net getBTerms]]} continue
    set driver ""
    set load ""
    foreach iterm $iterms {
      if {[$iterm isOutputSignal]} { set driver $iterm } elseif {[$iterm isInputSignal]} { set load $iterm }
    }
    if {$driver eq "" || $load eq ""} continue
    set driver_inst [$driver getInst]
    set load_inst [$load getInst]
    set skip 0
    foreach inst [list $driver_inst $load_inst] {
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isSequential] || [string match spare_* [$inst getName]]
          || [regexp {^(TIE|ICG|DFF|SDF|DHL|DLL)} [$master getName]]} { set skip 1 }
    }
    if {$skip} continue
    set pin [get_pins -quiet [plain [$driver_inst getName]]/[[$driver getMTerm] getName]]
    if {$pin eq "" || [get_property $pin is_clock]} continue
    lassign [centre $driver_inst] dx dy
    lassign [centre $load_inst] lx ly
    set best ""
    foreach {anchor ax ay} $anchors {
      set distance [expr {max(abs($ax - $dx) + abs($ay - $dy), abs($ax - $lx) + abs($ay - $ly))}]
      if {$best eq "" || $distance < $best} { set best $distance; set cluster $anchor }
    }
    if {$best > $reach} continue
    puts $out [join [list [plain $name] [plain [$driver_inst getName]] [[$driver_inst getMaster] getName] \
      [plain [$load_inst getName]] [[$load getMTerm] getName] $cluster [format %.1f $best] \
      [net_slack [get_nets [plain $name]] max] [net_slack [get_nets [plain $name]] min]] "\t"]
    incr listed
  }
  puts "spare slack: $listed candidate nets within $reach um of a spare BUFx2"
} else {
  puts $out [join {net pins setup_ps hold_ps} "\t"]
  set missing 0
  set names $::env(NETS)
  set near [expr {[info exists ::env(NEAR)] ? $::env(NEAR) : ""}]
  set radius [expr {[info exists ::env(RADIUS)] ? double($::env(RADIUS)) : 5.0}]
  set centres {}
  foreach name $near {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      foreach candidate [$block getInsts] {
        if {[plain [$candidate getName]] eq $name} { set inst $candidate; break }
      }
    }
    if {$inst eq "NULL"} {
      puts "spare slack: FAIL, no instance $name"
      incr missing
      continue
    }
    lappend centres {*}[centre $inst]
  }
  if {[llength $centres]} {
    set neighbours {}
    foreach inst [$block getInsts] {
      lassign [centre $inst] x y
      set close 0
      foreach {cx cy} $centres {
        if {abs($cx - $x) + abs($cy - $y) <= $radius} { set close 1; break }
      }
      if {!$close} continue
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { lappend neighbours [plain [$net getName]] }
      }
    }
    set names [concat $names [lsort -unique $neighbours]]
  }
  set seen [dict create]
  foreach name $names {
    if {[dict exists $seen $name]} continue
    dict set seen $name 1
    set net [get_nets -quiet $name]
    if {$net eq ""} {
      puts "spare slack: FAIL, no net $name"
      incr missing
      continue
    }
    puts $out [join [list $name [llength [get_pins -quiet -of_objects $net]] [net_slack $net max] [net_slack $net min]] "\t"]
  }
  if {$missing} { close $out; exit 1 }
}
close $out
