# Setup touch-up on the ECO's routed database
#
# The ECO's route moves the wires of the nets it touched and of their
# neighbours, which can cost the functional paths at SS a little slack. Here
# the routed database is extracted afresh, and on the worst path, one swap at
# a time, the combinational cell with the largest delay takes its SLVT twin
# until functional setup at SS reaches ECO_VT_TARGET ps. The kit draws every
# threshold voltage of a cell with the same pins and obstructions, so the
# wires stay as routed and no net is routed again. A slew touch-up on the
# same extraction follows (below).
#
# extract_parasitics drops the router's patches from the database, so this
# session only writes the swaps to ECO_VT_SWAPS. A session with ECO_VT_APPLY
# = 1 applies them to a fresh copy of the routed database and writes it.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/ce_solver/setup.tcl
set block [ord::get_db_block]

# Apply session
if {[env_var_exists_and_non_empty ECO_VT_APPLY] && $::env(ECO_VT_APPLY)} {
  set file [open $::env(ECO_VT_SWAPS)]
  set count 0
  foreach line [split [read $file] "\n"] {
    if {$line eq ""} { continue }
    lassign [split $line "\t"] name from to
    set inst [$block findInst $name]
    set master [[ord::get_db] findMaster $to]
    if {$inst eq "NULL" || $master eq "NULL" || [[$inst getMaster] getName] ne $from} {
      utl::error FLW 974 "setup touch-up: cannot swap $name from $from to $to"
    }
    $inst swapMaster $master
    incr count
  }
  close $file
  utl::info FLW 975 "setup touch-up: $count swaps applied to $::env(ECO_INPUT)"

  # Supply pins of the dont_touch cells
  # The spares and the revision ties are dont_touch from the stage that
  # makes or keeps them, and odb connects no pin of a dont_touch instance,
  # so every global_connect of the flow left their VDD and VSS pins on no
  # net, and sign-off's IR run could not count their current (r11). Their
  # pins lie on the row's rails, so only the database's connection was
  # missing. dont_touch is taken off for the connection and put back.
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
      lappend held $inst
      $inst setDoNotTouch 0
    }
  }
  global_connect
  foreach inst $held { $inst setDoNotTouch 1 }
  set open {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    utl::error FLW 979 "supply pins on no net after global_connect: [llength $open], [join [lrange $open 0 4] {, }]"
  }
  utl::info FLW 979 "supply pins: every cell's VDD and VSS are on their nets, [llength $held] dont_touch cells among them"
  write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
  exit
}

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC_DIR)/func.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_eco_setup.spef
file delete $::env(DESIGN_NAME).totCap
read_spef -corner $::env(CORNERS) $::env(RESULTS_DIR)/5_eco_setup.spef
set_dont_use $::env(DONT_USE_CELLS)

proc slack {side} { format %.1f [sta::worst_slack -$side] }
set target $::env(ECO_VT_TARGET)
utl::info FLW 970 "func at $::env(CORNERS) on the routed ECO: setup [slack max] ps, hold [slack min] ps"

# The SLVT twin of a combinational cell, or "" where there is none
proc slvt_twin {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isSequential] || [$master getType] ne "CORE" || [string match ICG* $name]} { return "" }
  if {![regsub {_ASAP7_75t_(R|L)$} $name {_ASAP7_75t_SL} twin]} { return "" }
  if {[dont_use_master $twin] || [get_lib_cells -quiet $twin] eq ""} { return "" }
  set twin_master [[ord::get_db] findMaster $twin]
  return [expr {$twin_master eq "NULL" ? "" : $twin_master}]
}

proc dont_use_master {name} {
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

# Swaps on the worst path
set swapped {}
while {[sta::worst_slack -max] < $target && [llength $swapped] < $::env(ECO_VT_MAX_SWAPS)} {
  sta::redirect_string_begin
  report_checks -path_delay max -sort_by_slack -group_path_count 1 -format full -fields {} -digits 2 -no_line_splits
  set report [sta::redirect_string_end]
  set best ""
  set best_delay -1
  foreach line [split [lindex [split [string map {"data arrival time" "\x01"} $report] "\x01"] 0] "\n"] {
    if {![regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)\s*$} $line -> delay time name cell]} { continue }
    set pin [sta::find_pin $name]
    if {$pin in {"" NULL} || [get_property $pin direction] ne "output"} { continue }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net ne "NULL" && [$net getSigType] ne "CLOCK" && [slvt_twin $inst] ne "" && $delay > $best_delay} {
      set best $inst
      set best_delay $delay
    }
  }
  if {$best eq ""} {
    utl::warn FLW 971 "setup touch-up: the worst path ([slack max] ps) has no cell left to swap"
    break
  }
  set from [[$best getMaster] getName]
  $best swapMaster [slvt_twin $best]
  lappend swapped [join [list [$best getName] $from [[$best getMaster] getName]] "\t"]
  utl::info FLW 972 "setup touch-up: [$best getName] $from -> [[$best getMaster] getName]\
    ([format %.1f $best_delay] ps on the worst path), setup now [slack max] ps"
}
utl::info FLW 973 "func at $::env(CORNERS) after the touch-up: setup [slack max] ps, hold [slack min] ps,\
  [llength $swapped] cells swapped to SLVT"

# Slew touch-up
# The ECO's route also moves wires that its repair sessions did not touch,
# so a pin can come out over the ECO_SLEW_LIMIT that the final check counts
# against: on r11 the output port tap_data[108] read 305.6 ps at SS after
# the route (222.9 ps before it), with its BUFx2 unchanged. While a pin is
# over the limit, the driver of its net takes its SLVT twin, which has the
# same footprint, so no net is routed again.
source flow/lib/slew.tcl
set_max_transition $::env(ECO_SLEW_LIMIT) [current_design]
set slew_swaps 0
while {$slew_swaps < $::env(ECO_VT_MAX_SWAPS)} {
  set progress 0
  foreach net [slew_violating_nets] {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || [$net getSigType] eq "CLOCK" || [slvt_twin $driver] eq ""} {
      utl::warn FLW 976 "slew touch-up: [$net getName] is over the slew limit, and its driver has no SLVT twin to take"
      continue
    }
    set from [[$driver getMaster] getName]
    $driver swapMaster [slvt_twin $driver]
    lappend swapped [join [list [$driver getName] $from [[$driver getMaster] getName]] "\t"]
    incr progress
    incr slew_swaps
    utl::info FLW 977 "slew touch-up: [$driver getName] $from -> [[$driver getMaster] getName], driving [$net getName]"
  }
  if {!$progress} break
}
utl::info FLW 978 "func at $::env(CORNERS) after the slew touch-up: [slew_violating_pins] pins over\
  $::env(ECO_SLEW_LIMIT) ps, worst slew [worst_slew_ps] ps, setup [slack max] ps, hold [slack min] ps,\
  $slew_swaps drivers swapped to SLVT"

set file [open $::env(ECO_VT_SWAPS) w]
foreach line $swapped { puts $file $line }
close $file
