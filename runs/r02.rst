r02: lane count against cell count
==================================

The RTL at ``efeb963`` was synthesized at two, three and four lanes with the
parameter set through the flow (``VERILOG_TOP_PARAMS``), each in a build
variant of its own. All three keep the four group gates.

.. list-table::
   :header-rows: 1

   * - LANES
     - Cells
     - Cell area (um2)
     - Flops
     - SLVT share
     - Synthesis time
   * - 2
     - 154,087
     - 19,121
     - 15,823
     - 11.8%
     - 14.4 min
   * - 3
     - 185,570
     - 22,815
     - 17,434
     - 13.2%
     - 17.9 min
   * - 4
     - 206,904
     - 25,588
     - 19,011
     - 11.1%
     - 20.2 min

A lane costs about 21,000 to 31,000 cells. Even at two lanes the design is
three times the planned 50,000 cells. Without buffers and ties it holds
142,964 logic cells at two lanes, just inside the 150,000 that the size check
allows, and 172,250 at three lanes, which is over it. No lane count reaches
the plan, so the size has to come from the RTL. These runs were made while the
update unit and the lane products were being rebuilt, so they will move.
