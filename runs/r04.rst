r04: first placed database, two lanes
=====================================

The RTL at ``ee3260a`` (two lanes, the kit's adder cells, ABC's area script)
went through synthesis, the floorplan with the scan swap, and placement with
the chains stitched after global placement, at eight threads on the
283.608 x 189.0 um L.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - Synthesis
     - 6 min 15 s
   * - Floorplan, macros, taps, grid
     - 3 min 12 s
   * - Global placement (timing-driven, with stitching)
     - 19 min 46 s
   * - Resizing
     - 6 min 6 s
   * - Detailed placement and setup repair
     - 10 min 17 s

The swap turned 12,001 of 12,367 registers into scan flops, and stitching
gave 16 chains of 750 or 751 in groups of 3,001, 3,000, 3,000 and 3,000.

Detailed placement first failed:

.. code-block:: text

   [INFO DPL-0034] Detailed placement failed on the following 124 instances:
   [ERROR DPL-0036] Detailed placement failed.

All 124 cells sat in the lower half of two bank channels. The channels had a
partial blockage (``-max_density 40``), which the global placer honours as a
density target but the legalizer treats as a full blockage, so cells placed
there could only move up and out of the channel, beyond the legalizer's
reach. The floorplan now makes them soft blockages. This run's database was
legalized after its blockages were made soft in place; the flow from a clean
checkout does the same from the floorplan on.

Timing in ``func`` at the slow corner, ideal clocks, with the scan flops,
derates and uncertainty in:

.. list-table::
   :header-rows: 1

   * - Point
     - WNS (ps)
     - TNS (ps)
   * - After global placement
     - -274.8
     - -9,201
   * - After detailed placement
     - -219.3
     - -5,975
   * - After setup repair (140 failing endpoints)
     - -0.8
     - -0.8

Hold at the slow corner with ideal clocks is +32.3 ps. The last failing
path runs from ``g_lane[1].u_lane.element_s7`` through a buffer tree of 24
loads, four carry-save rows and a seven-level carry chain to
``u_phq_re.low_part[39]``, 25 cells in one stage of the lane's p^H q product.
The next worst endpoints are in the lane multipliers and in the update
unit's ``u_mul_re``, all within 10 ps; the covariance blend has 20 ps and the
scalar unit 27 ps to spare.

The placed design holds 115,260 cells (13,821 um2 without taps), 5.7% of
them SLVT, and the floorplan check passes at 50.6% utilization over the L.

Not run: clock tree, routing, and the test modes' timing, which the early
sign-off run covers.
