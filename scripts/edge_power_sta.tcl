# Energy per toggle of every probed net at the typical corner
# Usage: EDGE_ODB EDGE_SPEF EDGE_SDC EDGE_NETS EDGE_ACTIVITY EDGE_OUT openroad -exit scripts/edge_power_sta.tcl

set out $::env(EDGE_OUT)

proc fail {message} {
  puts "edge_power_sta: FAIL $message"
  exit 1
}

foreach name {EDGE_ODB EDGE_SPEF EDGE_SDC EDGE_NETS EDGE_ACTIVITY} {
  if {![file isfile $::env($name)]} { fail "$name: there is no file $::env($name)" }
}
file mkdir $out

# Typical corner, as sign-off's power
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    foreach lib [glob $lib_dir/asap7sc7p5t_${group}_${vt}_TT_*.lib*] { read_liberty $lib }
  }
}
foreach macro {fakeram_256x64 fakeram7_128x64 fakeregfile_128x64} { read_liberty $lib_dir/$macro.lib }
read_db $::env(EDGE_ODB)

set header [open $::env(EDGE_SPEF)]
while {[gets $header line] >= 0} {
  if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
}
close $header
if {![info exists divider]} { fail "$::env(EDGE_SPEF) has no DIVIDER line" }
sta::set_path_divider $divider
read_spef $::env(EDGE_SPEF)
sta::set_path_divider /

# Port drivers and loads from the mode's constraints. Sign-off's power run
# defines no clocks, so neither does this one.
set file [open $::env(EDGE_SDC)]
set ports 0
foreach line [split [read $file] \n] {
  if {[regexp {^\s*(set_driving_cell|set_load)\s} $line]} {
    eval $line
    incr ports
  }
}
close $file
if {$ports == 0} { fail "$::env(EDGE_SDC) sets no port driver or load" }

# Activity of every net, from the simulation's counts
set file [open $::env(EDGE_NETS)]
gets $file
while {[gets $file line] >= 0} {
  lassign [split $line \t] index name
  set index_of($name) $index
}
close $file

set file [open $::env(EDGE_ACTIVITY)]
if {![regexp {^window_ns ([\d.]+) ([\d.]+)$} [gets $file] -> from_ns to_ns] || $to_ns <= $from_ns} {
  fail "$::env(EDGE_ACTIVITY) does not start with its window"
}
set seconds [expr {($to_ns - $from_ns) * 1e-9}]
while {[gets $file line] >= 0} {
  if {[scan $line "%d %d %f" index toggles high_ns] != 3} { fail "unread activity line: $line" }
  # Words are filled up to 64 bits with constant zeros
  if {$index >= [array size index_of]} {
    if {$toggles != 0} { fail "padding bit $index toggles" }
    continue
  }
  set density($index) [expr {$toggles / $seconds}]
  set duty($index) [expr {$high_ns / ($to_ns - $from_ns)}]
}
close $file
if {[array size density] != [array size index_of]} {
  fail "[array size density] nets have counts, and the net list holds [array size index_of]"
}

# Pins of every leaf instance that has a Liberty cell: {pin net role slot}
# with role input or output and slot its place among the instance's pins of
# that role
set scene [sta::cmd_scene]
set cells {}
set unmatched {}
set pin_count 0
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] eq "NULL"} continue
  set pins {}
  set slots {input 0 output 0}
  set iterator [$inst pin_iterator]
  while {[$iterator has_next]} {
    set pin [$iterator next]
    if {[$pin is_pwr_gnd]} continue
    set net [$pin net]
    if {$net eq "NULL"} continue
    set name [string map {\\ {}} [get_full_name $net]]
    if {![info exists index_of($name)]} {
      lappend unmatched $name
      continue
    }
    set role [expr {[$pin is_driver] ? "output" : "input"}]
    lappend pins [list $pin $index_of($name) $role [dict get $slots $role]]
    dict incr slots $role
    incr pin_count
  }
  $iterator finish
  # A macro's clock pins (clk, or rclk and wclk) take the first run and its
  # other inputs the second together, so that the runs stay as few as a
  # standard cell's inputs. The pins of each run then share its power by
  # toggles; the memories' Liberty views give each of them the same energy.
  set inputs [dict get $slots input]
  if {$inputs > 6} {
    set pins [lmap entry $pins {expr {[lindex $entry 2] ne "input" ? $entry :
      [lreplace $entry 3 3 [expr {[regexp {^[rw]?clk$} [[lindex $entry 0] port_name]] ? 0 : 1}]]}}]
  }
  if {[llength $pins]} {
    lappend cells [list $inst [string map {\\ {}} [get_full_name $inst]] $pins $inputs [dict get $slots output]]
  }
}
if {[llength $unmatched]} {
  fail "[llength $unmatched] pins are on nets the probe does not know, such as [lrange $unmatched 0 4]"
}
set inputs_max 0
set two_outputs 0
foreach cell $cells {
  set inputs_max [expr {max($inputs_max, [lindex $cell 3] > 6 ? 2 : [lindex $cell 3])}]
  if {[lindex $cell 4] == 2} { incr two_outputs }
}
puts "edge_power_sta: [llength $cells] cells, $pin_count pins, up to $inputs_max inputs, $two_outputs cells of two outputs, window $from_ns to $to_ns ns"

# A net that never toggles in the window is given one toggle for the
# timer, so that its pins still get an energy
set nominal [expr {1.0 / $seconds}]
foreach index [array names density] {
  set run_density($index) [expr {$density($index) > 0.0 ? $density($index) : $nominal}]
}

foreach port [get_ports *] {
  set name [string map {\\ {}} [get_full_name $port]]
  if {[info exists index_of($name)] && [sta::port_direction $port] eq "input"} {
    sta::set_power_input_port_activity $port $run_density($index_of($name)) $duty($index_of($name))
  }
}

# Power of every cell with the activity of the pins that a run keeps; the
# others toggle never. Duties stay, so the timer weighs each arc as it does
# with the whole activity.
proc run_power {keep} {
  global cells run_density duty scene
  foreach cell $cells {
    foreach entry [lindex $cell 2] {
      lassign $entry pin index role slot
      set kept [expr {$keep eq "all" || "$role $slot" in $keep}]
      sta::set_power_pin_activity $pin [expr {$kept ? $run_density($index) : 0.0}] $duty($index)
    }
  }
  set result {}
  foreach cell $cells {
    lappend result [lrange [sta::instance_power [lindex $cell 0] $scene] 0 2]
  }
  return $result
}

set whole [run_power all]
set input_runs {}
for {set slot 0} {$slot < $inputs_max} {incr slot} {
  lappend input_runs [run_power [list "input $slot"]]
}
set second_output {}
if {$two_outputs} {
  set keep [list "output 1"]
  for {set slot 0} {$slot < $inputs_max} {incr slot} { lappend keep "input $slot" }
  set second_output [run_power $keep]
}

# Energy per toggle of each pin, summed on its net
set energy [lrepeat [array size index_of] 0.0]
set totals {internal 0.0 switching 0.0 leakage 0.0}
set table [open $out/instances.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set number -1
foreach cell $cells whole_power $whole {
  incr number
  lassign $cell inst name pins
  lassign $whole_power internal switching leakage
  dict set totals internal [expr {[dict get $totals internal] + $internal}]
  dict set totals switching [expr {[dict get $totals switching] + $switching}]
  dict set totals leakage [expr {[dict get $totals leakage] + $leakage}]
  puts $table [join [list $name [[$inst liberty_cell] name] $internal $switching $leakage \
    [expr {$internal + $switching + $leakage}]] \t]

  set input_internal 0.0
  set input_power {}
  for {set slot 0} {$slot < $inputs_max} {incr slot} {
    set power [lindex $input_runs $slot $number 0]
    dict set input_power $slot $power
    set input_internal [expr {$input_internal + $power}]
  }
  # Two outputs are told apart by the run of the second; the outputs of a
  # macro share its output power by their toggles.
  set outputs [lindex $cell 4]
  set output_total [expr {$internal - $input_internal + $switching}]
  set output_power [dict create 0 $output_total]
  if {$outputs == 2} {
    lassign [lindex $second_output $number] second_internal second_switching
    set second [expr {$second_internal - $input_internal + $second_switching}]
    dict set output_power 1 $second
    dict set output_power 0 [expr {$output_total - $second}]
  }
  set wide [expr {[lindex $cell 3] > 6}]
  set toggles {input,0 0.0 input,1 0.0 output 0.0}
  foreach entry $pins {
    lassign $entry pin index role slot
    set key [expr {$role eq "input" ? "input,[expr {min($slot, 1)}]" : "output"}]
    dict set toggles $key [expr {[dict get $toggles $key] + $run_density($index)}]
  }
  foreach entry $pins {
    lassign $entry pin index role slot
    if {$role eq "input" && $wide} {
      set share [dict get $toggles input,$slot]
      set per_toggle [expr {$share > 0.0 ? [dict get $input_power $slot] / $share : 0.0}]
    } elseif {$role eq "input"} {
      set per_toggle [expr {[dict get $input_power $slot] / $run_density($index)}]
    } elseif {$outputs > 2} {
      set per_toggle [expr {$output_total / [dict get $toggles output]}]
    } else {
      set per_toggle [expr {[dict get $output_power $slot] / $run_density($index)}]
    }
    lset energy $index [expr {[lindex $energy $index] + $per_toggle}]
  }
}
close $table

# Nets that every tck edge switches once, whichever group fires: the tree
# from the port to the four group gates
set group_gates [get_cells -filter "ref_name =~ ICGx*" *g_group*]
if {[llength $group_gates] != 4} { fail "[llength $group_gates] group gates, not 4" }
set shared {}
foreach pin [get_fanin -to [get_pins -of_objects $group_gates -filter "lib_pin_name == CLK"] -flat] {
  set net [$pin net]
  if {$net ne "NULL"} {
    set name [string map {\\ {}} [get_full_name $net]]
    if {[info exists index_of($name)]} { dict set shared $index_of($name) 1 }
  }
}

set file [open $out/energy.tsv w]
puts $file "net energy_j shared"
set run_j 0.0
set dynamic_j 0.0
set shared_j 0.0
for {set index 0} {$index < [llength $energy]} {incr index} {
  set joules [lindex $energy $index]
  set flag [dict exists $shared $index]
  puts $file "$index $joules $flag"
  set run_j [expr {$run_j + $joules * $run_density($index) * $seconds}]
  set dynamic_j [expr {$dynamic_j + $joules * $density($index) * $seconds}]
  if {$flag} { set shared_j [expr {$shared_j + $joules * $density($index) * $seconds}] }
}
close $file

# The energy table must give back the timer's dynamic power
set dynamic_w [expr {[dict get $totals internal] + [dict get $totals switching]}]
set closure [expr {$run_j / $seconds / $dynamic_w}]
set file [open $out/power.tsv w]
puts $file "internal_w\tswitching_w\tleakage_w\ttable_dynamic_w\tshared_w\tseconds"
puts $file [join [list [dict get $totals internal] [dict get $totals switching] [dict get $totals leakage] \
  [expr {$dynamic_j / $seconds}] [expr {$shared_j / $seconds}] $seconds] \t]
close $file
puts [format "edge_power_sta: internal %.4f mW, switching %.4f mW, leakage %.4f mW; the energy table gives %.6f of the dynamic power; %d nets on the tck tree (%.4f mW)" \
  [expr {1e3 * [dict get $totals internal]}] [expr {1e3 * [dict get $totals switching]}] [expr {1e3 * [dict get $totals leakage]}] \
  $closure [dict size $shared] [expr {1e3 * $shared_j / $seconds}]]
if {abs($closure - 1.0) > 1e-4} { fail "the energy table gives $closure of the timer's dynamic power" }
puts "edge_power_sta: PASS"
