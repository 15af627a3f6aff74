# Functional power and IR load: back-to-back solves with every lane busy
[power]
mode = "func"
# The bench run is named by its plusargs; a configuration that adds one to
# every run (the rehearsal's +revision=3) names it in bench_revision
workload = "test=workload$bench_revision"

# Whole solves only, from the last beat of the first solve message, where
# the solve count starts, to the last tap beat of the last solve
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# Added to each macro's own Liberty power, so that every 256x64 macro draws
# at least 3.0 mW and every 128x64 one at least 2.0 mW.
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeram7_128x64 = 2.0
macro_mw.fakeregfile_128x64 = 2.0
