# Buffer tree for a high-fanout signal net, built by location

# A new cell or net takes a name that no instance and no net has, so that
# netlist readers, which keep both in one namespace, cannot confuse them
proc claim_name {name} {
  set block [ord::get_db_block]
  if {[$block findInst $name] ne "NULL" || [$block findNet $name] ne "NULL"} {
    utl::error FLW 964 "Name $name is taken already: the tree would not be unique."
  }
  return $name
}

# A buffer u_PREFIX_N at x, y (dbu) driving a new net PREFIX_N_net
proc tree_buffer {master prefix x y} {
  global tree_buffer_count
  set block [ord::get_db_block]
  if {![info exists tree_buffer_count($prefix)]} { set tree_buffer_count($prefix) 0 }
  set index [incr tree_buffer_count($prefix)]
  set inst [odb::dbInst_create $block $master [claim_name u_${prefix}_$index]]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block [claim_name ${prefix}_${index}_net]]
  [$inst findITerm Y] connect $net
  return $inst
}

# A node is {iterm x y}: an input pin that the level above must drive, at
# its cell's location in dbu
proc pin_node {iterm} {
  lassign [[$iterm getInst] getLocation] x y
  return [list $iterm $x $y]
}

# Groups of at most size nodes, halving the longer side of a group
proc split_nodes {nodes size} {
  if {[llength $nodes] <= $size} { return [list $nodes] }
  set xs [lmap node $nodes { lindex $node 1 }]
  set ys [lmap node $nodes { lindex $node 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $nodes]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_nodes [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [split_nodes [lrange $sorted $half end] $size]]
}

# Drives a node from a net whose driver stands at from_x, from_y. A node
# further away than reach (dbu) gets repeaters along an L-shaped route,
# which bends where it stays inside the outline.
proc drive_node {net from_x from_y node reach master prefix} {
  lassign $node iterm x y
  set distance [expr {abs($x - $from_x) + abs($y - $from_y)}]
  set hops [expr {int(ceil(double($distance) / $reach)) - 1}]
  if {$hops > 0} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set bend [list $x $from_y]
    if {![inside_l $::env(OUTLINE_WIDTH) $::env(OUTLINE_HEIGHT) [expr {double($x) / $dbu}] [expr {double($from_y) / $dbu}]]} {
      set bend [list $from_x $y]
    }
    lassign $bend bend_x bend_y
    set first [expr {abs($bend_x - $from_x) + abs($bend_y - $from_y)}]
    for {set hop 1} {$hop <= $hops} {incr hop} {
      set along [expr {double($distance) * $hop / ($hops + 1)}]
      if {$along <= $first} {
        set fraction [expr {$first > 0 ? $along / $first : 0}]
        set hop_x [expr {$from_x + ($bend_x - $from_x) * $fraction}]
        set hop_y [expr {$from_y + ($bend_y - $from_y) * $fraction}]
      } else {
        set rest [expr {$distance - $first}]
        set fraction [expr {($along - $first) / $rest}]
        set hop_x [expr {$bend_x + ($x - $bend_x) * $fraction}]
        set hop_y [expr {$bend_y + ($y - $bend_y) * $fraction}]
      }
      set repeater [tree_buffer $master $prefix $hop_x $hop_y]
      [$repeater findITerm A] connect $net
      set net [[$repeater findITerm Y] getNet]
    }
  }
  $iterm connect $net
}

# One level of the tree: the nodes are grouped by tile of the given pitch
# (um), at most fanout a group, and each group gets a buffer at its centroid.
# Above the leaves a lone node is passed up as it is. Returns the new nodes.
proc tree_level {nodes master pitch fanout reach prefix leaf} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set tile [expr {$pitch * $dbu}]
  set tiles [dict create]
  foreach node $nodes {
    lassign $node iterm x y
    dict lappend tiles [list [expr {int($x / $tile)}] [expr {int($y / $tile)}]] $node
  }
  set parents {}
  dict for {key members} $tiles {
    foreach group [split_nodes $members $fanout] {
      if {!$leaf && [llength $group] == 1} {
        lappend parents [lindex $group 0]
        continue
      }
      set x [expr {double([tcl::mathop::+ {*}[lmap node $group { lindex $node 1 }]]) / [llength $group]}]
      set y [expr {double([tcl::mathop::+ {*}[lmap node $group { lindex $node 2 }]]) / [llength $group]}]
      set buffer [tree_buffer $master $prefix $x $y]
      set net [[$buffer findITerm Y] getNet]
      foreach node $group {
        drive_node $net $x $y $node $reach $master ${prefix}_repeater
      }
      lappend parents [list [$buffer findITerm A] $x $y]
    }
  }
  return $parents
}

# Input pins on a net and, through buffers, on the nets below it. Returns
# {loads buffers}: the pins that are not buffer inputs, and the buffers
# passed on the way.
proc loads_through_buffers {net} {
  set loads {}
  set buffers {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} || [[$iterm getMTerm] getIoType] ne "INPUT"} { continue }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend buffers $inst
        lappend pending [[$inst findITerm Y] getNet]
      } else {
        lappend loads $iterm
      }
    }
  }
  return [list $loads $buffers]
}
