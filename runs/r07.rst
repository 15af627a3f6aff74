r07: two lanes on the final L, placed from a clean synthesis
===========================================================

The RTL at ``df82adc`` carries the timing fixes found after r05 (the lane's
carry-save partial sum, one-hot lag and copy selects, a registered enable for
the update unit, the registered warm-start bank pick, the blend on the
two-stage multiplier, registered MBIST flags) and the exponent byte write
that the mutant bench needed. The outline was shrunk to 273.24 x 182.52 um
from r05's 48.3%, and the flow ran from synthesis at eight threads
(commit ``0b6cfc5``).

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - Synthesis
     - 7 min 25 s
   * - Floorplan, macros, taps, grid, scan swap
     - 4 min 0 s
   * - Global placement (timing-driven, with stitching)
     - 15 min 30 s
   * - Resizing
     - 5 min 2 s
   * - Detailed placement and setup repair
     - 6 min 51 s

Synthesis gave 98,303 cells and 17,444 um2 with the macros, of which 9,025
cells (9.2%) are SLVT. The swap made 12,328 scan flops in four groups of
3,082, stitched into 16 chains of 770 or 771.

.. code-block:: text

   [INFO RSZ-0099] Repairing 4 out of 20 (20.00%) violating endpoints...
       final |  1 |  55 |  1 | 0 | 0 | +0.0% | 26.959 | 0.0 | 0.0 | 0 |
   worst slack max 26.97
   tns max 0.00

Placed setup at the slow corner in ``func`` (ideal clocks, 5% derates, 33 ps
uncertainty, scan flops in) is met with 27.0 ps. Before the repair, after
detailed placement, it was -301 ps with -2,992 ps of TNS.

.. code-block:: text

   utilization 50.8% (cells 12653 um2, macros 5839 um2, core 36424 um2)
   check_floorplan: pass

The floorplan check first failed the clock pins, which sit just west of the
bank wall (x = 126.3 um) because the six banks now reach 7 um under the inner
corner. The pin table allows that place, and the check now holds the pins to
the table's rule.

``signoff run --early`` on this database passes lock, placement (taps),
sdc (31 of 31), constrained (26 of 26) and exceptions (3 of 3), with
103,100 timed endpoints and 46 exceptions.

Not run here: hold and the fast corner at placement, the shift and capture
modes' slack (their constraints are judged by the early run only), and
everything after the clock tree.
