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

The block is **not signed off**. The RTL is frozen at `df82adc`. Run r09
took it through the designed clock tree, hold repair in every mode, a clean
detailed route and the GDS, and its first whole sign-off run meets setup in
every mode at every corner. Hold on the link ports in shift mode, the
equivalence of the re-clocked registers, the scan enable tree's slew and the
skew limit are still missed (see Status and `signoff/pending`).

## Targets and results

Each figure names the run that made it and the commit it was made on. The
runs are in [runs/](runs); "bench" is `signoff run --only lock,design,bench`.
Figures at the tree and at global route use estimated parasitics, and every
figure that involves an SRAM rests on the typical-only macro models, so it
is an estimate.

| target (specification) | measured | run, commit |
| --- | --- | --- |
| core clock 900 MHz at SS, setup met in func | met at SS, TT and FF in func, shift and capture (sign-off, extracted); +12.5 ps in the flow's own final report | r09, 4e87411 |
| hold met (10 ps uncertainty) | missed: func -3.1 ps at FF (one scan hop), capture -17.2 ps at SS (scan_in[11]), shift -201.6 ps at SS on the covariance inputs (1,011 endpoints) | r09 sign-off, 4e87411 |
| shift and capture modes closed at SS and FF | setup met; hold as above | r09 sign-off, 4e87411 |
| about 50,000 cells, LANES 2 to 4 nearest it | 98,303 cells at LANES = 2 (114,532 / 140,234 / 186,647 for 2 / 3 / 4 on earlier RTL), 103,977 after global route | r07, r09; synthesis table in doc/spec.rst |
| solve ≤ 72,000 / LANES cycles | 20,464 cycles at 2 lanes (40,928 of 72,000 lane-cycles) | bench workload, df82adc |
| loop latency ≤ 16 cycles | 15 cycles | `make loop-latency`, df82adc |
| utilization 52% of the L | 50.8% placed, 51.9% after global route (cells 13,055 µm², macros 5,839 µm², core 36,424 µm²) | r07, r09 |
| L outline, 3:2, north-east quarter removed | 273.24 × 182.52 µm box (49,872 µm², the locked goal), 37,404 µm² of L | r07, 0b6cfc5 |
| 16 scan chains in four groups, within one flop | 12,328 scan flops, groups of 3,082, chains of 770 or 771; flush, random pattern and load-capture-unload pass through all 16 chains on the placed netlist | r07; `make scan-check`, `make scan-sim` |
| SLVT ≤ 25% of cells | 5.85% (own script) | r09 tree, 2b29386 |
| hold buffers ≤ 8% of cell area | 1.10% after the tree (own script); 1,943 + 33 buffers in the tree and hold steps, 36 more at global route | r09, 2b29386 |
| skew ≤ 80 ps in the core and per shift group | missed: 91.2 ps at SS in the core domain and in group 3 (78.2 ps at FF); groups 0 to 2 at 27 to 47 ps; insertion 388 to 479 ps at SS | r09 tree, own script |
| static IR ≤ 3% at 1.25 × load (2.4% at load) | shift: met, 0.43% on VSS and 0.32% on VDD at 6.62 mW; func: missed, 4.38% on VSS at the east warm-start bank and 3.97% on VDD at work_ram0 (maps: [func VSS](doc/ir_func_VSS.png), [func VDD](doc/ir_func_VDD.png), [shift VSS](doc/ir_shift_VSS.png), [shift VDD](doc/ir_shift_VDD.png)) | r09 sign-off, 4e87411 |
| signals on M1 to M7, M8 and M9 power only | routed on M2 to M7 (clock on M4 to M7) with no router violation, 577 mm, 982,559 vias; global route 21.6% of resources | r09 |
| bench, mutants, coverage | bench 17 of 17 items (12 runs) and mutants 27 of 30 and 19 of 20 with the design's own bench, on 2395262; lines 98.5%, branches 97.6%, on 53380cf | `signoff run --only` |

## Status

The RTL, the reference model, the testbench, the constraints for the three
modes and the flow to a routed GDS are in place, and every check that CI
runs passes. The first whole sign-off run of r09 (runs/r09.rst) passes lock,
design, bench, coverage, mutants, gate-level simulation on both netlists,
size, placement, structure, crossings, macros, grid, routing, DRC, LVS,
power, sdc, constrained and exceptions, and meets setup everywhere.

Open, each with its figure in `signoff/pending`:

- Hold in shift mode on the covariance and tap inputs (-201.6 ps at SS).
  They are timed against the TAP registers' mean arrival and reach only D
  pins that no shift frame selects; the constraint needs its written
  exception, and the capture and functional misses a small ECO.
- Equivalence: the layout moves flops and SRAM clock pins from group gate 0
  to the gate of their placement group, so 9,246 registers' clocks differ
  from the synthesized netlist's.
- Slew on the scan enable tree's trunks (0.935 ns against 0.32 ns), and the
  scan ports reach their port gates without a buffer.
- Skew misses the 80 ps limit at SS in the core domain and in shift
  group 3, set by the SRAM clock pins on far leaves (91.2 ps).
- Static IR in func: 4.38% on VSS and 3.97% on VDD against 2.4%, at the
  SRAMs, whose power enters at their pins; the east bank lies 30 um beyond
  the last bump column.
- Clock slew at TT: 91.1 ps against 60 ps on 28 clock pins.
- The RTL check finds 9,762 registers whose next state differs from the
  RTL's, with the same re-clocking among its causes. The first run's
  figures are in runs/signoff.csv. The hand-off views are not built.
- CI takes about 43 minutes against the 20 it aims at: synthesis, floorplan
  and global placement alone take about 30.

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
floorplan check on the detailed one, with the function checks running beside the flow. It takes about
43 minutes on this machine.

Other targets: `make synth`, `floorplan`, `place`, `cts` (the tree and
the hold steps in the test modes), `grt`, `route`, `gds`
(each saves its database under `build/flow/` and reruns only when the content
of its inputs changes), `make scan-check` and `make scan-sim` (chain balance
and the shift simulation through every chain), `make loop-latency`,
`make solver-unit`, `make assembly-test`, `make infra-test`, `make fourstate`,
`make cases` (regenerates tests/cases from the model), `make own-checks`
(skew per domain and group, hold-buffer area and SLVT share on the final
layout), `make ir-maps` and `make signoff` (everything to GDS, then the
whole sign-off run in the func variant, power and IR in the shift variant,
and our own layout checks; it fails where any of them fails).
