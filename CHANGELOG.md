# Changelog

## 1.1 (in progress, not released)

The release run from an empty build folder has been started on a clean
checkout of `3dd968a` and has not ended: it rebuilt every flow stage and
the ECO equal to the working databases, built the views equal to the
committed ones, and stopped before its whole sign-off run, which the
sign-off command refused to start with `--record` beside `--release`
(runs/release-1.1.rst). The figures below come from the
working sign-off run on the new final database
(runs/signoff-r10-eco-slew.rst).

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
the commits after it up to the tag `v1.0` change only documents and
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
because `make signoff` at `v1.0` builds the views only after the whole
run. From an empty build folder, `make signoff` at `v1.0` rebuilds the
layout exactly (the same ECO database, `c0f403b4…a16d`) but ends in
SIGNOFF FAIL on `rebuilt` alone (no file build/views/ce_solver.lef), and
its `ir-maps` step stops where matplotlib is not installed. To rebuild 1.0
and judge it, check out `v1.0`, install NumPy and matplotlib, and run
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
