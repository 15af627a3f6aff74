# ce_solver: NR channel-estimation Wiener tap solver, one flat level on ASAP7.
# The limits that the specification fixes. Implementation choices (modes' SDC
# files, macros, power sources, crossings) belong in signoff/ce_solver.toml.

kind = "block"
kit = "asap7"

# The specification plans about 50,000 instances. This is set at twice that
# estimate, because synthesis settings alone move the count by half; the lane
# count is chosen to bring the design nearest 50,000.
cells = 100000

[limits]
# Static IR drop: at most 3% per rail at 1.25 times the heaviest load of the
# mode. Static drop is linear in load, so at the measured load: 3 / 1.25 = 2.4%.
ir_drop_pct = 2.4

[routing]
# Signals on M1 to M7; M8 and M9 carry power only.
top_layer = "M7"
top_supply_layer = "M9"

# Clocks. Core 900 MHz, ring 125 MHz, test clock 100 MHz; scan shift runs on
# the test clock divided by four, one shift clock per scan group, each offset
# by a quarter of the shift period; capture edges align.
# Uncertainty: 33 ps setup, 10 ps hold, on every clock in every mode.
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.010, 0.033]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func", "shift", "capture"]
period_ns = 8.0
uncertainty_ns = [0.010, 0.033]

[[timing.clock]]
name = ["tck"]
modes = ["func", "shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.033]

[[timing.clock]]
name = ["shift_clk0", "shift_clk1", "shift_clk2", "shift_clk3"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.010, 0.033]

[[timing.clock]]
# Capture may be timed on tck itself (stricter) or on these divided clocks.
name = ["capture_clk*"]
modes = ["capture"]
period_ns = 40.0
uncertainty_ns = [0.010, 0.033]
optional = true

[[timing.clock]]
name = ["*"]
modes = ["func", "shift", "capture"]
uncertainty_ns = [0.010, 0.033]

# Port budgets, counted from the mean clock arrival at the registers.
# Covariance link (west edge): the specification's 500 ps input delay, applied
# to the link's ready output as well.
[[timing.port]]
name = ["cov_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# Tap link (notch edges, the interpolator abuts): the specification's 445 ps
# output delay, applied to the link's ready input as well.
[[timing.port]]
name = ["tap_*"]
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# Ring and TAP ports (south edge): 4.0 ns, in every mode.
[[timing.port]]
name = ["ring_*", "jtag_*"]
modes = ["func", "shift", "capture"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# Scan ports (south edge) run on the test clock: the TAP's 4.0 ns, against
# the group's own shift clock at the boundary. In func they are gated off.
[[timing.port]]
name = ["scan_*"]
modes = ["shift", "capture"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# In the test modes the functional links are driven and sampled by the tester
# on the test clock; the test ports' 4.0 ns is applied to them.
[[timing.port]]
name = ["cov_*", "tap_*"]
modes = ["shift", "capture"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# Throughput: with three lanes a full solve (24 pilots, 16 outputs, six
# iterations each) takes at most 24,000 cycles, and solve time scales
# inversely with the lane count: cycles x lanes <= 72,000. The bench prints
# 'FIGURE solve_cycles N' and 'FIGURE lanes L' in its workload run.
[[goal]]
figure = "solve_lane_cycles"
value = "bench_solve_cycles * bench_lanes"
max = 72000

# Outline, fixed at RTL freeze from 52% utilization of the L's core: an L of
# 273.24 x 182.52 um (a 3:2 box without its north-east quarter). The die
# area figure counts the bounding box, 273.24 x 182.52 = 49,872 um2.
[[goal]]
figure = "die_area_um2"
max = 49872
