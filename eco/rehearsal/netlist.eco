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
# a partial-product net of the lag blend's multiplier, which toggles on
# every covariance sample. Its driver (_141685_, INVx1) and its one load
# (_168274_, pin A) lie within 3.4 um of cluster spare_1_8. On r11's
# routed database it had +251.8 ps of setup slack at SS and +150.1 ps of
# hold slack at FF in func (scripts/spare_slack.tcl), against the pair's
# delay of a few tens of ps.
net rehearsal_pair_a
net rehearsal_pair_b
disconnect spare_1_8_buf2_0 A
disconnect spare_1_8_buf2_1 A
disconnect _168274_ A
connect spare_1_8_buf2_0 A u_cov_assembly.u_lag_blend.u_multiplier.g_level[1].g_group[0].z[18]
connect spare_1_8_buf2_0 Y rehearsal_pair_a
connect spare_1_8_buf2_1 A rehearsal_pair_a
connect spare_1_8_buf2_1 Y rehearsal_pair_b
connect _168274_ A rehearsal_pair_b
