# Metal-only ECO: METAL_ECO_PATCH on the base database METAL_ECO_BASE
#
# The patch has one command a line; '#' starts a comment.
#   net NAME              creates a net
#   disconnect INST PIN   takes a pin off its net
#   connect INST PIN NET  puts a free pin on a net, new or existing
# INST is a cell of the base database (a spare, a revision tie, a logic
# cell), named as in the netlist, without escapes. A pin that is on a net
# must be disconnected before it is connected again. Any other command,
# an instance that the base lacks, or a supply pin or net stops the stage
# before anything changes: the patch creates no cell and moves none.
source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(METAL_ECO_BASE)
source flow/lib/metal_eco.tcl
set block [ord::get_db_block]
set route $::env(METAL_ECO_ROUTE)
if {$route ni {splice incremental}} {
  utl::error FLW 1110 "Metal ECO: METAL_ECO_ROUTE is '$route', not splice or incremental"
}
set cells_before [llength [$block getInsts]]

# Patch lines
set commands {}
set stream [open $::env(METAL_ECO_PATCH)]
set number 0
while {[gets $stream line] >= 0} {
  incr number
  set words [regexp -all -inline {\S+} [regsub {#.*} $line ""]]
  if {[llength $words]} { lappend commands $number $words }
}
close $stream

proc refuse {number message} {
  utl::error FLW 1111 "Metal ECO: patch line $number: $message"
}

proc patch_pin {number inst_name pin_name} {
  set inst [find_plain Inst $inst_name]
  if {$inst eq "NULL"} {
    refuse $number "the base database has no instance $inst_name, and a metal-only ECO creates none"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} { refuse $number "$inst_name ([[$inst getMaster] getName]) has no pin $pin_name" }
  if {[$iterm getSigType] in {POWER GROUND}} { refuse $number "$inst_name $pin_name is a supply pin" }
  return $iterm
}

# Each line is checked against the pins as the lines before it leave them,
# before anything changes
set arity {net 2 disconnect 3 connect 4}
set pin_nets [dict create]
set new_nets [dict create]
foreach {number words} $commands {
  set command [lindex $words 0]
  if {![dict exists $arity $command]} {
    if {[regexp -nocase {^(inst|cell|add|create|insert|place|move|buffer|clone|swap|resize|size|replace|remove|delete)} $command]} {
      refuse $number "'$command' would change the cells; a metal-only ECO creates, removes, moves and resizes none"
    }
    refuse $number "'$command' is not a patch command (net, disconnect, connect)"
  }
  if {[llength $words] != [dict get $arity $command]} {
    refuse $number "'$command' takes [expr {[dict get $arity $command] - 1}] names"
  }
  switch $command {
    net {
      set name [lindex $words 1]
      if {[find_plain Net $name] ne "NULL" || [dict exists $new_nets $name]} { refuse $number "net $name exists" }
      if {[find_plain Inst $name] ne "NULL"} { refuse $number "net $name would share an instance's name" }
      dict set new_nets $name 1
    }
    disconnect - connect {
      set iterm [patch_pin $number [lindex $words 1] [lindex $words 2]]
      if {![dict exists $pin_nets $iterm]} {
        set net [$iterm getNet]
        dict set pin_nets $iterm [expr {$net eq "NULL" ? "" : [$net getName]}]
      }
      set on [dict get $pin_nets $iterm]
      if {$command eq "disconnect"} {
        if {$on eq ""} { refuse $number "[lrange $words 1 2] is on no net" }
        dict set pin_nets $iterm ""
        continue
      }
      set name [lindex $words 3]
      if {$on ne ""} { refuse $number "[lrange $words 1 2] is on $on; disconnect it first" }
      if {![dict exists $new_nets $name]} {
        set net [find_plain Net $name]
        if {$net eq "NULL"} { refuse $number "no net $name; declare it with 'net $name'" }
        if {[$net getSigType] in {POWER GROUND}} { refuse $number "$name is a supply net" }
        set name [$net getName]
      }
      dict set pin_nets $iterm $name
    }
  }
}

# Patch
# dont_touch stops odb from reconnecting a pin, and the spares, their tie
# nets and the revision ties carry it: it is taken off for the change and
# put back after it.
if {$route eq "incremental"} {
  source_env_var_if_exists FASTROUTE_TCL
  source_step_tcl PRE GLOBAL_ROUTE
  global_route -start_incremental
}
set touched [dict create]
set connected {}
set kept {}
foreach {number words} $commands {
  set rest [lassign $words command]
  if {$command eq "net"} {
    set net [odb::dbNet_create $block [lindex $rest 0]]
    dict set touched [$net getName] $net
    continue
  }
  set iterm [patch_pin $number {*}[lrange $rest 0 1]]
  set inst [$iterm getInst]
  set net [expr {$command eq "disconnect" ? [$iterm getNet] : [find_plain Net [lindex $rest 2]]}]
  foreach object [list $inst $net] {
    if {[$object isDoNotTouch]} {
      lappend kept $object
      $object setDoNotTouch 0
    }
  }
  if {$command eq "disconnect"} {
    $iterm disconnect
  } else {
    $iterm connect $net
    lappend connected [list [$inst getName] [[$iterm getMTerm] getName]]
  }
  dict set touched [$net getName] $net
}
foreach object $kept { $object setDoNotTouch 1 }

# Touched nets
# A net left without pins is removed. One with pins has one driver, an
# output pin or an input port.
set routed {}
dict for {name net} $touched {
  set pins [concat [$net getITerms] [$net getBTerms]]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  if {[llength $pins] == 0} {
    utl::info FLW 1112 "Metal ECO: net $name has no pins left and is removed"
    odb::dbNet_destroy $net
    continue
  }
  set drivers 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] in {OUTPUT INOUT}} { incr drivers }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] in {INPUT INOUT}} { incr drivers }
  }
  if {$drivers != 1 && [llength $pins] > 1} {
    utl::error FLW 1113 "Metal ECO: net $name has $drivers drivers after the patch"
  }
  if {[llength $pins] > 1} { lappend routed $net }
  utl::info FLW 1114 "Metal ECO: net $name, [llength $pins] pins"
}
if {[llength [$block getInsts]] != $cells_before} {
  utl::error FLW 1115 "Metal ECO: the patch changed the number of cells"
}
utl::info FLW 1116 "Metal ECO: [expr {[llength $commands] / 2}] patch lines, [dict size $touched] nets touched,\
  [llength $routed] to route ($route)"

set stream [open $::env(RESULTS_DIR)/metal_eco_touched.txt w]
puts $stream [join [dict keys $touched] \n]
close $stream
set stream [open $::env(RESULTS_DIR)/metal_eco_nets.txt w]
foreach net $routed { puts $stream [$net getName] }
close $stream
set stream [open $::env(RESULTS_DIR)/metal_eco_pins.txt w]
foreach pin $connected { puts $stream $pin }
close $stream

if {$route eq "splice"} {
  write_db $::env(RESULTS_DIR)/5_metal_patched.odb
  write_def $::env(RESULTS_DIR)/5_metal_patched.def
  exit
}

# Incremental route
# The router passes over the whole die and may move wires of other nets;
# the stage's layer table shows what it changed.
global_route -end_incremental
detailed_route {*}[detailed_route_arguments $::env(REPORTS_DIR)/5_metal_drc.rpt]
set violations [route_violations $::env(REPORTS_DIR)/5_metal_drc.rpt]
if {$violations > 0} { utl::error FLW 1117 "Metal ECO: $violations routing violations" }
write_db $::env(RESULTS_DIR)/6_1_fill.odb
