r10-eco: the ECO stage on r10's routed database
================================================

r10's whole sign-off run (runs/r10.rst) passed every check but electrical
slew: three buffered nets of the lag-table selects reached 0.385 ns at SS and
0.422 ns at FF against 0.32 ns. This record is the ECO stage that takes
them, run by ``make eco`` and ``make eco-final`` on r10's final database
against the parasitics of a sign-off timing run on it, as ``make signoff``
runs it.

Diagnosis
---------

A session at each corner with sign-off's parasitics (``report_net``,
``report_check_types``) agreed with sign-off to the picosecond (0.4217 ns at
FF on ``_118160_/B``) and showed the cause: the loads' pin capacitance, not
the wire. ``net5954`` has 101 loads within 26 by 5 µm (each lag-table cell
takes the select on two pins, a NOR2 at up to 0.96 fF and an AO21), 43 to
75 fF of pins against 14 fF of wire, on one BUFx10. ``net5955`` and
``net5958`` carry 137 and 145 such loads on a BUFx24 each. The placement
repair had judged these nets before the lag-table cells were sized and
cloned to their final form. Every path through them has setup slack to
spare (96 to 123 ps at SS) and hold slack of 143 ps or more at FF, so a
buffer level costs nothing.

At SS, two more nets were over the limit by under 26 ps: ``_037358_``, one
AO21x1 driving one register 0.345 ns away in slew, and ``_080181_``, one
load at 0.327 ns.

Fixes
-----

* The ECO splits every routed net over the slew limit
  (``split_slew_nets`` in flow/lib/repair.tcl). The timer's own slew check,
  on the loaded mode, corner and sign-off parasitics, names the pins; their
  nets' loads are halved along the longer side of their box until each part
  has at most 32 pins, and a BUFx12f at each part's centre drives it. A net
  with 32 loads or fewer gets one buffer beside its driver. A net whose
  wires an earlier session destroyed is left to the check after the final
  stage, since its parasitics are those of its old shape.
* Hold repair in the ECO keeps off the adder carry nets (ODB-1200), as in
  every other stage.
* The ECO's incremental global routes use the route stage's layers (signal
  M2 to M7, clock M4 to M7), and its detailed route the route stage's
  arguments.
* The ECO's content stamp reads the parasitics without their header's date,
  so that a new extraction of the same database does not rerun it.
* The check after the final stage (``make eco-check``) also fails on any
  pin over the slew limit.

Repair sessions
---------------

``make eco ECO_SPEF_DIR=build/signoff/routed/parasitics``, four threads a
session, on the parasitics of ``signoff run signoff/ce_solver.toml -D
stage=base --only slack --out build/signoff/routed`` (identical to the whole
r10 run's but for the header date):

.. code-block:: text

   [INFO FLW-0980] func at fast before: setup 253.7 ps, hold 2.1 ps off the link ports, 2.1 ps with them, 155 pins over the slew limit on routed nets
   [INFO FLW-0993] slew: net5954 (101 loads) split into 4 parts
   [INFO FLW-0993] slew: net5955 (137 loads) split into 8 parts
   [INFO FLW-0993] slew: net5958 (145 loads) split into 8 parts
   [INFO RSZ-0032] Inserted 8 hold buffers.
   [INFO FLW-0981] func at fast: 28 new or changed cells (28 new, 5.83 um2, 0.045% of 13034 um2 of cells), 82 neighbours, 253 nets to route again, 0 of them without a guide, in 0.5 min
   [INFO FLW-0980] capture at slow before: setup 65.7 ps, hold 17.8 ps off the link ports, 17.8 ps with them, 3 pins over the slew limit on routed nets
   [INFO FLW-0993] slew: _037358_ (1 loads) split into 1 parts
   [INFO FLW-0993] slew: _080181_ (1 loads) split into 1 parts
   [INFO FLW-0981] capture at slow: 2 new or changed cells (2 new, 0.52 um2, 0.004% of 13034 um2 of cells), 2 neighbours, 13 nets to route again, 0 of them without a guide, in 0.4 min
   [INFO FLW-0980] capture at fast before: setup 430.1 ps, hold 5.0 ps off the link ports, 5.0 ps with them, 0 pins over the slew limit on routed nets
   [INFO FLW-0980] shift at slow before: setup 350.1 ps, hold 23.0 ps off the link ports, 23.0 ps with them, 0 pins over the slew limit on routed nets
   [INFO FLW-0984] ECO route: 266 nets without wires.

In all, 22 slew buffers and 8 hold buffers (the 5 ps hold margin at FF in
func, where r10 had +2.1 ps), 6.35 µm², 0.05% of the cell area.

A first try split ``_037358_`` once in the capture session and again in the
shift session: the driver's net still carried the parasitics of the long
wire, whose wires the capture session had destroyed. Since then only routed
nets count, and the run above is the second.

A fix by Vt alone was tried first in a report session, since a swap
between flavours keeps the footprint and needs no new route: with the five
drivers in SLVT the worst slew fell only from 0.3847 to 0.3795 ns at SS and
from 0.4217 to 0.4200 ns at FF (95 and 151 pins still over), because the
drive is not what limits these nets. The split stays.

Route
-----

The route session reads the last repair session's database, routes the
nets that the sessions left without wires, fills and writes the result. The
detailed route keeps the wires of every other net, so its first pass found
786 violations where r10's full route found 32,233, and took 18 minutes to
90% of the die against r10's 31 for the whole pass.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Nets without wires
     - Pin access
     - First pass
     - Peak memory
     - End
   * - 1
     - 266
     - 7 min 22 s
     - 786 violations at 90% after 18 min
     - 35.2 GB
     - DRT-1231 after 27.5 min
   * - 2
     - 267 (the leaf of the failing pin added)
     - 7 min 32 s
     - 1,037 violations after 19 min 20 s
     - 34.7 GB
     - clean after six passes (1,037, 113, 83, 2, 2, 0), 53.1 min

The first attempt stopped on a pin whose net the ECO had not touched:

.. code-block:: text

   [ERROR DRT-1231] Pin u_solver_core.g_update\[0\].g_unit.u_vec_update.w3_word\[27\]$_DFFE_PP_/SE does not have access point

All of that register's nets still had their wires, and the nearest new cell
(``hold9176``) lay 1.2 µm to the side and five rows away. Pin access had
found an access point for every pin (``#stdCellPinNoAp = 0``), so the
access was lost while the first pass rerouted the scan enable leaf
``scan_en_leaf_39_net`` around the kept wires of its neighbours. The
error names no pin in the message that the session catches, so the retry
in the session could not act on it; the session now keeps the router's
messages and destroys the wires of every net whose pin such a line names
before it runs the router again. The second attempt ran on the same
repaired database (``make eco ECO_REROUTE_NETS=scan_en_leaf_39_net``,
the repair sessions already done), after the route session had been moved
to a target of its own. The repair sessions' part of the session script
was not changed between the two.

.. code-block:: text

   [INFO DRT-0198] Complete detail routing.
   Total wire length = 585253 um.
   Total number of vias = 982181.
   [INFO DRT-0267] cpu time = 07:04:56, elapsed time = 00:44:42, memory = 31818.51 (MB), peak = 34670.87 (MB)
   [INFO FLW-0985] ECO route: detailed_route attempt 1 took 53.1 min.

The route added 97 µm of wire and 307 vias to r10's 585,156 µm and
981,874.

Final stage and check
---------------------

``make eco-final`` ran the flow's final stage on the routed ECO database at
four threads (fill, the final report with its extraction, GDS), then
``make eco-check``: one session a mode and corner on the final database and
that extraction.

.. code-block:: text

   [INFO FLW-0980] capture at fast: setup 430.2 ps, hold 5.0 ps off the link ports, 5.0 ps with them, 0 pins over the slew limit on routed nets
   [INFO FLW-0980] capture at slow: setup 64.8 ps, hold 17.8 ps off the link ports, 17.8 ps with them, 0 pins over the slew limit on routed nets
   [INFO FLW-0980] func at fast: setup 255.1 ps, hold 5.0 ps off the link ports, 5.0 ps with them, 0 pins over the slew limit on routed nets
   [INFO FLW-0980] func at slow: setup 21.5 ps, hold 23.9 ps off the link ports, 23.9 ps with them, 0 pins over the slew limit on routed nets
   [INFO FLW-0980] shift at slow: setup 350.1 ps, hold 23.1 ps off the link ports, 23.1 ps with them, 0 pins over the slew limit on routed nets
   after the ECO: func setup at slow 21.5 ps, worst hold off the link ports 5.0 ps, 0 pins over the slew limit

The whole target took 24 minutes (4.2 GB). The same check on r10's
unrepaired database (``make eco-check ECO_VARIANT=base ECO_CHECKS="func:slow
func:fast"``) fails, as it must:

.. code-block:: text

   after the ECO: func setup at slow 21.3 ps, worst hold off the link ports 2.1 ps, 155 pins over the slew limit
   ECO check failed

After the run, the slew procedures moved unchanged from flow/lib/repair.tcl
to flow/lib/slew.tcl, which only the ECO reads: repair.tcl is an input of
the clock, hold and route stages, and its edit would have rerun them on
r10. repair.tcl is again as r10 read it, the ECO's stamp was renewed for
the move, and the databases after each renewed stamp were touched in
order, so that make takes r10's and the ECO's databases as current.

Sign-off
--------

The whole sign-off run on this final database, from a clean checkout of
``688d094``, ended in SIGNOFF PASS, and the shift variant, the project's
own checks and the views passed on it (runs/signoff-r10-eco.rst).
