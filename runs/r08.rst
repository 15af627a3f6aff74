r08: the clock tree on r07
==========================

We built the clock tree on r07's placed database with the committed
``clock.tcl`` (dont_touch cleared on the kept group gates, clock wires
estimated on M5) and ``clock_repair.tcl`` (the SDC sourced again with
``clock_tree_built`` set, then setup and hold repair). Eight threads, 14 min.

.. code-block:: text

   [INFO RSZ-0046] Found 2055 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2272 hold buffers.
       final |  0 |  29 |  0 | 0 | 0 | +0.0% |  0.368 | 0.0 | 0.0 | 0 |   (setup)
       final |  0 | 2272 |    0 | +0.9% | 10.002 | 0.000 |                 (hold, 10 ps margin)

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
   * - Tree built, before repair
     - -305
     - -15,814
     -
   * - After repair, slow corner, func
     - +0.37
     - 0
     - +10.0 (the repair's margin)

The hold buffers add 0.9% of the cell area, under the specification's 8%.
The flops see about 590 ps of insertion delay and the work RAMs' clock pins
about 450 ps, so the timer's setup skew between a lane register and
``work_ram0`` is 139 ps with uncertainty and CRPR. That gap is the macro
branch of the tree, which the planned move of the SRAM clock pins onto the
register tree should close.

Not measured: skew within the core domain and within each shift group at
every corner (the project's own script is not written), the fast corner, and
the shift and capture modes.

Global route
------------

Global routing of the same database on M2 to M7 (six threads) finished
without overflow:

.. code-block:: text

   Total          4614613        993469           21.53%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 738551 um

Its timing repair was still running when this record was written, so setup
and hold after global route are not recorded. Detailed routing was not
started.
