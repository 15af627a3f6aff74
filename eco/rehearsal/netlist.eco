# Rehearsal of a metal-only change: the revision goes from 2 to 3 on
# release 1.2's final database (eco/6_final.odb), with no new cell.
# Format: flow/ce_solver/metal_eco.tcl. Names are the netlist's, unescaped.

# Bit 0 goes from 0 to 1. The two ties of its pair swap nets: the TIEHI now
# drives the net that the logic reads, and the TIELO the unread one.
disconnect u_revision.g_bit[0].u_low L
disconnect u_revision.g_bit[0].u_high H
connect u_revision.g_bit[0].u_high H u_revision.g_bit[0].low
connect u_revision.g_bit[0].u_low L u_revision.g_bit[0].high

# Bit 1 stays 1, now through a spare inverter of the nearest grid cluster
# (spare_4_1, about 13 um from the pair), fed by the pair's TIELO. The
# inverter's input leaves its cluster's tie net.
disconnect u_revision.g_bit[1].u_high H
disconnect spare_4_1_inv2_2 A
connect spare_4_1_inv2_2 A u_revision.g_bit[1].low
connect spare_4_1_inv2_2 Y u_revision.g_bit[1].high

# A switching net through a spare buffer pair, which changes no function:
# a carry-save row bit of the scalar reduction's quotient multiplier, which
# toggles with its operands on every solve. Its driver (_094910_, INVx1)
# and its one load (_171277_, pin B) lie within 1.9 um of cluster
# spare_5_0, at the foot of the L where the wiring around the cluster's
# buffers is about half as dense as around spare_1_8 in the lag blend's
# multiplier, whose net left corner spacings against held wires
# (runs/rehearsal-1.2.rst). On release 1.2's final database it has
# +285.7 ps of setup slack at SS and +133.3 ps of hold slack at FF in func
# (scripts/spare_slack.tcl), against the pair's delay of a few tens of ps.
net rehearsal_pair_a
net rehearsal_pair_b
disconnect spare_5_0_buf2_0 A
disconnect spare_5_0_buf2_1 A
disconnect _171277_ B
connect spare_5_0_buf2_0 A u_solver_core.u_reduce_scalar.u_quotient.g_level[4].g_group[0].x[9]
connect spare_5_0_buf2_0 Y rehearsal_pair_a
connect spare_5_0_buf2_1 A rehearsal_pair_a
connect spare_5_0_buf2_1 Y rehearsal_pair_b
connect _171277_ B rehearsal_pair_b
