release-1.1: the release run from an empty build folder
========================================================

Release 1.1 is judged by ``make signoff`` from a clean checkout and an
empty build folder, with the release bars:

.. code-block:: text

   git clone <repository> release && cd release
   git checkout 3dd968a
   mkdir <empty folder> && ln -s <empty folder> build
   make deps
   make signoff SIGNOFF_ARGS="--release -j 12"

Result: **SIGNOFF PASS** on the whole run with the release bars (30 checks
passed; frozen, antenna, levels and faults have nothing to judge), and
every other part of the target passed: the timing runs on the routed
database and on the ECO's result, the views, power and IR in the shift
variant, the own checks, the chain checks, the shift simulation, the
floorplan check, the pictures and the current densities. The judged
database is ``eco/6_final.odb`` with sha256 ``e726c9bf…ee5c``, the one
that the working sign-off judged (runs/signoff-r10-eco-slew.rst).

The run came in two sittings of the same command, on the same clone of
``3dd968a`` and the same build folder. The first started from an empty
folder and rebuilt every flow stage and the ECO, and it was stopped in
the shift variant. The second went on in the same folder: every
stage up to the ECO's final stage has a content stamp, so it rebuilt none
of them (no file under ``build/flow/results`` is newer than the start of
the second sitting), and it ran every sign-off run, the views and the
checks after them in full. So the figures below are those of
``make signoff`` from an empty build folder, but it was not one
uninterrupted run.

The first sitting's command carried ``--record`` beside ``--release``. The
sign-off command refuses the two together (``SIGNOFF ERROR: CI and releases compare
figures with the record; write it in a run of your own``): a release run
compares its figures with a record written in a run of its own. That
record is runs/signoff.csv, written by the working sign-off run on the
same database; the release run's ``record`` check compared its 20
figures with it, and each one is equal.

First sitting: commit ``3dd968a``, from an empty build folder
--------------------------------------------------------------

The run was started at 17:45 on 2026-12-26 on a clean clone of ``3dd968a`` with ``build``
linked to a new, empty folder. ``make deps`` installed NumPy and
matplotlib from requirements.txt, and ``make signoff`` then rebuilt every
stage. This sitting's command was ``make signoff SIGNOFF_ARGS="--release
--record -j 12"``. Each database equals the one in the working build folder,
from which r10 and the slew ECO were judged, byte for byte (sha256 of the
netlist and of each stage's database):

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - synthesis
     - 6.5 min
     - 98,293 cells, ``1_2_yosys.v`` ``f028964a``, equal
   * - floorplan, macros, taps, power grid
     - 3.6 min
     - ``2_floorplan.odb`` ``9751b59d``, equal
   * - global placement, resizing, detailed placement
     - 21 min
     - ``3_place.odb`` ``c16b1410``, equal
   * - clock tree and the hold steps in the test modes
     - 23 min
     - ``4_1_cts.odb`` ``b8190192``, ``4_2_hold.odb`` ``1dbec7d6``, equal
   * - global route
     - 21 min
     - ``5_1_grt.odb`` ``7d38f4a9``, equal
   * - detailed route, eleven threads
     - 1 h 37 min, 36.9 GB peak
     - 32,233, 5,436, 4,107, 138, 4 and 0 violations, as in r10;
       ``5_2_route.odb`` ``a005ac64``, equal
   * - fill, final report, GDS
     - 14 min
     - ``6_final.odb`` ``94277809`` and ``6_final.v`` ``8491bc66``, equal
       (the GDS differs only in KLayout's date stamps)
   * - timing run on the routed database (``--only slack``)
     - 9.6 min
     - 72 of 72 items passed
   * - ECO repair sessions (func SS and FF, capture SS and FF, shift SS),
       four threads each
     - 13.5 min
     - the same changes as in runs/r10-eco-slew.rst, line for line
       (45 nets repaired at func SS, a split and 14 hold buffers at func
       FF, nothing in the test modes)
   * - ECO route, eleven threads
     - 59.4 min, one attempt
     - 554 nets without wires; 2,489, 191, 135, 4 and 0 violations;
       ``5_eco_route.odb`` ``b3992b2a``, equal
   * - setup touch-up, fill, final report, checks, GDS
     - 27 min
     - the same five SLVT swaps (setup +20.9 to +23.7 ps at func SS);
       ``eco/6_final.odb`` ``e726c9bf…ee5c``, the database that the
       working sign-off judged; the check after the final stage gives the
       figures of that record (func SS setup +23.7 ps, hold +24.0 ps; func
       FF hold +5.0 ps; worst slew 279.9 ps at SS and 275.8 ps at FF,
       limit 288 ps)

Both GDS files (``base/6_final.gds`` and ``eco/6_final.gds``) differ from
the working ones only in the dates that KLayout writes into the library
and structure headers: ``scripts/gds_compare.py``, which blanks those
dates and compares every other record, finds them equal (14,857,111 and
14,864,807 records), and it fails on the routed against the ECO's stream
and on a stream cut short.

From the empty folder to the ECO's database and GDS took 4 h 59 min
(17:45 to 22:44), with other work on the machine beside it. Then:

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - timing run on the ECO's result (``--only slack``)
     - 8.5 min
     - 72 of 72 items passed
   * - hand-off views from its parasitics
     - 21 min
     - views: PASS; scan views, LEF check and both mode SDC checks pass;
       every boundary arc of the late and early models within 0.001 ps
       of the block's own timing (arcs: PASS). The LEF, the four Liberty
       models and the chain description are byte for byte the ones
       committed in ``views/``, which the working run's ``rebuilt`` had
       compared.
   * - whole sign-off run
     - 0 s
     - did not run: ``SIGNOFF ERROR: CI and releases compare figures with
       the record; write it in a run of your own``

The target went on to the shift variant, and the sitting was stopped
there. Nothing that it left after the ECO's
final stage was taken over: the second sitting ran every sign-off run,
the views and the checks again.

Second sitting: the sign-off runs, views and checks
----------------------------------------------------

Started at 23:55 on 2026-12-26 with ``make signoff SIGNOFF_ARGS="--release
-j 12"`` in the same clone and build folder, without ``--record``; it
ended at 02:00 on 2026-12-27 with no failure.

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - flow stages and ECO
     - 0
     - taken from their content stamps; ``eco/6_final.odb`` still
       ``e726c9bf…ee5c``
   * - timing run on the routed database (``--only slack``)
     - 10 min
     - 72 of 72 items passed
   * - timing run on the ECO's result (``--only slack``)
     - 8 min
     - 72 of 72 items passed
   * - hand-off views from its parasitics
     - 16 min
     - scan views, LEF check, arcs (every boundary arc of the late and
       early models within 0.001 ps of the block's own timing, 1 ps
       allowed toward optimism), views and both mode SDC checks: PASS
   * - whole sign-off run, release bars
     - 47 min
     - SIGNOFF PASS, 30 checks passed
   * - shift variant (``-D variant=shift --only power,ir``)
     - 23 min
     - power 5 of 5, IR 2 of 2
   * - own checks, chains, shift simulation, IR maps, floorplan check,
       pictures, current densities
     - 20 min
     - each passed

The whole run:

.. code-block:: text

   PASS  lock 2/2, rebuilt 6/6, placement 4/4, size 2/2, structure 6/6,
         design 14/14, grid 7/7, lvs 7/7, crossings 21/21, parasitics 3/3,
         electrical 19/19, slack 72/72, corners 14/14, bench 17/17,
         coverage 3/3, macros 15/15, constrained 26/26, clocks 39/39,
         exceptions 3/3, sdc 31/31, gatesim 24/24, equiv 6/6, power 5/5,
         drc 3/3, mutants 2/2, rtl 6/6, routing 6/6, ir 2/2, goals 2/2,
         record 22/22
   N/A   frozen (nothing frozen), antenna (no rules in the kit),
         levels (no hardened macro), faults (none listed)
   SIGNOFF PASS ce_solver-func: 30 passed; not applicable: frozen, antenna, levels, faults

Figures
-------

All from the whole run of the second sitting, with the sign-off
extraction; each equals the working sign-off's figure on the same
database.

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - setup, func
     - +23.7 ps
     - +185.9 ps
     - +251.8 ps
   * - hold, func
     - +22.3 ps
     - +12.6 ps
     - +5.0 ps
   * - setup, shift
     - +348.3 ps
     - +466.9 ps
     - +475.7 ps
   * - hold, shift
     - +22.3 ps
     - +12.6 ps
     - +5.0 ps
   * - setup, capture
     - +80.0 ps
     - +307.3 ps
     - +432.9 ps
   * - hold, capture
     - +6.3 ps
     - +9.5 ps
     - +4.3 ps
   * - worst slew (limit 0.32 ns; the ECO's own target 0.288 ns)
     - 0.2799 ns
     - 0.2634 ns
     - 0.2758 ns
   * - worst capacitance (limit 23.04 fF)
     - 12.53 fF
     - 12.65 fF
     - 13.65 fF
   * - mean ``clk`` arrival at the core's registers
     - 349 ps
     - 256 ps
     - 206 ps

Static IR in func at 90.31 mW: 1.49% on VDD (10.4 mV at
``g_ws[5].u_ws_bank``, 263.8, 22.3 µm) and 1.54% on VSS (10.8 mV at
``g_ws[3].u_ws_bank``, 216.4, 21.9 µm), limit 2.4% at the measured load.
Shift variant: 6.61 mW, 0.20% on VDD and 0.21% on VSS at
``delaybuf_2_clk`` on the south edge. Routing: 585,197 µm of wire and
982,289 vias on M2 to M7, no open, short or rule violation; DRC 0 judged
markers (105,949 in the 16 rules that stock blocks break too); LVS 7 of 7.
Bench 17 of 17; coverage 98.5% of lines and 97.6% of branches; mutants 29
of 30 and 20 of 20 caught (mutant 30 survives, doc/verification.rst gives
the argument that it changes no output); gatesim 24 of 24 on the
synthesized and the final netlist with the bench of 1.1; 98,293
synthesized cells, 99,284 placed, 13,037 µm² of cells. Clock pin slew
24.9 ps at TT; the port registers of ``clk`` lie within 13.8 ps of their
mean arrival at SS (limit 55.6 ps).

``equiv`` proved 12,707 of 12,707 registers' next states equal to the
synthesized netlist, where the working run on the same two netlists
proved 12,769 of 12,769. Both prove every register that they count; why
the command counts a different number on the same inputs was not traced.

Own checks in the same target, on ``eco/6_final.odb`` with the whole
run's parasitics:

.. code-block:: text

   core    clk   12342 sinks  skew 42.9 ps at SS (insertion 362.7 to 405.6), 37.7 ps at FF
   group0..3     skew 24.5, 33.3, 34.6, 42.9 ps at SS; 22.6, 23.8, 29.3, 37.7 ps at FF
   hold_buffer_area  134.7 of 13037.0 um2, 1.03% (at most 8.0)
   slvt_share        5774 of 99284 cells, 5.82% (at most 25.0)
   own checks: pass
   scan: PASS, 12328 flops, c = 770, chain lengths [770, 771], groups [3082, 3082, 3082, 3082]
   scan: FAIL, 4 errors in tests/scan/unbalanced.json   (the bad input, refused as it must be)
   SCAN SHIFT PASS
   utilization 52.2% (cells 13181 um2, macros 5839 um2, core 36424 um2); check_floorplan: pass

The views that the second sitting built are byte for byte the ones
committed in ``views/`` (``cmp`` of the LEF, the four Liberty models and
the chain description), and ``rebuilt`` compared them inside the whole
run. The IR maps, doc/layout.png and doc/layout_units.png that the target
drew again are byte for byte the committed ones (the clone's ``git
status`` stayed clean).

Time
----

From the empty folder to the ECO's database: 4 h 59 min (first sitting).
The sign-off runs, views and checks: 2 h 05 min (second sitting). In one
sitting the target would take about 7 h 05 min on this machine; the first
sitting also ran the routed and ECO timing runs and the views once, and
the second ran them again.

What this run did not do
------------------------

* It was not one uninterrupted run (see above).
* ``--record``: the sign-off command refuses it in a release run; the
  record compared is the working run's on the same database.
* Release 1.0 was not rebuilt here; runs/release-1.0.rst says how to.
