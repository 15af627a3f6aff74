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

The final layout of r12 with its ECO, the release 1.3 candidate (`make
layout-picture` on database `f49ed353…9a3b`), showing the standard cells without fill,
decap and tap cells, the spare cell clusters in magenta, the ten SRAM
macros, the M8 and M9 power mesh and the 18 bump sites of the centred
array. The placed cells of the same layout coloured by unit (`make
layout-units`) are in [doc/layout_units.png](doc/layout_units.png), and
the distance from every cell to its nearest spare cluster (`make
spare-reach`) in [doc/spare_reach.png](doc/spare_reach.png).

**Release 1.3, not released: SIGNOFF PASS recorded, not signed off.**
Release 1.2's RTL has three faults at reset in its clock-domain crossings:
a ring reset shortly after a request rose made the core carry out a stale
entry of the request FIFO, with `clk` slower than `ring_clk` a write
claimed after a ring reset could be lost, and a core reset could make the
MBIST status read done with a cleared pass (CHANGELOG.md, runs/r12.rst).
The RTL from commit `15e5132` on repairs them and reads revision 3, and
the bench's new sweeps fail on release 1.2's RTL and pass on it. Its
layout, r12, is a new base from synthesis on r11's flow with the ECO of
commit `eb7ff69` on its routed database (final database `f49ed353…9a3b`).
The whole sign-off with `--record` on it (`make signoff-whole
SIGNOFF_ARGS=--record`) ends in **SIGNOFF PASS**, 29 checks, with hold at
FF +11.9 ps in every mode and functional setup at SS +24.4 ps; the shift
variant and every own check pass but the floorplan check, which reads
54.2% of the L on the final database against 52 ± 2% (51.6% at
placement), a miss listed in signoff/pending. So r12 is not signed off as
the requirements define it, and no release run with the release bars has
been made on it (section "Status"). The views in views/ are r12's.

**Release 1.2, commit `7669cc9`, SIGNOFF PASS but not signed off.** It is a new base
layout, r11, with 2,265 spare cells in clusters over the whole L, a
revision that a metal-only change can move (IDCODE 0x2CE5_0001, INFO
version 2) and more hold margin, so that a later functional fix can go in
on the same base layers (doc/spec.rst, section "Spare cells and metal-only
changes"). The whole `signoff run` with the release bars on the final
layout (r11 with its ECO, database `409c9f6b…770b`), made by `make signoff
SIGNOFF_ARGS="--release -j 12"` from a clean checkout of commit `7669cc9`
and an empty build folder, ends in **SIGNOFF PASS**: 30 checks pass
(frozen, antenna, levels and faults have nothing to judge), with
functional setup of +23.7 ps at SS, hold of at least +10.36 ps at FF in
every mode, a worst slew of 0.2830 ns, IR of 1.54% in func, the committed
views equal to the ones built and every recorded figure equal to the
record of the whole run with `--record` on the same database. The same
target passes power and IR in the shift variant (0.12%) and the own
checks but one: the floorplan check reads 54.0% of the L on the final
database against its 52 ± 2% (51.5% at placement, where the specification
reads it), a miss listed in signoff/pending, so the target as a whole
ends failing on `check-floorplan` alone (runs/release-1.2.rst) and release
1.2 is not signed off as the requirements define it (SIGNOFF PASS and
every own script passing). The run came in two
sittings of the same command in the same build folder, 4 h 20 min and
3 h 34 min, and rebuilt every database byte for byte; from empty it takes
7 h 44 min (runs/schedule-1.2.rst). The commits after `7669cc9` change
only the metal-only ECO stage, the rehearsal, the peak-window variants
that `make edge-power-signoff` runs, records and documents, which `make
signoff` does not use (CHANGELOG.md). The rehearsal of a metal-only
change on these base layers (revision 2 to 3) routes with no cell changed
and V5 to M9 unchanged, and its whole sign-off with `--record` ends in
SIGNOFF PASS with `frozen` passing (runs/rehearsal-1.2.rst). Release 1.2
has the three reset faults that release 1.3 repairs. Every figure that
rests on the SRAMs uses their typical-only models and is an estimate.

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
from a clean checkout of commit 7669cc9 and an empty build folder, on the
final database of r11 and its ECO (runs/r11.rst, runs/r11-eco.rst,
runs/release-1.2.rst), with extracted parasitics. "final layout" figures
are the project's own checks that the same `make signoff` ran on that
database. Figures in brackets are release 1.1's (commit 3dd968a,
runs/release-1.1.rst). Every figure that involves an SRAM rests on the
typical-only macro models, so it is an estimate. The release 1.3
candidate's figures (r12, not released) are in "Status".

| target (specification) | measured | run, commit |
| --- | --- | --- |
| core clock 900 MHz at SS, setup met in func | +23.7 ps at SS, +185.2 ps at TT, +274.1 ps at FF, above the +21.5 ps that release 1.2 keeps for metal fixes (1.1: +23.7 / +185.9 / +251.8 ps) | release run, 7669cc9 |
| hold met (10 ps uncertainty) | +10.36 ps worst, at FF in func, shift and capture alike; func +32.4 / +19.7 / +10.4 ps at SS / TT / FF (1.1: +4.3 ps worst, capture at FF) | release run, 7669cc9 |
| shift and capture closed at SS and FF | shift setup +367.4 / +475.9 ps, hold +32.4 / +10.4 ps; capture setup +102.2 / +442.8 ps, hold +16.8 / +10.4 ps at SS / FF | release run, 7669cc9 |
| about 50,000 cells, LANES 2 to 4 nearest it | 98,284 cells synthesized at LANES = 2; 107,113 placed, 104,848 without the 2,265 spares (114,532 / 140,234 / 186,647 synthesized for 2 / 3 / 4 on earlier RTL) | release run; synthesis table in doc/spec.rst |
| solve ≤ 72,000 / LANES cycles | 20,464 cycles at 2 lanes (40,928 of 72,000 lane-cycles) | release run bench, 7669cc9 |
| loop latency ≤ 16 cycles | 15 cycles | `make loop-latency`, df82adc |
| utilization 52% of the L | 51.5% placed (r11); **54.0% final** (cells 13,835 µm² with the spares' 259 µm², macros 5,839 µm², core 36,424 µm²), more than 2 points over: the floorplan check fails, a listed miss | final layout, `make check-floorplan` in the release run |
| L outline, 3:2, north-east quarter removed | 273.24 × 182.52 µm box (49,872 µm², the locked goal), 37,404 µm² of L | release run goals |
| 16 scan chains in four groups, within one flop | 12,329 scan flops, groups of 3,083 and 3,082, chains of 770 or 771, each functional link's registers in one group; the 210 spare flops are on no chain; the chain check passes, and the shift simulation through all 16 chains passes on the final netlist | final layout, `make scan-check`, `make scan-sim` in the release run |
| SLVT ≤ 25% of cells | 6.05% of the cells without spares (the spares are all LVT) | final layout, `make own-checks` in the release run |
| hold buffers ≤ 8% of cell area | 3.98% of the cell area without spares (7,327 buffers) | final layout, `make own-checks` in the release run |
| skew ≤ 80 ps in the core and per shift group | core 57.7 ps at SS, 46.3 ps at FF; shift groups 0 to 3 at 30.6, 44.0, 31.0, 52.3 ps at SS (extracted parasitics) | final layout, `make own-checks` in the release run |
| static IR ≤ 3% at 1.25 × load (2.4% at load) | func 1.49% VDD, 1.54% VSS at 90.55 mW ([VDD](doc/ir_func_VDD.png), [VSS](doc/ir_func_VSS.png)); shift 0.11% VDD, 0.12% VSS at 6.68 mW ([VDD](doc/ir_shift_VDD.png), [VSS](doc/ir_shift_VSS.png)) | release run, both variants |
| signals on M1 to M7, M8 and M9 power only | routed on M2 to M7, no router violation, 590 mm, 1,016,171 vias; DRC and LVS pass | release run |
| slew, capacitance, port buffers | 0 pins over; worst slew 0.2830 ns at SS, 0.2571 ns at TT, 0.2605 ns at FF, within the 0.288 ns that keeps a tenth of 0.32 ns in hand; worst capacitance 16.2 fF against 23.04 fF; every port buffered | release run; corners from the `--record` run on the same database (runs/r11-eco.rst), which the release run's `record` check found equal |
| bench, mutants, coverage, gate-level | bench 17 of 17 items; mutants 29 of 30 and 20 of 20 caught (mutant 30 changes no output, doc/verification.rst); 98.5% of lines, 97.6% of branches; gatesim 24 of 24 on both netlists, IDCODE 0x2CE5_0001 and INFO revision 2 read on the gate-level netlist | release run |
| equivalence and RTL match | equiv and rtl pass all six items each, with the group gates' enables held at 1 as in func | release run |
| hand-off views | GDS, scan-inserted netlist with the traced chain description, LEF abstract of the L (read back as a macro), a late and an early Liberty model at SS and at FF, SPEF per corner, SDC per mode: every check passes, and every boundary arc of every port is within 0.001 ps of the block's own timing (1 ps allowed toward optimism) | final layout, `make views` inside the release run's `make signoff`; LEF, Liberty and chain description committed in [views/](views), equal to the built ones (release run rebuilt) |
| shift stagger and peak windows | worst staggered shift edge 53.6 pC (group 3), all four groups on one edge 155.2 pC, worst func period 157.8 pC; static drop after the worst staggered edge 1.20% VDD, 1.00% VSS at 32.1 mW, in the worst func period 1.56% / 1.56% at 99.7 mW (doc/power_windows.rst) | `make edge-power` and `make edge-power-signoff` on 409c9f6b with the `--record` run's parasitics, ee1ca9c and 573fc11 |
| spare reach | no cell more than 21.8 µm from its nearest cluster (95th percentile 16.3 µm), no memory pin more than 16.1 µm from a spare buffer, limit 25 µm ([map](doc/spare_reach.png)) | `make spare-reach ODB=build/flow/results/asap7/ce_solver/eco/6_final.odb` on 409c9f6b in the release run's clone and build folder after it, 7669cc9 |
| current density (no limit judged) | worst 5.39 mA/µm on the SRAMs' M4 supply pins, 5.12 mA/µm on M7, 5.20 mA/µm at a bump feed point, in func | `make em-density` in the release run |

## Status

Release 1.3 stands as follows. The figures come from r12's runs: the
function checks on `3f087a3`, the layout on `15e5132` and its ECO, timing
run and whole sign-off on `eb7ff69` (runs/r12.rst). "whole run" is `make
signoff-whole SIGNOFF_ARGS=--record` on the final database `f49ed353…9a3b`
with the ECO timing run's parasitics; the own checks ran on the same
database beside it.

| part | state | record |
| --- | --- | --- |
| RTL: ring reset, MBIST status order, revision 3 | done: the queue takes the ring reset on `ring_clk` edges and keeps a raised entry, only the core reset clears the handshake, a read raised before a ring reset loses its response, and done falls a cycle before the other MBIST fields in a core reset | runs/r12.rst, CHANGELOG.md |
| bench | the new sweeps fail on release 1.2's RTL (ring 81, resets 70, reset_sweep 1 and mbist 1 failed checks) and pass here; `signoff run --only lock,design,bench,mutants`: bench 17 of 17, mutants 29 of 30 and 20 of 20 (survivor 30 as before) | doc/verification.rst |
| documents | the end of a solve, refused MBIST scans, leaving scan mode, register access times, the clock range, the ring reset and eleven more rules as the design does them | doc/spec.rst, doc/interface.rst, doc/integration.rst |
| r12 base layout | placed at 51.6% of the L (+11.8 ps), tree +1.8 ps at SS with 7,516 hold buffers, global route with no overflow (+0.1 ps, hold +12.1 ps), routed clean in 59.7 min (593,423 µm, 1,027,001 vias); timing on the routed database 70 of 72 (func setup -0.1 ps at SS, capture hold -1.3 ps at FF) | runs/r12.rst |
| ECO on r12's routed database | done: 42 new cells and 23 resized, the 77 pins over 280 ps of slew repaired, hold repaired to 12 ps with the covariance inputs included, routed clean in 29.4 min (593,338 µm, 1,026,988 vias), 1 cell to SLVT in the touch-up, every supply pin connected | runs/r12.rst |
| timing, whole run | 72 of 72: func setup +24.4 / +189.2 / +271.4 ps at SS / TT / FF; hold +11.9 ps at FF in func, shift and capture (func +34.2 / +20.6 ps at SS / TT); shift setup +349.2 / +474.9 ps, capture setup +77.8 / +438.8 ps at SS / FF; 0 pins over the slew or capacitance limit, worst slew 0.2782 ns at SS, worst capacitance 15.81 fF | whole run |
| whole sign-off with `--record` | **SIGNOFF PASS**, 29 checks (frozen, antenna, levels and faults have nothing to judge, record is renewed): equiv 6 of 6, gatesim 24 of 24, crossings 21 of 21, rebuilt 6 of 6, DRC and LVS pass; 98,724 cells synthesized, 108,004 placed; power 90.63 mW, IR 1.54% (10.78 mV); runs/signoff.csv renewed | whole run |
| shift variant | power 6.68 mW and IR 0.11% pass | `make signoff-shift` beside the whole run |
| own checks | pass: skew core 47.1 ps at SS and 41.8 ps at FF, shift groups 30.3 / 42.8 / 33.0 / 43.3 ps at SS; hold buffers 4.12% of cell area; SLVT 5.15% of cells; chains 16 of 770 or 771 flops and the shift simulation through every chain; spare reach 21.7 µm worst cell, 16.3 µm worst memory pin (limit 25 µm) | `make own-checks`, `scan-check`, `scan-sim`, `spare-reach` |
| floorplan check | **fails: 54.2% of the L on the final database** (cells 13,907 µm², macros 5,839 µm², core 36,424 µm²) against 52 ± 2%; 51.6% at placement, where the specification reads it; listed in signoff/pending | `make check-floorplan` |
| IR maps, current density | func 1.49% VDD, 1.54% VSS; shift 0.11% each; worst 5.39 mA/µm on the SRAMs' M4 supply pins (VSS), 5.12 mA/µm on M7, 5.22 mA/µm at a bump feed point, in func (no limit judged) | `make ir-maps`, `make em-density` |
| views | LEF unchanged, Liberty models at SS and FF and the chain description renewed in views/; every boundary arc within 0.001 ps of the block | `make views`, `make release-views` |
| release run | not made: `make signoff SIGNOFF_ARGS="--release -j 12"` from an empty build folder takes about 7 h 44 min (release 1.2's), and the floorplan check would fail it | |

Release 1.2 stands as follows.

| part | state | record |
| --- | --- | --- |
| spare cells and revision in the specification, review findings DR-13 to DR-17 | written | doc/spec.rst, doc/design_review.rst |
| revision in the RTL and the bench | done: bench 17 of 17, mutants 29 of 30 and 20 of 20, `+revision=3` fails the tap and ring runs | doc/verification.rst |
| r11 base layout | placed, tree built, globally routed with no overflow and routed clean (0 violations, 589,741 µm, 1,016,071 vias); sign-off timing on the routed database passes 72 of 72 (func setup +10.1 ps at SS, worst hold +4.1 ps in capture at FF), before the ECO | runs/r11.rst |
| spare reach | `make spare-reach` passes on r11's placement (worst cell 21.8 µm, memory pins 16.1 µm, limit 25 µm) and on the final database (cell 21.8 µm, 95th percentile 16.3 µm; memory pin to buffer 16.1 µm), and refuses a copy without the short arm's clusters | runs/r11.rst, runs/r11-eco.rst |
| ECO on r11's routed database | done: 24 new cells, 1 port driver to SLVT in the touch-up, the spares' and revision ties' supply pins connected; sign-off timing on the result: func setup +23.7 / +185.2 / +274.1 ps at SS / TT / FF, hold +10.4 ps at FF in every mode, worst slew 0.2830 ns | runs/r11-eco.rst |
| whole sign-off with `--record`, shift variant, own checks, views | SIGNOFF PASS, 29 checks (runs/signoff.csv renewed); shift variant passes power (6.68 mW) and IR (0.12%); own checks pass (skew 57.7 ps core at SS, hold buffers 3.98%, SLVT 6.05%, chains, shift simulation); **floorplan check fails: 54.01% of the L on the final database** against 52 ± 2%; views committed, every boundary arc within 0.001 ps | runs/r11-eco.rst |
| metal-only ECO stage | `make metal-eco`: patch of net, disconnect and connect lines, splice route at or below M5, check of every cell and wire; tried on a small block, on a copy of r10 and on r11's routed database | runs/metal-eco-trial.rst, runs/rehearsal-1.2.rst |
| rehearsal (revision 2 to 3) | `make rehearsal` on the final database: 18 patch lines, 0 cells added, removed, moved or changed, V1 to M5 changed and V5 to M9 unchanged, 15 nets rerouted in 28 min with no spot left after two route attempts; the switching net goes through cluster `spare_5_0` (+285.7 to +243.6 ps setup at SS, +133.3 to +152.6 ps hold at FF). Its whole sign-off with `--record -j 14` ends in **SIGNOFF PASS**, 29 checks, `frozen` 13 of 13, `routing` 6 of 6, bench 17 of 17 and gatesim 24 of 24 on the new IDCODE and INFO among them (50 min), and its row is in runs/signoff.csv. Earlier results: the switching net at `spare_1_8` left 11, then 2 corner spacings against held wires, and the first sign-off of this result failed `equiv` under load | runs/rehearsal-1.2.rst |
| equivalence count of release 1.1 | explained: two comparisons, chosen by a wall-clock budget | runs/equiv-count.rst |
| charge per edge and peak windows | `make edge-power` on the final layout: worst staggered shift edge 53.6 pC (group 3), all four groups on one edge 155.2 pC, worst func period 157.8 pC; `make edge-power-signoff`: static drop 1.20% VDD and 1.00% VSS at 32.1 mW after the worst staggered edge, 1.56% and 1.56% at 99.7 mW in the worst func period | doc/power_windows.rst |
| schedule of `make signoff` | measured from empty in the release run: 7 h 44 min, over six hours; the two pinned detailed routes take 3 h 23 min of it (121.6 and 81.3 min, the latter with a 16.1 min attempt that DRT-1231 stopped), and the two branches after the ECO timing run saved 49.6 min | runs/schedule-1.2.rst |
| release run of 1.2 | **SIGNOFF PASS** with the release bars, 30 checks, at `7669cc9` from an empty build folder in two sittings (4 h 20 min, 3 h 34 min); every database equal to the working ones; shift variant and own checks pass but the floorplan check (54.0%) | runs/release-1.2.rst |

Release 1.1's layout is r10, run from the floorplan with a fix for each of
r09's sign-off misses (runs/r10.rst), with the ECO run again from its
routed database (runs/r10-eco-slew.rst). Its databases rebuild from commit
`3dd968a` (see "Use"), and `signoff/pending` is empty.

Weaknesses that stand, each written in the records:

- Release 1.1's hold margin is 4.3 ps at FF in capture and 5.0 ps in
  func; the integration notes ask the top to keep 6 ps on paths across the
  boundary and to judge them flat. r11 repairs hold to a larger margin
  (15, 12 and 12 ps), and its final layout keeps +10.4 ps at FF in every
  mode, at the cost of 7,327 hold buffers (r10: 1,795 after the tree);
  r12 keeps +11.9 ps.
- The floorplan check fails on the final databases of release 1.2 (54.0%
  of the L's core) and of r12 (54.2%), against 52 ± 2%; at placement,
  where the specification reads it, they are 51.5% and 51.6%. The hold
  repair to the larger margin and the spares took them there
  (runs/r11-eco.rst, runs/r12.rst), and `make signoff` fails on it alone
  (runs/release-1.2.rst).
- Release 1.2 has the three reset faults in its crossings that r12
  repairs; r12 has no release run yet.
- The release runs of 1.1 and 1.2 came in two sittings each, and their
  records are the working runs', since the sign-off command writes a
  record only outside a release run. From an empty folder, `make signoff`
  takes 7 h 44 min on this machine (release 1.2's run), over the six hours
  asked for, while both detailed routes stay pinned at eleven threads
  (runs/schedule-1.2.rst).
- The ECO route's retry after DRT-1231 inside one session acted on a real
  failure in r11's ECO and again in release 1.2's run, on the same pin,
  and the route then finished clean both times at a cost of 16 min; it has
  not met a second failure in one session.
- The metal-only ECO's scratch router does not enforce corner spacing
  against the held wires. The stage keeps each spot that its check finds
  out of the next route attempt, but in the densest wiring (the lag blend's
  multiplier around cluster `spare_1_8`) five attempts left 2 of the first
  11 (FLW-1128). The rehearsal now sends its switching net through a
  cluster with half that wiring, where two attempts left none; a fix in
  dense wiring may still need more attempts or another cluster.
- The sign-off's mutant draw places no mutant on the revision path; hand
  mutants stand in (doc/verification.rst).
- The timing models cover functional mode only; scan across the boundary
  is timed flat.
- Mutant 30 of all modules survives; doc/verification.rst argues that it
  changes no output, and the sign-off's proof of that was undecided.
- The drop with all four shift groups on one edge is solved for capture
  edges only; the sum of the four groups' edges is bounded from below
  (doc/power_windows.rst).
- CI takes about 21 minutes (20 min 45 s for `.ci/run` on a clean clone of
  `ce8ae1f` with an empty HOME) against the 20 it aims at.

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
A release counts as signed off only when its `make signoff` gives SIGNOFF
PASS and every own script passes. SIGNOFF PASS from `signoff` is the only
pass of the checks that the command makes.

## Use

The test command, which CI runs through `.ci/run`:

    make test

It runs the model's own tests, `signoff run signoff/ce_solver.toml --only
lock,design,bench,mutants`, the loop latency test, the four-state Icarus
check, the flow through placement (synthesis, floorplan with the scan swap,
global placement with the chains stitched, detailed placement with timing
repair), `signoff run --early` on the globally placed database and the
floorplan check on the detailed one, with the function checks running beside
the flow. It took 21 min on this machine (`.ci/run` on a clean clone of
`ce8ae1f`).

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
1.2's run took 7 h 44 min from empty on this machine (3 h 54 min to the
routed GDS, 6 h 09 min to the ECO's database and GDS, then 1 h 35 min for the
timing run, views, sign-off runs and checks; runs/schedule-1.2.rst).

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
nothing else (runs/release-1.0.rst). Release 1.2 is commit `7669cc9`,
and passes so from an empty build folder but for the floorplan check,
which fails on the final database as listed; its release run did, in two
sittings of the same command (runs/release-1.2.rst). The commits after it
up to `97f79d4` change only the metal-only ECO stage (`make metal-eco`),
the rehearsal (`make rehearsal`, `make rehearsal-signoff`), the
peak-window variants (`make edge-power-signoff`), records and documents,
so a checkout of any of them rebuilds the same release 1.2 databases. The
rehearsal targets belong to release 1.2's base and run at `97f79d4`. From
`15e5132` on the RTL is release 1.3's, which builds r12 and no longer
takes the rehearsal's RTL patch. `make signoff` from `eb7ff69` on builds r12 with
its ECO as recorded here (final database `f49ed353…9a3b` in the working
build folder); that a rebuild from empty gives the same bytes has not been
run for r12.
