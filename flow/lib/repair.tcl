# Hold repair around the adder cells

# ASAP7's FAx1 and HAxp5 time their SN output from their CON output, so the
# resizer counts SN as a load of the CON net, and a hold buffer on that net
# stops with ODB-1200 (InsertBufferBeforeLoads). Hold repair is kept off the
# CON nets; setup repair and sizing still work on them.
proc adder_carry_nets {} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match FAx1* $master] && ![string match HAxp5* $master]} { continue }
    set net [[$inst findITerm CON] getNet]
    if {$net ne "NULL"} { lappend nets $net }
  }
  return $nets
}

proc repair_hold_around_adders {args} {
  set carry_nets [adder_carry_nets]
  foreach net $carry_nets { $net setDoNotTouch 1 }
  set failed [catch {uplevel 1 $args} message options]
  foreach net $carry_nets { $net setDoNotTouch 0 }
  return -options $options $message
}
