==============================
ce_solver integration notes
==============================

ce_solver is one flat hard block on ASAP7, an L-shaped outline whose
north-east notch holds the interpolator's memory. The modem carries two
copies, one per carrier group. These notes give what the chip integrator
needs to place and connect the block. The ports and registers are specified
in the ce_solver interface document, and the design in the ce_solver
specification.

Hand-off views
==============

The flow runs from a clean checkout with ``make gds`` (two lanes, the
design's value). It leaves its results in
``build/flow/results/asap7/ce_solver/base/``.

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - routed database
     - ``6_final.odb``
   * - netlist, scan-inserted
     - ``6_final.v``
   * - parasitics
     - ``6_final.spef``
   * - constraints of the flow (functional mode)
     - ``6_final.sdc``
   * - scan chain and group description
     - ``scan_chains.json``, with the unscanned registers in
       ``scan_unscanned.tsv``

The constraints by mode, which are the ones to use at the modem top, are
``constraints/func.sdc``, ``constraints/shift.sdc`` and
``constraints/capture.sdc``. The GDS stream, the LEF abstract and the Liberty
timing model are not yet written by a make target. See the README for the
current state of every view.

Clocks
======

.. list-table::
   :header-rows: 1

   * - port
     - frequency
     - source
   * - ``clk``
     - 900 MHz
     - the modem's core clock
   * - ``ring_clk``
     - 125 MHz
     - the clock of the register ring
   * - ``jtag_tck``
     - 100 MHz
     - the chip's JTAG test clock

The three clocks are asynchronous to each other, and the block synchronizes
every crossing itself. ``jtag_tck`` also drives scan shift, divided by four
inside the block.

Resets and power-up
===================

Each clock domain has its own active-low reset (``rst_n``, ``ring_rst_n``,
``jtag_trst_n``), and each can be asserted alone. The minimum lengths are one
period of the clock of the domain: 1.111 ns, 8 ns and 10 ns.

``jtag_trst_n`` must be asserted at power-up. Besides the TAP it resets the
test-clock side of the block's root clock multiplexer, and only then does
``clk`` reach the core (within three ``clk`` cycles). Assert all three resets
at power-up, keep ``clk`` and ``ring_clk`` running, and release the resets in
any order. After ``rst_n`` rises the core leaves reset on the second ``clk``
edge, and the ring stage claims requests from the third ``ring_clk`` edge
after that. ``clk`` must also run whenever scan mode is entered or left,
because the root multiplexer changes over by a handshake between both clocks.

After power-up the host must load the kernel tables (a kernel load message)
before the first solve, and again after every MBIST run.

Ring block id
=============

``ring_block_id[4:0]`` is a static strap that gives the block's address on
the register ring. The two copies in the modem must be tied to different ids,
each distinct from every other block on the same ring. The strap is timed
only by an 8 ns bound and must not change while the ring runs.

Port budgets
============

The port budgets are the specification's. They count from the mean clock
arrival at the block's registers, and the block's own share is given in the
ce_solver specification, section "Port budgets".

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - outside the block
   * - ``cov_*``
     - ``clk``
     - 500 ps
   * - ``tap_*``
     - ``clk``
     - 445 ps
   * - ``ring_*``
     - ``ring_clk``
     - 4.0 ns
   * - ``jtag_*``
     - ``jtag_tck`` (TDO on the falling edge)
     - 4.0 ns
   * - ``scan_*``
     - the shift clock of the chain's group, or ``jtag_tck`` in capture
     - 4.0 ns

Inputs are characterized with a BUFx4_ASAP7_75t_L driver, and outputs with
4 fF of load (10 fF on the ring, JTAG and scan outputs).

Placement, pins and power
=========================

The outline is a 3:2 rectangle without its north-east quarter, 273.24 ×
182.52 µm, sized for 52% utilization. The integrator should still take its
size from the LEF of the release. The interpolator abuts the notch's two inner edges, which carry the
tap pins in the interpolator's order as the pins document gives them. The
covariance pins are on the west edge of the short arm, and the ring, JTAG,
scan, clock and reset pins on the south edge.

The block routes signals on M2 to M7, with its rails on M1 and M2. M8 and
M9 carry its power mesh, fed by
VDD and VSS bumps that alternate on a 50 µm checkerboard over the block's own
area, the first at (30, 20) µm from the die origin with 16 µm pads, and none
over the notch. The modem's bump plan must put a bump of the matching net at
each of these sites. The block is held to the specification's static drop of
3% per rail at 1.25 times its heaviest load, counted from its bumps, so the
drop in the modem's bump network adds to it.

Test access
===========

The block's TAP joins the chip's JTAG daisy chain (``jtag_tdi`` to
``jtag_tdo``, with ``jtag_tdo_en`` for the chain's output enable). It has no
boundary-scan register, and its IDCODE is 0x1CE5_0001. Through it the tester
runs the memory BIST of all ten macros and enters scan mode. Scan uses the
chip's scan ports, wired to ``scan_en``, ``scan_in[15:0]`` and
``scan_out[15:0]``, with 16 chains in four groups, whose shift clocks are
staggered by a quarter of the 40 ns shift period. ``scan_out`` is 0 outside
scan mode.

Open items
==========

The design is not yet signed off. See the README for the current status.
