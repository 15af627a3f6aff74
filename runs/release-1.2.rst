release-1.2: the release run from an empty build folder
========================================================

Release 1.2 is judged by ``make signoff SIGNOFF_ARGS="--release -j 12"``
from a clean checkout and an empty build folder, on the final layout that
the whole run with ``--record`` judged (r11 with its ECO, database
``409c9f6b…770b``, runs/r11-eco.rst). The target rebuilds every flow stage
and the ECO, then runs the timing runs, the views, the whole run with the
release bars, the shift variant and the own checks, and writes each step's
start and end to ``build/signoff/schedule.tsv``.

The run came in two sittings of the same command in the same clone and
build folder. The first rebuilt synthesis to the ECO's repair sessions and
was then stopped, before the ECO's full-die route, so that the rehearsal's
sign-off could have the memory (the ECO route peaks at 37.5 GB and the
machine has 47 GB). The second went on from the ECO's route and ran every
step after it. The whole run with the release bars ends in **SIGNOFF
PASS**: 30 checks pass (frozen, antenna, levels and faults have nothing to
judge), every recorded figure equal to the record (``record``, 22 of 22).
The target as a whole fails on the project's floorplan check alone, as
the working run did (section "Result").

First sitting: commit ``7669cc9``, from an empty build folder
--------------------------------------------------------------

The run was started at 18:12 on 2026-12-27 on a clean clone of ``7669cc9``
with ``build`` linked to a new, empty folder. ``make deps`` installed
NumPy and matplotlib from requirements.txt. Other work ran beside it: the
rehearsal's whole sign-off at ``-j 10`` and ``make edge-power`` at two
threads during synthesis and placement, and the rehearsal's route sessions
(four threads) and ``make edge-power-signoff`` (``-j 4``) during the
detailed route and after it.

Each database equals the one in the working build folder, from which r11
and its ECO were judged, byte for byte (sha256):

.. list-table::
   :header-rows: 1

   * - step
     - time (min)
     - result
   * - synthesis
     - 9.5
     - ``1_2_yosys.v`` ``2f6a7f25``, equal
   * - floorplan, macros, taps, power grid
     - 4.8
     - ``2_floorplan.odb`` ``323a6852``, equal
   * - global placement with the spares, resizing, detailed placement
     - 27.2
     - ``3_place.odb`` ``e90a8a1e``, equal
   * - clock tree and the hold steps in the test modes
     - 31.3
     - ``4_1_cts.odb`` ``c8da25f2``, ``4_cts.odb`` ``ba51ffd9``, equal
   * - global route
     - 25.3
     - ``5_1_grt.odb`` ``84e83516``, equal
   * - detailed route, eleven threads
     - 121.6 (37.2 GB peak)
     - 0 violations, 589,741 µm, 1,016,071 vias, as in r11;
       ``5_2_route.odb`` ``671c1500``, equal
   * - fill, final report, GDS
     - 14.0
     - ``6_final.odb`` ``591e09e8``, equal
   * - timing run on the routed database (``--only slack``, ``-j 14``)
     - 12.3
     - 72 of 72 items passed
   * - ECO repair sessions (func SS and FF, capture SS and FF, shift SS),
       four threads each
     - 13.6 (2.5, 2.4, 2.5, 2.4, 3.6; under 3 GB each)
     - ``5_eco_repaired.odb`` ``a97aa53e``, equal

The sitting was stopped at 22:33, 4 h 20 min after the start, 20 s into
the ECO's route. From the empty folder to the ECO's repaired database it
took 4 h 20 min, against 3 h 29 min for the same steps in release 1.1's first sitting.

Second sitting: the same command, from the ECO's route
------------------------------------------------------

The same command was started again in the same clone and build folder at
00:43 on 2026-12-28. Every flow stage up to the ECO's repaired database
found its inputs' content unchanged and ran nothing. Other work ran beside
it: the rehearsal's route, splice and final report (four threads, up to
10.3 GB) from 02:15, after the ECO's route had ended, and the rehearsal's
whole sign-off at ``-j 5`` from 02:53, beside the views, the whole run and
the other branch. From ``build/signoff/schedule.tsv``, with the ECO's
parts from its logs:

.. list-table::
   :header-rows: 1

   * - step
     - time (min)
     - result
   * - timing run on the routed database (``--only slack``, ``-j 14``)
     - 10.2
     - 72 of 72 items passed
   * - ECO route, eleven threads
     - 81.3 (37.5 GB peak)
     - 482 nets without wires; the first attempt stopped after 16.1 min on
       DRT-1231 (no access point for ``SE`` of
       ``u_solver_core.u_mv_engine.copy[9][53]``), its scan-enable net's
       wires went, and the second attempt took 64.8 min, as in r11's ECO;
       ``5_eco_route.odb`` ``e51d3c97``, equal
   * - setup touch-up, final stage, checks, GDS
     - 27.7
     - 0 SLVT swaps for setup (+27.3 ps at SS in the session), the driver
       of ``tap_data[108]`` to SLVT for slew (283.2 ps against 288 ps);
       after the final stage func setup +23.7 ps at SS, worst hold
       +10.4 ps off the link ports, 0 pins over the slew limit;
       ``6_final.odb`` ``409c9f6b…770b``, equal
   * - timing run on the ECO's result (``--only slack``, ``-j 14``)
     - 10.7
     - 72 of 72 items passed
   * - views, four threads (first branch)
     - 20.2
     - every view check passes; every boundary arc within 0.001 ps of the
       block's own timing
   * - whole run with the release bars, ``-j 12`` (first branch)
     - 61.9
     - SIGNOFF PASS, 30 checks
   * - shift variant, ``-j 2`` (second branch)
     - 26.7
     - power 6.68 mW and IR 0.12% pass
   * - own checks, chain check, shift simulation, floorplan check,
       pictures (second branch)
     - 22.9
     - all pass but the floorplan check (54.0%)
   * - IR maps, current densities
     - 2.2
     - written
   * - the sitting
     - 214.2 (3 h 34 min)
     -

The ECO's GDS, like the routed one, differs from the working one only in
the dates that KLayout writes into the library and structure headers:
``scripts/gds_compare.py`` finds both equal but for the dates (15,307,953
and 15,305,000 records). The ECO's netlist is equal byte for byte.

Result
------

The whole run with the release bars, on ``409c9f6b…770b``:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 1 s
   PASS  lvs          7 of 7 items passed, 546 s
   PASS  slack        72 of 72 items passed, 1220 s
   PASS  bench        17 of 17 items passed, 2166 s
   PASS  power        5 of 5 items passed, 2577 s
   PASS  gatesim      24 of 24 items passed, 2993 s
   PASS  drc          3 of 3 items passed, 3058 s
   PASS  ir           2 of 2 items passed, 3124 s
   PASS  equiv        6 of 6 items passed, 3244 s
   PASS  mutants      2 of 2 items passed, 3323 s
   PASS  routing      6 of 6 items passed, 3692 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS ce_solver-func: 30 passed; not applicable: frozen, antenna, levels, faults

(The lines of the other 18 checks that passed are left out here.) Its
figures are the record's: func setup +23.7 / +185.2 / +274.1 ps at SS /
TT / FF; hold +10.36 ps at FF in func, shift and capture, +16.8 ps in
capture at SS; shift setup +367.4 ps at SS; power 90.55 mW; IR 1.541%;
107,113 placed cells (2,265 of them spares); 589,725 µm of wire and
1,016,171 vias.

The shift variant (``--only power,ir``, ``-j 2``) passes: 6.68 mW and
0.12% IR. The own checks pass: skew 57.7 ps in the core at SS and 46.3 ps
at FF, 52.3 ps worst among the shift groups; hold buffers 3.98% of the
cell area without spares; SLVT 6.05% of the cells without spares; the
chain check (12,329 chain flops, 210 spare flops off the chains) and the
shift simulation through all 16 chains. The floorplan check fails:

.. code-block:: text

   utilization 54.0% (cells 13835 um2, macros 5839 um2, core 36424 um2)
   utilization without spares 53.3% (cells 13576 um2, macros 5839 um2, core 36424 um2), not judged
   FAIL utilization 54.0% is more than 2 points from 52%
   make signoff: failed: check-floorplan

This is the miss that the README lists: 51.5% at placement, where the
specification reads it, and 54.0% on the final database after the hold
repair to the larger margin and the spares (runs/r11-eco.rst). Nothing
else failed.

``make signoff`` does not run ``make spare-reach``; it ran after the
release run in the same clone and build folder, on the ECO's final
database, in 40 s:

.. code-block:: text

   spares: 104848 standard cells judged (69102 DECAP* left out, 62490 FILLER* left out, 4929 TAPCELL* left out), 1531 pins of 10 memories
   spares: cell       grid cluster     21.79    16.33  _126152_ (136.57, 49.27) near spare_7_3  limit 25 um: pass
   spares: memory_pin buffer           16.14    14.50  g_ws[5].u_ws_bank.u_macro/wd_in[43] (255.45, 32.60) near spare_12_2_buf2_1  limit 25 um: pass
   spares: PASS
   spares (bad copy): FAIL, worst cell to grid cluster 105.43 um (_163342_) is over SPARE_REACH_LIMIT_UM = 25 um; 34713 of 104848 over

The columns are the worst and the 95th percentile distance in µm. The copy
without the short arm's clusters is refused, as it must be.

Time from empty
---------------

The first sitting's steps to the ECO's repaired database (4 h 19.6 min),
and the second sitting's from the ECO's route without its repeated timing
run on the routed database (3 h 24.0 min), come to 7 h 43.6 min from an
empty build folder to the end, with the DRT-1231 retry's 16.1 min in it.
runs/schedule-1.2.rst sets this against the expected schedule.
