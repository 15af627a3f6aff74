r09-eco: the ECO stage on r09's routed database
================================================

The ECO stage (``make eco``, ``flow/ce_solver/eco.tcl``) ran for the first
time on r09's final database and the parasitics of r09's first sign-off run,
at four threads, into the variant ``dev_eco``:

.. code-block:: text

   make eco ECO_VARIANT=dev_eco ECO_SDC_DIR=build/eco_r09_sdc

The shift constraints in the working tree are being changed for the link
ports and stop on r09's database (``link inputs cov_valid cov_data*
cov_last reach registers on 2 clocks``), so the run read the constraints of
commit ``1e02962``, which r09's sign-off had read, from ``ECO_SDC_DIR``.

Repair sessions
---------------

Each session loads one mode at one corner with that corner's sign-off
parasitics, sets the link ports (``cov_*``, ``tap_*``) false for hold,
repairs hold with a margin of 5 ps, legalizes the new cells with every other
cell locked, destroys the wires of the touched nets and routes them
globally. The figures before repair are the sessions' own, on the sign-off
parasitics. Those after it are rough, since the new nets have no parasitics
yet.

.. list-table::
   :header-rows: 1

   * - Step
     - Setup (ps)
     - Hold before (ps)
     - Hold before, link ports included (ps)
     - Hold after, estimated (ps)
     - Buffers
     - Nets to route
     - Time, peak memory
   * - func, fast
     - +261.2
     - -3.1
     - -3.1
     - +5.0
     - 13
     - 129
     - 155 s, 2.8 GB
   * - capture, slow
     - +51.3
     - -9.8
     - -9.8
     - +12.4
     - 2
     - 19
     - 157 s, 2.7 GB
   * - capture, fast
     - +373.6
     - +5.0
     - +5.0
     - +5.0
     - 0
     - 0
     - 169 s, 2.7 GB
   * - shift, slow
     - +347.5
     - +25.1
     - -202.1
     - +25.1
     - 0
     - 0
     - 235 s, 2.7 GB

.. code-block:: text

   [INFO RSZ-0046] Found 14 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 13 hold buffers.
   [INFO FLW-0981] func at fast: 13 new or changed cells (13 new, 0.95 um2, 0.007% of 12918 um2 of cells),
                   40 neighbours, 129 nets to route again, 0 of them without a guide, in 0.5 min
   [INFO RSZ-0046] Found 1 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2 hold buffers.
   [INFO FLW-0981] capture at slow: 2 new or changed cells (2 new, 0.15 um2, 0.001% of 12918 um2 of cells),
                   6 neighbours, 19 nets to route again, 0 of them without a guide, in 0.6 min

The 15 buffers take 1.10 um2, 0.009% of the standard-cell area, far inside
the 8% that hold buffers may take. Setup was met in every session, so no
setup repair ran. Each session loads the databases and the parasitics in
about two minutes, and the repair itself takes under a minute.

The sessions agree with sign-off on the functional hop (-3.1 ps against
-3.078 ps) and on shift with the link ports (-202.1 ps against -201.6 ps),
but not on capture at the slow corner: -9.8 ps against -17.2 ps on the same
path, ``scan_in[11]`` to ``carry_row[26]``. The port's input delay counts
from the clock arrival that the constraints' helper finds, and the flow's
timer takes it at ``u_mbist.address[0]`` (344.3 ps) where sign-off takes it
at ``u_mv_engine.copy[3][49]`` (336.9 ps). Sign-off reads the sequential
Liberty files with the clock gate's ``when`` conditions removed, and we
believe that this changes the set of registers behind the group gates that
the helper averages over. The 2 buffers added 22 ps, so sign-off's figure
should come to about +5 ps.

Route
-----

The route session found the 148 nets without wires that the repair
sessions had left, each with a guide from the incremental global route.
It did not finish on r09.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Pin access
     - First pass of the router
     - Peak memory
     - End
   * - 1
     - 18 min 44 s (62,126 groups, 1 h 15 min of CPU)
     - DRT-1231 about three minutes in
     - 18 GB and rising
     - stopped by hand after 26 min
   * - 2
     - 18 min 16 s
     - 20% after 12 min 17 s, no violations
     - 30.9 GB
     - stopped by hand after 35 min

The first attempt stopped on a pin of a net that the ECO had not touched:

.. code-block:: text

   [ERROR DRT-1231] Pin u_kernel_ram.wdata_q\[19\]$_DFF_P_/SE does not have access point

The pin is on the scan enable leaf ``scan_en_leaf9147_net``, which still
had its wires. The register's D net had been routed again, and no new
cell lay within 2 um of it. The error did not end the router: its other
workers went on, and the session was stopped after 26 minutes.
The second attempt ran the recipe's route command alone on the fourth
repair session's database, and destroyed that net's wires first
(``ECO_REROUTE_NETS=scan_en_leaf9147_net``). It passed the point where the
first had stopped. Its first pass runs over the whole die however few
nets changed, at about 6 minutes for each tenth at four threads, with the
memory rising from 20 GB at 10% to 28.6 GB at 20%. At that rate the pass
would have needed over an hour, and with 13 GB left on the machine it was
stopped, by process id, before it could take the memory of other runs.
r09's own detailed route peaked at 34 GB at eleven threads.

Final stage and check
---------------------

No routed ECO database was written, so the final stage could not run on
one. ``make eco-final`` runs the flow's final stage (``do-finish``, then
``do-gds``) in the ECO variant on the route session's result, which is
copied there as ``5_route.odb`` with r09's ``5_route.sdc``. Between the two
it runs ``eco-check``, with one report session for each repaired mode and
corner and one for functional setup at the slow corner, on the final
database and the final report's extraction. The target fails if functional
setup at the slow corner is below zero or any hold off the link ports is
negative.

To try these steps, r09's own ``6_final.odb`` was copied as ``5_route.odb``
into a variant ``dev_eco_finish``, and the same commands ran there:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time, peak memory
   * - ``do-finish``, four threads
     - ``6_final.odb``, ``.def``, ``.v``, ``.spef``
     - 881 s, 4.0 GB
   * - ``do-gds``, one thread
     - ``6_final.gds``
     - under 4 min
   * - ``eco-check`` (func and capture at the slow corner)
     - fails, as it should on the unrepaired database
     - 129 s and 155 s, 1.8 GB

.. code-block:: text

   [INFO FLW-0980] capture at slow: setup 51.3 ps, hold -9.8 ps off the link ports, -9.8 ps with them
   [INFO FLW-0980] func at slow: setup 12.5 ps, hold 21.3 ps off the link ports, 21.3 ps with them
   after the ECO: func setup at slow 12.5 ps, worst hold off the link ports -9.8 ps
   ECO check failed

On the final report's own extraction, functional setup (+12.5 ps) and hold
(+21.3 ps) at the slow corner equal sign-off's figures.

Open points
-----------

* The ECO route on r09 has not completed. It needs about 20 minutes of pin
  access and a whole-die first pass, which means over an hour at four
  threads and more than 30 GB of memory. It should run alone at the route
  stage's eleven threads (``ECO_ROUTE_CORES=11``), with
  ``ECO_REROUTE_NETS=scan_en_leaf9147_net``.
* The retry after DRT-1231 within one session has not been tried on a real
  failure. Its reading of the pin name from the message has only been
  checked by hand, by looking up that name in the database.
* The final stage and the check have run only on r09's unrepaired
  database, copied into a variant of its own.
* The repair sessions see capture hold at the slow corner 7.4 ps better
  than sign-off, because their port budgets take a different reference
  register. Setting the hold margin from this figure is guesswork until
  the flow reads the same sequential Liberty files that sign-off reads.
* Once a session has added buffers, the next one reads parasitics that no
  longer match the split nets (STA-1651 on each of them). Their timing is
  then approximate until the check on the final extraction.
* The ECO reads the parasitics of the first sign-off run from
  ``build/signoff/ce_solver/parasitics``. A second sign-off run on the ECO
  result replaces them, which changes the ECO's stamp. The first run's
  parasitics should be kept in a folder of their own.
* Corner TT is not repaired. Sign-off had capture hold at -14.3 ps there,
  between the slow and fast figures.
