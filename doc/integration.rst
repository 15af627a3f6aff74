==============================
ce_solver integration notes
==============================

ce_solver is one flat hard block on ASAP7 that solves the Wiener
interpolation taps of the downlink channel estimator at 900 MHz. Its outline
is an L whose north-east notch holds the interpolator's memory, and the
interpolator takes the taps from pins on the notch's two inner edges. The
modem carries two copies, one per carrier group, told apart by their ring
address strap. The ports and registers are specified in the ce_solver
interface document and the design in the ce_solver specification. Every
measured figure below names the run that measured it.

Clocks
======

.. list-table::
   :header-rows: 1

   * - port
     - frequency
     - drives
   * - ``clk``
     - 900 MHz (1.111 ns)
     - the core in functional mode
   * - ``ring_clk``
     - 125 MHz (8.0 ns)
     - the ring stage
   * - ``jtag_tck``
     - 100 MHz (10.0 ns)
     - the TAP, and the core in scan mode

The three clocks are asynchronous to each other. The block synchronizes
every crossing itself, so the top needs no phase or frequency relation
between them.

Root clock
----------

Every core register runs on a root clock that is ``clk`` in functional mode
and ``jtag_tck`` in scan mode. A glitch-free multiplexer inside the block
selects it and changes over by a handshake between the two clocks, so both
must run while it changes. ``clk`` must therefore keep running when scan
mode is entered and when it is left.

The ``clk`` side of the multiplexer has no reset, and ``jtag_trst_n`` turns
the ``jtag_tck`` side off. That is why ``jtag_trst_n`` must be asserted at
power-up. Once the ``jtag_tck`` side is off, ``clk`` reaches the core within
three ``clk`` cycles.

The multiplexer sits 6 µm inside the notch's inner corner, and the tree
builder places each scan group's clock gate at the centre of its group, so
the four subtrees run out from their gates on M4 to M7. On the final
layout with the sign-off extraction, the mean ``clk`` arrival at the core's
registers is 349 ps at SS, 257 ps at TT and 206 ps at FF (the ECO
sign-off, runs/signoff-r10-eco.rst), and the core's insertion delays span
362.6 to 405.5 ps at SS and 207.3 to 245.0 ps at FF (``make own-checks`` on
the final layout). The top's ``clk`` tree should be
balanced to the latency that the block's Liberty views give.

Resets and power-up
===================

Each clock domain has its own active-low reset, and each reset can be
asserted alone. Every reset is asserted asynchronously. ``rst_n`` and
``ring_rst_n`` are released through synchronizers inside the block, and
``jtag_trst_n`` acts on the TAP's asynchronous flops directly, like the
other TAPs on the chain. Memory contents survive all three.

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - minimum low time
     - ports while asserted
   * - ``rst_n``
     - the core's control registers, and the ring stage's queued requests
       and pending read response
     - one ``clk`` period (1.111 ns)
     - ``cov_ready`` and ``tap_valid`` low, ring requests forwarded
       unclaimed
   * - ``ring_rst_n``
     - the ring stage
     - one ``ring_clk`` period (8 ns)
     - ``ring_out_valid`` low, entering frames dropped
   * - ``jtag_trst_n``
     - the TAP, the scan frame sequencer and the ``jtag_tck`` side of the
       root multiplexer
     - one ``jtag_tck`` period (10 ns)
     - ``jtag_tdo`` and ``jtag_tdo_en`` low

At power-up the top should:

#. hold all three resets low for at least their minimum times, with ``clk``
   and ``ring_clk`` running,
#. hold ``jtag_tms`` at 1 around the release of ``jtag_trst_n``, so that the
   TAP stays in Test-Logic-Reset even if the release lands close to a
   ``jtag_tck`` edge,
#. release the resets in any order,
#. send a kernel load message before the first solve.

After ``rst_n`` rises, the core leaves reset on the second ``clk`` edge, and
the ring stage claims requests from the third ``ring_clk`` edge after that.
A request that arrives earlier is forwarded unclaimed and must be retried.
After ``ring_rst_n`` rises, frames that enter on the first two ``ring_clk``
edges are dropped. The TAP acts on ``jtag_tms`` from the first rising edge of
``jtag_tck`` after ``jtag_trst_n`` rises. The kernel tables must be loaded
again after every MBIST run, because the macros hold zeros after a test.

Ring block id
=============

``ring_block_id[4:0]`` is a static strap that gives the block's address on
the register ring. The two copies must be tied to different ids, and each
must differ from every other block on the same ring. The strap is timed only
by an 8 ns bound inside the block and must not change while the ring runs.

Port budgets
============

A port's budget is the share of the clock period that the top may use
outside the block. The constraints count it from the mean clock arrival at
the block's registers of that clock, at each corner, and we call that edge
the reference below. Every port also has a minimum delay of 0, so every
clocked port keeps its hold check. For the top that means:

* an input may change no earlier than the reference edge and must be stable
  at the pin no later than the budget after it,
* an output may change as early as the reference edge, so the register that
  takes it in the top must meet its own hold with no delay inside the block,
  and the top must carry the output to that register within the budget,
  setup included.

The block keeps the rest of the period, less 33 ps of setup uncertainty. The
ce_solver specification, section "Port budgets", gives that share for every
port.

.. list-table::
   :header-rows: 1

   * - ports
     - modes
     - clock
     - budget outside
   * - ``cov_valid``, ``cov_data``, ``cov_last`` (in), ``cov_ready`` (out)
     - func
     - ``clk``
     - 500 ps
   * - ``tap_valid``, ``tap_data``, ``tap_last``, ``tap_exponent``,
       ``tap_config``, ``tap_output``, ``tap_status`` (out), ``tap_ready``
       (in)
     - func
     - ``clk``
     - 445 ps
   * - ``ring_in_valid``, ``ring_in_data`` (in), ``ring_out_valid``,
       ``ring_out_data`` (out)
     - all
     - ``ring_clk``
     - 4.0 ns
   * - ``jtag_tms``, ``jtag_tdi`` (in)
     - all
     - ``jtag_tck``, rising edge
     - 4.0 ns
   * - ``jtag_tdo``, ``jtag_tdo_en`` (out)
     - all
     - ``jtag_tck``, launched on the falling edge
     - 4.0 ns
   * - ``scan_in[k]``, ``scan_out[k]``
     - shift
     - shift clock of group k / 4
     - 4.0 ns
   * - ``scan_in``, ``scan_out``
     - capture
     - ``jtag_tck``
     - 4.0 ns
   * - ``scan_en``
     - shift, capture
     - ``jtag_tck``
     - 4.0 ns
   * - ``cov_*`` ports
     - shift
     - shift clock of the group that holds the covariance registers
       (group 1 on r10's placement)
     - 4.0 ns
   * - ``tap_*`` ports
     - shift
     - shift clock of the group that holds the tap output registers
       (group 3 on r10's placement)
     - 4.0 ns
   * - ``cov_*`` and ``tap_*`` ports
     - capture
     - ``jtag_tck``
     - 4.0 ns

The budgets hold for inputs driven by BUFx4_ASAP7_75t_L and for outputs
loaded with 4 fF, or 10 fF on the ring, JTAG and scan outputs. In functional
mode the scan ports carry no budget, because they are constant there.
``rst_n``, ``ring_rst_n``, ``jtag_trst_n`` and ``ring_block_id`` have no
budget. The block bounds their paths inside by 1111 ps, 8000 ps, 5000 ps and
8000 ps, so the top can drive them without a clock relation.

Hold at the boundary
====================

The block is closed alone, with 10 ps of hold uncertainty on every clock.
In comparable ASAP7 blocks, hold read 4 to 6 ps worse in flat timing than in
the block alone. The top should keep that margin, at least 6 ps of hold
slack, on every path into and out of the block, and judge those paths in
flat timing, with the block's netlist and SPEF read for each copy under its
instance path and one corner loaded at a time. The block's own hold on
the final layout is +4.3 ps at worst (capture at FF), +5.0 ps in func at
FF, +22.3 ps in func at SS and +12.5 ps at TT (the ECO sign-off,
runs/signoff-r10-eco.rst).

Flat timing of the top must hold the same pins by case analysis as the
block's constraints of each mode do. In functional mode these are the
root multiplexer's enable pins (A2 at 1 and B2 at 0 on its AO22 output
gate), ``scan_en`` at 0 and the B pins of the scan port gates at 0. In
shift and capture the enable pins are held the other way and the port gates
open, and ``scan_en`` is free. In shift the four shift clocks are generated
at the group gates' outputs, as the block's shift constraints do.

In shift each functional link is timed against the shift clock of the group
that holds its registers, because those registers only shift on that
group's quarter of the frame. The placement keeps all registers that a
link's inputs reach in one group, and the shift constraints read the group
from the layout and stop if a link's registers sit on two clocks. The
chain description lists the group of every register, so the tester drives
and samples ``cov_*`` and ``tap_*`` on that group's edge.

Placement and pins
==================

The outline is a 3:2 box of 273.24 × 182.52 µm without its north-east
quarter, a notch of 136.62 × 91.26 µm, so the L covers 37,404 µm². The LEF
abstract of the release (``views/ce_solver.lef``) gives the exact outline
and blockages. Signals are routed on M2 to M7 and clock nets on M4 to M7.
M1 and M2 carry the rails, and M8 and M9 carry only the supply mesh.

Pins on vertical edges are on M4 and pins on horizontal edges on M5, each
centred on a routing track of its layer. The covariance pins are on the west
edge of the short arm. The ring, JTAG, scan, clock and reset pins are on the
south edge. The pins document gives the edge of every interface.

Tap pins at the notch
---------------------

The interpolator abuts the notch and reads the taps in the order of the
table in the pins document, section "Tap order", from which the floorplan
script places the pins. Slot 0 of each edge is the one nearest the notch's
inner corner.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - slots run
     - pins
   * - notch, south edge
     - M5
     - eastwards
     - handshake, sidebands, then ``tap_data[63:0]``
   * - notch, west edge
     - M4
     - northwards
     - ``tap_data[127:64]``

Since r10 the floorplan places every port pin on a routing track of its
layer and checks it, so the floorplan's pin places, the routed block's and
the LEF abstract's are the same. (r09's floorplan had left them 9 nm off the
tracks, and a step before detailed routing moved them.)

Power and bumps
===============

VDD and VSS bumps alternate in a checkerboard on a 50 µm grid with 16 µm
pads. The array is centred on the block's outline, so the first site is at
(11.62, 16.26) µm from the die's origin, and the modem top must place the
block on its own bump grid at that offset. A site is used only when its
whole pad lies over the L, which leaves 18 bumps, 9 VDD and 9 VSS. The
modem's bump plan must put a bump of the matching net at each used site.

.. list-table:: Bump sites (centres in µm from the die's origin)
   :header-rows: 1

   * - use
     - sites
   * - VDD
     - (11.62, 16.26), (111.62, 16.26), (211.62, 16.26), (61.62, 66.26),
       (161.62, 66.26), (261.62, 66.26), (11.62, 116.26), (111.62, 116.26),
       (61.62, 166.26)
   * - VSS
     - (61.62, 16.26), (161.62, 16.26), (261.62, 16.26), (11.62, 66.26),
       (111.62, 66.26), (211.62, 66.26), (61.62, 116.26), (11.62, 166.26),
       (111.62, 166.26)
   * - over the notch
     - (161.62, 116.26), (211.62, 116.26), (261.62, 116.26),
       (161.62, 166.26), (211.62, 166.26), (261.62, 166.26)

The specification allows 3% of static drop per rail at 1.25 times the
heaviest load of each mode (2.4% at the measured load), counted from the
block's own bumps. Drop limits add across levels, so the drop in the modem's
package and bump network comes on top of the block's. The block's share of
the chip's budget must be agreed with the top. On the final layout the
block's own static drop, from its 18 bumps as ideal sources, is 1.49% on
VDD and 1.54% on VSS in func at 90.3 mW (worst at the warm-start banks
``g_ws[5]`` and ``g_ws[3]`` on the south edge of the long arm; the ECO
sign-off, runs/signoff-r10-eco.rst), and 0.20% on VDD and 0.21% on VSS in
shift at 6.61 mW (the same run's shift variant; maps in doc/ir_*.png).

Test access
===========

The block's TAP joins the chip's JTAG daisy chain (``jtag_tdi`` to
``jtag_tdo``, with ``jtag_tdo_en`` for the chain's output enable). It has a
4-bit instruction register, which captures 0001, and no boundary-scan
register. Test-Logic-Reset selects IDCODE (0x1CE5_0001), and every code not
listed in the ce_solver interface document, section "JTAG TAP", selects
BYPASS. Data registers shift LSB first and are updated on the falling edge
in Update-DR. Through the TAP the tester runs the memory BIST of all ten
macros and enters scan mode.

.. list-table:: Scan instructions
   :header-rows: 1

   * - code
     - instruction
     - data register
     - reset
   * - 1000
     - SCAN_MODE
     - 1 bit, the test mode bit
     - 0
   * - 1001
     - GROUP_SELECT
     - 4 bits, bit g enables scan group g
     - 1111

Entering and leaving scan mode
------------------------------

With ``clk`` running, the tester:

#. writes GROUP_SELECT (IR 1001, then a 4-bit DR scan) when not every group
   is to run, before the core runs on ``jtag_tck``,
#. writes SCAN_MODE = 1 (IR 1000, then a 1-bit DR scan),
#. stays in Run-Test/Idle with ``jtag_tck`` running, which keeps the TAP out
   of Test-Logic-Reset,
#. runs the frames described below,
#. leaves by writing SCAN_MODE = 0, after which ``clk`` returns to the core
   within three ``clk`` cycles,
#. resets the core with ``rst_n``.

With ``clk`` at 900 MHz, phase 0 of the first frame falls on the third
rising edge of ``jtag_tck`` after the falling edge in Update-DR, and the
first two edges reach no register. A group whose GROUP_SELECT bit is 0 never
pulses. A scan test must never pass through Test-Logic-Reset, which clears
the test mode bit.

Shift and capture frames
------------------------

In scan mode the pulses of ``jtag_tck`` are grouped into 40 ns frames of four
rising edges, phases 0 to 3. In a shift frame each group pulses at its own
phase, so every group shifts once per frame on its quarter. In a capture
frame every enabled group pulses at phase 0 and nothing pulses after it, so
all flops capture on the same edge.

.. list-table:: Group pulses within a frame
   :header-rows: 1

   * - frame
     - 0 ns (phase 0)
     - 10 ns (phase 1)
     - 20 ns (phase 2)
     - 30 ns (phase 3)
   * - shift
     - group 0
     - group 1
     - group 2
     - group 3
   * - capture
     - every enabled group
     - none
     - none
     - none

``scan_en`` is sampled on the falling edge after the phase-3 rising edge and
chooses the next frame (1 shift, 0 capture). The tester changes it between
the phase-3 rising edge and that falling edge 5 ns later, and holds it for
the whole next frame, because each group's flops use it at their own pulse.
The first frame takes ``scan_en`` on the falling edge before its phase 0, so
the tester raises it after ``clk`` has left the core and before that edge.
The tester holds ``scan_in[k]`` around the edge of chain k's group only, and
reads ``scan_out[k]`` after that edge and before the group's next one.

A test loads every chain with c + 1 shift frames, c being the length of the
shorter chains, runs one capture frame and unloads with c + 1 shift frames,
overlapping the next load. The ASAP7 scan flop has only an inverted output,
so every stage of a chain inverts and a chain of odd length returns a bit
inverted.

Scan ports and chains
---------------------

The 16 chains form four groups of four, and chain k runs from ``scan_in[k]``
to ``scan_out[k]`` in group k / 4. The chains are stitched from the
placement, and the lengths below are those of the final layout (r10 with
its ECO: 12,328 scan flops, 3,082 a group). The lengths follow from the
scan flop count alone, as the ce_solver specification, section "Groups and
chains", gives them.

.. list-table::
   :header-rows: 1

   * - chains
     - group
     - pulse in a shift frame
     - lengths of the four chains (r07)
   * - 0 to 3
     - 0
     - 0 ns
     - 771, 771, 770, 770
   * - 4 to 7
     - 1
     - 10 ns
     - 771, 771, 770, 770
   * - 8 to 11
     - 2
     - 20 ns
     - 771, 771, 770, 770
   * - 12 to 15
     - 3
     - 30 ns
     - 771, 771, 770, 770

With these lengths c is 770, so a load takes 771 shift frames. The chain
description that comes with the views (``scan_chains.json``) gives each
chain's flops in order and its inversion parity.

Every scan port passes an AND gate with ``test_mode`` at the port. ``scan_en``
reaches the scan flops' SE pins through one, each ``scan_in[k]`` reaches its
chain's head through one, and each ``scan_out[k]`` leaves through one. In
functional mode ``scan_en`` and ``scan_in`` therefore do nothing and
``scan_out`` is 0, so the top may leave them on the chip's scan network. The
gate on ``scan_en`` has been in the layout since r09's clock stage.

Memory BIST
-----------

MBIST_CONTROL (1010) starts a March C- test of all ten macros on a rising
edge of its run bit, and MBIST_STATUS (1011) reads the 13-bit result. A test
takes 2,567 core cycles, about 2.9 µs at 900 MHz, and is refused unless the
core is idle. The ce_solver interface document, section "Memory BIST", gives
the sequence of scans and the status bits.

SRAM models
===========

The ten macros (seven fakeram_256x64, one fakeram7_128x64 and two
fakeregfile_128x64) have a typical Liberty view only. The constraints derate
their cells by 10%, early and late, at both corners, where the standard
cells get 5%. Every timing and power figure that rests on the macros is
therefore an estimate. That covers the block's closure at SS and FF, its
Liberty views, and the power and IR loads, which count each 256x64 macro at
no less than 3.0 mW and each 128x64 macro at no less than 2.0 mW in
functional mode, and every macro at 0.2 mW on top of its Liberty power in
shift.

Hand-off views
==============

``make views`` writes the hand-off views to ``build/views/`` from the final
routed database and the parasitics of the sign-off run, and checks each of
them. The Liberty views are written one corner per session, from the
functional SDC without ``set_driving_cell``. With several corners loaded,
the fast view would take the slow corner's clock-to-output and hide hold
misses at the top, and a driving cell on the clock port would be counted
into every arc. For release 1.0 the views were built by ``make views``
inside ``make signoff`` on a clean checkout of commit ``233fcb7``, from
the database that its release run judged (runs/release-1.0.rst). The LEF,
the two Liberty models and the chain description of that build are
committed in ``views/``, each saying what generated it, and every sign-off
run compares them with the ones just built (``rebuilt``). The GDS, the
netlist and the SPEF are built only, and the SDC files are the
constraints themselves.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - check
   * - GDS
     - ``6_final.gds``
     - one top cell, the outline's extent, nothing inside the notch
   * - LEF abstract
     - ``ce_solver.lef``
     - read back into OpenROAD as a macro: the L as obstruction polygons with
       the notch free, every signal pin on its edge and layer, the M9 supply
       pins at the bump sites
   * - Liberty, SS and FF
     - ``ce_solver_slow.lib``, ``ce_solver_fast.lib``
     - ports equal to the database's, boundary arcs compared with the
       block's own timing
   * - netlist, scan-inserted
     - ``6_final.v``
     - ports equal to the database's
   * - parasitics, one SPEF per corner
     - ``ce_solver_SS.spef``, ``ce_solver_FF.spef``, ``ce_solver_TT.spef``
     - equal to the sign-off extraction
   * - constraints, one SDC per mode
     - ``func.sdc``, ``shift.sdc``, ``capture.sdc``
     - each read on the routed block
   * - scan chain description
     - ``scan_chains.json``, with the registers outside the chains in
       ``scan_unscanned.tsv``
     - every chain traced in the routed netlist, each group's shift edge
       added

On the final layout (model minus block, ``build/views/arcs.tsv``) the
models ask 29 to 39 ps less setup at the covariance inputs at SS (22 to
30 ps at FF) and 14 to 16 ps less hold (2 to 3 ps at FF) than the block's
own timing, and give the tap outputs' earliest clock-to-output 65 to
207 ps later at SS (40 to 140 ps at FF). Both sides are optimistic for the
top, so it should judge setup as well as hold across the boundary in flat
timing, or keep that much margin. ``write_timing_model`` leaves out the
SDC's timing derates, which explains the setup side, and keeps one (late)
delay table per output, which explains the early clock-to-output. The
section on hold above gives the margin to keep in flat timing.

Open items
==========

This is release 1.0. The whole sign-off run on the final layout, from a
clean checkout of ``233fcb7``, ends in SIGNOFF PASS in the functional
variant with the release bars, the views come from the same ``make
signoff`` (runs/release-1.0.rst), and ``signoff/pending`` is empty. What
the top should still know:

* Margins are thin in two places: the worst slew is 0.3177 ns at SS
  against 0.32 ns, and hold is +4.3 ps at FF in capture and +5.0 ps in func.
  Keep the 6 ps of hold margin above on paths across the boundary.
* The block's share of the chip's IR-drop budget is not yet agreed with the
  top.
* Flat timing of the top with both copies is not yet measured.
* Every macro timing and power figure rests on typical-only models.
