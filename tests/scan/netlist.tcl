# Netlist for the shift testbench, with every scan flop renamed after its
# place in the chains. Verilator hashes long instance names, so the
# testbench can only find the flops by short ones.
read_db $::env(SCAN_DB)
set block [ord::get_db_block]

set places [open $::env(SCAN_FLOPS)]
while { [gets $places line] >= 0 } {
  lassign $line chain position name
  set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  if { $inst == "NULL" } {
    set inst [$block findInst $name]
  }
  if { $inst == "NULL" } {
    puts "scan: chain $chain position $position names $name, which the database does not hold"
    exit 1
  }
  $inst rename "scan_flop_${chain}_$position"
}
close $places

# Flops off the chains: the spare flops (spare_*, flow/ce_solver/spares.tcl)
# are compiled into the simulation with their clock tied low and counted
# apart; the testbench only follows the renamed chain flops.
set chained 0
set spare_flops 0
set other_flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} { continue }
  if {[string match scan_flop_* [$inst getName]]} {
    incr chained
  } elseif {[string match spare_* [$inst getName]]} {
    incr spare_flops
  } else {
    lappend other_flops [$inst getName]
  }
}
puts "scan: netlist has $chained chain flops, $spare_flops spare flops (spare_*) off the chains, [llength $other_flops] other SDF flops off the chains"
if {[llength $other_flops]} { puts "scan: first other SDF flop off the chains: [lindex $other_flops 0]" }

write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(SCAN_NETLIST)
