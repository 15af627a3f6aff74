# Changelog

## 1.3 (not released)

Release 1.3 repairs three faults at reset in the clock-domain crossings of
release 1.2, on a new base layout, r12 (runs/r12.rst). The whole sign-off
with `--record` on r12 with its ECO (`f49ed353…9a3b`, commit `eb7ff69`)
ends in SIGNOFF PASS; the floorplan check fails on it (54.2% of the L on
the final database), so it is not signed off, and it has no release run.

- A ring reset no longer moves the FIFO head under a raised request. The
  queue pointers take the ring reset on `ring_clk` edges and keep the
  raised entry, and only the core reset clears the request and the
  acknowledge synchronizer. In release 1.2 a ring reset 0.15 to 3.15 ns
  after a request rose made the core carry out the stale entry of FIFO
  slot 0, and with `clk` slower than `ring_clk` a write claimed after a
  ring reset could be lost. A raised access is now always carried out, and
  the response of a read raised before a ring reset is dropped. Each clock
  may run at any frequency up to its rated one.
- In a core reset the MBIST controller clears pass, refused and the fail
  map one `clk` cycle after done, so a capture never pairs done = 1 with
  cleared fields (release 1.2 could read 0x0001 after a passed test).
- The revision is 3: IDCODE 0x3CE5_0001, INFO[3:0] 3. The bench expects 3
  unless `+revision` says otherwise.
- The bench sweeps a ring reset across a request in 0.1 ns steps, with
  `clk` at 16 and 40 ns too, and a core reset against the MBIST status
  sample; each sweep fails on release 1.2's RTL.
- The four-state check enters scan mode through the TAP and requires
  `scan_out` at 0 there, as the unstitched RTL gives it, and it must fail
  on a copy of the top without the constant on its chain outputs.
- The ECO on the routed database repairs hold on the covariance inputs
  as well; only `tap_ready` and the link outputs stay out of its hold
  repair. Hold at FF is +11.9 ps in every mode.
- Documents: the end of a solve (up to 15 cycles after the last tap beat),
  refused MBIST scans (0x0004, or 0x0007 after a passed test), leaving
  scan mode, register access time bounds, the clock range and eleven more
  rules stated as the design does them.

## 1.2 (2026-12-28)

Release 1.2 is commit `7669cc9`: a new base layout, r11, so that a late
functional fix can go in as a metal-only change on the same base layers.
Its release run from an empty build folder ends in SIGNOFF PASS with the
release bars (30 checks) on the final database `409c9f6b…770b`; the
project's floorplan check fails on it (54.0% of the L against 52 ± 2%),
a listed miss (runs/release-1.2.rst). The commits after `7669cc9` change
only the metal-only ECO stage, the rehearsal, the peak-window variants of
`make edge-power-signoff`, records and documents.

- Metal-programmable revision: the module `metal_revision` takes each of
  the four revision bits from one cell of a TIEHI/TIELO pair, and the bits
  drive IDCODE[31:28] (0x2CE5_0001 in 1.2) and INFO[3:0] (2). The bench
  checks both against `+revision` (default 2).
- Spare cells: 105 clusters on a 20 µm grid over the L and one small
  cluster at each memory's pin edge, 2,265 LVT cells created after global
  placement, inputs tied low by their own cluster, dont_touch. `make
  spare-reach` checks that no cell is more than 25 µm from a cluster and
  no memory pin more than 25 µm from a spare buffer. The own checks, the
  chain check and the shift IR load count spares apart.
- Hold is repaired to 15 ps after the tree and in the hold steps, and to
  12 ps at global route and in the ECO (was 10, 5 and 5 ps), for at least
  +10 ps at FF in every mode at sign-off.
- `make signoff` runs the views and the whole run beside the shift
  variant and the own checks, and writes its schedule
  (runs/schedule-1.2.rst).
- runs/equiv-count.rst explains why release 1.1's equivalence counts
  differed between runs of the same netlists.
- Releases are named by commit: 1.0 is `233fcb7` (documents up to
  `f8d741f`), 1.1 is `3dd968a` (documents up to `3e538c9`).
- The ECO's sessions read the parasitics ahead of the SDC, so the port
  budgets count from the same register as in sign-off; before, the ECO saw
  +12.1 ps of hold from `scan_in[14]` in capture at FF where sign-off saw
  +4.1 ps, and left it (runs/r11-eco.rst).
- The ECO's touch-up on the routed database also gives the driver of a net
  that the route left over 288 ps its SLVT twin (no new wire), and it
  connects the supply pins of the dont_touch spares and revision ties,
  which every `global_connect` of the flow had left on no net, and stops
  if any supply pin is still open.
- The metal-only ECO routes at or below M5 (`METAL_ECO_TOP_LAYER`), so V5
  to M9 stay unchanged, and runs the router's check on merged boxes around
  the spliced wires instead of one box around all of them.
- The metal-only ECO's splice route takes each corner spacing that its
  check finds between a spliced wire and a held one as a keep-out of its
  next attempt, and a keep-out that lies at a routed pin gives way to
  routing its held net again. In the rehearsal five attempts took the
  spots from 11 to 2. A net named in `METAL_ECO_RELEASE` must have a
  wire, and none above the route's top layer (runs/rehearsal-1.2.rst).
- `make edge-power` was run on release 1.2's final layout
  (doc/power_windows.rst).
- The release run rebuilt every database from an empty folder, equal
  byte for byte to the working ones (the GDS but for its dates), in two
  sittings of 4 h 20 min and 3 h 34 min: 7 h 44 min from empty, over six
  hours, of which the two pinned detailed routes take 3 h 23 min
  (runs/release-1.2.rst, runs/schedule-1.2.rst).
- The rehearsal's switching net moved to a carry-save bit of the scalar
  reduction's quotient multiplier at cluster `spare_5_0`, where the wiring
  around the spare buffers is half as dense as at `spare_1_8`, whose block
  kept corner spacings after five route attempts; `scripts/spare_wiring.py`
  measures that wiring from a routed DEF. The rehearsal then routed in two
  attempts with no spot left, and its whole sign-off with `--record` ends
  in SIGNOFF PASS; its row is in runs/signoff.csv (runs/rehearsal-1.2.rst).
- The skew check lists the spare flops, whose clock pins are tied, apart
  from the registers that must lie on a tree.
- `scripts/spare_slack.tcl` lists the nets that a spare buffer pair can go
  into and gives slack through named nets and their neighbours; `make
  rehearsal-slack` compares it before and after the rehearsal.

## 1.1 (2026-12-27)

Release 1.1: r10 with the ECO run again from its routed database so that
every pin keeps a tenth of the slew limit in hand (database
`e726c9bf…ee5c`, runs/r10-eco-slew.rst), judged by `make signoff
SIGNOFF_ARGS="--release -j 12"` from a clean checkout of commit `3dd968a`
and an empty build folder: **SIGNOFF PASS**, 30 checks passed, with the
shift variant, the own checks and the views passing in the same target
(runs/release-1.1.rst). The run came in two sittings of the same command
in the same build folder; the second rebuilt no stage. Its `record` check
compared the 20 figures of runs/signoff.csv, which the working sign-off on
the same database wrote, since the sign-off command refuses `--record`
in a release run. The commits after `3dd968a` up to `3e538c9` change
only documents and records, `mk/edge_power.mk`, the header comments of the
three peak-window variants and `scripts/gds_compare.py`, none of which
`make signoff` uses.

- Setup +23.7 / +185.9 / +251.8 ps in func at SS / TT / FF (1.0: +21.5 at
  SS); hold +4.3 ps at worst (capture at FF), func +22.3 / +12.6 / +5.0 ps;
  worst slew 0.2799 ns at SS (1.0: 0.3177 ns); IR 1.49% / 1.54% in func at
  90.3 mW and 0.20% / 0.21% in shift at 6.61 mW; mutants 29 of 30 and 20
  of 20 (1.0: 27 and 19); gatesim 24 of 24 on both netlists with the new
  bench.
- `make signoff` builds the views from a timing run on the ECO's result
  before the whole run, so `rebuilt` judges views of the database it judges
  and the target can pass from an empty build folder. `make deps` installs
  NumPy and matplotlib (requirements.txt), CI runs it, and `make signoff`
  stops at once when they are missing.
- The ECO keeps a tenth of the slew limit in hand: pins, ports included,
  are repaired to 280 ps and checked at 288 ps; nets of few loads or a port
  get a stronger driver of their kind. A setup touch-up on the routed
  result swaps cells of the worst functional path to SLVT, which needs no
  new wires. Worst slew 0.2799 / 0.2634 / 0.2758 ns at SS / TT / FF (was
  0.3177 ns at SS), setup +23.7 ps at SS (was +21.5), hold unchanged.
  Database `e726c9bf…ee5c`.
- Timing models: a late and an early Liberty model per corner
  (`read_liberty -max` and `-min`), every delay and constraint the block's
  own with derates and without uncertainty. `make views` compares every
  boundary arc of every port and fails on one more than 1 ps optimistic;
  all arcs are within 0.001 ps.
- Bench: port-level tests for the kernel RAM's registered write data (a
  solve whose kernel reads come in capture frames) and for the root
  multiplexer's synchronizer clock (outputs change only on the root
  clock's rising edge); mutants 29 of 30 and 20 of 20.
- `make edge-power-signoff` runs each window variant as a target of its
  own (`make -j 3` runs them side by side). `scripts/gds_compare.py`
  compares two GDS streams with KLayout's dates blanked.
- New records: charge per shift edge and peak-window drop
  (doc/power_windows.rst, on the 1.1 database), current per µm of strap
  width (`make em-density`, no limit judged), the unit picture of the
  final layout (`make layout-units`), and the verification record brought
  to the final netlist.

## 1.0 (2026-12-26)

The first release: the final layout, r10 with its ECO, signed off with the
release bars. Its figures come from `make signoff SIGNOFF_ARGS="--release
-j 12"` on a clean checkout of commit `233fcb7` (runs/release-1.0.rst);
the commits after it up to `f8d741f` change only documents and
records, no source, constraint or flow file.

- RTL frozen at `df82adc`; LANES = 2 (98,293 synthesized cells).
- Layout: run r10 from the floorplan (runs/r10.rst) and its ECO on the
  routed database (runs/r10-eco.rst): 22 buffers on five nets over the
  slew limit and 8 hold buffers, routed clean. `make eco-final` rebuilds
  the ECO's database bit for bit (sha256 `c0f403b4…a16d`).
- Sign-off: SIGNOFF PASS ce_solver-func with `--release`, 30 checks pass
  (record and rebuilt among them); setup +21.5 ps at SS, hold +4.3 ps at
  worst, IR 1.49% / 1.54% in func and 0.20% / 0.21% in shift.
- Hand-off views built by `make views` inside `make signoff`: GDS,
  scan-inserted netlist, chain description, LEF abstract of the L, Liberty
  at SS and FF (each in its own session), SPEF per corner, SDC per mode.
  The LEF, the two Liberty models and the chain description are committed
  in `views/`, and `signoff` compares them with the built ones at every run.
- Integration notes (doc/integration.rst) brought to the final layout.

Correction, found after the release: the release run's `rebuilt` check
compared views that an earlier `make views` had left in the build folder,
because `make signoff` at `233fcb7` builds the views only after the whole
run. From an empty build folder, `make signoff` at `233fcb7` rebuilds the
layout exactly (the same ECO database, `c0f403b4…a16d`) but ends in
SIGNOFF FAIL on `rebuilt` alone (no file build/views/ce_solver.lef), and
its `ir-maps` step stops where matplotlib is not installed. To rebuild 1.0
and judge it, check out `233fcb7`, install NumPy and matplotlib, and run
`make signoff SIGNOFF_ARGS="--release -j 12"` twice (the second run finds
the views that the first one built), or `make views` between the flow and
the whole run (runs/release-1.0.rst).

Known weaknesses at release: the worst slew is 0.3177 ns against 0.32 ns;
hold is +4.3 ps at FF in capture (the top keeps 6 ps across the boundary
and judges it flat); the timing models keep one late table per output;
the ECO route's retry after DRT-1231 inside one session has not yet acted
on a real failure; CI takes about 45 minutes.

## Before 1.0

The sign-off of commit `688d094` (runs/signoff-r10-eco.rst) gave SIGNOFF
PASS on the same database without the release bars.
