# Buffer tree for a high-fanout signal net, built by location

# The net's loads are split on a grid of the given pitch (um), each tile's
# loads getting one buffer at their centre. Returns the number of buffers.
proc buffer_by_tile {net_name cell pitch name} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set tiles [dict create]
  foreach iterm [[$block findNet $net_name] getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} { continue }
    lassign [[$iterm getInst] getLocation] x y
    set key [list [expr {int($x / ($pitch * $dbu))}] [expr {int($y / ($pitch * $dbu))}]]
    dict lappend tiles $key [list $iterm $x $y]
  }
  set count 0
  dict for {key loads} $tiles {
    if {[llength $loads] < 2} { continue }
    set pins {}
    set sum_x 0
    set sum_y 0
    foreach load $loads {
      lassign $load iterm x y
      lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      incr sum_x $x
      incr sum_y $y
    }
    set location [list [expr {double($sum_x) / [llength $loads] / $dbu}] [expr {double($sum_y) / [llength $loads] / $dbu}]]
    insert_buffer -buffer_cell $cell -net [get_nets $net_name] -load_pins $pins -location $location \
      -buffer_name $name -net_name $name
    incr count
  }
  return $count
}
