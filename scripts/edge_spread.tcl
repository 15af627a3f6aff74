# Spread of switching after each group's edge, from the clock port's edge
# Usage: EDGE_ODB EDGE_SPEF EDGE_CORNER (TT, SS or FF) EDGE_MODE (shift or func) EDGE_OUT openroad -exit scripts/edge_spread.tcl

set mode $::env(EDGE_MODE)
set corner $::env(EDGE_CORNER)
set out $::env(EDGE_OUT)

proc fail {message} {
  puts "edge_spread: FAIL $message"
  exit 1
}

foreach name {EDGE_ODB EDGE_SPEF} {
  if {![file isfile $::env($name)]} { fail "$name: there is no file $::env($name)" }
}
if {$mode ni {shift func}} { fail "mode $mode is neither shift nor func" }
file mkdir $out

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set libs [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_*.lib*]
    if {![llength $libs]} { fail "no $group $vt Liberty at $corner" }
    foreach lib $libs { read_liberty $lib }
  }
}
foreach macro {fakeram_256x64 fakeram7_128x64 fakeregfile_128x64} { read_liberty $lib_dir/$macro.lib }
read_db $::env(EDGE_ODB)

set ::clock_tree_built 1
source constraints/$mode.sdc
set_propagated_clock [all_clocks]

set header [open $::env(EDGE_SPEF)]
while {[gets $header line] >= 0} {
  if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
}
close $header
if {![info exists divider]} { fail "$::env(EDGE_SPEF) has no DIVIDER line" }
sta::set_path_divider $divider
read_spef $::env(EDGE_SPEF)
sta::set_path_divider /
set_cmd_units -time ns

# Clock arrival at the register clock pins of a clock, less its edge time,
# early and late
proc clock_arrivals {clock} {
  set edge [expr {1e9 * [[sta::find_clock $clock] time rise]}]
  set early {}
  set late {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    foreach side {min max} {
      set paths [$vertex path_iterator rise $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> name] && $name eq $clock} {
          lappend [expr {$side eq "min" ? "early" : "late"}] [expr {1e9 * [$path arrival] - $edge}]
        }
      }
      $paths finish
    }
  }
  if {![llength $early] || ![llength $late]} { fail "no register pin of $clock has a propagated arrival" }
  return [list [llength [all_registers -clock $clock -clock_pins]] [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
}

# Data arrival at every endpoint that the clock's registers launch, less its
# edge time. Paths from input ports start at the tester's own times.
proc data_arrivals {clock} {
  set edge [expr {1e9 * [[sta::find_clock $clock] time rise]}]
  set arrivals {}
  foreach path [find_timing_paths -from [all_registers -clock $clock -clock_pins] -path_delay max -group_path_count 200000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    lappend arrivals [expr {1e9 * [$path data_arrival_time] - $edge}]
  }
  if {![llength $arrivals]} { fail "no timed path starts on $clock" }
  return $arrivals
}

# Arrivals are searched only once a slack is asked for
sta::worst_slack_cmd max
set clocks [expr {$mode eq "shift" ? {shift_clk0 shift_clk1 shift_clk2 shift_clk3} : {clk}}]
set report [open $out/spread_${mode}_$corner.tsv w]
puts $report "clock\tregisters\tclock_early_ns\tclock_late_ns\tendpoints\tdata_median_ns\tdata_p99_ns\tdata_latest_ns"
set histogram [open $out/arrivals_${mode}_$corner.tsv w]
puts $histogram "clock\tarrival_ns"
foreach clock $clocks {
  lassign [clock_arrivals $clock] registers early late
  set arrivals [lsort -real [data_arrivals $clock]]
  set count [llength $arrivals]
  set median [lindex $arrivals [expr {$count / 2}]]
  set p99 [lindex $arrivals [expr {int(0.99 * ($count - 1))}]]
  set latest [lindex $arrivals end]
  foreach arrival $arrivals { puts $histogram [format "%s\t%.4f" $clock $arrival] }
  puts $report [format "%s\t%d\t%.4f\t%.4f\t%d\t%.4f\t%.4f\t%.4f" $clock $registers $early $late $count $median $p99 $latest]
  puts [format "edge_spread: %s %s at %s: %d registers, clock at %.3f to %.3f ns, %d endpoints, data median %.3f, 99%% by %.3f, latest %.3f ns" \
    $mode $clock $corner $registers $early $late $count $median $p99 $latest]
}
close $histogram
close $report
puts "edge_spread: PASS"
