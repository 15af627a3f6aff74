r10: closure from the floorplan
===============================

r09 was the first routed database and the first whole sign-off run. It met
setup in every mode at every corner, and its misses fell into six classes.
Each class below has its cause, read from r09's reports, and the fix that
went into r10 before the run started. r10 then runs from the floorplan
(synthesis is unchanged), and an ECO on its routed database takes the last
violations.

Diagnosis and fixes
-------------------

Hold in shift on the link ports
  r09 missed hold by 201.6 ps at SS on 1,011 endpoints, all reached from
  ``cov_*`` and ``tap_ready``. ``constraints/shift.sdc`` timed the links
  against ``at_mean_arrival tck``, the TAP registers' mean arrival (about
  100 ps), while the link registers shift on ``shift_clk1`` and
  ``shift_clk3`` through the core tree (about 370 ps). A port on a divided
  clock gets that clock at the boundary, so each link is now timed against
  the shift clock of the group that holds its registers. The SDC reads that
  clock from the registers that the link's inputs reach, and stops if they
  sit on more than one clock. r09 had three covariance registers
  (``u_cov_in.out_data[2:4]``) in group 0 and the rest in group 1, so the
  SDC refused r09's layout. The stitch step (``flow/scan/stitch.tcl``) now
  finds every scan flop that a link input reaches and moves strays into the
  group that holds most of them, trading places with that group's nearest
  flop so the group sizes stay exact. Read on r09 with the three strays let
  through, the worst covariance hold went from -201.6 ps to +76.3 ps and the
  worst shift hold at SS is +21.4 ps on a scan hop. There is no hold
  exception on the link ports.

Equivalence and RTL match
  Both checks compare in functional mode. The layout moves each flop and
  SRAM clock pin from group gate 0 onto its placement group's gate, and the
  enables of gates 1 to 3 are registers that neither the synthesized netlist
  nor the RTL ties to gate 0's, so 9,246 registers' next states differed.
  In func the frame sequencer holds every enable at 1 (reset value, and
  reloaded on each tck fall while tck is not the root), so the sign-off
  configuration now holds the four ICG enables at 1 under ``[[inserted]]``
  with that reason. ``equiv`` on r09 then passed all seven items in 106 s.

Scan enable tree and scan ports
  The scan enable tree's trunks reached 0.935 ns of slew against 0.32 ns:
  one port buffer drove every trunk buffer and no repair sized them. The
  tree is now designed like the clock tree (doc/spec.rst, Scan enable
  tree). Every scan port now gets a buffer in the stitch step, between the
  port and its test_mode gate (22 ports had none in r09, which also set the
  capture hold miss on ``scan_in[11]``).

Clock slew and skew
  The SRAM clock pins were hung on the nearest register leaf after the tree,
  which overloaded 28 leaf pins (91.1 ps at TT against 60 ps) and set the
  91.2 ps skew in the core domain and in group 3. The SRAM pins now get
  leaves of their own, balanced to their group's register arrival.

Static IR in func
  The bump checkerboard started at x = 30 um, so five columns covered the L
  and the east warm-start bank lay beyond the last VSS column. The array is
  now centred on the outline (doc/spec.rst, Power grid and bumps), and the
  grid is sized from an estimate on r09's placement with r09's sign-off
  instance powers before the run.

Last hold misses
  The ECO stage on the routed database (``flow/ce_solver/eco.tcl``) repairs
  what the run leaves, one mode and corner a session, against the sign-off
  parasitics.

Also in r10: pins placed on the routing tracks by the floorplan, the
floorplan and placement stages stop when a scan script is missing, and the
scan enable tree's cells and nets take unique names at their source.

The run
-------

r10 ran from the floorplan on commit ``5c8b949`` (synthesis unchanged from
r09), eight threads to global route. The stitch step moved the same three
covariance registers as on r09:

.. code-block:: text

   [INFO FLW-0928] Scan: 132 covariance link registers in group 1, 3 moved there (counts 3 129 0 0)
   [INFO FLW-0928] Scan: 879 tap link registers in group 3, 0 moved there (counts 0 0 0 879)
   [INFO FLW-0959] All 361 signal pins lie on routing tracks.
   [INFO FLW-0974] No supply shape lies on or beside a signal pin on its layer.

``signoff run --early`` on the globally placed database passed sdc (31 of
31), constrained (26 of 26) and exceptions (3 of 3) with the new shift
constraints, and ``make check-floorplan`` passed on the placed database
(50.8% of the L).

The first tree run on r09's placement stopped in hold repair:

.. code-block:: text

   [ERROR ODB-1200] InsertBufferBeforeLoads: Load pin '_169664_/SN' is not connected to net '_022896_'.

ASAP7's HAxp5 and FAx1 time their SN output from their CON output, so the
resizer takes SN for a load of the CON net and stops when it buffers that
net. Hold repair now leaves the adders' CON nets alone
(``flow/lib/repair.tcl``), in the tree stage, the hold steps, the global
route repair and the ECO.

.. list-table::
   :header-rows: 1

   * - Step
     - Setup (ps)
     - Hold (ps)
     - Hold buffers
   * - tree, func at both corners
     - +12.3
     - +10.0
     - 1,795
   * - shift, fast
     - +475.0
     - -6.2 to +10.0
     - 24
   * - capture, fast
     - +420.3
     - -9.2 to +10.0
     - 9
   * - shift, slow
     - +340.9
     - +21.1
     - 0
   * - capture, slow
     - +43.3
     - +18.2
     - 0
   * - func, slow, after the steps
     - +11.7
     - +26.6
     -
   * - global route and its repair (func, both corners)
     - -25.2 to +0.87
     - +5.11
     - 6

Global routing had no overflow:

.. code-block:: text

   Total          4563792       1009935           22.13%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 748889 um

On the globally routed database (estimated parasitics), our own scripts
read:

.. list-table::
   :header-rows: 1

   * - Check
     - r09 (tree)
     - r10 (global route)
   * - skew, core domain, SS / FF
     - 91.2 / 78.2 ps
     - 41.1 / 36.5 ps
   * - skew, shift groups 0 to 3, SS
     - 30.3, 27.1, 46.8, 91.2 ps
     - 26.1, 34.0, 33.4, 41.1 ps
   * - insertion, core, SS
     - 388 to 479 ps
     - 382 to 423 ps
   * - hold buffers
     - 1.10%
     - 1.03%
   * - SLVT share
     - 5.85%
     - 5.81%
   * - IR estimate in func, VDD / VSS (``make ir-estimate`` on r09's
       instance powers, 90.2 mW)
     - 3.97% / 4.38% (r09 sign-off)
     - 1.490% at ``g_ws[5]`` / 1.599% at ``g_work[1]``

Detailed route
--------------

Detailed routing ran from the global route without a pin step (the pins
were on their tracks from the floorplan), eleven threads, 1 h 49 min and
37.9 GB at its peak, and finished clean:

.. list-table::
   :header-rows: 1

   * - Iteration
     - r09, violations after it
     - r10, violations after it
   * - 0
     - 32,617
     - 32,233
   * - 1
     - 5,510
     - 5,436
   * - 2
     - 3,947
     - 4,107
   * - 3
     - 137
     - 138
   * - 4
     - 1
     - 4
   * - 5
     - 0
     - 0

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 585155 um.
   Total number of vias = 981874.

Final stage and sign-off
------------------------

The flow's final report read +21.25 ps of setup and no TNS. The final
stage's check for nets that share an instance's name found none, so no net
was renamed. The whole sign-off run (``signoff run signoff/ce_solver.toml
-D stage=base -j 12 --record``, commit ``01a2044``, 57 minutes) and the
shift variant beside it (``-D variant=shift --only power,ir``) gave:

.. code-block:: text

   PASS  size, placement, structure, design, crossings, grid, lvs, parasitics, corners,
         bench, coverage, macros, constrained, exceptions, sdc, power, gatesim, drc,
         equiv, mutants, routing, rtl, goals
   FAIL  slack        72 of 73 items passed: only the pending row written for r09
   FAIL  clocks       39 of 40 items passed: only the pending row written for r09
   FAIL  ir           2 of 3 items passed: only the pending row written for r09
   OPEN  electrical   10 of 19 items passed
           fail slew/func/SS: 108 pins over; worst _118160_/B 0.3847 ns (at most 0.32)
   SIGNOFF FAIL ce_solver-func (not signed off): 24 passed; failed: ir, slack, clocks; open: electrical
   ir (shift): VSS 0.21071 % (at most 2.4), VDD 0.20429 %, at 6.61 mW

Every FAIL is a pending row from r09 under which nothing fails any more,
and those rows are removed. The run's figures, recorded in
runs/signoff.csv:

.. list-table::
   :header-rows: 1

   * - Figure
     - r09
     - r10
   * - setup, func at SS
     - +12.5 ps
     - +21.3 ps
   * - worst hold (all modes and corners)
     - -201.6 ps (shift, SS, link ports)
     - +2.1 ps (func and capture, FF)
   * - hold, shift at SS / capture at SS
     - -201.6 / -17.2 ps
     - +22.2 / +7.1 ps
   * - clock pin slew at TT
     - 91.1 ps (28 pins over 60)
     - 24.9 ps
   * - static IR in func, VDD / VSS at 90.3 mW
     - 3.97% / 4.38%
     - 1.49% / 1.54%
   * - static IR in shift, VDD / VSS
     - 0.32% / 0.43% at 6.62 mW
     - 0.20% / 0.21% at 6.61 mW
   * - equiv, rtl
     - 9,246 and 9,762 registers differ
     - pass
   * - slew over the Liberty limit
     - 2,469 pins at SS (scan enable trunks, 0.935 ns)
     - 108 pins at SS on three nets (0.385 ns)
   * - scan ports without a buffer
     - 22
     - 0
   * - wire length
     - 577 mm
     - 585 mm

Our own checks on the final database with the sign-off parasitics (``make
own-checks``): core skew 43.0 ps at SS (insertion 362.6 to 405.5 ps) and
the shift groups 24.5, 33.2, 34.6 and 42.9 ps at SS, hold buffers 1.03% of
the cell area, SLVT 5.81% of the cells, all passing. ``make scan-sim`` on the
final netlist passed flush, random shift and load-capture-unload through
all 16 chains (``SCAN SHIFT PASS``), run with a copy of the chain
description to which the six link moves were added by hand, because
``make scan-check`` refuses r10's description (below). ``make
check-floorplan`` passed on the final database (52.2% of the L).

Chain description
-----------------

r10's placement ran before the stitch step wrote its list of link moves
(``71e65f0``), and that commit changed nothing else in the step. To give
r10 the list, global placement ran again from r10's own floorplan database
and pin placement (``3_2_place_iop.odb``) with the current stitch step, in a
variant of its own at r10's eight threads. It stitched the same chains: every
part of the new description (chains, groups, scan enable, first stages,
unscanned registers) equals r10's, and it adds the six link moves that the
log of both runs names (three covariance link registers, ``u_cov_in.out_data[2:4]``,
placed in group 0's region and moved into group 1, and the three flops of
``u_mv_engine`` in group 1's region that took their places in group 0). The new description replaced r10's, and ``make scan-check`` passes
on it:

.. code-block:: text

   [INFO FLW-0928] Scan: 132 covariance link registers in group 1, 3 moved there (counts 3 129 0 0)
   [INFO FLW-0928] Scan: 879 tap link registers in group 3, 0 moved there (counts 0 0 0 879)
   scan: PASS, 12328 flops, c = 770, chain lengths [770, 771], groups [3082, 3082, 3082, 3082]

The placement stage's content stamp was renewed for the new step, and the
later databases were touched in order, so that the make targets take r10's
databases as current.

What is still open
------------------

The three items that stood here after r10's sign-off are closed: the
ECO on r10's routed database split the slew nets and routed them
(runs/r10-eco.rst), r10's chain description was regenerated with its link
moves (above), and the whole sign-off on the ECO's result passed in the
functional variant (runs/signoff-r10-eco.rst).
