r06: a trial clock tree and global route on r05's placement
============================================================

We took r05's placed database (two lanes, the 283.608 x 189.0 um L) through
the clock tree and global routing in a variant of its own, at four threads,
to learn what the routed flow needs before the final outline is fixed. The
RTL is that of r05, so its figures are a trial and not the design's.

The tree first stopped at once:

.. code-block:: text

   [ERROR ODB-0370] Attempt to disconnect term CLK of dont_touch instance
   u_clock_control.g_group\[3\].u_group_gate.u_icg

The scan group gates are kept as dont_touch through the floorplan's sweep,
because groups 1 to 3 have no loads until the stitch moves flops onto them.
``clock.tcl`` now clears dont_touch before the tree is built, and the tree
then built in about ten minutes.

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Buffers added
   * - Tree built, before repair
     - -402
     - -18,021
     -
     -
   * - After the tree's repair
     - +0.06
     - 0
     - +10.0
     - 2,218 hold, 109 setup
   * - Global route, after its repair (still running when read)
     - -32
     - -1,685
     -
     -

The hold buffers add 0.8% of the cell area, far under the specification's
8%. The core tree puts about 600 ps of latency on the flops and 470 ps on the
work RAMs' clock pins, because the macros hang on a shallower branch. The
timer's setup skew between an update-unit flop and ``work_ram1`` is 141 ps
with uncertainty and CRPR. Hanging the SRAM clock pins on the register tree
after the tree is built, as planned, is not written yet.

Global routing on M2 to M7 finished without overflow:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Total          4992476        947713           18.98%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 728011 um

The worst path after global route is ``u_mv_engine.pre_s3``, the direction
copy select, which the RTL has since registered as a one-hot select.
Detailed routing, the GDS, per-domain skew at every corner and the fast
corner's hold were not run.
