r11-eco: the ECO on r11's routed database
=========================================

The ECO stage (``make eco-final``, ``flow/ce_solver/eco.tcl``) repairs the
routed database against the parasitics of the sign-off timing run on it
(runs/r11.rst, "Timing on the routed database"), one mode and one corner a
session: slew at SS first, then hold to 12 ps at FF and setup to the
21.5 ps floor at SS. Its result is the final layout of release 1.2.

The port budgets were read before the parasitics
------------------------------------------------

The first ECO on r11 (commit ``863bf7b``) was stopped after its five repair
sessions. Its capture session at FF reported

.. code-block:: text

   [INFO FLW-0980] capture at fast before: setup 440.8 ps, hold 12.1 ps off the link ports, 12.1 ps with them, ...
   [INFO RSZ-0033] No hold violations found.

where the sign-off timing run on the same database and parasitics had
found +4.1 ps from ``scan_in[14]`` in capture at FF. The ECO would have
left that path 6 ps short of the 10 ps that release 1.2 keeps at FF.

The sign-off report shows the cause. The port budgets of the SDC count
from the register whose clock arrival lies nearest the mean
(``at_mean_arrival``), and that register is chosen when the SDC is read.
Sign-off reads the SDC with the extracted parasitics in place. The ECO
session read the SDC first and the parasitics after it, so the register
was chosen from estimated wires, and its arrival with the real wires lay
8 ps later than sign-off's. The input delay of ``scan_in[14]`` then counted
from a later edge, and its hold looked 8 ps better. The view models already
read the parasitics first for this reason (``flow/ce_solver/views.tcl``).

The session now reads the parasitics ahead of the SDC. A report-only
session in capture at FF on the same input then gave sign-off's figures:

.. code-block:: text

   [INFO FLW-0980] capture at fast before: setup 443.6 ps, hold 4.1 ps off the link ports, 4.1 ps with them, ...

Sign-off's own figures for the same database were +443.6 ps of setup and
+4.1 ps of hold. The ECO was started again from the routed database.

The ECO
-------

``make eco-final`` from r11's routed database with the routed timing run's
parasitics (``build/signoff/routed/parasitics``), commit ``9923939``, four
threads a repair session and eleven for the route:

.. list-table::
   :header-rows: 1

   * - session
     - change
     - after (ps)
     - time
   * - func at SS
     - 26 stronger drivers or buffers on nets over 280 ps (6 new cells),
       2 cells swapped to a faster Vt by ``repair_timing``
     - setup +23.6, hold +32.1, 0 pins over 280 ps
     - 203 s
   * - func at FF
     - 4 slew repairs, 13 hold buffers (17 new cells, 2.00 µm²)
     - hold +12.1 (was +6.3)
     - 168 s
   * - capture at SS
     - 1 hold buffer, on the ``scan_in[14]`` path
     - hold +16.5 (was +10.4)
     - 170 s
   * - capture at FF
     - none
     - hold +12.1
     - 181 s
   * - shift at SS
     - none
     - setup +367.3, hold +32.1
     - 254 s
   * - route (482 nets without wires)
     - first attempt stopped after 15.7 min with DRT-1231 on
       ``u_mv_engine.copy[9][53]``'s scan enable pin; the session destroyed
       the wires of ``scan_en_leaf_384_net`` and routed again, clean in
       62.7 min
     - 
     - 79 min, 37.9 GB

The retry inside the route session, written after r10's ECO, acted on a
real failure here for the first time, and the route needed no restart by
hand.

The routed result read +27.3 ps of functional setup at SS on the flow's own
extraction, so the setup touch-up swapped nothing. The output port
``tap_data[108]`` read 305.6 ps of slew at SS against the ECO's 288 ps
(222.9 ps on the routed database before the ECO): the route had moved its
wire, and its driver, ``output509`` (BUFx2), was not among the cells that the
ECO touched. The final check failed on it:

.. code-block:: text

   after the ECO: func setup at slow 23.7 ps, worst hold off the link ports 10.4 ps, 1 pins over the slew limit
   ECO check failed

Sign-off judges slew only at pins with a Liberty limit, and its worst was
0.2830 ns at SS, so only the project's own 288 ps check on ports saw it.
The touch-up on the routed database now also gives the driver of any net
over 288 ps its SLVT twin, which has the same footprint, so no wire moves:

.. code-block:: text

   [INFO FLW-0977] slew touch-up: output509 BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_SL, driving tap_data[108]
   [INFO FLW-0978] func at slow after the slew touch-up: 0 pins over 288 ps, worst slew tap_data[108] 283.2/288.0 ps, setup 27.3 ps, hold 32.4 ps, 1 drivers swapped to SLVT

The final stage and the check ran again from the routed ECO database
(commit ``1f08db1``).

Supply pins of the spares and the revision ties
-----------------------------------------------

The shift variant's IR run on that result stopped:

.. code-block:: text

   ERROR ir           0 of 1 items passed, 1405 s
           error run: the current of spare_0_0_tielo, u_revision.g_bit[0].u_high, u_revision.g_bit[0].u_low and 2270 more cannot be counted, since their supply pins are on no supply net

Of the final database's cells, 2,273 (the 2,265 spares and the 8 revision
ties) had their VDD and VSS pins on no net: 4,546 pins, every one on a
dont_touch cell. The spares are dont_touch from their creation after global
placement on, and the revision ties from the floorplan on, and odb does not
connect a pin of a dont_touch instance, so every ``global_connect`` of the
flow passed them by. Their pins lie on the rows' rails, so the layout was
powered; only the database's connection, which the IR run counts by, was
missing. The routed timing runs and the ECO's own checks do not read
supply connections, so nothing had shown it before.

The touch-up's apply session now takes dont_touch off every such cell,
runs ``global_connect``, puts dont_touch back, and stops the stage if any
supply pin is still on no net (FLW-0979). The base stages are unchanged,
so r11's databases up to the ECO's route stand. The touch-up, the final
stage and the check ran again from the routed ECO database.

The final layout
----------------

The final database of release 1.2 is ``eco/6_final.odb``, sha256
``409c9f6b…770b``. The ECO added 24 cells: 6 in the slew repair at SS,
17 at FF (13 hold buffers and 4 slew repairs) and 1 hold buffer in capture
at SS. It changed 22 cells in the func session at SS (stronger drivers of
the slew repair and 2 Vt swaps by ``repair_timing``) and the one port
driver of the touch-up. The ECO's own check on the flow's extraction:

.. code-block:: text

   [INFO FLW-0979] supply pins: every cell's VDD and VSS are on their nets, 2273 dont_touch cells among them
   after the ECO: func setup at slow 23.7 ps, worst hold off the link ports 10.4 ps, 0 pins over the slew limit

Sign-off timing on it, ``signoff run signoff/ce_solver.toml --only slack
-j 11`` (``make signoff-eco-timing``), 11 minutes:

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS / TT / FF (ps)
     - hold SS / TT / FF (ps)
   * - func
     - +23.7 / +185.2 / +274.1
     - +32.4 / +19.7 / +10.4
   * - shift
     - +367.4 / +466.4 / +475.9
     - +32.4 / +19.7 / +10.4
   * - capture
     - +102.2 / +320.5 / +442.8
     - +16.8 / +14.9 / +10.4

Against release 1.2's margins: hold is at least +10 ps at FF in every mode
(+10.36 ps at worst, in func, shift and capture alike; 1.1 had +4.3 ps),
functional setup at SS is +23.7 ps, above the +21.5 ps floor, reached by
the ECO's repair (two Vt swaps by ``repair_timing`` in the func session at
SS) with no swap in the touch-up, and the worst slew is 0.2830 ns at SS,
0.2571 ns at TT and 0.2605 ns at FF, within 0.288 ns. The worst
capacitance is 16.2 fF against 23.04 fF.

Own checks on the final layout
------------------------------

The second branch of ``make signoff`` (run here as its own targets, the
same ones, with ``SPEF_RUN=build/signoff/eco``, two threads):

.. code-block:: text

   parasitics: build/signoff/eco judged build/flow/results/asap7/ce_solver/eco/6_final.odb (sha256 409c9f6b)
   cells: 107113 standard cells, 13691.1 um2 with the spares; 104848 cells, 13431.9 um2 without them
   cells: spares 2265 cells, 259.2 um2 (2.11% of the cells, 1.89% of the area; LVT 2265, RVT 0, SLVT 0), not counted in the shares below
   cells: 7327 hold buffers, 534.1 um2, 3.98% of the area without spares (limit 8.0%)
   cells: LVT 25358, RVT 73150, SLVT 6340 without spares, SLVT 6.05% of the cells (limit 25.0%)
   spares: 210 spare flops with their clock pins tied, on no tree, not judged
   own checks: pass
   scan: PASS, 12329 flops, c = 770, chain lengths [770, 771], groups [3083, 3082, 3082, 3082]
   scan: netlist has 12329 chain flops, 210 spare flops (spare_*) off the chains, 0 other SDF flops off the chains
   SCAN SHIFT PASS
   utilization 54.0% (cells 13835 um2, macros 5839 um2, core 36424 um2)
   utilization without spares 53.3% (cells 13576 um2, macros 5839 um2, core 36424 um2), not judged
   FAIL utilization 54.0% is more than 2 points from 52%
   check_floorplan: 1 failures

Skew at SS with the extracted parasitics: core 57.7 ps (46.3 ps at FF),
shift groups 0 to 3 at 30.6, 44.0, 31.0 and 52.3 ps, against 80 ps. The
skew check had failed on the 210 spare flops, which lie on no clock tree by
design; it now lists them apart when their clock pins are tied and still
fails on one whose clock pin is open (seen on a copy with one pin cut).

**The floorplan check fails on the final database**: 54.01% of the L's
core, 0.01 points over the check's two points around 52% (13,835 µm² of
cells with the spares and tap cells). It read 54.0% and passed on the
routed database before the ECO (13,830 µm²); the ECO's 24 new cells and
stronger drivers (5 µm²) took it over.
The specification reads utilization on the placed database, where r11 is
at 51.5% (50.8% without the spares), and that check passes in CI. The
growth after placement is the hold repair to release 1.2's larger margin
(7,327 hold buffers, 534 µm², against 1,795 in r10) and 0.7 points of
spares. The check is left as it is, and the miss stands. A later base
could take the hold margin with delay cells of less area per picosecond,
or the outline could be read again; neither is done here.

The shift variant (``signoff run ... -D variant=shift --only power,ir``)
passed power (6.68 mW) and IR (0.12% worst drop).
