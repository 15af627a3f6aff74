Timing constraints
==================

The block is closed in three modes, each with its own SDC under
``constraints/`` (``func.sdc``, ``shift.sdc`` and ``capture.sdc``). The SDC
files are in ASAP7's units, ps and fF. Every mode is timed at the slow and the
fast corner with 5% derates on cells and nets, early and late, and 10% on the
three fakeram macros, whose Liberty views are typical only. Figures that rest
on those views are estimates.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Modes
   * - ``clk``
     - port ``clk``
     - 1111 ps
     - all (in the test modes it only clocks the root mux's clk-side enables)
   * - ``ring_clk``
     - port ``ring_clk``
     - 8000 ps
     - all
   * - ``tck``
     - port ``jtag_tck``
     - 10000 ps
     - all
   * - ``shift_clk0`` to ``shift_clk3``
     - generated from ``tck`` at the GCLK pin of group gate g
     - 40000 ps, rising at g x 10000 ps
     - shift

Every clock has 33 ps of setup and 10 ps of hold uncertainty. The root clock
mux is an AO22 cell (``u_clock_control.u_root_mux.u_output``). In ``func``
its enable pins are held so that ``clk`` reaches the core and ``tck`` does
not. In ``shift`` and ``capture`` they are held the other way. No other
clock pin is held by case analysis. In particular the group gates' enables
are never held, because OpenSTA passes no edge through an ICG whose enable is
held at 1 and those registers would go untimed.

In ``shift`` each group gate passes the tck pulse of its own phase, so
``shift_clkg`` is generated with the edges 2g+1, 2g+2 and 2g+9 of ``tck``.
Paths between groups then see 10 ns or more for setup, and hold between
groups is relaxed by the same stagger. In ``capture`` every enabled gate
passes the same pulse, and capture is timed on ``tck`` itself through the
gates, which is stricter than the 40 ns frame.

Port budgets
------------

Port delays count from the mean clock arrival at the registers, through
``at_mean_arrival`` of the sign-off's ``sdc.tcl``. Every input is driven by
BUFx4_ASAP7_75t_L. Outputs carry 4 fF, and the ring, JTAG and scan outputs
10 fF. The minimum delay is 0 everywhere, so every clocked port keeps its hold
check.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Clock
     - Outside
     - Left inside
   * - ``cov_valid``, ``cov_data``, ``cov_last`` (in), ``cov_ready`` (out)
     - func
     - ``clk``
     - 500 ps
     - 578 ps after uncertainty
   * - ``tap_*`` outputs, ``tap_ready`` (in)
     - func
     - ``clk``
     - 445 ps
     - 633 ps after uncertainty
   * - ``ring_in_*`` (in), ``ring_out_*`` (out)
     - all
     - ``ring_clk``
     - 4000 ps
     - 3967 ps
   * - ``jtag_tms``, ``jtag_tdi`` (in)
     - all
     - ``tck``
     - 4000 ps
     - 5967 ps
   * - ``jtag_tdo``, ``jtag_tdo_en`` (out, falling edge)
     - all
     - ``tck``
     - 4000 ps
     - 967 ps
   * - ``scan_in[c]``, ``scan_out[c]``
     - shift
     - ``shift_clk`` of group c / 4
     - 4000 ps
     - 35967 ps
   * - ``scan_in``, ``scan_out``, ``scan_en``
     - capture
     - ``tck``
     - 4000 ps
     - 5967 ps
   * - ``scan_en``, ``cov_*``, ``tap_*``
     - shift, capture
     - ``tck``
     - 4000 ps
     - 5967 ps

In ``func`` the scan ports carry no budget. ``scan_en`` is held at 0, and
the AND gates that the chain stitching places on ``scan_in`` and
``scan_out`` are held closed on their ``test_mode`` pin, so both are
constant. In the test modes the same pins are held open, and ``scan_en`` is
free and timed as a test port. A scan port takes the shift clock of its own
group, since chains 4g to 4g+3 belong to group g.

Exceptions
----------

Every exception sits under a comment with its reason. Asynchronous inputs
and clock crossings are bounded with ``set_max_delay -ignore_clock_latency``
and have ``set_false_path -hold``. No path is declared false for setup, and no
clock group is used.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Bound
     - Reason
   * - ``rst_n``
     - anywhere
     - 1111 ps
     - asserted asynchronously, released by ``reset_sync``; also bounds the
       gated ``cov_ready`` and ``tap_valid``
   * - ``ring_rst_n``, ``ring_block_id``
     - anywhere
     - 8000 ps
     - ring reset and static strap
   * - ``jtag_trst_n``
     - anywhere
     - 5000 ps
     - the TAP resets registers on both edges of ``tck``
   * - ``clk``
     - ``ring_clk``, ``tck`` and back
     - 1111 ps
     - two-flop synchronizers and data held by a synchronized handshake
   * - ``ring_clk``
     - ``tck``, ``shift_clk*`` and back
     - 8000 ps
     - as above, in the test modes

The flow reads ``func.sdc``. After the clock tree is built the flow sources
it again with ``clock_tree_built`` set, so that the port budgets move to the
built tree's mean arrival.
