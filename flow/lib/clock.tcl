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

# Each detached macro clock pin goes onto the nearest leaf net of the
# register tree below the given roots, so that the macro is clocked with its
# neighbouring flops
proc attach_macro_clocks {detached roots} {
  set leaves {}
  foreach root $roots { lappend leaves {*}[clock_leaf_nets $root] }
  if {![llength $leaves]} {
    utl::error FLW 961 "No leaf nets found below the clock roots."
  }
  foreach entry $detached {
    lassign $entry iterm original
    lassign [$iterm getAvgXY] found x y
    set best {}
    set best_distance {}
    foreach net $leaves {
      set location [net_driver_location $net]
      if {![llength $location]} { continue }
      lassign $location driver_x driver_y
      set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    $iterm connect $best
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    utl::info FLW 962 "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$best getName], driver [format %.1f [expr {double($best_distance) / $dbu}]] um away."
  }
}
