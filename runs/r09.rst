r09: the designed clock tree, hold in every mode, and the route
===============================================================

r08's tree came from the builder's defaults. For r09 the clock stage was
written out (doc/spec.rst, Clock tree) and run on r07's placed database:
the root mux and the four group gates moved to the notch's inner corner, a
BUFx12f tree with leaves of at most 20 sinks within 40 um, clock wires on
M4 to M7, and the SRAM clock pins taken off before the tree and hung on the
nearest register leaf after it. Commits ``fc92716`` to ``2b29386``, eight
threads.

The scan enable
---------------

The first pass of the hold steps in shift mode reported -27.2 ns of setup:

.. code-block:: text

   Startpoint: scan_en (input port clocked by tck)
   Endpoint: u_solver_core.g_update[0].g_unit.u_vec_update.p_hold[38]$_DFFE_PP_
   16985.3 20755.7 25546.2 49617.4 v scan_en (in)
                     -27197.6   slack (VIOLATED)

``scan_en`` reached its 12,328 SE pins unbuffered (17 pF, 20 ns of slew).
It is constant in functional mode, so the port buffers and every repair had
passed it by, and ``repair_design`` also leaves a net of that fanout alone
once it has a driver. The clock stage now puts an AND with ``test_mode`` at
the port (the chains also shifted on ``clk`` in functional mode when
``scan_en`` toggled, which the interface does not allow), then 254 leaf
buffers by 10 um tile and 16 trunk buffers by 50 um tile, and repair sizes
the tree. Shift setup at the fast corner went from -27,198 ps to +473.5 ps.

Hold in the test modes
----------------------

A stage after the tree repairs hold in shift and capture, one mode and one
corner a session, and then checks functional setup at the slow corner. Its
first complete pass failed that check:

.. code-block:: text

   func setup at slow: 4.4 ps after the tree, -248.1 ps after the hold steps
   hold steps cost functional setup (limit 2 ps)

Capture hold at the fast corner on ``tap_ready`` (-15.4 ps) had been fixed
with 13 buffers in series at the port, and the port's 445 ps functional
budget paid for them. The covariance and tap link ports are now left to
sign-off in these sessions. With that, the stage passed:

.. list-table::
   :header-rows: 1

   * - Step
     - Setup (ps)
     - Hold before (ps)
     - Hold after (ps)
     - Hold buffers
   * - Tree, func at both corners (in the clock stage)
     - +3.5
     - 
     - +10.0
     - 1,943
   * - shift, fast
     - +473.5
     - -147.6
     - +10.0
     - 18
   * - capture, fast
     - +410.3
     - -15.4
     - +10.0
     - 13
   * - shift, slow
     - +372.9
     - -210.1
     - +26.8
     - 1
   * - capture, slow
     - +69.1
     - -8.3
     - +17.9
     - 1
   * - func, slow, after the steps
     - +4.4
     - 
     - +26.6
     -

The "hold before" figures include the link ports, so the shift mode's
-210.1 ps at the slow corner is on ``cov_*`` and ``tap_*`` inputs and stays
for sign-off to judge.

Clock tree figures
------------------

From our own skew script on the tree's database (parasitics estimated from
placement, before the hold steps):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Domain
     - Insertion (ps)
     - Skew (ps)
   * - func, slow
     - core (12,342 sinks, 12 SRAM pins)
     - 388.0 to 479.2
     - 91.2 (limit 80)
   * - func, fast
     - core
     - 220.0 to 298.2
     - 78.2
   * - shift, slow
     - groups 0 to 3
     - 404.1 to 495.2
     - 30.3, 27.1, 46.8, 91.2
   * - shift, fast
     - groups 0 to 3
     - 232.5 to 310.7
     - 26.4, 21.1, 39.3, 78.2

Insertion fell from r08's 520 to 594 ps to 388 to 479 ps at the slow
corner. The skew limit is missed at the slow corner in the core domain and
in group 3, the group that holds six SRAM clock pins. Hold buffers are 1.10%
of the standard-cell area and SLVT cells 5.85% of the cells.

Global route
------------

Global routing on M2 to M7, clock nets on M4 to M7, had no overflow:

.. code-block:: text

   Total          4614584        995681           21.58%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 739709 um

The flow's own repair after global routing is replaced by a bounded one
(``route_repair.tcl``), because on r08 it ran over a thousand iterations on
one endpoint. Here it found 504 failing endpoints, -40.9 ps and -6,771 ps of
TNS, and ended at +1.15 ps of setup and +5.1 ps of hold in func (both
corners loaded), with 17 buffers, 86 resized cells and 36 hold buffers.

Detailed route
--------------

The first detailed route (eleven threads, 31 min, 33 GB at its peak) ended
in the router's connectivity check:

.. code-block:: text

   Error: tap_data[101] 1 pin not visited #guides = 88
   [ERROR DRT-0206] checkConnectivity error.

57 of the 64 tap pins on the notch's west edge were not reached. The
floorplan had snapped every pin to the LEF's M4 and M5 pitch and offset,
which lie 9 nm off the tracks that the platform lays, and on the notch's west
edge an M5 supply strap runs over the pins as well. The pins on the die's
own west edge and on the notch's south edge had the same offset and were
reached. A step before the router (``route_pins.tcl``) now moves every port
pin across its edge onto the nearest track (361 pins), and detailed routing
ran again from the same global route.

The second detailed route started at 09:50 from the same global route and
finished clean after six iterations, in 1 h 45 min at eleven threads and
35 GB at its peak:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations after it
   * - 0
     - 32,617
   * - 1
     - 5,510
   * - 2
     - 3,947
   * - 3
     - 137
   * - 4
     - 1
   * - 5
     - 0

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5
   EOL                  0    298      0     28      0     19      0      0      0
   Metal Spacing      491     59      0    433      0     16      0      1      0
   Short              150    137      5    164      0     29      0      0      0
   eolKeepOut           0   1461      0     83      0     75      0      0      0
   (after iteration 2)
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 577197 um.
   Total number of vias = 982559.

The violations of the early iterations sat on M1 to M3 around pin access.

Final stage
-----------

The flow's final report stopped twice. It deletes every obstruction before
writing the DEF, and the L die's notch is an obstruction that OpenROAD owns
(ODB-1111), so the final stage (``final.tcl``) now skips those. Then the
netlist readers of the sign-off run refused the final netlist, because the
scan enable tree's buffers and nets had taken one base name
(``scan_en_leaf8917`` was both); the final stage renames the 268 nets that
share an instance's name. The flow's own report of the final database gives
+12.5 ps of setup and no TNS (one extracted SPEF, both corners loaded).

First sign-off run
------------------

``signoff run signoff/ce_solver.toml -j 12 --record`` on the routed
database, with ``-D variant=shift --only power,ir`` beside it (commit
``4e87411``). What had come in when this record was written:

.. code-block:: text

   PASS  placement, size, design, lock
   FAIL  structure, crossings, lvs, parasitics, corners, power (shift), ir (shift):
         every item passes; only the pending rows written before the run fail
   OPEN  equiv  fail registers: 9246 of 12698 registers' next states differ from the
                synthesised netlist ... note: compared only with scan_en = 0
                fail macros: 12 of 891 macro inputs differ: u_xcorr_ram.u_macro/clk, ...
   OPEN  electrical  fail slew/func/SS: 2469 pins over; worst scan_en_trunk9175/A 0.9354 ns
                fail port_buffers: 22 ports meet logic with no buffer or pad between: scan_in[11], ...
   OPEN  slack  65 of 72 items passed; setup met in every mode at every corner
                fail hold/func/FF: -0.003078 ns, ...v6_base_re[2] QN to v5_base_re[4] SI; 1 endpoint
                fail hold/shift/SS: -0.20164 ns, cov_data[7] to u_cov_in.skid_data[7] D; 1011 endpoints
                fail hold/capture/SS: -0.017182 ns, scan_in[11] to ...carry_row[26] SI; 1 endpoint
   ir (shift): 0.43% (2.99 mV) on VSS, 0.32% on VDD, at 6.62 mW
   PASS  bench 17 of 17, coverage 3 of 3, constrained 26 of 26, exceptions 3 of 3, sdc 31 of 31
   FAIL  gatesim, grid, power, macros, drc, routing: every item passes; only the pending rows fail
   PASS  mutants  2 of 2 items (survivors 18, 20, 30 and 102, as before)
   OPEN  clocks  fail slew/func/TT: 91.064 ps (at most 60), ...u_vec_update.p_hold[12]$_DFFE_PP_/CLK; 28 of 12694 pins over
   OPEN  ir     fail drop/VSS: 4.3816 % (at most 2.4), 30.7 mV at g_ws[5].u_ws_bank.u_macro (263.8, 21.888)
                fail drop/VDD: 3.9653 % (at most 2.4), 27.8 mV at g_work[0].u_work_ram.u_macro (108.08, 91.44)

The failures sort into these classes, largest first:

.. list-table::
   :header-rows: 1

   * - Class
     - Figure
     - Cause
   * - hold in shift on the link ports
     - -201.6 ps at SS, 1,011 endpoints
     - the covariance and tap inputs are timed against the TAP registers'
       mean arrival, 300 ps ahead of the core flops, and reach D pins that
       no shift frame selects; left out of the hold steps on purpose
   * - equivalence
     - 9,246 of 12,698 registers, 12 macro clock pins
     - the layout moves each flop, and now each SRAM clock pin, from group
       gate 0 to the gate of its placement group, so the clocks differ from
       the synthesized netlist's
   * - slew on the scan enable tree
     - 0.935 ns against 0.32 ns, 2,469 pins at SS
     - the trunk buffers by 50 um tile are driven by one port buffer, and the
       repair in the clock stage did not size them
   * - port buffers
     - 22 ports
     - the scan ports enter the port gates directly
   * - hold in capture and func
     - -17.2 ps (scan_in[11]) and -3.1 ps (one scan hop)
     - found after routing
   * - static IR in func
     - 4.38% (VSS), 3.97% (VDD) against 2.4%
     - each SRAM's 3.0 or 2.0 mW enters at its supply pins, and the east
       bank lies 30 um beyond the last bump column
   * - skew (own script)
     - 91.2 ps at SS against 80
     - SRAM clock pins on far leaves
   * - clock slew at TT
     - 91.1 ps against 60 ps, 28 pins
     - not yet read

The shift IR is well inside the 2.4% limit at the measured load, and the
gate-level simulation passes every run on both netlists from every start.
The run ended in 49 minutes with SIGNOFF FAIL: every FAIL is a pending row
written before the run with nothing under it (removed since), and the open
items are equiv, rtl (9,762 of 12,566 registers and 742 of 891 macro inputs
differ from the RTL, 995 and 601 registers unpaired), ir (func), slack,
clocks and electrical. goals pass, and the run's figures are in
runs/signoff.csv. Each
class above is the start of the closure work, where the fixes go to the
constraints (shift link ports, with a written reason), the clock stage
(scan enable sizing, SRAM leaf buffers, port buffers on the scan ports) and
the ECO stage on the routed database.
