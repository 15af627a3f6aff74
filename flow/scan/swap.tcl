# Scan swap, run in the floorplan stage with the design loaded

set block [ord::get_db_block]
set db [ord::get_db]

if { [info exists ::env(SCAN_DIR)] } {
  set scan_dir $::env(SCAN_DIR)
} elseif { [info exists ::env(RESULTS_DIR)] } {
  set scan_dir $::env(RESULTS_DIR)
} else {
  set scan_dir build/scan
}
file mkdir $scan_dir

# Not scanned by name. The first match decides, and every other register
# is judged by its master and its clock below.
set scan_excluded {
  {u_jtag_tap.*}     {TAP register, on jtag_tck and reset by jtag_trst_n}
  {u_clock_control.*} {test-control register in clock_control}
  {u_core_reset.*}   {reset synchronizer}
}
if { [info exists ::env(SCAN_EXCLUDED)] } {
  set scan_excluded [concat $::env(SCAN_EXCLUDED) $scan_excluded]
}

proc scan_driver { net } {
  if { $net == "NULL" } {
    return NULL
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

# Follow a net back through buffers and inverters to its source, an iterm or
# a port. A clock net has thousands of pins, so each net is traced once.
proc scan_source { net } {
  global scan_sources
  if { $net == "NULL" } {
    return [list none ""]
  }
  set key [$net getName]
  if { ![info exists scan_sources($key)] } {
    set scan_sources($key) [scan_trace $net]
  }
  return $scan_sources($key)
}

proc scan_trace { net } {
  for { set depth 0 } { $depth < 16 && $net != "NULL" } { incr depth } {
    set driver [scan_driver $net]
    if { $driver == "NULL" } {
      foreach bterm [$net getBTerms] {
        return [list port [$bterm getName]]
      }
      return [list none ""]
    }
    set inst [$driver getInst]
    if { ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] } {
      return [list inst $inst]
    }
    set net [[$inst findITerm A] getNet]
  }
  return [list none ""]
}

proc scan_is_register { master_name } {
  return [regexp {^(DFF|SDF|DHL|DLL)} $master_name]
}

# Group clocks
set gates {}
foreach inst [$block getInsts] {
  if { [string match u_clock_control* [$inst getName]] && [string match ICG* [[$inst getMaster] getName]] } {
    lappend gates [$inst getName]
  }
}
set gates [lsort -dictionary $gates]
if { [llength $gates] != 4 } {
  utl::error FLW 911 "Scan: expected four group clock gates in u_clock_control, found [llength $gates]: $gates"
}
set group_nets {}
foreach name $gates {
  set net [[[$block findInst $name] findITerm GCLK] getNet]
  if { $net == "NULL" } {
    utl::error FLW 912 "Scan: group clock gate $name drives no net"
  }
  lappend group_nets [$net getName]
}
utl::info FLW 913 "Scan: group clock nets $group_nets"

set scan_en_net [[$block findBTerm scan_en] getNet]
if { $scan_en_net == "NULL" } {
  utl::error FLW 914 "Scan: port scan_en has no net"
}

# Classify every register
set swaps {}
set unscanned {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![scan_is_register $master_name] } {
    continue
  }
  set name [$inst getName]
  set reason ""

  foreach { pattern why } $scan_excluded {
    if { [string match $pattern $name] } {
      set reason $why
      break
    }
  }

  if { $reason == "" } {
    set clock [scan_source [[$inst findITerm CLK] getNet]]
    set clock_net ""
    if { [lindex $clock 0] == "inst" } {
      set clock_net [[[lindex $clock 1] findITerm GCLK] getNet]
      if { $clock_net != "NULL" && $clock_net != "" } {
        set clock_net [$clock_net getName]
      }
    }
    if { [lsearch -exact $group_nets $clock_net] < 0 } {
      if { [lindex $clock 0] == "port" && [lindex $clock 1] == "ring_clk" } {
        set reason "ring stage, on ring_clk"
      } elseif { [lindex $clock 0] == "port" && [lindex $clock 1] == "jtag_tck" } {
        set reason "TAP domain, on jtag_tck"
      } elseif { [lindex $clock 0] == "port" } {
        set reason "clocked from port [lindex $clock 1], not a group clock"
      } else {
        set reason "not on a group clock"
      }
    }
  }

  if { $reason == "" && ![regexp {^DFFHQNx[123]_} $master_name] } {
    if { [string match DFFASR* $master_name] } {
      set reason "asynchronous reset, no scan twin"
    } elseif { [string match DFFL* $master_name] } {
      set reason "falling-edge register"
    } else {
      utl::error FLW 918 "Scan: $name on a group clock has no scan twin ($master_name); keep that master out of synthesis"
    }
  }

  if { $reason == "" } {
    lappend swaps $inst
  } else {
    lappend unscanned [list $name $master_name $reason]
  }
}

# Swap and tie
set tie_name TIELOx1_ASAP7_75t_L
if { [info exists ::env(TIELO_CELL_AND_PORT)] } {
  set tie_name [lindex $::env(TIELO_CELL_AND_PORT) 0]
}
set tie_master [$db findMaster $tie_name]
set tie_inst [odb::dbInst_create $block $tie_master scan_si_tie]
set tie_net [odb::dbNet_create $block scan_si_low]
[$tie_inst findITerm L] connect $tie_net

# swapMaster refuses masters with different pins, so each flop is rebuilt
# under its own name with D, CLK and QN on their old nets.
foreach inst $swaps {
  set name [$inst getName]
  regsub {^DFFHQN} [[$inst getMaster] getName] SDFH new_name
  set master [$db findMaster $new_name]
  if { $master == "NULL" } {
    utl::error FLW 915 "Scan: no master $new_name for $name"
  }
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  set location [$inst getLocation]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $master $name]
  foreach { pin net } $nets {
    if { $net != "NULL" } {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_en_net
  [$scan_flop findITerm SI] connect $tie_net
  $scan_flop setLocation {*}$location
  $scan_flop setPlacementStatus $status
}
utl::info FLW 917 "Scan: [llength $swaps] registers swapped, [llength $unscanned] not scanned"

# Registers left out, with the reason
set unscanned_file $scan_dir/scan_unscanned.tsv
if { [info exists ::env(SCAN_UNSCANNED_FILE)] } {
  set unscanned_file $::env(SCAN_UNSCANNED_FILE)
}
set out [open $unscanned_file w]
puts $out "instance\tmaster\treason"
foreach entry [lsort -index 0 $unscanned] {
  puts $out [join $entry "\t"]
}
close $out
