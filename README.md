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

The final layout of release 1.2, r11 with its ECO (`make layout-picture`
on database `409c9f6b…770b`), showing the standard cells without fill,
decap and tap cells, the spare cell clusters in magenta, the ten SRAM
macros, the M8 and M9 power mesh and the 18 bump sites of the centred
array. The placed cells of the same layout coloured by unit (`make
layout-units`) are in [doc/layout_units.png](doc/layout_units.png), and
the distance from every cell to its nearest spare cluster (`make
spare-reach`) in [doc/spare_reach.png](doc/spare_reach.png).

**Release 1.2 is in progress and not signed off.** It is a new base
layout, r11, with 2,265 spare cells in clusters over the whole L, a
revision that a metal-only change can move (IDCODE 0x2CE5_0001, INFO
version 2) and more hold margin, so that a later functional fix can go in
on the same base layers (doc/spec.rst, section "Spare cells and metal-only
changes"). At this commit r11 is routed, its ECO is done, and the whole
`signoff run` with `--record` on the final layout (database
`409c9f6b…770b`) ends in **SIGNOFF PASS**: 29 checks pass (frozen,
antenna, levels and faults have nothing to judge), with functional setup
of +23.7 ps at SS, hold of at least +10.4 ps at FF in every mode, a worst
slew of 0.2830 ns, IR of 1.54% in func and 0.12% in shift, and the
committed views equal to the ones built (runs/r11-eco.rst). The own
checks pass but for the floorplan check, which reads 54.01% of the L on
the final database against its 52 ± 2% (51.5% at placement, where the
specification reads it). The rehearsal of a metal-only change (revision 2
to 3) routes with no cell added, moved or changed and V5 to M9 unchanged,
and its `frozen` check passes. Its first whole sign-off run failed
`routing` and `drc` on 11 corner spacings between its spliced wires and
held ones; the metal-only ECO stage now keeps such spots out in further
route attempts, which left 2 after five attempts, and the whole sign-off
of that result fails `routing` on those 2 alone (runs/rehearsal-1.2.rst).
The release run from an empty build folder (`make signoff
SIGNOFF_ARGS="--release -j 12"` on a clean clone of `7669cc9`) rebuilt
every database up to the ECO's repaired one byte for byte in 4 h 20 min
and was stopped before the ECO's route; the rest of it is still to run, so
1.2 is not released (runs/release-1.2.rst). The figures in the table below
are release 1.1's until then.

**Release 1.1, signed off at commit `3dd968a`.** The whole `signoff run`
with the release bars on the final layout (r10 with the ECO that keeps a
tenth of the slew limit in hand, database `e726c9bf…ee5c`), made by `make
signoff SIGNOFF_ARGS="--release -j 12"` from a clean checkout of commit
`3dd968a` and an empty build folder, ends in **SIGNOFF PASS**: 30 checks
pass (frozen, antenna, levels and faults have nothing to judge), with
setup and hold met in func, shift and capture at SS, TT and FF, static IR
in func, slew and capacitance at every pin, DRC, LVS, equivalence, the
gate-level simulations, the committed views equal to the ones built in the
same target and every recorded figure equal to the record. The same target
passes power and IR in the shift variant, the project's own layout checks
and the hand-off views (runs/release-1.1.rst). The run came in two
sittings of the same command in the same build folder: the first rebuilt
every flow stage and the ECO from empty, byte for byte equal to the
working databases, and the second, which rebuilt no stage, ran the
sign-off runs, the views and the checks. The commits after `3dd968a` up to
`3e538c9` change only documents, records and files that `make signoff`
does not use (CHANGELOG.md). Every figure that rests on the SRAMs uses
their typical-only models and is an estimate.

Release 1.0, signed off at commit `233fcb7` (runs/release-1.0.rst), was
the same r10 layout with its first ECO (`c0f403b4…a16d`), worst slew
0.3177 ns against 0.32 ns. Its release run rested on views that an
earlier `make views` had left in the build folder: from an empty build
folder, `make signoff` at `233fcb7` rebuilds the same layout but ends in
SIGNOFF FAIL on `rebuilt` alone, and its `ir-maps` step needs matplotlib,
which nothing installed then. "Use" says how to rebuild it. The tags
`v1.0` and `v1.1` of the first clone point at `f8d741f` and `3e538c9`,
but a clone does not always carry tags, so each release is named here by
its commit.

## Targets and results

Each figure names the run that made it and the commit it was made on. The
runs are in [runs/](runs). "release run" is the whole `signoff run` with
the release bars made by `make signoff SIGNOFF_ARGS="--release -j 12"`
from a clean checkout of commit 3dd968a and an empty build folder, on the
final database of r10 and its slew ECO (runs/r10.rst,
runs/r10-eco-slew.rst, runs/release-1.1.rst), with extracted parasitics.
"final layout" figures are the project's own checks that the same `make
signoff` ran on that database. Every figure that involves an SRAM rests on
the typical-only macro models, so it is an estimate.

| target (specification) | measured | run, commit |
| --- | --- | --- |
| core clock 900 MHz at SS, setup met in func | +23.7 ps at SS, +185.9 ps at TT, +251.8 ps at FF (1.0: +21.5 ps at SS) | release run, 3dd968a |
| hold met (10 ps uncertainty) | +4.3 ps worst (capture at FF); func +22.3 / +12.6 / +5.0 ps at SS / TT / FF | release run, 3dd968a |
| shift and capture closed at SS and FF | shift setup +348.3 / +475.7 ps, hold +22.3 / +5.0 ps; capture setup +80.0 / +432.9 ps, hold +6.3 / +4.3 ps at SS / FF | release run, 3dd968a |
| about 50,000 cells, LANES 2 to 4 nearest it | 98,293 cells at LANES = 2 (114,532 / 140,234 / 186,647 for 2 / 3 / 4 on earlier RTL) | release run; synthesis table in doc/spec.rst |
| solve ≤ 72,000 / LANES cycles | 20,464 cycles at 2 lanes (40,928 of 72,000 lane-cycles) | release run bench, df82adc |
| loop latency ≤ 16 cycles | 15 cycles | `make loop-latency`, df82adc |
| utilization 52% of the L | 50.8% placed (r10), 52.2% final (cells 13,181 µm², macros 5,839 µm², core 36,424 µm²) | final layout, `make check-floorplan` in the release run |
| L outline, 3:2, north-east quarter removed | 273.24 × 182.52 µm box (49,872 µm², the locked goal), 37,404 µm² of L | release run goals |
| 16 scan chains in four groups, within one flop | 12,328 scan flops, groups of 3,082, chains of 770 or 771, each functional link's registers in one group; the chain check passes, and the shift simulation through all 16 chains passes on the final netlist | final layout, `make scan-check`, `make scan-sim` in the release run |
| SLVT ≤ 25% of cells | 5.82% | final layout, `make own-checks` in the release run |
| hold buffers ≤ 8% of cell area | 1.03% | final layout, `make own-checks` in the release run |
| skew ≤ 80 ps in the core and per shift group | core 42.9 ps at SS, 37.7 ps at FF; shift groups 0 to 3 at 24.5, 33.3, 34.6, 42.9 ps at SS (extracted parasitics); clock pin slew 24.9 ps at TT | final layout, `make own-checks`; release run clocks |
| static IR ≤ 3% at 1.25 × load (2.4% at load) | func 1.49% VDD, 1.54% VSS at 90.3 mW ([VDD](doc/ir_func_VDD.png), [VSS](doc/ir_func_VSS.png)); shift 0.20% VDD, 0.21% VSS at 6.61 mW ([VDD](doc/ir_shift_VDD.png), [VSS](doc/ir_shift_VSS.png)) | release run, both variants |
| signals on M1 to M7, M8 and M9 power only | routed on M2 to M7 (clock M4 to M7), no router violation, 585 mm, 982,289 vias; DRC and LVS pass | release run |
| slew, capacitance, port buffers | 0 pins over; worst slew 0.2799 ns at SS, 0.2634 ns at TT, 0.2758 ns at FF, a tenth in hand against 0.32 ns (1.0: 0.3177 ns); worst capacitance 13.65 fF against 23.04 fF; every port buffered | release run |
| bench, mutants, coverage, gate-level | bench 17 of 17 items; mutants 29 of 30 and 20 of 20 caught (1.0: 27 and 19; mutant 30 changes no output, doc/verification.rst); 98.5% of lines, 97.6% of branches; gatesim 24 of 24 on both netlists | release run |
| equivalence and RTL match | equiv and rtl pass all six items each, with the group gates' enables held at 1 as in func | release run |
| hand-off views | GDS, scan-inserted netlist with the traced chain description, LEF abstract of the L (read back as a macro), a late and an early Liberty model at SS and at FF, SPEF per corner, SDC per mode: every check passes, and every boundary arc of every port is within 0.001 ps of the block's own timing (1 ps allowed toward optimism) | final layout, `make views` inside the release run's `make signoff`; LEF, Liberty and chain description committed in [views/](views), equal to the built ones (release run rebuilt) |
| shift stagger and peak windows | worst staggered core period 51.9 pC (46.7 mA, group 3), all four groups on one edge 153.1 pC; static drop at the worst staggered window 1.23% / 1.01% at 32.2 mW, at the worst func period 1.55% / 1.57% at 99.4 mW (doc/power_windows.rst) | `make edge-power` and `make edge-power-signoff` on e726c9bf with the working run's parasitics (equal to the release run's but for the SPEF's date line), 3dd968a |
| current density (no limit judged) | worst 5.39 mA/µm on the SRAMs' M4 supply pins, 5.12 mA/µm on M7, 5.20 mA/µm at a bump feed point, in func | `make em-density` in the release run |

## Status

Release 1.2 stands as follows at this commit.

| part | state | record |
| --- | --- | --- |
| spare cells and revision in the specification, review findings DR-13 to DR-17 | written | doc/spec.rst, doc/design_review.rst |
| revision in the RTL and the bench | done: bench 17 of 17, mutants 29 of 30 and 20 of 20, `+revision=3` fails the tap and ring runs | doc/verification.rst |
| r11 base layout | placed, tree built, globally routed with no overflow and routed clean (0 violations, 589,741 µm, 1,016,071 vias); sign-off timing on the routed database passes 72 of 72 (func setup +10.1 ps at SS, worst hold +4.1 ps in capture at FF), before the ECO | runs/r11.rst |
| spare reach | `make spare-reach` passes on r11's placement (worst cell 21.8 µm, memory pins 16.1 µm, limit 25 µm) and on the final database (cell 21.8 µm, 95th percentile 16.3 µm; memory pin to buffer 16.1 µm), and refuses a copy without the short arm's clusters | runs/r11.rst, runs/r11-eco.rst |
| ECO on r11's routed database | done: 24 new cells, 1 port driver to SLVT in the touch-up, the spares' and revision ties' supply pins connected; sign-off timing on the result: func setup +23.7 / +185.2 / +274.1 ps at SS / TT / FF, hold +10.4 ps at FF in every mode, worst slew 0.2830 ns | runs/r11-eco.rst |
| whole sign-off with `--record`, shift variant, own checks, views | SIGNOFF PASS, 29 checks (runs/signoff.csv renewed); shift variant passes power (6.68 mW) and IR (0.12%); own checks pass (skew 57.7 ps core at SS, hold buffers 3.98%, SLVT 6.05%, chains, shift simulation); **floorplan check fails: 54.01% of the L on the final database** against 52 ± 2%; views committed, every boundary arc within 0.001 ps | runs/r11-eco.rst |
| metal-only ECO stage | `make metal-eco`: patch of net, disconnect and connect lines, splice route at or below M5, check of every cell and wire; tried on a small block, on a copy of r10 and on r11's routed database | runs/metal-eco-trial.rst, runs/rehearsal-1.2.rst |
| rehearsal (revision 2 to 3) | `make rehearsal` on the final database: 18 patch lines, 0 cells added, removed, moved or changed, V5 to M9 unchanged; the first result (27 nets rerouted, 27 min) kept the switching net's setup at +208.9 ps at SS and hold at +170.6 ps at FF, and its whole sign-off with `--record` failed `routing` (11 corner spacings) and `drc` (2 of them) with the other 27 checks passing, `frozen` 13 of 13, bench 17 of 17 and gatesim 24 of 24 on the new IDCODE and INFO among them; with keep-outs over five route attempts (29 nets rerouted, 2 h 07 min) 2 spots are left, and the whole sign-off with `--record` on that result ends in SIGNOFF FAIL on `routing` alone (those 2 corner spacings), 28 checks passing, `frozen` 13 of 13 and `drc` among them; its row is not kept | runs/rehearsal-1.2.rst |
| equivalence count of release 1.1 | explained: two comparisons, chosen by a wall-clock budget | runs/equiv-count.rst |
| charge per edge and peak windows | `make edge-power` on the final layout: worst staggered shift edge 53.6 pC (group 3), all four groups on one edge 155.2 pC, worst func period 157.8 pC; `make edge-power-signoff`: static drop 1.20% VDD and 1.00% VSS at 32.1 mW after the worst staggered edge, 1.56% and 1.56% at 99.7 mW in the worst func period | doc/power_windows.rst |
| schedule of `make signoff` | measured to the ECO's repair sessions from empty: 4 h 20 min, of which the detailed route takes 2 h 02 min; with the rest at release 1.1's or r11's times the whole comes to about 7 h 00 min to 7 h 50 min, over six hours, and the two pinned detailed routes (3 h 01 min to 3 h 21 min) decide it | runs/schedule-1.2.rst |
| release run of 1.2 | first sitting at `7669cc9` from an empty build folder, stopped before the ECO's route; every database equal to the working ones | runs/release-1.2.rst |

Release 1.1's layout is r10, run from the floorplan with a fix for each of
r09's sign-off misses (runs/r10.rst), with the ECO run again from its
routed database (runs/r10-eco-slew.rst). Its databases rebuild from commit
`3dd968a` (see "Use"), and `signoff/pending` is empty.

Weaknesses that stand, each written in the records:

- Release 1.1's hold margin is 4.3 ps at FF in capture and 5.0 ps in
  func; the integration notes ask the top to keep 6 ps on paths across the
  boundary and to judge them flat. r11 repairs hold to a larger margin
  (15, 12 and 12 ps), and its final layout keeps +10.4 ps at FF in every
  mode, at the cost of 7,327 hold buffers (r10: 1,795 after the tree).
- The floorplan check fails on release 1.2's final database: 54.01% of
  the L's core against 52 ± 2%, 51.5% at placement where the
  specification reads it. The hold repair to the larger margin and the
  spares took it there (runs/r11-eco.rst).
- The release run of 1.1 came in two sittings, and its record is the
  working run's, since the sign-off command writes a record only outside
  a release run. From an empty folder, `make signoff` takes about seven
  hours on this machine; release 1.2's first sitting measured 4 h 20 min to
  the ECO's repaired database, and the whole does not fit in six hours
  while both detailed routes stay pinned at eleven threads
  (runs/schedule-1.2.rst).
- The ECO route's retry after DRT-1231 inside one session acted on a real
  failure for the first time in r11's ECO, and the route then finished
  clean; it has not met a second failure in one session.
- The metal-only ECO's scratch router does not enforce corner spacing
  against the held wires. The stage keeps each spot that its check finds
  out of the next route attempt, but in the rehearsal five attempts left 2
  of the first 11 (FLW-1128), in the dense multiplier block around the
  switching net's spare buffers.
- The sign-off's mutant draw places no mutant on the revision path; hand
  mutants stand in (doc/verification.rst).
- The timing models cover functional mode only; scan across the boundary
  is timed flat.
- Mutant 30 of all modules survives; doc/verification.rst argues that it
  changes no output, and the sign-off's proof of that was undecided.
- The drop with all four shift groups on one edge is solved for capture
  edges only; the sum of the four groups' edges is bounded from below
  (doc/power_windows.rst).
- CI takes about 35 to 45 minutes against the 20 it aims at.

## Documents

| document | contents |
| --- | --- |
| [doc/spec.rst](doc/spec.rst) | the specification: design, numerics, units, clocks, resets, scan, floorplan, power, constraints, lane count |
| [doc/interface.rst](doc/interface.rst) | ports, message formats, ring frames and registers, TAP, outcomes where requests meet |
| [doc/pins.rst](doc/pins.rst) | pin edges and the tap pin order at the notch |
| [doc/integration.rst](doc/integration.rst) | notes for chip integration |
| [doc/verification.rst](doc/verification.rst) | the test plan, mutants and coverage, and what is not checked |
| [doc/design_review.rst](doc/design_review.rst) | review findings and the test or run that covers each |
| [doc/power_windows.rst](doc/power_windows.rst) | charge per shift edge, staggered and aligned, and the peak-window power and drop in shift and func |
| [views/](views) | the committed hand-off views: LEF, late and early Liberty at SS and FF, chain description |
| [CHANGELOG.md](CHANGELOG.md) | releases |
| [runs/](runs) | the run table and a record of each run that decided something |

## Tools

The project needs these tools on the machine: `signoff` (the sign-off
command, which judges everything the build makes), OpenROAD with
OpenROAD-flow-scripts and its asap7 platform in `$FLOW_HOME`, Yosys with
read_slang, Verilator, Icarus Verilog, KLayout and Python 3. `make deps`
installs the Python packages in requirements.txt (NumPy and matplotlib)
with pip; CI runs it first, and `make signoff` stops at once when they are
missing.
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

Before the first run, `make deps` installs the Python packages that the
model, the pictures and the IR maps import (requirements.txt).

Other targets: `make synth`, `floorplan`, `place`, `cts` (the tree and
the hold steps in the test modes), `grt`, `route`, `gds`
(each saves its database under `build/flow/` and reruns only when the content
of its inputs changes), `make eco` and `make eco-final` (the ECO on the
routed database, its setup touch-up and its final stage), `make views` (the
hand-off views with their checks), `make release-views` (copies the built
LEF, Liberty models and chain description into views/), `make scan-check`
and `make scan-sim` (chain balance and the shift simulation through every
chain), `make loop-latency`, `make solver-unit`, `make assembly-test`,
`make infra-test`, `make fourstate`, `make cases` (regenerates tests/cases
from the model), `make own-checks` (skew per domain and group, hold-buffer
area and SLVT share), `make ir-estimate` (static IR in func on a placed or
routed database before sign-off), `make ir-maps`, `make layout-picture`,
`make layout-units` (the placed cells coloured by unit), `make em-density`
(current per µm of strap width from the sign-off IR runs; no limit is
judged), `make edge-power` (charge per shift edge and the peak-window
figures, doc/power_windows.rst), `make spare-reach` (each cell's and
memory pin's distance to the nearest spare of each kind, with a map, and
the same check refused on a copy without the short arm's clusters), `make
metal-eco METAL_ECO_PATCH=eco/FILE` (a metal-only change on the final
database, with its check), `make rehearsal-rtl`, `make rehearsal`,
`make rehearsal-signoff` and `make rehearsal-slack` (the rehearsal's
patched RTL and design file, its metal-only ECO, its sign-off run, and the
slack before and after on its switching net and the neighbours), `make
signoff-schedule` (the start and end of each step of the last `make
signoff`) and `make signoff`.

`make signoff` builds everything to GDS, runs a timing run on the routed
database, the ECO and its final stage and a timing run on the ECO's
result. Two branches then run side by side: the hand-off views from that
run's parasitics followed by the whole sign-off run in the func variant
(whose `rebuilt` check compares those views with the committed ones), and
power and IR in the shift variant followed by our own layout checks, which
take the ECO timing run's parasitics once its report shows the same
database. The IR maps and current densities come last. It fails where any
part fails, and writes each step's times to build/signoff/schedule.tsv. `SIGNOFF_ARGS=--record` renews
runs/signoff.csv and `SIGNOFF_ARGS=--release` applies the release bars;
the sign-off command refuses the two together, since a release run
compares its figures with a record written before it.
Each stage reruns only when the content of its inputs changes, so on a
build folder that holds a run's databases `make signoff` judges them again
without rebuilding them; from an empty one it rebuilds everything. Release
1.1's run took about seven hours on this machine (about three hours to the
routed GDS, five to the ECO's database, then two for the sign-off runs,
views and checks; runs/release-1.1.rst), and runs/schedule-1.2.rst gives
the expected time of the new order.

To rebuild a release, clone the repository, check out its commit, link
`build` to an empty folder, and run `make deps` and then `make signoff
SIGNOFF_ARGS="--release -j 12"`. Release 1.1 is commit `3dd968a` (or
`3e538c9`, which changes only documents), and passes so from an empty
build folder; its release run did, in two sittings of the same command
(runs/release-1.1.rst). Release 1.0 is commit `233fcb7` (or `f8d741f`),
which builds its views only after the whole run, so from an empty build
folder its first `make signoff` ends in SIGNOFF FAIL on `rebuilt` alone;
run `make views` after the flow and before the whole run, or run `make
signoff` a second time, which finds the views of the first and rebuilds
nothing else (runs/release-1.0.rst). Release 1.2 is not yet signed off.
Its release run is made the same way on commit `7669cc9`, whose flow,
ECO and sign-off configuration later commits leave as they are; its first
sitting ran to the ECO's repaired database and the same command in the
same build folder goes on from there (runs/release-1.2.rst).
