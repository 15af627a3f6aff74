# Static IR drop in scan shift, at 1.25 times the random-fill load, from the bumps
# Usage: SHIFT_IR_ODB=<database> SHIFT_IR_OUT=<folder> openroad -exit scripts/shift_ir.tcl
# (optional: SHIFT_IR_CONFIG, the configuration whose [power] sources feed the grid)

set odb $::env(SHIFT_IR_ODB)
set out $::env(SHIFT_IR_OUT)
set config [expr {[info exists ::env(SHIFT_IR_CONFIG)] ? $::env(SHIFT_IR_CONFIG) : "signoff/ce_solver.common.toml"}]

set macro_mw 0.2
set load_scale 1.25
set limit_pct 3.0
set supply_v 0.7

proc fail {message} {
  puts "shift_ir: FAIL $message"
  exit 1
}

foreach path [list $odb $config] {
  if {![file isfile $path]} { fail "there is no file $path" }
}
file mkdir $out

# Typical corner
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach lib [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_${vt}_TT_*] { read_liberty $lib }
}
foreach macro {fakeram_256x64 fakeram7_128x64 fakeregfile_128x64} { read_liberty $lib_dir/$macro.lib }
read_db $odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# Buffers that the repairs and the clock tree added reach the rails only at
# the final stage's global_connect, and the solver would leave them out.
global_connect
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr loose }
  }
}
if {$loose} { fail "$loose supply pins are on no net after global_connect" }

# Bump feed points. Each point becomes a pin square of its strap's width, so
# the solver feeds the net there and nowhere else.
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
  set straps {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} { dict lappend straps [[$box getTechLayer] getName] $box }
    }
  }
  set pin [odb::dbBPin_create [odb::dbBTerm_create $net ${net_name}_bump]]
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

# The platform leaves M8 and M9 without resistance (PSM-0021). Sign-off's IR
# check takes 0.4 ohm a square on both, above the extraction rules' 8.4e-3
# and 8.9e-3, so the stand-in takes the same.
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_layer_rc -layer M8 -resistance 1.0e-2 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 1.0e-2 -capacitance 1.47e-1

# Shift clocks and drivers
read_sdc constraints/shift.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Shift activity, in transitions a nanosecond. The timer would take -activity
# per period of the fastest clock (clk), and it propagates clk through the
# root mux regardless of case analysis, so the clock pins are set by hand:
# tck at the mux output, and one 5 ns pulse per 40 ns frame below each group
# gate. Every group shifts once per frame, and a random fill changes a flop's
# output on half of its shifts.
set_cmd_units -time ns
set tck_density 0.2
set shift_density 0.05
set shift_duty 0.125
set fill_density 0.0125
set root_mux [get_cells -filter "ref_name =~ AO22x*" *u_root_mux.u_output]
set group_gates [get_cells -filter "ref_name =~ ICGx*" *g_group*]
# Spare flops are on no chain and their clock is tied, so they never shift
set scan_flops [get_cells -filter "ref_name =~ SDFH* && name !~ spare_*"]
if {[llength $root_mux] != 1 || [llength $group_gates] != 4 || [llength $scan_flops] == 0} {
  fail "$odb lacks the root mux, the four group gates or the scan flops"
}
set_power_activity -input -density 0
set_power_activity -pins [get_pins -of_objects $root_mux -filter "direction == output"] -density $tck_density -duty 0.5
set_power_activity -pins [get_pins -of_objects $group_gates -filter "direction == output"] \
  -density $shift_density -duty $shift_duty
set_power_activity -input_ports [get_ports scan_in*] -density $fill_density -duty 0.5
set_power_activity -pins [get_pins -of_objects $scan_flops -filter "direction == output"] \
  -density $fill_density -duty 0.5

# Load per instance
set scene [sta::cmd_scene]
set power {}
foreach inst [sta::network_leaf_instances] {
  dict set power [string map {\\ {}} [get_full_name $inst]] [lindex [sta::instance_power $inst $scene] 3]
}
set cell_w 0.0
set macro_w 0.0
set macros 0
set table [open $out/instances.tsv w]
puts $table "instance\tmaster\tanalysed_w"
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![dict exists $power $name]} { fail "the timer has no power for $name" }
  set watts [dict get $power $name]
  if {[[$inst getMaster] isBlock]} {
    set watts [expr {$watts + $macro_mw / 1e3}]
    set macro_w [expr {$macro_w + $watts}]
    incr macros
  } else {
    set cell_w [expr {$cell_w + $watts}]
  }
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$load_scale * $watts}]
  puts $table "$name\t[[$inst getMaster] getName]\t[expr {$load_scale * $watts}]"
}
close $table
if {$macros != 10} { fail "$odb holds $macros macros, not 10" }
puts [format "shift_ir: %d scan flops; load %.2f mW (cells %.2f, macros %.2f), analysed at %.2f mW" \
  [llength $scan_flops] [expr {1e3 * ($cell_w + $macro_w)}] [expr {1e3 * $cell_w}] [expr {1e3 * $macro_w}] \
  [expr {1e3 * $load_scale * ($cell_w + $macro_w)}]]

# Worst instance of each net
set failures 0
foreach net_name {VDD VSS} {
  set nominal [expr {$net_name eq "VDD" ? $supply_v : 0.0}]
  set_pdnsim_net_voltage -net $net_name -voltage $nominal
  set voltages $out/$net_name.voltage.csv
  file delete $voltages
  analyze_power_grid -net $net_name -voltage_file $voltages
  if {![file isfile $voltages]} { fail "analyze_power_grid wrote no voltages for $net_name" }
  set file [open $voltages]
  set column [lsearch [split [gets $file] ,] Voltage]
  set worst -1.0
  while {[gets $file line] >= 0} {
    set fields [split $line ,]
    set drop [expr {abs([lindex $fields $column] - $nominal)}]
    if {$drop > $worst} {
      set worst $drop
      set worst_at [lindex $fields 0]
    }
  }
  close $file
  if {$column < 0 || $worst < 0} { fail "analyze_power_grid gave no instance voltage for $net_name" }
  set pct [expr {100.0 * $worst / $supply_v}]
  puts [format "shift_ir: %s %s drop %.2f mV, %.3f%% of %.2f V (limit %.1f%%), at %s, fed at %d points" \
    [expr {$pct <= $limit_pct ? "pass" : "FAIL"}] $net_name [expr {1e3 * $worst}] $pct $supply_v $limit_pct \
    $worst_at [dict get $feeds $net_name]]
  if {$pct > $limit_pct} { incr failures }
}

if {$failures} {
  puts "shift_ir: FAIL"
  exit 1
}
puts "shift_ir: PASS"
