# Hand-off views of ce_solver

Generated files: `make views` builds them from the final layout and the
sign-off run's parasitics, and `make release-views` copies them here. The
sign-off configuration's `[[rebuilt]]` entries compare each with the one
just built at every `signoff run`. Do not edit them.

| file | contents |
| --- | --- |
| ce_solver.lef | abstract of the L: polygon outline with the notch free, every signal pin on its edge and layer, the M9 supply pins at the bump sites that the block uses |
| ce_solver_slow.lib | late timing model at SS (0.63 V, 100 °C) in the functional mode: setup, hold and the latest clock-to-output, with the constraints' derates, read with `read_liberty -max` |
| ce_solver_slow_early.lib | early timing model at SS: the same arcs with the earliest clock-to-output, read with `read_liberty -min` |
| ce_solver_fast.lib, ce_solver_fast_early.lib | the same at FF, written in a session of its own |
| scan_chains.json | the 16 chains as routed: per chain its group, length, scan_in and scan_out ports and ordered flops; per group its clock gate and shift edge; the registers left out with their reasons |

The GDS, the scan-inserted netlist, the SPEF of each corner and the SDC
of each mode are built in `build/views/` by the same target and are not
committed (the SDC files are constraints/func.sdc, shift.sdc and
capture.sdc). doc/integration.rst says how the top uses each view and
how the models were compared with the block's own timing.
