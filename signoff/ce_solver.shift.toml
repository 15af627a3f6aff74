# Shift power and IR load: random fill with all four groups shifting
[power]
mode = "shift"
workload = "test=shift_power"
from_ns = "shift_start_ns"
to_ns = "shift_end_ns"

# The wrappers keep the macros idle in test mode. 0.2 mW is added to each on
# top of its Liberty power.
macro_mw.fakeram_256x64 = 0.2
macro_mw.fakeram7_128x64 = 0.2
macro_mw.fakeregfile_128x64 = 0.2
