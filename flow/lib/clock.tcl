# Clock tree helpers

# Macro clock pins, taken off their nets before the tree is built, so that
# the tree builder does not give the macros a branch of their own
proc detach_macro_clocks {} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} { continue }
      set port [get_lib_pins -quiet "*/[[$inst getMaster] getName]/[[$iterm getMTerm] getName]"]
      if {[llength $port] && [get_property [lindex $port 0] is_clock]} {
        lappend detached [list $iterm $net]
        $iterm disconnect
      }
    }
  }
  utl::info FLW 960 "Detached [llength $detached] macro clock pins."
  return $detached
}

# Leaf nets of the buffered tree below a clock net: nets that drive
# something other than a clock buffer
proc clock_leaf_nets {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set leaf 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} { continue }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        foreach out [$inst getITerms] {
          if {[[$out getMTerm] getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} { lappend pending [$out getNet] }
        }
      } else {
        set leaf 1
      }
    }
    if {$leaf} { lappend leaves $net }
  }
  return $leaves
}

proc net_driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return [[$iterm getInst] getLocation]
    }
  }
  return {}
}

proc pin_arrival {iterm} {
  return [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
}

proc mean {values} {
  return [expr {double([tcl::mathop::+ {*}$values]) / [llength $values]}]
}

# Each detached macro clock pin gets a leaf buffer of its own in the subtree
# of the group whose registers lie nearest, as every scan flop is clocked by
# its placement group. The buffer hangs on a net one level above the register
# leaves, chosen for its leaves' mean arrival near the group's mean and for a
# short distance to the pin, and sits halfway between that net's driver and
# the pin. Its size is then chosen for the arrival at the pin nearest the
# group's mean. Needs propagated clocks and parasitics. The pins stay off the
# register leaves, since a macro clock pin is 25 fF, as much as fifty
# register clock pins.
proc attach_macro_clock_leaves {detached roots sizes max_slew} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set leaf_master [[ord::get_db] findMaster [lindex $sizes end]]

  # Leaf parents of every group and each group's mean register arrival
  set parents {}
  set targets [dict create]
  foreach root $roots {
    set register_times {}
    foreach leaf [clock_leaf_nets $root] {
      set times {}
      foreach load [$leaf getITerms] {
        if {[[$load getMTerm] getIoType] ne "INPUT" || [string match BUF* [[[$load getInst] getMaster] getName]]} { continue }
        set time [pin_arrival $load]
        if {[string is double -strict $time] && abs($time) < 1e6} { lappend times $time }
      }
      if {![llength $times]} { continue }
      lappend register_times {*}$times
      set leaf_driver {}
      foreach pin [$leaf getITerms] {
        if {[[$pin getMTerm] getIoType] eq "OUTPUT"} { set leaf_driver [$pin getInst] }
      }
      if {$leaf_driver eq "" || $leaf eq $root} { continue }
      set parent [[$leaf_driver findITerm A] getNet]
      lappend parents [list [$root getName] [$parent getName] [mean $times] {*}[$leaf_driver getLocation]]
    }
    if {![llength $register_times]} {
      utl::error FLW 965 "No register leaves below [$root getName]."
    }
    dict set targets [$root getName] [mean $register_times]
  }

  set attached {}
  foreach entry $detached {
    lassign $entry iterm original
    set macro [$iterm getInst]

    # Leaf parent: near the pin first, then near its group's mean
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best {}
    foreach candidate $parents {
      lassign $candidate root_name name time x y
      set error [expr {abs($time - [dict get $targets $root_name])}]
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      set cost [expr {max($error, 10.0) + 0.5 * $distance / $dbu}]
      if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $root_name $name $error $distance $x $y] }
    }
    lassign $best cost root_name parent_name error distance driver_x driver_y
    set target [dict get $targets $root_name]

    # Buffer halfway between the parent's driver and the pin
    set buffer [tree_buffer $leaf_master clock_macro [expr {($driver_x + $pin_x) / 2}] [expr {($driver_y + $pin_y) / 2}]]
    set net [[$buffer findITerm Y] getNet]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [$block findNet $parent_name]
    $iterm connect $net
    lappend attached [list $iterm $buffer $target]
    utl::info FLW 962 [format "%s/%s on %s from %s (below %s), its leaves %.1f ps from the group mean, %.1f um away." \
      [plain_name $macro] [[$iterm getMTerm] getName] [$buffer getName] $parent_name $root_name $error [expr {double($distance) / $dbu}]]
  }
  estimate_parasitics -placement

  # Buffer size for the arrival nearest the group's mean
  foreach entry $attached {
    lassign $entry iterm buffer target
    set best {}
    foreach size $sizes {
      $buffer swapMaster [[ord::get_db] findMaster $size]
      set offset [expr {[pin_arrival $iterm] - $target}]
      set slew [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max]
      if {$slew > $max_slew && $size ne [lindex $sizes end]} { continue }
      if {$best eq "" || abs($offset) < abs([lindex $best 1])} { set best [list $size $offset] }
    }
    lassign $best size offset
    $buffer swapMaster [[ord::get_db] findMaster $size]
    utl::info FLW 966 [format "%s/%s: %s, %+.1f ps from the group mean of %.1f ps." \
      [plain_name [$iterm getInst]] [[$iterm getMTerm] getName] $size $offset $target]
  }
}
