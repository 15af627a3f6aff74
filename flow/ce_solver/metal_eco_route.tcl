# Metal-only ECO: the patched nets routed alone, every other wire held
#
# A scratch session from the patched DEF, since the closing notes (section
# ECOs) saw the router crash on such a session read from the .odb. Every
# net but those of metal_eco_nets.txt becomes special, with its wires as
# special wires, so that the router routes the patched nets around them
# and moves none of them.
source $::env(SCRIPTS_DIR)/load.tcl
source flow/lib/metal_eco.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
if {[env_var_exists_and_non_empty ADDITIONAL_LEFS]} {
  foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
}
read_def $::env(RESULTS_DIR)/5_metal_patched.def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set start [clock milliseconds]

proc read_lines {path} {
  if {![file exists $path]} { return {} }
  set stream [open $path]
  set lines [split [string trim [read $stream]] \n]
  close $stream
  return [lsearch -all -inline -not -exact $lines ""]
}

proc overlap {box other} {
  lassign $box x0 y0 x1 y1
  lassign $other u0 v0 u1 v1
  expr {$x0 <= $u1 && $x1 >= $u0 && $y0 <= $v1 && $y1 >= $v0}
}

# Shapes of a wire: the arguments of dbSBox_create, the box and the routing
# level of the top layer. The path iterator leaves out patches (RECT
# steps), which come from the decoder.
proc wire_shapes {wire} {
  global path shape paths
  set shapes {}
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set box [$shape cget -shape]
      set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getVia] }
        set point [$shape cget -point]
        lappend shapes [list [list $via [$point getX] [$point getY]] $corners [[$via getTopLayer] getRoutingLevel]]
      } else {
        set layer [$box getTechLayer]
        lappend shapes [list [list $layer {*}$corners] $corners [$layer getRoutingLevel]]
      }
    }
  }
  set decoder $::wire_decoder
  $decoder begin $wire
  while 1 {
    switch $::wire_opcode([$decoder next]) {
      point - point_ext { lassign [$decoder getPoint] x y }
      rect {
        set id [$decoder getJunctionId]
        lassign [lmap offset {0 1 2 3} { $wire getData [expr {$id + $offset}] }] x0 y0 x1 y1
        set layer [$decoder getLayer]
        set corners [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
        lappend shapes [list [list $layer {*}$corners] $corners [$layer getRoutingLevel]]
      }
      end { break }
    }
  }
  return $shapes
}
set path [odb::dbWirePath]
set shape [odb::dbWirePathShape]
set paths [odb::dbWirePathItr]

set routed [dict create]
foreach name [read_lines $::env(RESULTS_DIR)/metal_eco_nets.txt] {
  dict set routed $name [$block findNet $name]
}

# Nets released from the hold
# A spare's pins were free in the base, so its neighbours' wires may cross
# them where the router needs access. Held nets with a shape up to M3
# within METAL_ECO_PIN_MARGIN um of a newly connected pin are routed again
# with the patched nets, clock nets excepted, and so are those named in
# metal_eco_released.txt by METAL_ECO_RELEASE or by a failed attempt.
# A name may come with or without the database's escapes of brackets, as
# make passes it without them.
proc plain_name {name} { string map {\\ {}} $name }
set released [dict create]
set asked [dict create]
foreach name [read_lines $::env(RESULTS_DIR)/metal_eco_released.txt] {
  dict set asked [plain_name $name] 1
}
set margin [expr {round($::env(METAL_ECO_PIN_MARGIN) * $dbu)}]
set zones {}
foreach pin [read_lines $::env(RESULTS_DIR)/metal_eco_pins.txt] {
  set box [[[$block findInst [lindex $pin 0]] findITerm [lindex $pin 1]] getBBox]
  lappend zones [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}

set top_level [[[$block getTech] findLayer $::env(METAL_ECO_TOP_LAYER)] getRoutingLevel]
set found [dict create]
set extents [dict create]
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $asked [plain_name $name]] && [$net getWire] ne "NULL"} { dict set found [plain_name $name] 1 }
  if {[$net isSpecial] || [dict exists $routed $name] || [$net getWire] eq "NULL"} { continue }
  set wire [$net getWire]
  set extent [wire_extent $wire]
  dict set extents $net $extent
  set near 0
  if {[$net getSigType] ne "CLOCK" && 1 in [lmap zone $zones { overlap $zone $extent }]} {
    foreach item [wire_shapes $wire] {
      lassign $item arguments corners level
      if {$level > 3} { continue }
      foreach zone $zones {
        if {[overlap $zone $corners]} { set near 1 }
      }
    }
  }
  if {$near || [dict exists $asked [plain_name $name]]} {
    # Routed again at or below the top layer, a wire above it would move
    # masks that the change must leave as they are
    foreach item [wire_shapes $wire] {
      if {[lindex $item 2] > $top_level} {
        utl::error FLW 1133 "Metal ECO: held net $name has wires above $::env(METAL_ECO_TOP_LAYER); routing it again would change them"
      }
    }
    dict set released $name 1
    dict set routed $name $net
    dict unset extents $net
    odb::dbWire_destroy $wire
  }
}
foreach name [dict keys $asked] {
  if {![dict exists $found $name]} {
    utl::error FLW 1134 "Metal ECO: net $name, named to be routed again, has no wire in the database"
  }
}
set stream [open $::env(RESULTS_DIR)/metal_eco_released.txt w]
puts $stream [join [dict keys $released] \n]
close $stream

# Scratch area
# The router's pin access covers every cell, so the scratch keeps only what
# lies within METAL_ECO_CROP_MARGIN um of a routed pin: held shapes, cells,
# ports and supply shapes wholly outside that area go.
set crop [expr {round($::env(METAL_ECO_CROP_MARGIN) * $dbu)}]
set die [$block getDieArea]
lassign [list [$die xMax] [$die yMax] [$die xMin] [$die yMin]] x0 y0 x1 y1
dict for {name net} $routed {
  foreach pin [concat [$net getITerms] [$net getBTerms]] {
    set box [$pin getBBox]
    set x0 [expr {min($x0, [$box xMin] - $crop)}]
    set y0 [expr {min($y0, [$box yMin] - $crop)}]
    set x1 [expr {max($x1, [$box xMax] + $crop)}]
    set y1 [expr {max($y1, [$box yMax] + $crop)}]
  }
}
set area [list $x0 $y0 $x1 $y1]

proc corners {box} {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Held nets
set boxes 0
set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $routed [$net getName]]} { continue }
  $net setSpecial
  incr held
  if {![dict exists $extents $net]} { continue }
  set wire [$net getWire]
  if {[overlap $area [dict get $extents $net]]} {
    set swire NULL
    foreach item [wire_shapes $wire] {
      lassign $item arguments corners
      if {![overlap $area $corners]} { continue }
      if {$swire eq "NULL"} { set swire [odb::dbSWire_create $net ROUTED] }
      odb::dbSBox_create $swire {*}$arguments NONE
      incr boxes
    }
  }
  odb::dbWire_destroy $wire
}
set cells_removed 0
foreach inst [$block getInsts] {
  if {![overlap $area [corners [$inst getBBox]]]} {
    odb::dbInst_destroy $inst
    incr cells_removed
  }
}
set ports_removed 0
foreach bterm [$block getBTerms] {
  if {![overlap $area [corners [$bterm getBBox]]]} {
    odb::dbBTerm_destroy $bterm
    incr ports_removed
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} { continue }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![overlap $area [corners $box]]} { odb::dbSBox_destroy $box }
    }
  }
}
# Keep-outs
# The router skips corner spacing against the held wires, which are special
# here (metal_eco_splice.tcl). Where the splice's check found a spliced
# wire's corner too near a held one, an earlier attempt wrote the spot,
# grown by METAL_ECO_KEEPOUT_GROW um, as a blockage on its layer, which the
# router keeps its spacing from.
set keepouts 0
set keepout_lines [read_lines $::env(RESULTS_DIR)/metal_eco_keepouts.txt]
foreach line $keepout_lines {
  lassign $line name kx0 ky0 kx1 ky1
  set layer [[$block getTech] findLayer $name]
  if {$layer eq "NULL"} { utl::error FLW 1136 "Metal ECO: keep-out on an unknown layer: $line" }
  odb::dbObstruction_create $block $layer $kx0 $ky0 $kx1 $ky1
  incr keepouts
}
utl::info FLW 1137 "Metal ECO: $keepouts keep-outs from earlier attempts"
utl::info FLW 1120 "Metal ECO: $held nets held as special, $boxes of their shapes in the scratch area\
  [join [lmap value $area { format %.1f [expr {double($value) / $dbu}] }]] um;\
  [dict size $released] nets released near the new pins or by an earlier attempt; $cells_removed cells\
  and $ports_removed ports outside removed, in [format %.1f [expr {([clock milliseconds] - $start) / 1000.0}]] s"

# Route
# The patched nets converge in a few passes, and a violation against a held
# wire does not go away in more, so the passes are capped at
# METAL_ECO_ROUTE_ITERATIONS and such a held net is released for the next
# attempt instead.
source_env_var_if_exists FASTROUTE_TCL
source_step_tcl PRE GLOBAL_ROUTE
# Nothing is routed above METAL_ECO_TOP_LAYER, so its masks and those above
# stay as they are. The route stage's hook sets the layers up to M7, so this
# comes after it.
set top_layer $::env(METAL_ECO_TOP_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$top_layer -clock $::env(MIN_CLK_ROUTING_LAYER)-$top_layer
global_route -verbose
source_step_tcl PRE DETAIL_ROUTE
set report $::env(REPORTS_DIR)/5_metal_route_drc.rpt
set ::env(DETAILED_ROUTE_END_ITERATION) $::env(METAL_ECO_ROUTE_ITERATIONS)
detailed_route {*}[detailed_route_arguments $report]
set violations [route_violations $report]
if {$violations > 0} {
  set stream [open $report]
  set blocking {}
  foreach {match name} [regexp -all -inline {net:(\S+)} [read $stream]] {
    if {![dict exists $routed $name] && [$block findNet $name] ne "NULL"} { lappend blocking $name }
  }
  close $stream
  # A keep-out that the router cannot keep, since it lies at a routed pin,
  # goes, and the held nets of its spot are routed again instead
  set dropped 0
  set kept {}
  set stream [open $report]
  set markers [regexp -all -inline {srcs: ([^\n]*obstruction[^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} [read $stream]]
  close $stream
  foreach line $keepout_lines {
    lassign $line name kx0 ky0 kx1 ky1 held
    set hit 0
    foreach {match sources mx0 my0 mx1 my1 layer} $markers {
      set marker [lmap value [list $mx0 $my0 $mx1 $my1] { expr {round($value * $dbu)} }]
      if {$layer eq $name && [overlap [list $kx0 $ky0 $kx1 $ky1] $marker]} { set hit 1 }
    }
    if {$hit} {
      incr dropped
      lappend blocking {*}$held
    } else {
      lappend kept $line
    }
  }
  if {$dropped} {
    set stream [open $::env(RESULTS_DIR)/metal_eco_keepouts.txt w]
    puts $stream [join $kept \n]
    close $stream
  }
  set blocking [lsort -unique $blocking]
  if {[llength $blocking]} {
    set stream [open $::env(RESULTS_DIR)/metal_eco_released.txt a]
    puts $stream [join $blocking \n]
    close $stream
    close [open $::env(RESULTS_DIR)/metal_eco_retry w]
  }
  utl::error FLW 1121 "Metal ECO: $violations routing violations (see $report); $dropped keep-outs dropped;\
    [llength $blocking] held nets in them are released for another attempt: [join [lrange $blocking 0 9] {, }]"
}

# Wires of the routed nets, for the splice
set stream [open $::env(RESULTS_DIR)/metal_eco_wires.txt w]
dict for {name net} $routed {
  set wire [$net getWire]
  if {$wire eq "NULL"} { utl::error FLW 1122 "Metal ECO: net $name was not routed" }
  puts $stream [list $name [wire_records $wire] [wire_shape_keys $wire]]
}
close $stream
utl::info FLW 1123 "Metal ECO: [dict size $routed] nets routed, [dict size $released] of them released from the hold"
