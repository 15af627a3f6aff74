include = "signoff/ce_solver.limits.toml"
design = "design.json"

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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and the chains stitched by location after global placement"

[power]
mode = "func"
# Each macro's own Liberty power plus these reaches the specification's
# functional figures: 3.0 mW for a 256x64 macro, 2.0 mW for a 128x64 one.
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeram7_128x64 = 2.0
macro_mw.fakeregfile_128x64 = 2.0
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
  ["M9", 32.800, 175.000],
  ["M9", 32.800, 177.000],
]


[[extra_bench]]
top = "ce_solver_extra_tb"
files = [
  "models/macros/fakeram_256x64.v",
  "models/macros/fakeram7_128x64.v",
  "models/macros/fakeregfile_128x64.v",
  "tests/extra/ce_solver_extra_tb.sv",
]
plusargs = ["+test=count", "+test=groups", "+test=responses"]
