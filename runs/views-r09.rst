views-r09: hand-off views of r09
================================

``make views`` now builds every hand-off view of the block from a results
folder and the sign-off run's parasitics, and checks each one. It ran on
r09's final database (``6_final.odb``, whose hash equals the one that r09's
sign-off run read) and the parasitics of that run, at four threads:

.. code-block:: text

   make views VIEW_RESULTS=build/flow/results/asap7/ce_solver/r09 \
     VIEW_SPEF_DIR=build/signoff/r09/parasitics VIEW_DIR=build/views_r09 \
     BUMP_X0=30.0 BUMP_Y0=20.0

``VIEW_RESULTS``, ``VIEW_SPEF_DIR`` and ``VIEW_DIR`` default to the flow's
results folder, ``build/signoff/ce_solver/parasitics`` and ``build/views``,
so r10 needs no arguments. r09 was built before the bump array was centred,
so its first bump site is at (30, 20) µm, not at the configuration's
(11.62, 16.26). The abstract step stops if a bump site finds no whole M9
strap of its net, which is what the current values give on r09.

The whole target took 16 minutes. Every view was built and passed its
check, and the target then failed on the shift constraints, which refuse
r09's layout (see below).

Views and checks
----------------

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Check
     - Figure on r09
   * - GDS
     - ``6_final.gds``
     - equal to the results folder's, one top cell, extent equal to the
       outline, no shape inside the notch (klayout)
     - ``ce_solver``, 273.24 × 182.52 µm, 41 layers, 0 shapes in the notch
   * - Netlist
     - ``6_final.v``
     - equal to the results folder's, ports equal to the database's
     - 361 signal ports
   * - SDC of each mode
     - ``func.sdc``, ``shift.sdc``, ``capture.sdc``
     - equal to the committed files, each read on the routed block at SS
     - func reads (arc sessions), capture reads with worst setup +58.8 ps
       and hold -17.2 ps at SS, shift stops (below)
   * - SPEF of each corner
     - ``ce_solver_SS.spef``, ``_FF``, ``_TT``
     - equal to sign-off's, design ``ce_solver``
     - 106,724 nets each, 153.6 MB
   * - Scan description
     - ``scan_chains.json``, ``scan_unscanned.tsv``
     - every chain traced in the routed netlist from ``scan_out[k]`` back to
       ``scan_in[k]``, flops in the described order, each flop's clock
       traced to its group's gate, then the balance and placement check
     - 16 chains, 12,328 flops as routed, lengths 770 and 771, 3,082 a
       group, 366 registers unscanned
   * - LEF abstract
     - ``ce_solver.lef``
     - read back as a macro and placed in a one-instance top
     - PASS, see below
   * - Liberty, SS and FF
     - ``ce_solver_slow.lib``, ``ce_solver_fast.lib``
     - written one corner a session from the functional SDC without
       ``set_driving_cell``, then ports equal to the database's, every
       output arc faster in the fast model, and boundary arcs against the
       block's own STA
     - 202 pins with delay arcs, fast over slow 0.57 on average

The chain description from the stitch step lacked each group's shift edge.
``scripts/scan_views.py`` adds it from the shift constraints' generated
clocks: group g's clock ``shift_clk<g>`` rises at 10 g ns of a 40 ns frame
and falls 5 ns later.

The abstract
------------

``write_abstract_lef -bloat_occupied_layers`` gave an 11.8 MB file. Its
outline was the bounding box, each of its 20 obstructed layers was covered
over the notch (Pad included), and the supply pins were the whole grid on
M1 to M9 with its vias. ``scripts/abstract_lef.py`` rewrites it to 59 kB:

* The L is an obstruction polygon on every layer that the block occupies,
  so the notch is free. ``SIZE`` stays the bounding box. ASAP7's technology
  LEF has no OVERLAP layer (it is commented out), and OpenROAD drops the
  whole OBS section when one names it, so the outline is not given that way.
* ``VDD`` and ``VSS`` have one M9 port per bump site that the block uses,
  made of the whole M9 straps of that net under the 16 µm pad. On r09 that
  is one strap per pad, 7 VDD and 7 VSS sites. M9's obstruction leaves those
  straps open, and Pad carries none.

Read back into OpenROAD with the technology LEF, the macro had 363 pins and
62 obstruction shapes on 19 layers, none reaching into the notch, and each
layer covered exactly the L's 37,403.8 µm² (M9 less the pins). Every signal
pin equalled the routed port's shape and lay on its edge and layer:

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
   * - south
     - M5
     - 146
   * - west
     - M4
     - 67
   * - notch, south edge
     - M5
     - 84
   * - notch, west edge
     - M4
     - 64

The same check fails the unprocessed abstract with 46 errors.

Boundary arcs
-------------

Each arc is taken from the clock port's arrival in both sessions: from the
block (routed netlist, sign-off SPEF, ``constraints/func.sdc``) and from the
model under a one-instance top with the same clocks, driver, loads and
uncertainty. A setup or hold figure is the requirement at the port. The
difference is model minus block, in ps.

.. list-table::
   :header-rows: 1

   * - Arc
     - Block SS
     - Model SS
     - Diff SS
     - Block FF
     - Model FF
     - Diff FF
   * - ``cov_data[0]`` setup
     - -101.8
     - -135.6
     - -33.7
     - -79.9
     - -105.7
     - -25.8
   * - ``cov_data[0]`` hold
     - 233.1
     - 219.6
     - -13.5
     - 151.7
     - 151.4
     - -0.3
   * - ``tap_data[0]`` clock to output, late
     - 553.3
     - 545.2
     - -8.0
     - 303.1
     - 305.2
     - +2.1
   * - ``tap_data[0]`` clock to output, early
     - 458.8
     - 532.1
     - +73.3
     - 259.6
     - 304.5
     - +44.9
   * - ``ring_in_data[0]`` setup
     - 58.6
     - 45.1
     - -13.5
     - 25.0
     - 14.4
     - -10.7
   * - ``ring_in_data[0]`` hold
     - 10.0
     - 4.8
     - -5.3
     - 13.9
     - 14.8
     - +0.9
   * - ``ring_out_data[0]`` clock to output, late
     - 242.5
     - 257.2
     - +14.7
     - 126.6
     - 137.0
     - +10.4
   * - ``ring_out_data[0]`` clock to output, early
     - 203.0
     - 244.8
     - +41.9
     - 109.6
     - 135.2
     - +25.6

``build/views_r09/arcs.tsv`` holds 24 arcs a corner. Two causes were
found for the differences:

* write_timing_model leaves out the SDC's timing derates. The block's
  ``cov_data[0]`` setup path at SS, read in the model's own session, gives
  the model's -135.55 ps when its data delay is divided by 1.05 and its
  clock insertion by 0.95, and the hold path gives its 219.55 ps likewise.
  At SS the model therefore asks 32 to 48 ps less setup and 13 to 17 ps
  less hold at the covariance and tap inputs than the block needs, and 5 to
  35 ps less at the ring inputs.
* The model has one delay table per output arc, from the late paths. The
  early clock-to-output is 26 to 193 ps shorter in the block (the ring
  outputs least, ``tap_valid`` and ``cov_ready`` most, since their shortest
  paths are other paths than their longest), so
  a top that reads hold from the model sees up to that much more hold slack
  than flat timing does.

The late clock-to-output of the ring outputs is 10 to 15 ps longer in the
model than in the block. The model was written with an ideal edge at the
clock port, which may account for it, but this was not traced.

What failed or is unchecked
---------------------------

* The shift constraints stop on r09: ``link inputs cov_valid cov_data*
  cov_last reach registers on 2 clocks (shift_clk1 shift_clk0)``. r09 has
  three covariance registers in group 0, which the stitch step now keeps
  out. The views of r09 therefore have no shift SDC that reads on them, and
  ``make views`` exits with an error after building everything else.
* The timing models are optimistic for the top as shown above. Hold across
  the boundary must be judged in flat timing, and setup at the covariance
  and tap inputs needs the block's derates or flat timing too.
* The three SPEF files are the same file, since sign-off extracts once with
  one rules file for all corners.
* The handed-off SDCs source the sign-off helper at its installed path and
  name the block's registers, so they serve flat timing of the top, not
  timing against the Liberty model.
* The LEF carries no antenna figures, and its outline is an obstruction
  polygon only.
