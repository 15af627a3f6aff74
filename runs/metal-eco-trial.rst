metal-eco-trial: the metal-only ECO stage on a small block and on a copy of r10
================================================================================

The metal-only ECO stage (``make metal-eco``, specification, section
"Metal-only ECO") was first run on two stand-ins, because r11's routed
database did not exist yet. Neither is the rehearsal.

Small block
-----------

ORFS's gcd on ASAP7 in a 50 µm square, with spare clusters from
``flow/ce_solver/spares.tcl`` and four revision tie pairs added by hand.
Its patch moved revision bit 0 from its TIELO to its TIEHI, put a spare
inverter between ``_172_`` and a load of ``_405_``, and put a spare buffer
pair between ``_403_`` and ``place78``. Four threads:

.. list-table::
   :header-rows: 1

   * - step
     - splice route
     - incremental route
   * - apply
     - 1.5 s
     - 166 s, with the route (2.2 GB)
   * - route
     - 43.5 s (1.5 GB)
     -
   * - splice
     - 7.5 s
     -
   * - final report
     - 24.9 s
     - 30.2 s
   * - check
     - 2.5 s
     - 1.5 s
   * - GDS
     - 8.8 s
     - 5.8 s
   * - total
     - 89 s
     - 204 s

The splice route changed V1 to M4 (M2: 157 shapes added, 147 removed; M4:
15 and 9) and left M1 and V4 to M9 as they were. It rerouted 17 nets, the
8 that the patch touched and 9 held nets released because their low-metal
shapes crossed a newly connected pin or the router reported against them.
The incremental route changed fewer nets but also M5, and it moved
``clknet_0_clk`` and ``_207_``, which the patch did not touch.

Each check was seen to fail on a bad input: a patch naming a new instance,
an unknown instance, a pin still on a net, a second driver or a resize
(FLW-1111 and FLW-1113); a database with one cell moved and one swapped
(FLW-1130); the incremental result judged as a splice, which names
``_207_`` and ``clknet_0_clk`` (FLW-1131); a tampered wire file (FLW-1126).
With the release of neighbours switched off, the first route attempt ended
with one violation against ``_207_`` (FLW-1121), and the second, with
``_207_`` released, was clean.

Copy of r10
-----------

A copy of r10's routed ``6_final.odb`` (235,819 cells with fill, 107,000
nets), with a patch that swaps two loads between neighbouring buffers:

.. list-table::
   :header-rows: 1

   * - step
     - time
     - memory
   * - apply
     - 12 s
     - 0.5 GB
   * - route (holding the nets 34 s, router 100 s)
     - 140 s
     - 2.5 GB
   * - splice, with the router's DRC check around the new wires
     - 30 s
     - 2.2 GB
   * - final report
     - 937 s
     - 4.2 GB
   * - check
     - 105 s
     - 2.4 GB
   * - GDS
     - 41 s
     - 0.9 GB

No cell was added, removed, moved or changed, the supply shapes were equal,
and 3 nets differed (the 2 patched and 1 released, which routed the same
again). V1 to M6 changed, and M1 and V6 to M9 did not. Without the crop to
10 µm around the routed pins, the route took 432 s and 6.4 GB.

Weaknesses
----------

* The scratch router does not enforce corner spacing against held special
  wires. Its own checker found one such spot on gcd and two on r10, and the
  stage lists them as FLW-1128 warnings without failing. The same checker
  flags 42 spots in a small box of the signed-off r10 database, so it
  cannot decide the stage, and the sign-off DRC must judge them. ORFS's
  KLayout deck had not finished on gcd after 40 minutes, so the spots were
  not confirmed either way. Making the checker a gate released more nets
  at each attempt on r10 and reached 21.6 GB.
* Held clock wires lose their spacing rule in the scratch session.
* A released net is routed again whole, on every layer it uses.
* The flow's final report takes most of the time.
* The incremental fallback was timed only on gcd.
