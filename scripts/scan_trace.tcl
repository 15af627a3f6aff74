# Scan chains and group clock gates as the routed netlist wires them
#
# Each chain is walked back from scan_out[k] through buffers, QN to SI, to
# scan_in[k]. A walk that meets any other cell ends the chain on a line of
# kind "broken". Names lose the database's escapes, as in the description.

proc scan_trace_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# The driver behind any buffers, or NULL at a port or an undriven net
proc scan_trace_source {net} {
  while {$net ne "NULL"} {
    set driver [scan_trace_driver $net]
    if {$driver eq "NULL"} { return NULL }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} { return $driver }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

proc scan_trace_gate {flop} {
  set source [scan_trace_source [[$flop findITerm CLK] getNet]]
  if {$source eq "NULL"} { return "-" }
  set inst [$source getInst]
  if {![string match ICG* [[$inst getMaster] getName]]} { return "-" }
  return [$inst getName]
}

proc scan_trace {out_file} {
  set block [ord::get_db_block]
  set out [open $out_file w]
  puts $out "chain\tposition\tkind\tinstance\tclock_gate"
  for {set chain 0} {$chain < 16} {incr chain} {
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set source [scan_trace_source $port_net]
    set flops {}
    set broken ""
    if {$source eq "NULL" || [[$source getInst] getName] ne "u_scan_out_gate_$chain"} {
      set broken "scan_out\[$chain\] is not driven by u_scan_out_gate_$chain"
    } else {
      set source [scan_trace_source [[[$source getInst] findITerm A] getNet]]
      while {$broken eq ""} {
        if {$source eq "NULL"} { set broken "chain ends on an undriven net"; break }
        set inst [$source getInst]
        if {[$inst getName] eq "u_scan_in_gate_$chain"} {
          set head_net [[$inst findITerm A] getNet]
          while {![llength [$head_net getBTerms]]} {
            set driver [scan_trace_driver $head_net]
            if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} break
            set head_net [[[$driver getInst] findITerm A] getNet]
          }
          set port [lindex [$head_net getBTerms] 0]
          if {$port eq "" || [$port getName] ne "scan_in\[$chain\]"} {
            set broken "u_scan_in_gate_$chain does not take scan_in\[$chain\]"
          }
          break
        }
        if {![string match SDF* [[$inst getMaster] getName]] || [[$source getMTerm] getName] ne "QN"} {
          set broken "chain reaches [$inst getName] ([[$inst getMaster] getName])"
          break
        }
        lappend flops $inst
        if {[llength $flops] > 20000} { set broken "chain loops"; break }
        set source [scan_trace_source [[$inst findITerm SI] getNet]]
      }
    }
    set position 0
    foreach flop [lreverse $flops] {
      puts $out [string map {\\ {}} [join [list $chain $position flop [$flop getName] [scan_trace_gate $flop]] \t]]
      incr position
    }
    if {$broken ne ""} { puts $out [join [list $chain $position broken $broken -] \t] }
  }
  close $out
}
