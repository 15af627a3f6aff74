r03: first floorplan of the full netlist
========================================

The three-lane netlist of r01 was floorplanned on a 345.6 x 230.58 um L to
try the outline, macro, pin and grid scripts on the full design, with the
scan swap left out (that netlist has only one group gate). The floorplan
stage took 8 minutes at four threads. Global placement then ran for 25
minutes, most of it in the timing-driven repair of 172,000 nets, and the run
was stopped once the RTL had moved to two lanes.

The floorplan check failed on the resulting database:

.. code-block:: text

   utilization 47.5% (cells 21934 um2, macros 5839 um2, core 58526 um2)
   FAIL utilization 47.5% is more than 2 points from 52%
   FAIL u_kernel_ram.u_macro has no halo
   FAIL g_ws[1].u_ws_bank.u_macro is 0.02 um from a core edge (flush or 14 um)
   check_floorplan: 18 failures

Two of these were faults of the scripts. ``set_macro_halo`` only informs the
macro placer and leaves no halo in the database, so the global placer would
have packed cells against the pin edges; macros now get an instance halo
(``odb::dbBox_create``). ``place_macro`` moves a macro onto the routing grid,
which left the banks 0.02 um above the core edge; the check now counts less
than one row as flush. Utilization was expected to be low, since the scan
swap and the placement repair were still missing.

Earlier, on a private stub, ``place_pin -force_to_die_boundary`` had moved
the tap pins from the notch's edges to the bounding box, and pdngen's strap
offsets turned out to count to the first strap's centre with VSS first. The
pins are now placed at their exact centres on the notch edges and the straps
start with VDD.

The same database was also given to ``signoff run --early``: it passed the
lock and tap checks, read ``func.sdc`` and ``capture.sdc``, and stopped at
``shift.sdc`` because only ``shift_clk0`` exists in a netlist with one group
gate.

Not measured: placed timing, which waits for the two-lane run.
