r05: two lanes from a clean flow, placed
========================================

This run rebuilt everything from synthesis with the committed flow: soft
blockages in the bank channels, the placement repair without the unset
margin variable, and the RTL of 01:48 (Booth multipliers, p^H q normalized in
two stages). Eight threads.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - Synthesis
     - 9 min 16 s
   * - Floorplan, macros, taps, grid
     - 4 min 4 s
   * - Global placement (timing-driven, with stitching)
     - 17 min 47 s
   * - Resizing
     - 4 min 57 s
   * - Detailed placement and setup repair
     - 8 min 25 s

Synthesis gave 103,074 cells. The swap made 12,246 scan flops (366
registers stay unscanned), stitched into 16 chains of 765 or 766 in groups of
3,062, 3,062, 3,061 and 3,061. Detailed placement legalized every cell at the
first attempt, so the soft blockages cure r04's failure.

.. code-block:: text

   [INFO RSZ-0099] Repairing 5 out of 29 (20.00%) violating endpoints...
       final |  1 | 353 | 9 | 0 | 10 | +0.0% | 0.766 | 0.0 | 0.0 | 0 |
   worst slack max 0.70
   tns max 0.00

At the slow corner in ``func`` (ideal clocks, derates and uncertainty in)
setup is met with 0.7 ps and hold with 31.9 ps. The tightest endpoints by
unit:

.. list-table::
   :header-rows: 1

   * - Unit
     - Slack (ps)
     - Endpoint
   * - ``mv_engine``
     - 0.7
     - ``g_lane[0].u_lane.part_re_s6[33]``
   * - ``mbist``
     - 1.4
     - ``mismatch[2]``
   * - ``cov_assembly``
     - 11.5
     - ``u_lag_blend.partial_high[23]``
   * - ``vec_update``
     - 14.2
     - ``v2_data[17]``
   * - ``tap_out``
     - 32.1
     - ``entry[2][77]``
   * - ``reduce_scalar``
     - 60.9
     - ``stop_2``

The crossings and reset bounds have 175 ps or more to spare, the tightest
being the ring's configuration registers and the gated ``cov_ready``.

The floorplan check fails on utilization alone: the smaller netlist fills
48.3% of the L (13,069 um2 of cells and taps, 5,839 um2 of macros, 39,185 um2
of core), against 52%. The outline is to shrink once the RTL settles.

Not run: clock tree and routing.
