r01: first synthesis at three lanes
===================================

The first synthesis of the full RTL (``LANES = 3``, LVT, RVT and SLVT, no
adder map, ``-noabc``) took 17.5 minutes and gave far more than the plan
expected.

.. code-block:: text

   184738 2.84E+04 cells
    16934 4.94E+03   DFFHQNx1_ASAP7_75t_L
        1    0.262   ICGx1_ASAP7_75t_R

Two things followed from it.

The design is 184,738 cells with 22,591 um2 of standard cells, against an
estimate of about 50,000 cells and 8,600 um2. A hierarchical count (Yosys
generic gates) put 89,800 cells in ``mv_engine`` (about 28,400 a lane, of
which eight 16 x 16 and two 32 x 16 multipliers are 22,700), 58,600 in the two
``vec_update`` instances, 8,900 in ``sequencer``, 8,400 in ``reduce_scalar``
and 6,400 in ``cov_assembly``. The outline was resized for 52% from these
figures (see the floorplan).

Only one of the four group clock gates survived. In the RTL every register
is on group clock 0, so the gates of groups 1 to 3 drive nothing, and both
Yosys and the floorplan's dead-logic sweep remove them; the scan swap then
stops because it needs four. The flow now sets ``keep`` on the ICG cells in
synthesis (``flow/ce_solver/synth.tcl``) and ``dont_touch`` on the group gates
before the floorplan's sweep (``flow/ce_solver/keep.tcl``).

.. list-table::
   :header-rows: 1

   * - Run
     - Group gates
     - Cells
   * - r01
     - 1
     - 184,738
   * - r02-l3
     - 4
     - 185,570

Not checked in this run: timing, since the netlist was not placed.
