release-1.0: the release run and the hand-off views, from a clean checkout
==========================================================================

Release 1.0 is the final layout (r10 with its ECO, runs/r10.rst and
runs/r10-eco.rst). Its figures come from ``make signoff`` run on a clean
checkout of commit ``233fcb7``, with the release bars:

.. code-block:: text

   git clone <repository> release && cd release
   ln -s <build folder> build
   make signoff SIGNOFF_ARGS="--release -j 12"

The ECO's folder was rebuilt first
----------------------------------

The ECO's folder had been emptied after the sign-off of ``688d094``
(runs/signoff-r10-eco.rst). ``make eco-final`` rebuilt it from r10's routed
database and the timing run's parasitics, with the ECO route's default now
naming the scan-enable leaf whose pin had stopped the first route
(DRT-1231), as the signed-off route had:

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - four repair sessions (func FF, capture SS and FF, shift SS), 4 threads
     - 10.4 min
     - 22 slew buffers, 8 hold buffers, as before
   * - detailed route, 11 threads
     - 50.7 min, 35.6 GB peak
     - 1,037 violations to 0, one attempt
   * - final stage, check and GDS
     - 25 min
     - func setup +21.5 ps at SS, worst hold off the link ports +5.0 ps,
       0 pins over the slew limit

The rebuilt ``eco/6_final.odb`` has sha256 ``c0f403b4…a16d``, the hash of
the database that the sign-off of ``688d094`` judged. The flow and the ECO
therefore repeat exactly at these thread counts.

The whole run with the release bars
-----------------------------------

Every stage's content stamp matched the checkout, so no flow stage and no
ECO step ran again. The timing run on the routed database (``--only
slack``, 11.4 minutes, 72 of 72 items) wrote parasitics equal to the ECO's
input but for the header's date, so the ECO stayed current. The whole run
then took 56 minutes at ``-j 12``:

.. code-block:: text

   PASS  slack        72 of 72 items passed
   PASS  electrical   19 of 19 items passed
   PASS  clocks       39 of 39 items passed
   PASS  ir           2 of 2 items passed
   PASS  rebuilt      4 of 4 items passed
   PASS  record       22 of 22 items passed
   PASS  lock, size, placement, structure, design, crossings, grid, lvs,
         parasitics, corners, coverage, bench, power, gatesim, macros, drc,
         equiv, mutants, constrained, exceptions, sdc, rtl, routing, goals
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   faults       no [[fault]] is listed for this run
   SIGNOFF PASS ce_solver-func: 30 passed; not applicable: frozen, antenna, levels, faults

Its report marks the run as a release run, with nothing left out. It judged
``eco/6_final.odb`` (``c0f403b4…a16d``) and the GDS that the rebuilt final
stage wrote (``38037517…8cf2``). ``record`` found all 22 recorded figures
within 2% of runs/signoff.csv; they are the same figures as in
runs/signoff-r10-eco.rst:

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - setup, func
     - +21.5 ps
     - +189.1 ps
     - +256.5 ps
   * - hold, func
     - +22.3 ps
     - +12.5 ps
     - +5.0 ps
   * - setup / hold, shift
     - +348.8 / +22.3 ps
     - +466.9 / +12.5 ps
     - +475.8 / +5.0 ps
   * - setup / hold, capture
     - +80.7 / +6.3 ps
     - +307.5 / +8.8 ps
     - +432.7 / +4.3 ps
   * - worst slew (limit 0.32 ns)
     - 0.3177 ns
     - 0.2782 ns
     - 0.2851 ns

Static IR in func at 90.3 mW: 1.49% on VDD (at ``g_ws[5].u_ws_bank``,
263.8, 22.3 µm) and 1.54% on VSS (at ``g_ws[3].u_ws_bank``, 216.4,
21.9 µm), limit 2.4% at the measured load. Clock pin slew 24.9 ps at TT;
the port registers of ``clk`` lie within 14.1 ps of their mean arrival at SS
(limit 55.6 ps).

The shift variant (``-D variant=shift --only power,ir``, 24 minutes) passed
power and IR on the same database: 6.61 mW on the shift workload at TT,
0.20% on VDD and 0.21% on VSS, worst at the clock delay buffer
``delaybuf_2_clk`` on the south edge.

``rebuilt`` compared the views committed in ``views/`` (LEF, Liberty at SS
and FF, chain description) with those in ``build/views/``. Those had been
built by ``make views`` from the judged database (the restored copy, same
hash) and the sign-off parasitics of ``688d094``'s run before this run
started; the same target then ran again inside this ``make signoff`` on the
rebuilt ECO folder, and its results are compared below.

Own checks and views in the same target
---------------------------------------

After the two sign-off runs the target ran, on ``eco/6_final.odb`` and the
release run's parasitics, each of these, and each passed:

.. code-block:: text

   own checks: pass
     core    clk         12342 sinks  skew 42.9 ps at SS (insertion 362.6 to 405.5), 37.7 ps at FF
     group0..3           skew 24.6, 33.5, 34.6, 42.9 ps at SS; 22.5, 24.0, 29.3, 37.7 ps at FF
     hold_buffer_area    134.3 of 13034.3 um2, 1.03% (at most 8.0)
     slvt_share          5768 of 99275 cells, 5.81% (at most 25.0)
   scan: PASS, 12328 flops, c = 770, chain lengths [770, 771], groups [3082, 3082, 3082, 3082]
   scan: the unbalanced description is refused, as it must be
   SCAN SHIFT PASS   (flush and random shift over 2321 frames, load, capture and unload of 12328 flops)
   utilization 52.2% (cells 13178 um2, macros 5839 um2, core 36424 um2); check_floorplan: pass
   scan views: PASS, 16 chains and 12328 flops as routed, 4 group gates, 366 unscanned
   lef: 363 pins (361 signal), 82 obstruction shapes on 19 layers; lef: PASS
   views: GDS: top cell ce_solver, 273.240 x 182.520 um, 41 layers, 0 shapes in the notch
   views: Liberty: 202 pins with delay arcs, each faster in the fast model, by a mean ratio of 0.57
   views: ports: 361 signal ports alike in the database, netlist, LEF, Liberty slow, Liberty fast
   views: PASS
   sdc: shift PASS, 7 clocks; sdc: capture PASS, 3 clocks

The IR maps and the layout picture were drawn again from this database;
the IR maps equal the committed ones, and doc/layout.png is renewed. The
views that this build wrote are byte for byte the ones committed in
``views/`` (``cmp`` of the LEF, both Liberty models and the chain
description), so ``rebuilt`` holds for the views made inside the release
target as well. The boundary arcs (``build/views/arcs.tsv``) equal those
in runs/signoff-r10-eco.rst.

The whole target took about 2 h 15 min: 11 minutes of routed timing, 56 of
the release run, 24 of the shift variant and 44 of own checks, chain
checks, shift simulation, pictures and views.

What this run did not do
------------------------

- It did not show that ``make signoff`` passes from an empty build folder.
  ``rebuilt`` compared views that an earlier ``make views`` had left in
  ``build/views/``, since the target at ``v1.0`` builds the views only
  after the whole run. From an empty build folder and a clean checkout of
  ``v1.0``, the target rebuilt everything in 3 h 27 min, with 98,293
  synthesized cells, the same detailed-route iterations as r10 and the
  same ECO database (``c0f403b4…a16d``), and then ended in SIGNOFF FAIL on
  ``rebuilt`` alone (``there is no file build/views/ce_solver.lef``), with
  the 29 other checks passing and ``record`` at 22 of 22. Its ``ir-maps``
  step stopped where matplotlib was missing, which nothing in the project
  installed. The views built there equal the committed ones byte for byte,
  and ``--only rebuilt`` passes once they exist. To rebuild 1.0, check out
  ``v1.0``, install NumPy and matplotlib, and run the target twice, or run
  ``make views`` before the whole run.

- It did not rebuild the flow from an empty build folder: every flow
  stage's content stamp matched, so the databases of r10 were taken as
  built (a rebuild from nothing takes about seven hours on this machine).
  The ECO was rebuilt from r10's routed database just before, by the same
  rules, with the result equal by hash.
- The retry inside the ECO route session after DRT-1231 was not exercised:
  the named net's wires go first, so the route passed in one attempt.
