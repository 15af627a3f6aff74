# Static IR drop in func on a placed or routed database, fed only at the bumps
# Usage: IR_ODB=<database> IR_OUT=<folder> IR_POWER=<instances.tsv> IR_LIMIT=<percent>
#   openroad -exit scripts/ir_estimate.tcl
# (optional: IR_CONFIG, the configuration whose [power] sources feed the grid)
# With IR_STEP=grid it only replaces the database's grid by
# flow/ce_solver/pdn.tcl's and writes IR_OUT/grid.odb; that needs the flow's
# outline, bump and mesh variables in the environment.

set odb $::env(IR_ODB)
set out $::env(IR_OUT)

proc fail {message} {
  puts "ir_estimate: FAIL $message"
  exit 1
}

if {![file isfile $odb]} { fail "there is no file $odb" }
file mkdir $out

# Grid under test
# pdn.tcl sets the flow's resistances for M8 and M9 in the session, so the
# grid is solved in a fresh session, as sign-off reads it.
if {[info exists ::env(IR_STEP)] && $::env(IR_STEP) eq "grid"} {
  read_db $odb
  set block [ord::get_db_block]
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    foreach wire [$net getSWires] { odb::dbSWire_destroy $wire }
    foreach port [$net getBTerms] { odb::dbBTerm_destroy $port }
  }
  source flow/ce_solver/pdn.tcl
  pdngen
  write_db $out/grid.odb
  exit 0
}

set power_table $::env(IR_POWER)
set limit_pct $::env(IR_LIMIT)
set config [expr {[info exists ::env(IR_CONFIG)] ? $::env(IR_CONFIG) : "signoff/ce_solver.common.toml"}]
set supply_v 0.7

# The power table holds the timer's figure for each memory. The specification
# adds each memory's array power on top, by size.
set array_mw {fakeram_256x64 3.0 fakeram7_128x64 2.0 fakeregfile_128x64 2.0}

foreach path [list $config $power_table] {
  if {![file isfile $path]} { fail "there is no file $path" }
}

read_db $odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
global_connect

# Sheet and cut resistances of sign-off's IR check, in ohms
foreach {layer ohms} {M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8
    M5 0.463 V5 11.8 M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401 V9 6.3} {
  [$tech findLayer $layer] setResistance $ohms
}

# Load per instance
set file [open $power_table]
set header [split [gets $file] \t]
set name_column [lsearch $header instance]
set watts_column [lsearch $header total_w]
if {$name_column < 0 || $watts_column < 0} { fail "$power_table has no instance and total_w columns" }
set watts {}
while {[gets $file line] >= 0} {
  set fields [split $line \t]
  dict set watts [lindex $fields $name_column] [lindex $fields $watts_column]
}
close $file

set scene [sta::cmd_scene]
set total_w 0.0
set macro_w 0.0
set missing 0
set missing_w 0.0
set placed {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set master [[$inst getMaster] getName]
  if {![dict exists $watts $name]} {
    incr missing
    continue
  }
  set load [dict get $watts $name]
  if {[dict exists $array_mw $master]} {
    set load [expr {$load + [dict get $array_mw $master] / 1e3}]
    set macro_w [expr {$macro_w + $load}]
  }
  psm::set_inst_power $inst $scene $load
  set total_w [expr {$total_w + $load}]
  dict set placed $name 1
}
dict for {name load} $watts {
  if {![dict exists $placed $name]} { set missing_w [expr {$missing_w + $load}] }
}
puts [format "ir_estimate: load %.2f mW (macros %.2f mW); %.2f mW of the table is on cells the database lacks" \
  [expr {1e3 * $total_w}] [expr {1e3 * $macro_w}] [expr {1e3 * $missing_w}]]

# Bump feed points
# As in sign-off, the solver feeds a net over all of its pins, so the grid's
# own pins become plain wires and each feed point a pin square of its strap's
# width.
set file [open $config]
set text [read $file]
close $file
set off {}
foreach net_name {VDD VSS} {
  set start [string first "sources.$net_name = \[" $text]
  set end [string first "\n\]" $text $start]
  if {$start < 0 || $end < 0} { fail "$config gives no power sources for $net_name" }
  set points [regexp -all -inline {\["(\w+)", ([-\d.]+), ([-\d.]+)\]} [string range $text $start $end]]
  if {[llength $points] == 0} { fail "$config gives no power sources for $net_name" }
  dict set feeds $net_name [expr {[llength $points] / 4}]

  set net [$block findNet $net_name]
  set pins_as_wire [odb::dbSWire_create $net ROUTED]
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        odb::dbSBox_create $pins_as_wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $pin
    }
  }

  set straps {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} { dict lappend straps [[$box getTechLayer] getName] $box }
    }
  }
  set port [lindex [$net getBTerms] 0]
  if {$port eq ""} { set port [odb::dbBTerm_create $net ${net_name}_bump] }
  set pin [odb::dbBPin_create $port]
  foreach {- layer_name x y} $points {
    set px [expr {round($x * $dbu)}]
    set py [expr {round($y * $dbu)}]
    set strap ""
    foreach box [expr {[dict exists $straps $layer_name] ? [dict get $straps $layer_name] : {}}] {
      if {[$box xMin] <= $px && $px <= [$box xMax] && [$box yMin] <= $py && $py <= [$box yMax]} { set strap $box }
    }
    if {$strap eq ""} {
      lappend off "$net_name ($x, $y)"
      continue
    }
    set half [expr {min([$strap getDX], [$strap getDY]) / 2}]
    odb::dbBox_create $pin [$tech findLayer $layer_name] [expr {$px - $half}] [expr {$py - $half}] \
      [expr {$px + $half}] [expr {$py + $half}]
  }
  $pin setPlacementStatus FIRM
}
if {[llength $off]} { fail "[llength $off] feed points lie on no strap of their net: [join $off {, }]" }

# Worst instance of each net
set failures 0
foreach net_name {VDD VSS} {
  set nominal [expr {$net_name eq "VDD" ? $supply_v : 0.0}]
  set_pdnsim_net_voltage -net VDD -voltage $supply_v
  set_pdnsim_net_voltage -net VSS -voltage 0.0
  set voltages $out/$net_name.voltage.csv
  file delete $voltages
  analyze_power_grid -net $net_name -voltage_file $voltages
  if {![file isfile $voltages]} { fail "analyze_power_grid wrote no voltages for $net_name" }

  set file [open $voltages]
  set columns [split [gets $file] ,]
  set voltage_column [lsearch $columns Voltage]
  set x_column [lsearch $columns "X location"]
  set y_column [lsearch $columns "Y location"]
  set worst -1.0
  while {[gets $file line] >= 0} {
    set fields [split $line ,]
    set drop [expr {abs([lindex $fields $voltage_column] - $nominal)}]
    if {$drop > $worst} {
      set worst $drop
      set worst_at [format "%s (%s, %s)" [lindex $fields 0] [lindex $fields $x_column] [lindex $fields $y_column]]
    }
  }
  close $file
  if {$voltage_column < 0 || $worst < 0} { fail "analyze_power_grid gave no instance voltage for $net_name" }

  set pct [expr {100.0 * $worst / $supply_v}]
  puts [format "ir_estimate: %s %s drop %.2f mV, %.3f%% of %.2f V (limit %.2f%%), at %s, fed at %d points" \
    [expr {$pct <= $limit_pct ? "pass" : "FAIL"}] $net_name [expr {1e3 * $worst}] $pct $supply_v $limit_pct \
    $worst_at [dict get $feeds $net_name]]
  if {$pct > $limit_pct} { incr failures }
}

if {$failures} {
  puts "ir_estimate: FAIL"
  exit 1
}
puts "ir_estimate: PASS"
