r11: the release 1.2 base with spares and the revision ties
==========================================================

r11 is a new base layout from synthesis. The RTL gained the
metal-programmable revision (``metal_revision``), the flow places 2,265
spare cells after global placement and fixes the eight revision ties beside
the TAP, and hold is repaired to a larger margin at every stage, so that a
later metal-only fix has room (specification, section "Spare cells and
metal-only changes"). Everything else is r10's flow unchanged.

What changed against r10
------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - change
   * - synthesis
     - ``metal_revision`` with four TIEHI/TIELO pairs, both cells of each
       pair kept
   * - floorplan
     - the revision ties and their nets are dont_touch before the tie
       fanout repair and the dead-logic sweep
   * - global placement
     - 105 grid clusters and 10 memory pin clusters of spares created after
       the chain stitching, the revision ties fixed side by side in one row
   * - clock tree
     - spare flops held from the tree stage on; hold repaired to 15 ps
       (``HOLD_SLACK_MARGIN``, was 10)
   * - hold steps in shift and capture
     - 15 ps (was 10)
   * - global route repair
     - hold to 12 ps (was 5)
   * - ECO on the routed database
     - hold to 12 ps (``ECO_HOLD_MARGIN``, was 5)

A first placement of r11 left 306 cells more than 25 µm from a grid
cluster (worst 28.4 µm). Grid points on the notch's edges lay just outside
the core and were dropped, and the grid left up to 15.5 µm at the core's
west edge. The grid now covers the core's box with less than half a pitch
at each edge, and a point off the rows moves to the nearest usable place
within half a pitch. That run was stopped in the tree stage and placement
started again.

The run
-------

r11 ran from synthesis on the RTL and flow of ``08e9b1d``, eight threads to
global route and eleven for detailed routing, with other work on the
machine beside it, so the times below are long.

.. code-block:: text

   [INFO FLW-0917] Scan: 12329 registers swapped, 366 not scanned
   [INFO FLW-0925] Scan: 12329 flops in 16 chains of 770 or 771, groups 3083 3082 3082 3082
   [INFO FLW-0942] Spares: 105 grid clusters at a 20 um pitch, 10 pin-edge clusters, 2265 cells
   [INFO FLW-0945] Revision: 8 tie cells fixed side by side beside the TAP
   [INFO RSZ-0032] Inserted 7246 hold buffers.
   func setup at slow: 15.4 ps after the tree, 15.4 ps after the hold steps

.. list-table::
   :header-rows: 1

   * - step
     - setup (ps)
     - hold (ps)
     - hold buffers
     - r10
   * - synthesis
     -
     -
     -
     - 98,294 cells (r10: 98,293)
   * - placement (func, both corners)
     - +28.4
     -
     -
     - 
   * - tree, func at SS
     - +15.4
     - +33.5
     - 7,246
     - +12.3, 1,795 buffers at 10 ps
   * - shift at FF
     - +475.9
     - -3.6 to +15.0
     - 41
     - 24
   * - capture at FF
     - +424.6
     - -8.4 to +15.0
     - 12
     - 9
   * - shift and capture at SS
     - +351.9, +69.2
     - +26.8, +27.6
     - 0
     - 0
   * - global route and its repair (func, both corners)
     - +1.1
     - +12.1
     - 14
     - +0.87, +5.11, 6

Global route had no overflow (M2 38.7%, M3 33.0%, M4 26.7% of their
resources). The hold repair after the tree placed four times r10's
buffers. Most sit on scan hops and short register-to-register paths whose
hold at FF lay between r10's 10 ps margin and the new 15 ps. They took the
design area from 18,970 µm² after the tree to 19,666 µm² at global route,
about 54.0% of the L's core with macros and tap cells. That is at the
edge of the floorplan check's two points around 52%, whose figure the
specification reads at placement (51.5% on r11, 50.8% without the spares).

Spares at placement
-------------------

``make spare-reach`` and ``make own-cells`` on the detailed placement:

.. code-block:: text

   spares: cell       grid cluster     21.79    16.36  _126152_ (136.57, 49.27) near spare_7_3  limit 25 um: pass
   spares: memory_pin buffer           16.14    14.50  g_ws[5].u_ws_bank.u_macro/wd_in[43] (255.45, 32.60) near spare_12_2_buf2_1  limit 25 um: pass
   spares: the copy without the short arm's clusters is refused, as it must be (31998 cells over the limit, 0 in the database)
   cells: 98291 standard cells, 12767.1 um2 with the spares; 96026 cells, 12508.0 um2 without them
   cells: spares 2265 cells, 259.2 um2 (2.30% of the cells, 2.03% of the area; LVT 2265, RVT 0, SLVT 0), not counted in the shares below

``signoff run --early`` on the global placement passed
lock, placement, constrained (26 of 26), exceptions (3 of 3) and sdc (31 of
31), so the spare flops, whose clocks are tied, leave no endpoint
unconstrained.

Detailed routing
----------------

Detailed routing ran from the global route at eleven threads and finished
clean in 2 h 01 min, with 38.3 GB at its peak (r10: 1 h 37 min in the
release run, 36.9 GB), beside a CI run and other work:

.. code-block:: text

   violations after each pass: 31869, 5520, 3894, 144, 2, 0
   Total wire length = 589741 um.
   Total number of vias = 1016071.

Release 1.1's final layout has 585,197 µm of wire and 982,289 vias, so r11
has about 1% more wire and 3% more vias, in line with its extra hold
buffers and spares.

Timing on the routed database
-----------------------------

The first step of ``make signoff``, ``signoff run signoff/ce_solver.toml
-D stage=base --only slack -j 6``, on the flow's final database with
extracted parasitics, passed 72 of 72 items in 710 s. Its parasitics are
what the ECO repairs against.

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS / TT / FF (ps)
     - hold SS / TT / FF (ps)
   * - func
     - +10.1 / +178.4 / +254.7
     - +32.1 / +19.4 / +9.3
   * - shift
     - +367.3 / +466.4 / +475.9
     - +32.1 / +19.4 / +9.3
   * - capture
     - +101.6 / +320.2 / +443.6
     - +10.4 / +5.8 / +4.1

The worst functional setup path at SS starts at ``u_jtag_tap.test_mode``
and ends at ``u_vec_update.bank_word[4]``. The worst hold at FF is
+9.3 ps into ``u_xcorr_ram``'s write data in func and shift, and +4.1 ps
from ``scan_in[14]`` in capture. The ECO's hold sessions repair to 12 ps,
and functional setup at SS must reach +21.5 ps in the ECO and its setup
touch-up.

``make own-cells`` and ``make check-floorplan`` on a copy of the routed
database (``base/6_final.odb``):

.. code-block:: text

   cells: 107089 standard cells, 13686.1 um2 with the spares; 104824 cells, 13427.0 um2 without them
   cells: spares 2265 cells, 259.2 um2 (2.12% of the cells, 1.89% of the area; LVT 2265, RVT 0, SLVT 0), not counted in the shares below
   cells: 7313 hold buffers, 533.1 um2, 3.97% of the area without spares (limit 8.0%)
   cells: LVT 25350, RVT 73137, SLVT 6337 without spares, SLVT 6.05% of the cells (limit 25.0%)
   utilization 54.0% (cells 13830 um2, macros 5839 um2, core 36424 um2)
   utilization without spares 53.3% (cells 13571 um2, macros 5839 um2, core 36424 um2), not judged
   check_floorplan: pass

The utilization is at the edge of the check's two points around 52%, and
the ECO's cells will add to it.

Not yet run
-----------

The ECO on the routed database, the sign-off runs, the views and the own
checks on the final layout. The flow's final database and GDS are built
(``base/6_final.odb``), so ``make signoff`` goes on from the ECO.
