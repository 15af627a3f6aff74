# Written by make edge-power (scripts/edge_power.py) from the database of sha256 409c9f6b
# Shift power and IR load in the core period after the capture edge of most charge, all four groups on one edge
# The window's activity run compiles the whole netlist, which can outlast the
# default time-outs on a loaded machine.
patience = 2

[power]
mode = "shift"
workload = "test=shift"
from_ns = 5414.9995
to_ns = 5416.1119
macro_mw.fakeram_256x64 = 0.2
macro_mw.fakeram7_128x64 = 0.2
macro_mw.fakeregfile_128x64 = 0.2
