include = ["signoff/ce_solver.limits.toml", "signoff/ce_solver.$variant.toml"]
name = "ce_solver-$variant"
design = "design.json"

# The power and IR load: func, or shift with -D variant=shift
[vars]
variant = "func"

[files]
synth = "build/flow/results/asap7/ce_solver/base/1_2_yosys.v"
odb = "build/flow/results/asap7/ce_solver/base/6_final.odb"
gds = "build/flow/results/asap7/ce_solver/base/6_final.gds"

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
reason = "FIFO head, held while the request is high and used after the synchronized request rises"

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
  ["M9", 27.200, 13.000],
  ["M9", 27.200, 15.000],
  ["M9", 27.200, 17.000],
  ["M9", 27.200, 19.000],
  ["M9", 27.200, 21.000],
  ["M9", 27.200, 23.000],
  ["M9", 27.200, 25.000],
  ["M9", 27.200, 27.000],
  ["M9", 127.200, 13.000],
  ["M9", 127.200, 15.000],
  ["M9", 127.200, 17.000],
  ["M9", 127.200, 19.000],
  ["M9", 127.200, 21.000],
  ["M9", 127.200, 23.000],
  ["M9", 127.200, 25.000],
  ["M9", 127.200, 27.000],
  ["M9", 227.200, 13.000],
  ["M9", 227.200, 15.000],
  ["M9", 227.200, 17.000],
  ["M9", 227.200, 19.000],
  ["M9", 227.200, 21.000],
  ["M9", 227.200, 23.000],
  ["M9", 227.200, 25.000],
  ["M9", 227.200, 27.000],
  ["M9", 77.200, 63.000],
  ["M9", 77.200, 65.000],
  ["M9", 77.200, 67.000],
  ["M9", 77.200, 69.000],
  ["M9", 77.200, 71.000],
  ["M9", 77.200, 73.000],
  ["M9", 77.200, 75.000],
  ["M9", 77.200, 77.000],
  ["M9", 177.200, 63.000],
  ["M9", 177.200, 65.000],
  ["M9", 177.200, 67.000],
  ["M9", 177.200, 69.000],
  ["M9", 177.200, 71.000],
  ["M9", 177.200, 73.000],
  ["M9", 177.200, 75.000],
  ["M9", 177.200, 77.000],
  ["M9", 27.200, 113.000],
  ["M9", 27.200, 115.000],
  ["M9", 27.200, 117.000],
  ["M9", 27.200, 119.000],
  ["M9", 27.200, 121.000],
  ["M9", 27.200, 123.000],
  ["M9", 27.200, 125.000],
  ["M9", 27.200, 127.000],
  ["M9", 77.200, 163.000],
  ["M9", 77.200, 165.000],
  ["M9", 77.200, 167.000],
  ["M9", 77.200, 169.000],
  ["M9", 77.200, 171.000],
  ["M9", 77.200, 173.000],
  ["M9", 77.200, 175.000],
  ["M9", 77.200, 177.000],
]
sources.VSS = [
  ["M9", 82.800, 13.000],
  ["M9", 82.800, 15.000],
  ["M9", 82.800, 17.000],
  ["M9", 82.800, 19.000],
  ["M9", 82.800, 21.000],
  ["M9", 82.800, 23.000],
  ["M9", 82.800, 25.000],
  ["M9", 82.800, 27.000],
  ["M9", 182.800, 13.000],
  ["M9", 182.800, 15.000],
  ["M9", 182.800, 17.000],
  ["M9", 182.800, 19.000],
  ["M9", 182.800, 21.000],
  ["M9", 182.800, 23.000],
  ["M9", 182.800, 25.000],
  ["M9", 182.800, 27.000],
  ["M9", 32.800, 63.000],
  ["M9", 32.800, 65.000],
  ["M9", 32.800, 67.000],
  ["M9", 32.800, 69.000],
  ["M9", 32.800, 71.000],
  ["M9", 32.800, 73.000],
  ["M9", 32.800, 75.000],
  ["M9", 32.800, 77.000],
  ["M9", 132.800, 63.000],
  ["M9", 132.800, 65.000],
  ["M9", 132.800, 67.000],
  ["M9", 132.800, 69.000],
  ["M9", 132.800, 71.000],
  ["M9", 132.800, 73.000],
  ["M9", 132.800, 75.000],
  ["M9", 132.800, 77.000],
  ["M9", 232.800, 63.000],
  ["M9", 232.800, 65.000],
  ["M9", 232.800, 67.000],
  ["M9", 232.800, 69.000],
  ["M9", 232.800, 71.000],
  ["M9", 232.800, 73.000],
  ["M9", 232.800, 75.000],
  ["M9", 232.800, 77.000],
  ["M9", 82.800, 113.000],
  ["M9", 82.800, 115.000],
  ["M9", 82.800, 117.000],
  ["M9", 82.800, 119.000],
  ["M9", 82.800, 121.000],
  ["M9", 82.800, 123.000],
  ["M9", 82.800, 125.000],
  ["M9", 82.800, 127.000],
  ["M9", 32.800, 163.000],
  ["M9", 32.800, 165.000],
  ["M9", 32.800, 167.000],
  ["M9", 32.800, 169.000],
  ["M9", 32.800, 171.000],
  ["M9", 32.800, 173.000],
]
