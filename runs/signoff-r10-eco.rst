signoff-r10-eco: the whole sign-off on r10's ECO, from a clean checkout
=========================================================================

``make signoff`` ran from a clean checkout of commit ``688d094``, with the
build folder holding r10's databases and its ECO's (runs/r10.rst,
runs/r10-eco.rst):

.. code-block:: text

   git clone <repository> release && cd release
   ln -s <build folder> build
   make signoff SIGNOFF_ARGS="--record -j 12"

Every stage's content stamp matched the checkout, so no stage of the flow
and no ECO step ran again. The target ran the timing run on the routed
database (``--only slack``, 10 minutes, 72 of 72 items; its parasitics
equal the ECO's input but for the header's date), the ECO's final stage
(up to date), and the whole sign-off run, recorded into runs/signoff.csv
(54 minutes). A first start from a checkout outside the project's folder
was stopped after six minutes, because the lock could not be compared
there (``lock`` read N/A); the run below is the second, from inside it.

The whole run
-------------

.. code-block:: text

   PASS  slack        72 of 72 items passed
   PASS  electrical   19 of 19 items passed
   PASS  clocks       39 of 39 items passed
   PASS  ir           2 of 2 items passed
   PASS  lock, size, placement, structure, design, grid, lvs, crossings, parasitics,
         corners, coverage, bench, macros, power, gatesim, drc, equiv, routing,
         mutants, rtl, constrained, exceptions, sdc, goals
   N/A   frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ce_solver-func: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

It judged ``eco/6_final.odb`` (sha256 ``c0f403b4…a16d``) and
``eco/6_final.gds`` (``88a1b625…30e8``), as its report lists them.

.. list-table::
   :header-rows: 1

   * - Figure
     - r10 (before the ECO)
     - r10 with the ECO
   * - setup, func at SS / TT / FF
     - +21.3 / +187.1 / +255.3 ps
     - +21.5 / +189.1 / +256.5 ps
   * - hold, func at SS / TT / FF
     - +22.2 / +10.4 / +2.1 ps
     - +22.3 / +12.5 / +5.0 ps
   * - shift setup / hold at SS, FF
     - +348.8 / +22.2, +475.8 / +3.4 ps
     - +348.8 / +22.3, +475.8 / +5.0 ps
   * - capture setup / hold at SS, FF
     - +81.0 / +7.1, +433.3 / +2.1 ps
     - +80.7 / +6.3, +432.7 / +4.3 ps
   * - pins over the slew limit (SS / TT / FF)
     - 108 / 104 / 155
     - 0 / 0 / 0; worst 0.3177 / 0.2782 / 0.2851 ns
   * - worst capacitance
     - 13.64 fF (limit 23.04)
     - 13.64 fF
   * - clock pin slew at TT
     - 24.9 ps
     - 24.9 ps
   * - static IR in func, VDD / VSS
     - 1.49% / 1.54% at 90.3 mW
     - 1.49% / 1.54% at 90.3 mW
   * - cell area, wire, vias
     - 13,028 µm², 585,156 µm, 981,874
     - 13,034 µm², 585,254 µm, 982,181

The worst slew after the ECO, 0.3177 ns at SS on ``_088820_/C``, is on a
net the ECO did not touch, 2.3 ps inside the limit.

The ECO's databases deleted, and the judged database restored
----------------------------------------------------------------

After the whole run, while the shift variant was starting, a floorplan
check started by hand in the working tree on the ECO's final database
(``make check-floorplan CHECK_ODB=build/flow/results/asap7/ce_solver/eco/6_final.odb``)
reran the ECO target: that database is the target of the ECO's rule, whose
stamp the working tree computed with the default parasitics folder
(``build/signoff/ce_solver/parasitics``) where ``make signoff`` gives the
timing run's (``build/signoff/routed/parasitics``). The rule's first step
empties the ECO's folder, so the ECO's databases and GDS were deleted. The
same would have happened inside ``make signoff``, whose floorplan check and
views name that database as a prerequisite; ``make signoff`` itself was
stopped with it. The ECO's default parasitics folder is now the timing
run's.

The sign-off run keeps its own copy of the database that it judged
(``layout/final.odb``), and that copy is byte for byte the ECO's
``6_final.odb`` (sha256 ``c0f403b4…a16d``, equal to the run's report). It
was copied into a results folder that no make rule writes
(``build/flow/results/asap7/ce_solver/eco_signoff``) with the chain
description, and the final stage's DEF and netlist were written from it
as the flow's final report writes them (``write_def``, ``write_verilog
-remove_cells`` of the physical-only masters; its 30 obstructions are all
system-reserved, which OpenROAD refuses to delete here, so the DEF keeps
them). The flow's ``do-gds`` made the GDS from that DEF. Its hash differs
from the judged GDS's (``359ac87a…`` against ``88a1b625…``): a GDS file
carries its write time, and the DEF keeps the obstructions. Sign-off's
DRC and LVS were run on the judged GDS; the views below carry the
regenerated one.

The rest ran on that folder:

.. code-block:: text

   S=build/flow/results/asap7/ce_solver/eco_signoff
   make own-checks ODB=$S/6_final.odb SPEF_SLOW=build/signoff/ce_solver/parasitics/SS.spef \
     SPEF_FAST=build/signoff/ce_solver/parasitics/FF.spef
   make check-floorplan CHECK_ODB=$S/6_final.odb
   make scan-check SCAN_RESULTS=$S
   make scan-sim SCAN_RESULTS=$S
   make ir-maps
   make layout-picture ODB=$S/6_final.odb
   make views VIEW_RESULTS=$S

The shift variant's process had read the database before the deletion (its
own copy has the same hash) and went on to the end:

.. code-block:: text

   PASS  power        ...
   PASS  ir           2 of 2 items passed, 1265 s
   figures: power_mw=6.6129
   drop/VSS 0.21071 % (at most 2.4), 1.47 mV at delaybuf_2_clk (125.064, 1.62)
   drop/VDD 0.20414 % (at most 2.4), 1.43 mV at delaybuf_2_clk (125.064, 1.35)
   SIGNOFF PARTIAL ce_solver-shift (not signed off): 2 passed; not run: ...

(PARTIAL because the shift variant runs only power and IR.)

Own checks on the final layout, with the sign-off parasitics:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Limit
   * - core skew, func, SS / FF
     - 42.9 ps (insertion 362.6 to 405.5) / 37.7 ps (207.3 to 245.0)
     - 80 ps
   * - shift groups 0 to 3, SS
     - 24.6, 33.5, 34.6, 42.9 ps
     - 80 ps
   * - shift groups 0 to 3, FF
     - 22.5, 24.0, 29.3, 37.7 ps
     - 80 ps
   * - hold buffers
     - 134.3 µm², 1.03% of 13,034 µm²
     - 8%
   * - SLVT share
     - 5,768 of 99,275 cells, 5.81%
     - 25%
   * - utilization over the L (``make check-floorplan``)
     - 52.2% (cells 13,178 µm², macros 5,839 µm², core 36,424 µm²)
     - 52% target
   * - chains (``make scan-check``)
     - 12,328 flops, chains of 770 or 771, groups of 3,082; the unbalanced
       description refused
     -
   * - shift simulation (``make scan-sim``)
     - load, capture and unload through all 16 chains: ``SCAN SHIFT PASS``
     -

Views
-----

``make views VIEW_RESULTS=build/flow/results/asap7/ce_solver/eco_signoff``
(the sign-off run's parasitics by default) built every view into
``build/views`` and passed every check, in 830 s at four threads:

.. code-block:: text

   lef: 363 pins (361 signal), 82 obstruction shapes on 19 layers
   lef: PASS
   views: SPEF SS: 106923 nets, 153.6 MB
   views: GDS: top cell ce_solver, 273.240 x 182.520 um, 41 layers, 0 shapes in the notch
   views: Liberty: 202 pins with delay arcs, each faster in the fast model, by a mean ratio of 0.57
   views: ports: 361 signal ports alike in the database, netlist, LEF, Liberty slow, Liberty fast
   views: PASS
   sdc: shift PASS, 7 clocks (clk, ring_clk, shift_clk0, shift_clk1, shift_clk2, shift_clk3, tck)
   sdc: capture PASS, 3 clocks (clk, ring_clk, tck)

The boundary arcs of each Liberty model against the block's own timing at
that corner (``build/views/arcs.tsv``, model minus block, ps):

.. list-table::
   :header-rows: 1

   * - Arc
     - SS
     - FF
   * - covariance inputs, setup requirement
     - -29.1 to -39.4
     - -22.1 to -29.6
   * - covariance inputs, hold requirement
     - -14.2 to -16.3
     - -2.1 to -2.8
   * - ``tap_ready``, setup / hold
     - -45.2 / -17.1
     - -33.6 / -4.0
   * - tap outputs, latest clock-to-output
     - -10.1 to -23.7
     - 0.0 to -7.9
   * - tap outputs, earliest clock-to-output
     - +64.8 to +207.1
     - +39.7 to +139.7
   * - ring inputs, setup / hold
     - -12.8 to -34.7 / -5.1 to -5.9
     - -9.8 to -21.6 / +0.2 to +0.3
   * - ring outputs, latest / earliest clock-to-output
     - +15.2 / +41.0
     - +10.3 / +25.0

As on r09, the models keep one late delay table per output, so their
earliest clock-to-output is far later than the block's, and they ask 2 to
17 ps less hold at the inputs than the block's own timing: the top must
judge hold across the boundary in flat timing, as the integration notes
say, not from the models.
