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

![placed ce_solver](doc/layout.png)

The block is **not signed off**. The placed design meets setup and hold at
the slow corner in functional mode. The clock tree, routing, GDS and the
whole sign-off run in every mode are still open (see Status).

## Targets and results

Each figure names the run that made it and the commit it was made on. The
runs are in [runs/](runs); "bench" is `signoff run --only lock,design,bench`.

| target (specification) | measured | run, commit |
| --- | --- | --- |
| core clock 900 MHz at SS, setup met in func | +27.0 ps worst setup slack after placement, ideal clocks, 5% OCV, 33 ps uncertainty, scan flops in | r07, 0b6cfc5 |
| hold met (10 ps uncertainty) | +10.0 ps at SS in func after the clock tree and its repair (setup then +0.37 ps); fast corner not measured | r08, 0b6cfc5 |
| shift and capture modes closed at SS and FF | constraints pass the early run in every mode; slack not measured | r07, 0b6cfc5 |
| about 50,000 cells, LANES 2 to 4 nearest it | 98,303 cells at LANES = 2 (114,532 / 140,234 / 186,647 for 2 / 3 / 4 on earlier RTL) | r07; synthesis table in doc/spec.rst |
| solve ≤ 72,000 / LANES cycles | 20,464 cycles at 2 lanes (40,928 of 72,000 lane-cycles) | bench workload, df82adc |
| loop latency ≤ 16 cycles | 15 cycles | `make loop-latency`, df82adc |
| utilization 52% of the L | 50.8% (12,653 µm² cells, 5,839 µm² macros, 36,424 µm² core) | r07, 0b6cfc5 |
| L outline, 3:2, north-east quarter removed | 273.24 × 182.52 µm box, 37,404 µm² of L | r07, 0b6cfc5 |
| 16 scan chains in four groups, within one flop | 12,328 scan flops, groups of 3,082, chains of 770 or 771; flush, random pattern and load-capture-unload pass through all 16 chains in the staggered shift clocking on the placed netlist | r07, 0b6cfc5; `make scan-check`, `make scan-sim` |
| SLVT ≤ 25% of cells | 9.2% at synthesis | r07, 0b6cfc5 |
| hold buffers ≤ 8% of cell area | 0.9% (2,272 buffers) after the clock tree, from the repair log | r08, 0b6cfc5 |
| skew ≤ 80 ps in the core and per shift group | not measured | |
| static IR ≤ 3% at 1.25 × load (2.4% at load) | not run | |
| signals on M1 to M7, M8 and M9 power only | global route on M2 to M7 without overflow (21.5% of resources) | r08, 0b6cfc5 |
| bench, mutants, coverage | bench 16 of 16 items; mutants 27 of 30 and 18 of 20 (with the second bench); lines 98.5%, branches 97.6% | sign-off on df82adc and later |

## Status

The RTL, the reference model, both testbenches, the constraints for the
three modes and the flow through placement are in place, and every check
that CI runs passes. The placed design meets setup at the slow corner in
functional mode, and `signoff run --early` passes on it in every mode and
corner.

Open, each with its reason in `signoff/pending`:

- The clock tree has only been tried (r06, and on r07 without routing). The
  SRAM clock pins are not yet moved onto the register tree, and skew has not
  been measured per domain and group.
- No detailed route, GDS, LEF or Liberty view exists yet, so no whole
  sign-off run has been made. The layout checks, DRC, LVS, extracted timing
  at SS and FF in every mode, power and static IR in func and shift are all
  still to run.
- The project's own scripts for skew, hold-buffer area and SLVT share on the
  final layout are not written. The shift simulation has run on the placed
  netlist of r07, not yet on a final one.
- At a release only the design's own bench counts for mutants, and on its
  own it catches 23 of 30. The second bench's three runs must move into it.
- The design is about twice the plan's estimate of 50,000 cells even at two
  lanes, as the specification explains.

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
read_slang, Verilator, Icarus Verilog, KLayout and Python 3 with NumPy.
Only SIGNOFF PASS from `signoff` counts as signed off.

## Use

The test command, which CI runs through `.ci/run`:

    make test

It runs the model's own tests, `signoff run signoff/ce_solver.toml --only
lock,design,bench,mutants`, the loop latency test, the four-state Icarus
check, the flow through placement (synthesis, floorplan with the scan swap,
global placement with the chains stitched, detailed placement with timing
repair), `signoff run --early` on the placed database and the floorplan
check. It takes about an hour on eight cores.

Other targets: `make synth`, `floorplan`, `place`, `cts`, `route`, `gds`
(each saves its database under `build/flow/` and reruns only when the content
of its inputs changes), `make scan-check` and `make scan-sim` (chain balance
and the shift simulation through every chain), `make loop-latency`,
`make solver-unit`, `make assembly-test`, `make infra-test`, `make fourstate`,
`make cases` (regenerates tests/cases from the model) and `make signoff`
(everything to GDS, then the whole sign-off run).
