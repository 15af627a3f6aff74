r10-eco-slew: the ECO again, with a tenth of the slew limit in hand
===================================================================

Release 1.0's worst pin read 0.3177 ns at SS against Liberty's 0.32 ns
limit. The placement repair keeps a fifth of the slew and capacitance
limits in hand, but the ECO on the routed nets kept none. This run repeats
the ECO from r10's routed database (``base/6_final.odb``) against the same
parasitics (``build/signoff/routed``), aiming at 280 ps and checking at
288 ps, a tenth inside the limit, at every corner that it times.

Diagnosis
---------

A report-only session on the 1.0 database with the design limit set to
288 ps found 73 pins over it at SS and none at FF (worst 285.1 ps at FF).
They sit on three kinds of net:

* weak drivers on long nets: INVx1, AO21x1 and AO221x1 cells driving 43 to
  92 µm (``asm_xcorr_wdata[43..52]``, ``_056800_``, ``_061638_``), and the
  BUFx2 output buffers of ``tap_data[104]``, ``[106]``, ``[112]``,
  ``[117]`` and ``[119]``, 134 to 138 µm from their pins at the notch;
* the three lag-table select nets that 1.0's ECO had already split;
* ``net8567`` (40 loads on a BUFx5) and ``net7230`` (17 loads over 173 µm
  on a BUFx3).

The port ``tap_data[112]`` read 324 ps at SS with the SDC's 4 fF load,
over the 320 ps limit as well. Sign-off's electrical check did not name it
in 1.0, because a port carries no Liberty limit. The ECO now judges ports
against the design limit too.

Fixes
-----

* ``ECO_SLEW_LIMIT = 288`` and ``ECO_SLEW_TARGET = 280`` (mk/eco.mk). A
  repair session sets the target as the design's ``set_max_transition``,
  and the check after the final stage counts pins over the limit, ports
  included.
* A net with at most 32 loads, or one that drives a port, now gets a
  stronger driver of the same kind and threshold voltage, at least four
  times the drive (``stronger_master`` in flow/lib/slew.tcl). Its wires
  stay in place until the session ends, with their extracted parasitics,
  so the timer judges the new driver at once (FLW-0989). Larger nets are
  split as before. A scan flop has no allowed stronger kind, so its net
  gets a buffer beside it.
* A functional session at SS goes first, so that the hold sessions after
  it see the stronger drivers. The resized drivers took functional hold at
  FF from +2.1 to -7.4 ps before that session repaired it.
* Functional setup at SS must stay at or above release 1.0's +21.5 ps
  (``ECO_SETUP_FLOOR``), in the repair sessions and in the final check.
* A setup touch-up runs on the routed result (flow/ce_solver/eco_setup.tcl,
  below).

Repair sessions and route
-------------------------

``make eco-final`` at four threads a session, with the route at eleven:

.. list-table::
   :header-rows: 1

   * - session
     - before
     - change
     - after
   * - func SS
     - setup +21.3 ps, 311 pins over 280 ps (worst 384.6 ps)
     - 45 nets: 22 stronger drivers, 1 buffer beside a scan flop, 4 nets
       split into 22 parts; one VT swap for setup
     - setup +21.5 ps, worst pin 279.8 ps on the old wires
   * - func FF
     - hold -7.4 ps, 7 pins over 280 ps
     - one net split in two, 14 hold buffers
     - hold +5.0 ps, worst pin 275.8 ps
   * - capture SS and FF, shift SS
     - nothing over
     - none
     - unchanged

The five sessions took 3.0 to 3.5 minutes each. The route session found 554
nets without wires and routed them in one attempt, 53.1 minutes at eleven
threads and 36.4 GB, with the violations falling from 2,489 after the first
pass to 0.

The route cost the critical path 0.6 ps: on the final report's extraction,
functional setup at SS read +20.9 ps (``warm_valid[53]``, the same
endpoint as in 1.0), because the ECO had routed again the nets of the
cells beside its changes. The check failed on the 21.5 ps floor.

Setup touch-up
--------------

Each threshold voltage of an ASAP7 cell has the same pins and obstructions
in the kit's LEF (only the implant layers differ), so swapping a cell for
its SLVT twin needs no new wires. ``eco_setup.tcl`` extracts the routed
database, and while functional setup at SS is below 23.5 ps
(``ECO_VT_TARGET``), it swaps the combinational cell with the largest delay
on the worst path:

.. code-block:: text

   [INFO FLW-0970] func at slow on the routed ECO: setup 20.9 ps, hold 24.0 ps
   [INFO FLW-0972] setup touch-up: _114032_ OA21x2_ASAP7_75t_R -> OA21x2_ASAP7_75t_SL (86.6 ps on the worst path), setup now 21.7 ps
   [INFO FLW-0972] setup touch-up: _114400_ OA21x2_ASAP7_75t_R -> OA21x2_ASAP7_75t_SL (84.4 ps on the worst path), setup now 22.6 ps
   [INFO FLW-0972] setup touch-up: _114059_ OA21x2_ASAP7_75t_R -> OA21x2_ASAP7_75t_SL (87.5 ps on the worst path), setup now 22.6 ps
   [INFO FLW-0972] setup touch-up: _114373_ OA21x2_ASAP7_75t_R -> OA21x2_ASAP7_75t_SL (85.2 ps on the worst path), setup now 23.2 ps
   [INFO FLW-0972] setup touch-up: _113878_ OA21x2_ASAP7_75t_R -> OA21x2_ASAP7_75t_SL (83.2 ps on the worst path), setup now 23.7 ps
   [INFO FLW-0973] func at slow after the touch-up: setup 23.7 ps, hold 24.0 ps, 5 cells swapped to SLVT

The five OA21x2 cells are loads of ``place5743`` (48 loads) on the
``warm_valid`` paths. The session took 3.4 minutes.

The first version of this session wrote its database after
``extract_parasitics``, which rewrites the wires in the database and drops
the router's patches. A DEF of the routed database held 151,637 patch
rectangles and 2.02 million wire branches, and one of the touched database
no patch and 364,000 branches.
The whole sign-off run on that result failed ``lvs`` (``gds/wires``: 16
wires, vias or pins of the database missing from the GDS) and was stopped.
The session now only writes its swaps to ``5_eco_setup.tsv``, and a second
session applies them to a fresh copy of the routed database.

Result
------

The check after the final stage, on the final report's extraction:

.. list-table::
   :header-rows: 1

   * - mode and corner
     - setup (ps)
     - hold (ps)
     - worst slew (ps, limit 288)
   * - func SS
     - +23.7
     - +24.0
     - 279.9 (``_088795_/C``)
   * - func FF
     - +251.2
     - +5.0
     - 275.8 (``_133542_/A1``)
   * - capture SS / FF
     - +65.1 / +429.8
     - +17.8 / +5.0
     - 279.9 / 275.8
   * - shift SS
     - +349.6
     - +23.4
     - 279.9

``eco/6_final.odb`` has sha256 ``e726c9bf…ee5c`` and ``eco/6_final.gds``
``9e83f735…d4ad``, the database that the working sign-off judged
(runs/signoff-r10-eco-slew.rst). The first version of the touch-up, whose
database lacked the router's patches, had given ``a4a90026…946c`` and
``75fddf57…58bf``; this record named those hashes until it was corrected.
The whole ECO took about 1 h 50 min, including the first final stage that
the floor stopped.

Not checked here
----------------

The ECO times SS and FF only, since the flow loads no typical Liberty. TT
slew comes from the sign-off run.
