# ce_solver

ce_solver computes the Wiener interpolation taps of a 5G handset modem's
downlink channel estimator. For each bandwidth part and DMRS configuration it
solves (R + σ²I) w = r for up to 16 output positions over up to 24 pilots, by
conjugate gradients in block floating point, with four right-hand sides
interleaved over two MAC lanes. Covariance arrives on a 64-bit valid/ready
link and taps leave on a 128-bit link at the notch of the block's L-shaped
outline. It is one flat block on ASAP7 at 900 MHz (1.111 ns at SS, 0.63 V,
100 °C), with ten SRAM macros, a register ring, an IEEE 1149.1 TAP, memory
BIST and 16 scan chains in four staggered shift groups.

![routed ce_solver](doc/layout.png)

The routed r10 layout (`make layout-picture`), showing the standard cells
without fill, decap and tap cells, the ten SRAM macros, the M8 and M9 power
mesh and the 18 bump sites of the centred array. The placed cells coloured
by unit are in [doc/layout_units.png](doc/layout_units.png).

The block is **not signed off**. The RTL is frozen at `df82adc`. Run r10
(runs/r10.rst) reran the flow from the floorplan with a fix for each of
r09's sign-off misses, and its whole sign-off run on commit `01a2044` passes
every check but one: slew on three buffered nets (0.385 ns against 0.32 ns
on 108 pins), which stands in `signoff/pending`. Setup and hold are met in
func, shift and capture at SS, TT and FF, and static IR is met in func and
shift. The ECO that would take the last nets has not run yet.

## Targets and results

Each figure names the run that made it and the commit it was made on. The
runs are in [runs/](runs). "r10 sign-off" is `signoff run
signoff/ce_solver.toml -D stage=base --record` on r10's final database,
commit 01a2044, with extracted parasitics. Every figure that involves an
SRAM rests on the typical-only macro models, so it is an estimate.

| target (specification) | measured | run, commit |
| --- | --- | --- |
| core clock 900 MHz at SS, setup met in func | +21.3 ps at SS, +187.1 ps at TT, +255.3 ps at FF | r10 sign-off, 01a2044 |
| hold met (10 ps uncertainty) | +2.1 ps worst (func and capture at FF); func +22.2 ps at SS | r10 sign-off, 01a2044 |
| shift and capture closed at SS and FF | shift setup +348.8 / +475.8 ps, hold +22.2 / +3.4 ps; capture setup +81.0 / +433.3 ps, hold +7.1 / +2.1 ps at SS / FF | r10 sign-off, 01a2044 |
| about 50,000 cells, LANES 2 to 4 nearest it | 98,293 cells at LANES = 2 (114,532 / 140,234 / 186,647 for 2 / 3 / 4 on earlier RTL) | r10 sign-off; synthesis table in doc/spec.rst |
| solve ≤ 72,000 / LANES cycles | 20,464 cycles at 2 lanes (40,928 of 72,000 lane-cycles) | r10 sign-off bench, df82adc |
| loop latency ≤ 16 cycles | 15 cycles | `make loop-latency`, df82adc |
| utilization 52% of the L | 50.8% placed, 52.2% final (cells 13,172 µm², macros 5,839 µm², core 36,424 µm²) | r10, `make check-floorplan` |
| L outline, 3:2, north-east quarter removed | 273.24 × 182.52 µm box (49,872 µm², the locked goal), 37,404 µm² of L | r10 sign-off goals |
| 16 scan chains in four groups, within one flop | 12,328 scan flops, groups of 3,082, chains of 770 or 771, each functional link's registers in one group; shift simulation through all 16 chains passes on the final netlist | r10, `make scan-sim` |
| SLVT ≤ 25% of cells | 5.81% | r10 final, `make own-checks` |
| hold buffers ≤ 8% of cell area | 1.03% | r10 final, `make own-checks` |
| skew ≤ 80 ps in the core and per shift group | core 43.0 ps at SS; shift groups 0 to 3 at 24.5, 33.2, 34.6, 42.9 ps at SS (extracted parasitics); clock pin slew 24.9 ps at TT | r10 final, `make own-checks`; r10 sign-off |
| static IR ≤ 3% at 1.25 × load (2.4% at load) | func 1.49% VDD, 1.54% VSS at 90.3 mW ([VDD](doc/ir_func_VDD.png), [VSS](doc/ir_func_VSS.png)); shift 0.20% VDD, 0.21% VSS at 6.61 mW ([VDD](doc/ir_shift_VDD.png), [VSS](doc/ir_shift_VSS.png)) | r10 sign-off, both variants |
| signals on M1 to M7, M8 and M9 power only | routed on M2 to M7 (clock M4 to M7), no router violation, 585 mm, 981,874 vias; DRC and LVS pass | r10 sign-off |
| slew, capacitance, port buffers | capacitance and port buffers pass; slew 0.385 ns on 108 pins of three nets against 0.32 ns (open) | r10 sign-off |
| bench, mutants, coverage, gate-level | bench 17 of 17 items, mutants 2 of 2 items, coverage 3 of 3, gatesim 24 of 24 on both netlists | r10 sign-off |
| equivalence and RTL match | equiv and rtl pass all six items, with the group gates' enables held at 1 as in func | r10 sign-off |

## Status

r09's whole sign-off run sorted the misses into six classes, and r10
carries a fix for each (runs/r10.rst):

- Link ports in shift are timed against the shift clock of the group that
  holds their registers, and the stitch step keeps each link's registers in
  one group: shift hold went from -201.6 ps to +22.2 ps at SS.
- The sign-off configuration holds the four group gates' enables at 1, as
  the frame sequencer does in func; equiv and rtl pass.
- The scan enable tree is designed level by level, and every scan port has
  a buffer.
- The SRAM clock pins have leaves of their own in the group around them:
  core skew 43.0 ps, clock pin slew 24.9 ps.
- The bump array is centred on the outline and the mesh sized for 1.8%:
  func IR 1.54%.
- The ECO stage on the routed database (`make eco`, runs/r09-eco.rst)
  repaired hold on r09, but its detailed route has not finished on any
  database, and r10 needed no timing repair.

Open, each in `signoff/pending`: slew on three buffered nets of the
lag-table selects (0.385 ns against 0.32 ns); the next run's placement
repair keeps a 20% margin, and the ECO can split them on r10. r10's chain
description predates the list of link moves, so `make scan-check` refuses
six flops on it. `make views` builds and checks every hand-off view and was
proven on r09 (runs/views-r09.rst); r10's views and the release are not yet
made. CI takes about 45 minutes against the 20 it aims at.

## Documents

| document | contents |
| --- | --- |
| [doc/spec.rst](doc/spec.rst) | the specification: design, numerics, units, clocks, resets, scan, floorplan, power, constraints, lane count |
| [doc/interface.rst](doc/interface.rst) | ports, message formats, ring frames and registers, TAP, outcomes where requests meet |
| [doc/pins.rst](doc/pins.rst) | pin edges and the tap pin order at the notch |
| [doc/integration.rst](doc/integration.rst) | notes for chip integration |
| [doc/verification.rst](doc/verification.rst) | the test plan, mutants and coverage, and what is not checked |
| [doc/design_review.rst](doc/design_review.rst) | review findings and the test or run that covers each |
| [runs/](runs) | the run table and a record of each run that decided something |

## Tools

The project needs these tools on the machine: `signoff` (the sign-off
command, which judges everything the build makes), OpenROAD with
OpenROAD-flow-scripts and its asap7 platform in `$FLOW_HOME`, Yosys with
read_slang, Verilator, Icarus Verilog, KLayout and Python 3 with NumPy
(and matplotlib for `make ir-maps`).
Only SIGNOFF PASS from `signoff` counts as signed off.

## Use

The test command, which CI runs through `.ci/run`:

    make test

It runs the model's own tests, `signoff run signoff/ce_solver.toml --only
lock,design,bench,mutants`, the loop latency test, the four-state Icarus
check, the flow through placement (synthesis, floorplan with the scan swap,
global placement with the chains stitched, detailed placement with timing
repair), `signoff run --early` on the globally placed database and the
floorplan check on the detailed one, with the function checks running beside
the flow. It takes about 45 minutes on this machine.

Other targets: `make synth`, `floorplan`, `place`, `cts` (the tree and
the hold steps in the test modes), `grt`, `route`, `gds`
(each saves its database under `build/flow/` and reruns only when the content
of its inputs changes), `make eco` and `make eco-final` (the ECO on the
routed database and its final stage), `make views` (the hand-off views with
their checks), `make scan-check` and `make scan-sim` (chain balance
and the shift simulation through every chain), `make loop-latency`,
`make solver-unit`, `make assembly-test`, `make infra-test`, `make fourstate`,
`make cases` (regenerates tests/cases from the model), `make own-checks`
(skew per domain and group, hold-buffer area and SLVT share), `make
ir-estimate` (static IR in func on a placed or routed database before
sign-off), `make ir-maps`, `make layout-picture` and `make signoff`
(everything to GDS, a timing run on the routed database, the ECO, then the
whole sign-off run in the func variant, power and IR in the shift variant,
and our own layout checks; it fails where any of them fails).
