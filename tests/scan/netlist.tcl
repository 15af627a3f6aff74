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

write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(SCAN_NETLIST)
