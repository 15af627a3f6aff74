# Written by make edge-power (scripts/edge_power.py) from the database of sha256 409c9f6b
# Functional power and IR load in the workload's clk period of most charge
# The window's activity run compiles the whole netlist, which can outlast the
# default time-outs on a loaded machine.
patience = 2

[power]
mode = "func"
workload = "test=workload"
from_ns = 125355.2135
to_ns = 125356.3259
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeram7_128x64 = 2.0
macro_mw.fakeregfile_128x64 = 2.0
