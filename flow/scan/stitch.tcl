# Scan groups and chains, run after global placement with the design loaded

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

if { [info exists ::env(SCAN_DIR)] } {
  set scan_dir $::env(SCAN_DIR)
} elseif { [info exists ::env(RESULTS_DIR)] } {
  set scan_dir $::env(RESULTS_DIR)
} else {
  set scan_dir build/scan
}
set chains_file $scan_dir/scan_chains.json
if { [info exists ::env(SCAN_CHAINS_FILE)] } {
  set chains_file $::env(SCAN_CHAINS_FILE)
}
file mkdir [file dirname $chains_file]

proc scan_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

# JSON string of a name, without the escapes that odb keeps before brackets
proc scan_json { text } {
  return "\"[string map {\\ "" \" \\\"} $text]\""
}

# Scan flops and their places
set flops {}
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    set box [$inst getBBox]
    lappend flops [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }] $inst]
  }
}
set total [llength $flops]
set base [expr { $total / 16 }]
set spare [expr { $total - 16 * $base }]
if { $base < 1 } {
  utl::error FLW 921 "Scan: $total scan flops are too few for 16 chains"
}

# Group sizes: 4c plus a share of the remainder, at most four each
set group_size {}
for { set g 0 } { $g < 4 } { incr g } {
  lappend group_size [expr { 4 * $base + $spare / 4 + ($g < $spare % 4 ? 1 : 0) }]
}

# Half-perimeter of the bounding box of a list of {x y ...}
proc scan_extent { flops } {
  set xs [lsort -integer [lmap flop $flops { lindex $flop 0 }]]
  set ys [lsort -integer [lmap flop $flops { lindex $flop 1 }]]
  return [expr { [lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0] }]
}

# Split a set of flops in two, the first part holding exactly count flops,
# by a vertical or a horizontal cut, whichever leaves the smaller bounding
# boxes. On the L outline the longer side of a region is a poor guide.
# Returns both parts with their regions.
proc scan_bisect { flops count region } {
  lassign $region x0 y0 x1 y1
  set best ""
  foreach axis {0 1} {
    set sorted [lsort -integer -index $axis [lsort -integer -index [expr { 1 - $axis }] $flops]]
    set low [lrange $sorted 0 [expr { $count - 1 }]]
    set high [lrange $sorted $count end]
    set extent [expr { [scan_extent $low] + [scan_extent $high] }]
    if { $best == "" || $extent < [lindex $best 0] } {
      set cut [expr { ([lindex $low end $axis] + [lindex $high 0 $axis]) / 2 }]
      if { $axis == 0 } {
        set best [list $extent $low [list $x0 $y0 $cut $y1] $high [list $cut $y0 $x1 $y1]]
      } else {
        set best [list $extent $low [list $x0 $y0 $x1 $cut] $high [list $x0 $cut $x1 $y1]]
      }
    }
  }
  return [lrange $best 1 end]
}

set core [$block getCoreArea]
set core_region [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
lassign [scan_bisect $flops [expr { [lindex $group_size 0] + [lindex $group_size 1] }] $core_region] \
  half_a region_a half_b region_b
lassign [scan_bisect $half_a [lindex $group_size 0] $region_a] group(0) region(0) group(1) region(1)
lassign [scan_bisect $half_b [lindex $group_size 2] $region_b] group(2) region(2) group(3) region(3)

# Link registers
# In shift the covariance and tap links are timed against the clock of the
# group that holds their registers (constraints/shift.sdc), so every scan
# flop that a link input reaches joins the group that holds most of them.
# Each stray trades places with the nearest flop of that group, which keeps
# the group sizes.
proc scan_link_registers { block ports } {
  set found [dict create]
  set visited [dict create]
  set pending {}
  foreach name $ports {
    set bterm [$block findBTerm $name]
    if { $bterm == "NULL" } {
      utl::error FLW 927 "Scan: no port $name"
    }
    lappend pending [$bterm getNet]
  }
  while { [llength $pending] } {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if { [dict exists $visited [$net getId]] } {
      continue
    }
    dict set visited [$net getId] 1
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if { [$master isBlock] } {
        continue
      }
      if { [$master isSequential] } {
        dict set found [$inst getName] 1
        continue
      }
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return [dict keys $found]
}

proc scan_keep_together { link names pinned } {
  upvar group group
  upvar link_moves link_moves
  set wanted [dict create]
  foreach name $names {
    dict set wanted $name 1
  }
  set counts {}
  for { set g 0 } { $g < 4 } { incr g } {
    set count 0
    foreach flop $group($g) {
      if { [dict exists $wanted [[lindex $flop 2] getName]] } {
        incr count
      }
    }
    lappend counts $count
  }
  set target [lsearch -exact $counts [tcl::mathfunc::max {*}$counts]]
  set moved 0
  for { set g 0 } { $g < 4 } { incr g } {
    if { $g == $target } {
      continue
    }
    for { set index 0 } { $index < [llength $group($g)] } { incr index } {
      lassign [lindex $group($g) $index] x y inst
      if { ![dict exists $wanted [$inst getName]] } {
        continue
      }
      set best -1
      set best_distance 0
      set partner_index 0
      foreach partner $group($target) {
        set name [[lindex $partner 2] getName]
        if { ![dict exists $wanted $name] && ![dict exists $pinned $name] } {
          set distance [expr { abs([lindex $partner 0] - $x) + abs([lindex $partner 1] - $y) }]
          if { $best < 0 || $distance < $best_distance } {
            set best $partner_index
            set best_distance $distance
          }
        }
        incr partner_index
      }
      set partner [lindex $group($target) $best]
      lset group($target) $best [lindex $group($g) $index]
      lset group($g) $index $partner
      lappend link_moves [list [$inst getName] $target $link] [list [[lindex $partner 2] getName] $g $link]
      incr moved
    }
  }
  utl::info FLW 928 "Scan: [llength $names] $link link registers in group $target, $moved moved there (counts $counts)"
  return $target
}

set link_inputs {
  covariance {cov_valid cov_data cov_last}
  tap {tap_ready}
}
set pinned [dict create]
set link_moves {}
foreach {link ports} $link_inputs {
  set bits {}
  foreach port $ports {
    foreach bterm [$block getBTerms] {
      regsub {\[\d+\]$} [$bterm getName] {} bus
      if { $bus eq $port } {
        lappend bits [$bterm getName]
      }
    }
  }
  set names {}
  foreach name [scan_link_registers $block $bits] {
    if { [string match SDFH* [[[$block findInst $name] getMaster] getName]] } {
      lappend names $name
    }
  }
  if { ![llength $names] } {
    utl::error FLW 929 "Scan: the $link link inputs reach no scan flop"
  }
  scan_keep_together $link $names $pinned
  foreach name $names {
    dict set pinned $name 1
  }
}

# Group clock nets
set gates {}
foreach inst [$block getInsts] {
  if { [string match u_clock_control* [$inst getName]] && [string match ICG* [[$inst getMaster] getName]] } {
    lappend gates [$inst getName]
  }
}
set gates [lsort -dictionary $gates]
if { [llength $gates] != 4 } {
  utl::error FLW 922 "Scan: expected four group clock gates in u_clock_control, found [llength $gates]"
}

# test_mode for the scan port gates, taken after the TAP's test mode
# register, whose flop has only QN
if { [info exists ::env(SCAN_TEST_MODE_NET)] } {
  set test_mode [$block findNet $::env(SCAN_TEST_MODE_NET)]
} else {
  set test_mode NULL
  set mode_flop NULL
  foreach inst [$block getInsts] {
    if { [string match u_jtag_tap.test_mode* [$inst getName]] && [string match DFF* [[$inst getMaster] getName]] } {
      set mode_flop $inst
    }
  }
  if { $mode_flop == "NULL" } {
    utl::error FLW 926 "Scan: no u_jtag_tap.test_mode register"
  }
  set inverted [[$mode_flop findITerm QN] getNet]
  foreach iterm [$inverted getITerms] {
    if { [string match INV* [[[$iterm getInst] getMaster] getName]] && [$iterm isInputSignal] } {
      set test_mode [[[$iterm getInst] findITerm Y] getNet]
      break
    }
  }
  if { $test_mode == "NULL" } {
    set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_L] u_scan_test_mode_inv]
    set test_mode [odb::dbNet_create $block scan_test_mode]
    [$inverter findITerm A] connect $inverted
    [$inverter findITerm Y] connect $test_mode
    set box [$mode_flop getBBox]
    $inverter setLocation [$box xMin] [$box yMin]
    $inverter setPlacementStatus PLACED
  }
}
if { $test_mode == "NULL" } {
  utl::error FLW 923 "Scan: no test_mode net found"
}

# Synchronizer first stages may sit inside a chain, never at its end
set first_stage_patterns {*.sync_meta*}
if { [info exists ::env(SCAN_FIRST_STAGE)] } {
  set first_stage_patterns $::env(SCAN_FIRST_STAGE)
}
proc scan_first_stage { name patterns } {
  foreach pattern $patterns {
    if { [string match $pattern $name] } {
      return 1
    }
  }
  return 0
}

set vt_suffix [lindex [split [[[lindex $flops 0 2] getMaster] getName] _] end]
set and_master [$db findMaster AND2x2_ASAP7_75t_$vt_suffix]
set buffer_master [$db findMaster BUFx4_ASAP7_75t_$vt_suffix]

# Inside the core next to a port pin
proc scan_place_at_port { inst bterm } {
  set block [ord::get_db_block]
  set pin [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr { max([$core xMin], min([$core xMax] - 2000, ([$pin xMin] + [$pin xMax]) / 2)) }]
  set y [expr { max([$core yMin], min([$core yMax] - 2000, ([$pin yMin] + [$pin yMax]) / 2)) }]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc scan_place_near { inst anchor } {
  set box [$anchor getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
}

set stitched_ties {}
set chain_records {}
for { set g 0 } { $g < 4 } { incr g } {
  set gate [$block findInst [lindex $gates $g]]
  set group_net [[$gate findITerm GCLK] getNet]
  set members $group($g)

  # Serpentine over the group in strips 1.7 flop pitches high
  lassign $region($g) x0 y0 x1 y1
  set xs [lsort -integer [lmap flop $members { lindex $flop 0 }]]
  set ys [lsort -integer [lmap flop $members { lindex $flop 1 }]]
  set height [expr { [lindex $ys end] - [lindex $ys 0] + 1 }]
  set width [expr { [lindex $xs end] - [lindex $xs 0] + 1 }]
  set pitch [expr { sqrt(double($width) * $height / [llength $members]) }]
  set strips [expr { max(1, int(round($height / (1.7 * $pitch)))) }]
  set keyed {}
  foreach flop $members {
    lassign $flop x y inst
    set strip [expr { min($strips - 1, int(double($y - [lindex $ys 0]) / $height * $strips)) }]
    set along [expr { $strip % 2 ? -$x : $x }]
    lappend keyed [list $strip $along $x $y $inst]
  }
  set ordered [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]

  # Move clocks to the group
  foreach flop $ordered {
    set clock_pin [[lindex $flop 4] findITerm CLK]
    if { [$clock_pin getNet] != $group_net } {
      $clock_pin disconnect
      $clock_pin connect $group_net
    }
  }

  # Four chains of c or c + 1 flops
  set spare_here [expr { [llength $ordered] - 4 * $base }]
  set start 0
  for { set i 0 } { $i < 4 } { incr i } {
    set chain [expr { 4 * $g + $i }]
    set length [expr { $base + ($i < $spare_here ? 1 : 0) }]
    set links [lrange $ordered $start [expr { $start + $length - 1 }]]
    incr start $length
    for { set tail [expr { $length - 1 }] } { $tail > 0 } { incr tail -1 } {
      if { ![scan_first_stage [[lindex $links $tail 4] getName] $first_stage_patterns] } {
        break
      }
    }
    if { $tail != $length - 1 } {
      set links [concat [lrange $links 0 [expr { $tail - 1 }]] [lrange $links [expr { $tail + 1 }] end] \
        [list [lindex $links $tail]]]
    }

    # Head: scan_in port through its test_mode gate
    set head [lindex $links 0 4]
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set in_net [$in_port getNet]
    while { [llength [$in_net getITerms]] == 1 } {
      set load [lindex [$in_net getITerms] 0]
      if { ![$load isInputSignal] || ![string match BUF* [[[$load getInst] getMaster] getName]] } {
        break
      }
      set in_net [[[$load getInst] findITerm Y] getNet]
    }

    # Every scan port meets a buffer before any logic
    if { $in_net == [$in_port getNet] } {
      set in_buffer [odb::dbInst_create $block $buffer_master "u_scan_in_buffer_$chain"]
      [$in_buffer findITerm A] connect $in_net
      set in_net [odb::dbNet_create $block "scan_in_buffered_$chain"]
      [$in_buffer findITerm Y] connect $in_net
      scan_place_at_port $in_buffer $in_port
    }
    set in_gate [odb::dbInst_create $block $and_master "u_scan_in_gate_$chain"]
    set chain_in [odb::dbNet_create $block "scan_chain_in_$chain"]
    [$in_gate findITerm A] connect $in_net
    [$in_gate findITerm B] connect $test_mode
    [$in_gate findITerm Y] connect $chain_in
    scan_place_near $in_gate $head
    [$head findITerm SI] disconnect
    [$head findITerm SI] connect $chain_in

    # QN to SI
    set previous $head
    foreach flop [lrange $links 1 end] {
      set inst [lindex $flop 4]
      set qn [$previous findITerm QN]
      set qn_net [$qn getNet]
      if { $qn_net == "NULL" } {
        set qn_net [odb::dbNet_create $block "scan_link_[$previous getId]"]
        $qn connect $qn_net
      }
      [$inst findITerm SI] disconnect
      [$inst findITerm SI] connect $qn_net
      set previous $inst
    }

    # Tail: the constant on scan_out gives way to its test_mode gate. One tie
    # may serve several outputs, so this port's path moves to a net of its own.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set load $port
    set out_net [$port getNet]
    set driver [scan_driver $out_net]
    while { $driver != "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]] } {
      set load [[$driver getInst] findITerm A]
      set out_net [$load getNet]
      set driver [scan_driver $out_net]
    }
    if { $driver != "NULL" } {
      if { ![string match TIE* [[[$driver getInst] getMaster] getName]] } {
        utl::error FLW 924 "Scan: scan_out\[$chain\] is driven by [[$driver getInst] getName], not a constant"
      }
      lappend stitched_ties [$driver getInst]
    }
    set out_net [odb::dbNet_create $block "scan_chain_out_$chain"]
    $load disconnect
    if { $load == $port } {
      set out_buffer [odb::dbInst_create $block $buffer_master "u_scan_out_buffer_$chain"]
      set port_net [odb::dbNet_create $block "scan_out_buffered_$chain"]
      $port connect $port_net
      [$out_buffer findITerm Y] connect $port_net
      scan_place_at_port $out_buffer $port
      set load [$out_buffer findITerm A]
    }
    $load connect $out_net
    set qn [$previous findITerm QN]
    set tail_net [$qn getNet]
    if { $tail_net == "NULL" } {
      set tail_net [odb::dbNet_create $block "scan_link_[$previous getId]"]
      $qn connect $tail_net
    }
    set out_gate [odb::dbInst_create $block $and_master "u_scan_out_gate_$chain"]
    [$out_gate findITerm A] connect $tail_net
    [$out_gate findITerm B] connect $test_mode
    [$out_gate findITerm Y] connect $out_net
    scan_place_near $out_gate $previous

    lappend chain_records [list $chain $g $length [lmap flop $links { list [[lindex $flop 4] getName] [lindex $flop 2] [lindex $flop 3] }]]
  }
}

# Ties that no longer drive anything
foreach tie [concat $stitched_ties [list [$block findInst scan_si_tie]]] {
  if { $tie == "NULL" } {
    continue
  }
  set used 0
  foreach iterm [$tie getITerms] {
    set net [$iterm getNet]
    if { [$iterm isOutputSignal] && $net != "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0) } {
      set used 1
    }
  }
  if { !$used } {
    foreach iterm [$tie getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && ![$net isSpecial] && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 } {
        odb::dbNet_destroy $net
      }
    }
    odb::dbInst_destroy $tie
  }
}

# Description
set out [open $chains_file w]
puts $out "\{"
puts $out "  \"design\": [scan_json [$block getName]],"
puts $out "  \"scan_flops\": $total,"
puts $out "  \"chain_length\": $base,"
puts $out "  \"scan_enable\": \"scan_en\","
puts $out "  \"units\": \"um\","
puts $out "  \"groups\": \["
for { set g 0 } { $g < 4 } { incr g } {
  set gate [$block findInst [lindex $gates $g]]
  lassign $region($g) x0 y0 x1 y1
  set box [format {[%.3f, %.3f, %.3f, %.3f]} [expr { double($x0) / $dbu }] [expr { double($y0) / $dbu }] \
    [expr { double($x1) / $dbu }] [expr { double($y1) / $dbu }]]
  set separator [expr { $g < 3 ? "," : "" }]
  puts $out "    \{\"group\": $g, \"flops\": [llength $group($g)], \"clock_gate\": [scan_json [$gate getName]],\
\"clock_net\": [scan_json [[[$gate findITerm GCLK] getNet] getName]], \"region\": $box\}$separator"
}
puts $out "  \],"
puts $out "  \"chains\": \["
foreach record $chain_records {
  lassign $record chain g length links
  puts $out "    \{\"chain\": $chain, \"group\": $g, \"length\": $length,\
\"scan_in\": \"scan_in\[$chain\]\", \"scan_out\": \"scan_out\[$chain\]\", \"inversions\": $length,\
\"parity\": [expr { $length % 2 }], \"flops\": \["
  set lines {}
  foreach link $links {
    lassign $link name x y
    lappend lines [format {      [%s, %.3f, %.3f]} [scan_json $name] [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]]
  }
  puts $out [join $lines ",\n"]
  puts $out "    \]\}[expr { $chain < 15 ? "," : "" }]"
}
puts $out "  \],"
set names {}
foreach record $chain_records {
  foreach link [lindex $record 3] {
    if { [scan_first_stage [lindex $link 0] $first_stage_patterns] } {
      lappend names [scan_json [lindex $link 0]]
    }
  }
}
puts $out "  \"first_stages\": \[[join $names ", "]\],"
set lines {}
foreach move $link_moves {
  lassign $move name g link
  lappend lines "    \{\"flop\": [scan_json $name], \"group\": $g, \"link\": \"$link\"\}"
}
puts $out "  \"link_moves\": \["
if { [llength $lines] } {
  puts $out [join $lines ",\n"]
}
puts $out "  \],"
puts $out "  \"unscanned\": \["
set lines {}
set unscanned_file $scan_dir/scan_unscanned.tsv
if { [info exists ::env(SCAN_UNSCANNED_FILE)] } {
  set unscanned_file $::env(SCAN_UNSCANNED_FILE)
}
set in [open $unscanned_file]
gets $in
while { [gets $in line] >= 0 } {
  lassign [split $line "\t"] name master reason
  lappend lines "    \{\"instance\": [scan_json $name], \"master\": [scan_json $master], \"reason\": [scan_json $reason]\}"
}
close $in
puts $out [join $lines ",\n"]
puts $out "  \]"
puts $out "\}"
close $out

utl::info FLW 925 "Scan: $total flops in 16 chains of $base or [expr { $base + 1 }], groups [lmap g {0 1 2 3} { llength $group($g) }], written to $chains_file"
