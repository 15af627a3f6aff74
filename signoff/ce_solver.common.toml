# Modes, macros, crossings and the power grid's feed points of every
# ce_solver configuration

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib" }
model = ["models/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_128x64.lib" }
model = ["models/macros/fakeram7_128x64.v"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["models/macros/fakeregfile_128x64.v"]

# Clock domain crossings. clk, ring_clk and tck are mutually asynchronous.

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stages"]
modes = ["func"]
reason = "core reset, asserted at once and released on clk by u_core_reset"

# In the test modes test_mode holds the synchronizer's output inactive, so
# rst_n only reaches the two stages, which then run on tck.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stages"]
modes = ["shift", "capture"]
reason = "core reset into u_core_reset on tck; its output is bypassed by test_mode in scan"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_if.u_ring_reset.stages"]
modes = ["func", "shift", "capture"]
reason = "ring reset, asserted at once and released on ring_clk by u_ring_if.u_ring_reset"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.stages", "u_jtag_tap.test_mode"]
to = ["u_ring_if.u_core_reset_ring.stages"]
modes = ["func", "shift", "capture"]
reason = "the core reset's copy in the ring stage, released on ring_clk by u_ring_if.u_core_reset_ring"

# The TAP acts on TMS from the first tck edge after release, like every
# IEEE 1149.1 TAP on the chain, so jtag_trst_n has no release synchronizer.
# With TMS held high, each register that it clears takes its reset value
# again on the next edge, and a synchronizer's first stage takes the release
# like any change of its input.
[[crossing]]
scheme = "other"
from = ["jtag_trst_n"]
modes = ["func", "shift", "capture"]
reason = "TAP reset, released without a synchronizer; with TMS high every register it clears keeps its reset value"

# Ring handshake. The request synchronizer takes the core reset
# synchronously, and in the test modes test_mode holds that reset off
# between its stages.
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_if.request"]
to = ["u_ring_if.u_ring_regs.u_request_sync.sync_meta"]
gated_by = ["u_jtag_tap.test_mode"]
modes = ["func", "shift", "capture"]
reason = "ring request into the core domain, two-flop synchronizer u_ring_regs.u_request_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_if.u_ring_regs.acknowledge"]
to = ["u_ring_if.u_acknowledge_sync.sync_meta"]
modes = ["func", "shift", "capture"]
reason = "core acknowledge into the ring stage, two-flop synchronizer u_ring_if.u_acknowledge_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring_if.fifo_entry", "u_ring_if.read_pointer"]
modes = ["func", "shift", "capture"]
reason = "FIFO head, held while the request is high, through a ring reset too, and used after the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_ring_if.u_ring_regs.read_data"]
to = ["u_ring_if.response_data"]
modes = ["func", "shift", "capture"]
reason = "read data, held until the next access and taken while the synchronized acknowledge is high"

# MBIST. In the test modes the core runs on tck, so these cross only in func.
[[crossing]]
scheme = "synchroniser"
from = ["u_jtag_tap.mbist_run"]
to = ["u_mbist.u_run_sync.sync_meta"]
modes = ["func"]
reason = "MBIST run bit into the core domain, two-flop synchronizer u_mbist.u_run_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.done", "u_mbist.pass", "u_mbist.refused", "u_mbist.fail_map"]
to = ["u_mbist.u_status_sync.sync_meta"]
modes = ["func"]
reason = "MBIST status to tck, a two-flop synchronizer a bit; quasi-static with done as the qualifier"

# Clock control
[[crossing]]
scheme = "synchroniser"
from = ["u_clock_control.u_root_mux.enable1", "u_jtag_tap.test_mode"]
to = ["u_clock_control.u_root_mux.u_sync0.sync_meta"]
modes = ["func", "shift", "capture"]
reason = "root multiplexer handshake: the tck side's enable and the select into the clk side's synchronizer"

[[crossing]]
scheme = "static"
from = ["u_clock_control.gate_enable"]
to = ["u_clock_control.g_group[*].u_group_gate.u_icg.ENA"]
modes = ["func"]
reason = "group gate enables are all 1 while clk is the root; in test mode the root is tck itself"

[[crossing]]
scheme = "static"
from = ["u_jtag_tap.test_mode"]
modes = ["func"]
reason = "test mode bit, changed only on entering or leaving scan mode, while the core holds no functional state"

# Strap
[[crossing]]
scheme = "static"
from = ["ring_block_id"]
modes = ["func", "shift", "capture"]
reason = "ring address strap, tied at the modem top"

# In func the frame sequencer holds every group gate's enable at 1 (set by
# jtag_trst_n and again on each tck fall while tck is not the root), so a
# register that the layout moves onto its group's gate sees the same clock as
# on gate 0. The test modes' own gating is covered by the shift simulation
# through every chain and by gatesim on the final netlist.
[[inserted]]
hold = { scan_en = 0, "u_clock_control.g_group[*].u_group_gate.u_icg/ENA" = 1 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan, the chains stitched by location after global placement, and each flop and SRAM clock pin moved onto its placement group's gate"

# Mode, workload and macro power come from the variant's file
[power]
# Bump feed points, written by scripts/power_sources.tcl
sources.VDD = [
  ["M9", 10.0575, 9.260],
  ["M9", 10.0575, 11.260],
  ["M9", 10.0575, 13.260],
  ["M9", 10.0575, 15.260],
  ["M9", 10.0575, 17.260],
  ["M9", 10.0575, 19.260],
  ["M9", 10.0575, 21.260],
  ["M9", 10.0575, 23.260],
  ["M9", 16.3075, 9.260],
  ["M9", 16.3075, 11.260],
  ["M9", 16.3075, 13.260],
  ["M9", 16.3075, 15.260],
  ["M9", 16.3075, 17.260],
  ["M9", 16.3075, 19.260],
  ["M9", 16.3075, 21.260],
  ["M9", 16.3075, 23.260],
  ["M9", 110.0575, 9.260],
  ["M9", 110.0575, 11.260],
  ["M9", 110.0575, 13.260],
  ["M9", 110.0575, 15.260],
  ["M9", 110.0575, 17.260],
  ["M9", 110.0575, 19.260],
  ["M9", 110.0575, 21.260],
  ["M9", 110.0575, 23.260],
  ["M9", 116.3075, 9.260],
  ["M9", 116.3075, 11.260],
  ["M9", 116.3075, 13.260],
  ["M9", 116.3075, 15.260],
  ["M9", 116.3075, 17.260],
  ["M9", 116.3075, 19.260],
  ["M9", 116.3075, 21.260],
  ["M9", 116.3075, 23.260],
  ["M9", 210.0575, 9.260],
  ["M9", 210.0575, 11.260],
  ["M9", 210.0575, 13.260],
  ["M9", 210.0575, 15.260],
  ["M9", 210.0575, 17.260],
  ["M9", 210.0575, 19.260],
  ["M9", 210.0575, 21.260],
  ["M9", 210.0575, 23.260],
  ["M9", 216.3075, 9.260],
  ["M9", 216.3075, 11.260],
  ["M9", 216.3075, 13.260],
  ["M9", 216.3075, 15.260],
  ["M9", 216.3075, 17.260],
  ["M9", 216.3075, 19.260],
  ["M9", 216.3075, 21.260],
  ["M9", 216.3075, 23.260],
  ["M9", 60.0575, 59.260],
  ["M9", 60.0575, 61.260],
  ["M9", 60.0575, 63.260],
  ["M9", 60.0575, 65.260],
  ["M9", 60.0575, 67.260],
  ["M9", 60.0575, 69.260],
  ["M9", 60.0575, 71.260],
  ["M9", 60.0575, 73.260],
  ["M9", 66.3075, 59.260],
  ["M9", 66.3075, 61.260],
  ["M9", 66.3075, 63.260],
  ["M9", 66.3075, 65.260],
  ["M9", 66.3075, 67.260],
  ["M9", 66.3075, 69.260],
  ["M9", 66.3075, 71.260],
  ["M9", 66.3075, 73.260],
  ["M9", 160.0575, 59.260],
  ["M9", 160.0575, 61.260],
  ["M9", 160.0575, 63.260],
  ["M9", 160.0575, 65.260],
  ["M9", 160.0575, 67.260],
  ["M9", 160.0575, 69.260],
  ["M9", 160.0575, 71.260],
  ["M9", 160.0575, 73.260],
  ["M9", 166.3075, 59.260],
  ["M9", 166.3075, 61.260],
  ["M9", 166.3075, 63.260],
  ["M9", 166.3075, 65.260],
  ["M9", 166.3075, 67.260],
  ["M9", 166.3075, 69.260],
  ["M9", 166.3075, 71.260],
  ["M9", 166.3075, 73.260],
  ["M9", 260.0575, 59.260],
  ["M9", 260.0575, 61.260],
  ["M9", 260.0575, 63.260],
  ["M9", 260.0575, 65.260],
  ["M9", 260.0575, 67.260],
  ["M9", 260.0575, 69.260],
  ["M9", 260.0575, 71.260],
  ["M9", 260.0575, 73.260],
  ["M9", 266.3075, 59.260],
  ["M9", 266.3075, 61.260],
  ["M9", 266.3075, 63.260],
  ["M9", 266.3075, 65.260],
  ["M9", 266.3075, 67.260],
  ["M9", 266.3075, 69.260],
  ["M9", 266.3075, 71.260],
  ["M9", 266.3075, 73.260],
  ["M9", 10.0575, 109.260],
  ["M9", 10.0575, 111.260],
  ["M9", 10.0575, 113.260],
  ["M9", 10.0575, 115.260],
  ["M9", 10.0575, 117.260],
  ["M9", 10.0575, 119.260],
  ["M9", 10.0575, 121.260],
  ["M9", 10.0575, 123.260],
  ["M9", 16.3075, 109.260],
  ["M9", 16.3075, 111.260],
  ["M9", 16.3075, 113.260],
  ["M9", 16.3075, 115.260],
  ["M9", 16.3075, 117.260],
  ["M9", 16.3075, 119.260],
  ["M9", 16.3075, 121.260],
  ["M9", 16.3075, 123.260],
  ["M9", 110.0575, 109.260],
  ["M9", 110.0575, 111.260],
  ["M9", 110.0575, 113.260],
  ["M9", 110.0575, 115.260],
  ["M9", 110.0575, 117.260],
  ["M9", 110.0575, 119.260],
  ["M9", 110.0575, 121.260],
  ["M9", 110.0575, 123.260],
  ["M9", 116.3075, 109.260],
  ["M9", 116.3075, 111.260],
  ["M9", 116.3075, 113.260],
  ["M9", 116.3075, 115.260],
  ["M9", 116.3075, 117.260],
  ["M9", 116.3075, 119.260],
  ["M9", 116.3075, 121.260],
  ["M9", 116.3075, 123.260],
  ["M9", 60.0575, 159.260],
  ["M9", 60.0575, 161.260],
  ["M9", 60.0575, 163.260],
  ["M9", 60.0575, 165.260],
  ["M9", 60.0575, 167.260],
  ["M9", 60.0575, 169.260],
  ["M9", 60.0575, 171.260],
  ["M9", 60.0575, 173.260],
  ["M9", 66.3075, 159.260],
  ["M9", 66.3075, 161.260],
  ["M9", 66.3075, 163.260],
  ["M9", 66.3075, 165.260],
  ["M9", 66.3075, 167.260],
  ["M9", 66.3075, 169.260],
  ["M9", 66.3075, 171.260],
  ["M9", 66.3075, 173.260],
]
sources.VSS = [
  ["M9", 56.9325, 9.260],
  ["M9", 56.9325, 11.260],
  ["M9", 56.9325, 13.260],
  ["M9", 56.9325, 15.260],
  ["M9", 56.9325, 17.260],
  ["M9", 56.9325, 19.260],
  ["M9", 56.9325, 21.260],
  ["M9", 56.9325, 23.260],
  ["M9", 63.1825, 9.260],
  ["M9", 63.1825, 11.260],
  ["M9", 63.1825, 13.260],
  ["M9", 63.1825, 15.260],
  ["M9", 63.1825, 17.260],
  ["M9", 63.1825, 19.260],
  ["M9", 63.1825, 21.260],
  ["M9", 63.1825, 23.260],
  ["M9", 156.9325, 9.260],
  ["M9", 156.9325, 11.260],
  ["M9", 156.9325, 13.260],
  ["M9", 156.9325, 15.260],
  ["M9", 156.9325, 17.260],
  ["M9", 156.9325, 19.260],
  ["M9", 156.9325, 21.260],
  ["M9", 156.9325, 23.260],
  ["M9", 163.1825, 9.260],
  ["M9", 163.1825, 11.260],
  ["M9", 163.1825, 13.260],
  ["M9", 163.1825, 15.260],
  ["M9", 163.1825, 17.260],
  ["M9", 163.1825, 19.260],
  ["M9", 163.1825, 21.260],
  ["M9", 163.1825, 23.260],
  ["M9", 256.9325, 9.260],
  ["M9", 256.9325, 11.260],
  ["M9", 256.9325, 13.260],
  ["M9", 256.9325, 15.260],
  ["M9", 256.9325, 17.260],
  ["M9", 256.9325, 19.260],
  ["M9", 256.9325, 21.260],
  ["M9", 256.9325, 23.260],
  ["M9", 263.1825, 9.260],
  ["M9", 263.1825, 11.260],
  ["M9", 263.1825, 13.260],
  ["M9", 263.1825, 15.260],
  ["M9", 263.1825, 17.260],
  ["M9", 263.1825, 19.260],
  ["M9", 263.1825, 21.260],
  ["M9", 263.1825, 23.260],
  ["M9", 6.9325, 59.260],
  ["M9", 6.9325, 61.260],
  ["M9", 6.9325, 63.260],
  ["M9", 6.9325, 65.260],
  ["M9", 6.9325, 67.260],
  ["M9", 6.9325, 69.260],
  ["M9", 6.9325, 71.260],
  ["M9", 6.9325, 73.260],
  ["M9", 13.1825, 59.260],
  ["M9", 13.1825, 61.260],
  ["M9", 13.1825, 63.260],
  ["M9", 13.1825, 65.260],
  ["M9", 13.1825, 67.260],
  ["M9", 13.1825, 69.260],
  ["M9", 13.1825, 71.260],
  ["M9", 13.1825, 73.260],
  ["M9", 106.9325, 59.260],
  ["M9", 106.9325, 61.260],
  ["M9", 106.9325, 63.260],
  ["M9", 106.9325, 65.260],
  ["M9", 106.9325, 67.260],
  ["M9", 106.9325, 69.260],
  ["M9", 106.9325, 71.260],
  ["M9", 106.9325, 73.260],
  ["M9", 113.1825, 59.260],
  ["M9", 113.1825, 61.260],
  ["M9", 113.1825, 63.260],
  ["M9", 113.1825, 65.260],
  ["M9", 113.1825, 67.260],
  ["M9", 113.1825, 69.260],
  ["M9", 113.1825, 71.260],
  ["M9", 113.1825, 73.260],
  ["M9", 206.9325, 59.260],
  ["M9", 206.9325, 61.260],
  ["M9", 206.9325, 63.260],
  ["M9", 206.9325, 65.260],
  ["M9", 206.9325, 67.260],
  ["M9", 206.9325, 69.260],
  ["M9", 206.9325, 71.260],
  ["M9", 206.9325, 73.260],
  ["M9", 213.1825, 59.260],
  ["M9", 213.1825, 61.260],
  ["M9", 213.1825, 63.260],
  ["M9", 213.1825, 65.260],
  ["M9", 213.1825, 67.260],
  ["M9", 213.1825, 69.260],
  ["M9", 213.1825, 71.260],
  ["M9", 213.1825, 73.260],
  ["M9", 56.9325, 109.260],
  ["M9", 56.9325, 111.260],
  ["M9", 56.9325, 113.260],
  ["M9", 56.9325, 115.260],
  ["M9", 56.9325, 117.260],
  ["M9", 56.9325, 119.260],
  ["M9", 56.9325, 121.260],
  ["M9", 56.9325, 123.260],
  ["M9", 63.1825, 109.260],
  ["M9", 63.1825, 111.260],
  ["M9", 63.1825, 113.260],
  ["M9", 63.1825, 115.260],
  ["M9", 63.1825, 117.260],
  ["M9", 63.1825, 119.260],
  ["M9", 63.1825, 121.260],
  ["M9", 63.1825, 123.260],
  ["M9", 6.9325, 159.260],
  ["M9", 6.9325, 161.260],
  ["M9", 6.9325, 163.260],
  ["M9", 6.9325, 165.260],
  ["M9", 6.9325, 167.260],
  ["M9", 6.9325, 169.260],
  ["M9", 6.9325, 171.260],
  ["M9", 6.9325, 173.260],
  ["M9", 13.1825, 159.260],
  ["M9", 13.1825, 161.260],
  ["M9", 13.1825, 163.260],
  ["M9", 13.1825, 165.260],
  ["M9", 13.1825, 167.260],
  ["M9", 13.1825, 169.260],
  ["M9", 13.1825, 171.260],
  ["M9", 13.1825, 173.260],
  ["M9", 106.9325, 159.260],
  ["M9", 106.9325, 161.260],
  ["M9", 106.9325, 163.260],
  ["M9", 106.9325, 165.260],
  ["M9", 106.9325, 167.260],
  ["M9", 106.9325, 169.260],
  ["M9", 106.9325, 171.260],
  ["M9", 106.9325, 173.260],
  ["M9", 113.1825, 159.260],
  ["M9", 113.1825, 161.260],
  ["M9", 113.1825, 163.260],
  ["M9", 113.1825, 165.260],
  ["M9", 113.1825, 167.260],
  ["M9", 113.1825, 169.260],
  ["M9", 113.1825, 171.260],
  ["M9", 113.1825, 173.260],
]
