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

The routed r09 layout (`make layout-picture`), showing the standard cells
without fill, decap and tap cells, the ten SRAM macros, the M8 and M9 power
mesh and r09's 14 bump sites at BUMP_X0 = 30 µm, BUMP_Y0 = 20 µm. The placed
cells coloured by unit are in [doc/layout_units.png](doc/layout_units.png).

The block is **not signed off**. The RTL is frozen at `df82adc`. Run r10
(runs/r10.rst) reran the flow from the floorplan with a fix for each of
r09's sign-off misses and is in detailed routing; its sign-off run is the
next result (see Status and `signoff/pending`).

## Targets and results

Each figure names the run that made it and the commit it was made on. The
runs are in [runs/](runs). Figures at the tree and at global route use
estimated parasitics, and every figure that involves an SRAM rests on the
typical-only macro models, so it is an estimate.

| target (specification) | measured | run, commit |
| --- | --- | --- |
| core clock 900 MHz at SS, setup met in func | +0.87 ps at global route (both corners, estimated); r09 met setup at SS, TT and FF in every mode at sign-off | r10 grt, 5c8b949; r09 sign-off, 4e87411 |
| hold met (10 ps uncertainty) | +5.11 ps in func at global route; r09 sign-off missed func -3.1 ps at FF, capture -17.2 ps at SS and shift -201.6 ps on the link ports, each fixed at its cause in r10 | r10 grt, 5c8b949; r09 sign-off |
| shift and capture closed at SS and FF | hold steps after the tree: shift +10.0 / +21.1 ps and capture +10.0 / +18.2 ps at FF / SS (33 buffers); r09's link-port miss read +76.3 ps with r10's constraints | r10 cts, 5c8b949; r09 |
| about 50,000 cells, LANES 2 to 4 nearest it | 98,303 cells at LANES = 2 (114,532 / 140,234 / 186,647 for 2 / 3 / 4 on earlier RTL) | r07, r10; synthesis table in doc/spec.rst |
| solve ≤ 72,000 / LANES cycles | 20,464 cycles at 2 lanes (40,928 of 72,000 lane-cycles) | bench workload, df82adc |
| loop latency ≤ 16 cycles | 15 cycles | `make loop-latency`, df82adc |
| utilization 52% of the L | 50.8% placed (cells 12,653 µm², macros 5,839 µm², core 36,424 µm²) | r10 place, `make check-floorplan` |
| L outline, 3:2, north-east quarter removed | 273.24 × 182.52 µm box (49,872 µm², the locked goal), 37,404 µm² of L | r07, 0b6cfc5 |
| 16 scan chains in four groups, within one flop | 12,328 scan flops, groups of 3,082, chains of 770 or 771; each functional link's registers in one group | r10 place |
| SLVT ≤ 25% of cells | 5.81% | r10 grt, `make own-checks` |
| hold buffers ≤ 8% of cell area | 1.03% | r10 grt, `make own-checks` |
| skew ≤ 80 ps in the core and per shift group | core 41.1 ps at SS, 36.5 ps at FF; groups 0 to 3 at SS 26.1, 34.0, 33.4, 41.1 ps (r09: 91.2 ps) | r10 grt, `make own-checks` |
| static IR ≤ 3% at 1.25 × load (2.4% at load) | func estimate 1.49% VDD, 1.60% VSS at 90.2 mW (`make ir-estimate`, r09's instance powers); r09 sign-off read 4.38% with the old bumps and grid; shift 0.43% on r09 | r10 grt, 057f265 |
| signals on M1 to M7, M8 and M9 power only | global route on M2 to M7 (clock M4 to M7), no overflow, 22.13% of resources, 749 mm | r10 grt |
| bench, mutants, coverage | bench 17 of 17 items (12 runs) and mutants 27 of 30 and 19 of 20 with the design's own bench; lines 98.5%, branches 97.6% | r09 sign-off |
| equivalence and RTL match | equiv and rtl pass all six items (ports, outputs, registers, clocks, resets, macros) on r09's layout with the group gates' enables held at 1 (9,246 and 9,762 registers differed before) | `signoff run --only equiv`, `--only rtl`, 5e03d48 |

## Status

The RTL, the reference model, the testbench, the constraints for the three
modes and the flow to a routed GDS are in place. r09's whole sign-off run
sorted the misses into six classes, and r10 carries a fix for each
(runs/r10.rst):

- Link ports in shift are timed against the shift clock of the group that
  holds their registers, and the stitch step keeps each link's registers in
  one group.
- The sign-off configuration holds the four group gates' enables at 1, as
  the frame sequencer does in func; equiv and rtl now pass on r09.
- The scan enable tree is designed level by level, and every scan port has
  a buffer.
- The SRAM clock pins have leaves of their own in the group around them.
- The bump array is centred on the outline and the mesh is sized for 1.8%.
- An ECO stage on the routed database repairs what remains
  (`make eco`, runs/r09-eco.rst). Its repair worked on r09; its detailed
  route there was stopped at over 30 GB and has not yet finished on any
  database.

Open, each with its figure in `signoff/pending`: r10's routed figures and
its whole sign-off run. `make views` builds and checks every hand-off view
and was proven on r09 (runs/views-r09.rst); the release views wait for the
final database. CI takes about 45 minutes against the 20 it aims at:
synthesis, floorplan and global placement alone take about 30.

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
