# Written by make edge-power (scripts/edge_power.py) from the database of sha256 409c9f6b
# Shift power and IR load in the core period after the shift edge of most charge (group 3)
# The window's activity run compiles the whole netlist, which can outlast the
# default time-outs on a loaded machine.
patience = 2

[power]
mode = "shift"
workload = "test=shift_power"
from_ns = 3324.9995
to_ns = 3326.1119
macro_mw.fakeram_256x64 = 0.2
macro_mw.fakeram7_128x64 = 0.2
macro_mw.fakeregfile_128x64 = 0.2
