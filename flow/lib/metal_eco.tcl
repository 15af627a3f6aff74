# Metal-only ECO: wires as records, their replay, and layout comparison

# Decoder opcodes (odb::dbWireDecoder)
array set ::wire_opcode {
  0 path 1 junction 2 short 3 virtual 4 point 5 point_ext 6 via 7 tech_via
  8 rect 9 iterm 10 bterm 11 rule 12 end
}
set ::wire_decoder [odb::dbWireDecoder]
set ::wire_encoder [odb::dbWireEncoder]

# Instance or net by the name that the netlist prints, without escapes
proc find_plain {kind name} {
  set block [ord::get_db_block]
  set found [$block find$kind $name]
  if {$found ne "NULL"} { return $found }
  if {![info exists ::plain_names($kind)]} {
    set names [dict create]
    foreach object [$block get${kind}s] {
      dict set names [string map {\\ ""} [$object getName]] $object
    }
    set ::plain_names($kind) $names
  }
  if {[dict exists $::plain_names($kind) $name]} { return [dict get $::plain_names($kind) $name] }
  return NULL
}

# The wire of a net as a list of records, one for each decoder step, with
# layers, vias, rules and pins by name so that another database can replay
# them
proc wire_records {wire} {
  set records {}
  set decoder $::wire_decoder
  $decoder begin $wire
  while 1 {
    set opcode $::wire_opcode([$decoder next])
    switch $opcode {
      path - junction {
        set start [expr {$opcode eq "path" ? "" : [$decoder getJunctionValue]}]
        set rule ""
        if {[$decoder peek] == 11} {
          $decoder next
          set rule [[[$decoder getRule] getNonDefaultRule] getName]
        }
        lappend records [list $opcode $start [[$decoder getLayer] getName] [$decoder getWireType] $rule]
      }
      point { lappend records [list point {*}[$decoder getPoint] [$decoder getJunctionId]] }
      point_ext { lappend records [list point_ext {*}[$decoder getPoint_ext] [$decoder getJunctionId]] }
      tech_via { lappend records [list tech_via [[$decoder getTechVia] getName] [$decoder getJunctionId]] }
      via { lappend records [list via [[$decoder getVia] getName] [$decoder getJunctionId]] }
      rect {
        # getRect has no Tcl binding: the four deltas follow the opcode in
        # the wire's data
        set id [$decoder getJunctionId]
        lappend records [list rect {*}[lmap offset {0 1 2 3} { $wire getData [expr {$id + $offset}] }] $id]
      }
      iterm {
        set iterm [$decoder getITerm]
        lappend records [list iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      }
      bterm { lappend records [list bterm [[$decoder getBTerm] getName]] }
      end { break }
      default {
        utl::error FLW 1101 "Metal ECO: wire of [[$wire getNet] getName] has a $opcode step, which cannot be copied"
      }
    }
  }
  return $records
}

# A new wire on net from records of wire_records
proc replay_wire {net records} {
  set block [$net getBlock]
  set tech [[$block getDataBase] getTech]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  set wire [odb::dbWire_create $net]
  set encoder $::wire_encoder
  $encoder begin $wire
  set ids [dict create]
  set branch {}
  foreach record $records {
    set rest [lassign $record opcode]
    switch $opcode {
      path - junction {
        lassign $rest start layer_name type rule_name
        set layer [$tech findLayer $layer_name]
        set rule [expr {$rule_name eq "" ? "" : [[$block findNonDefaultRule $rule_name] getLayerRule $layer]}]
        if {$opcode eq "path"} {
          $encoder newPath $layer $type {*}$rule
        } else {
          set branch [list [dict get $ids $start] $type $rule]
        }
      }
      point - point_ext {
        set id [lindex $rest end]
        if {$branch ne ""} {
          # A branch starts at a point of the wire, which the encoder
          # repeats itself
          lassign $branch from type rule
          if {$opcode eq "point_ext"} {
            $encoder newPathExt $from [lindex $rest 2] $type {*}$rule
          } else {
            $encoder newPath $from $type {*}$rule
          }
          dict set ids $id $from
          set branch {}
        } else {
          dict set ids $id [$encoder addPoint {*}[lrange $rest 0 end-1]]
        }
      }
      tech_via { dict set ids [lindex $rest 1] [$encoder addTechVia [$tech findVia [lindex $rest 0]]] }
      via {
        set via [$block findVia [lindex $rest 0]]
        if {$via eq "NULL"} { utl::error FLW 1102 "Metal ECO: no via [lindex $rest 0] in the database" }
        dict set ids [lindex $rest 1] [$encoder addVia $via]
      }
      rect { dict set ids [lindex $rest 4] [$encoder addRect {*}[lrange $rest 0 3]] }
      iterm { $encoder addITerm [[$block findInst [lindex $rest 0]] findITerm [lindex $rest 1]] }
      bterm { $encoder addBTerm [$block findBTerm [lindex $rest 0]] }
    }
  }
  $encoder end
  return $wire
}

# Layer of each via: the cut layer, which the table lists beside the metals
proc via_layer {via} {
  if {![info exists ::via_layers($via)]} {
    set ::via_layers($via) "?"
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "CUT"} { set ::via_layers($via) [$layer getName] }
    }
  }
  return $::via_layers($via)
}

# Shapes of a wire as keys "LAYER kind coordinates": a segment by its ends,
# a via by its place, a patch by its box. Two wires with the same keys have
# the same shapes.
proc wire_shape_keys {wire} {
  set keys {}
  set decoder $::wire_decoder
  $decoder begin $wire
  set last {}
  while 1 {
    set opcode $::wire_opcode([$decoder next])
    switch $opcode {
      path - junction { set last {} }
      point - point_ext {
        if {$opcode eq "point"} {
          set point [$decoder getPoint]
          set end [join $point ,]
        } else {
          set point [lrange [$decoder getPoint_ext] 0 1]
          set end [join [$decoder getPoint_ext] ,]
        }
        if {$last ne ""} {
          lappend keys "[[$decoder getLayer] getName] segment [lsort [list $last_end $end]]"
        }
        set last $point
        set last_end $end
      }
      tech_via - via {
        set via [expr {$opcode eq "via" ? [$decoder getVia] : [$decoder getTechVia]}]
        lappend keys "[via_layer $via] via [$via getName] $last"
      }
      rect {
        set id [$decoder getJunctionId]
        lassign [lmap offset {0 1 2 3} { $wire getData [expr {$id + $offset}] }] x0 y0 x1 y1
        lassign $last x y
        lappend keys "[[$decoder getLayer] getName] rect [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]"
      }
      end { break }
    }
  }
  return [lsort $keys]
}

# Cells of a block: name to master, place and orientation
proc cell_places {block} {
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}

# The route stage's arguments to detailed_route (the flow's detail_route.tcl)
proc detailed_route_arguments {report} {
  set arguments [list -output_drc $report -verbose 1]
  append_env_var arguments dbProcessNode -db_process_node 1
  append_env_var arguments OR_SEED -or_seed 1
  append_env_var arguments OR_K -or_k 1
  append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  append_env_var arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  return $arguments
}

# Violations that the router left, from its report
proc route_violations {report} {
  set stream [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $stream]]
  close $stream
  return $count
}

# A wire's points, widened by a micron, bound its shapes; this pass over
# the points alone costs a fraction of one over the shapes
proc wire_extent {wire} {
  set decoder $::wire_decoder
  $decoder begin $wire
  set xs {}
  set ys {}
  while 1 {
    switch $::wire_opcode([$decoder next]) {
      point - point_ext {
        lassign [$decoder getPoint] x y
        lappend xs $x
        lappend ys $y
      }
      end { break }
    }
  }
  set reach [[$wire getBlock] getDbUnitsPerMicron]
  list [expr {[tcl::mathfunc::min {*}$xs] - $reach}] [expr {[tcl::mathfunc::min {*}$ys] - $reach}] \
    [expr {[tcl::mathfunc::max {*}$xs] + $reach}] [expr {[tcl::mathfunc::max {*}$ys] + $reach}]
}
