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
between them. Each clock may run at any frequency up to the one in this
table.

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
registers is 349 ps at SS, 256 ps at TT and 206 ps at FF (release 1.1's
release run, runs/release-1.1.rst), and the core's insertion delays
span 362.7 to 405.6 ps at SS and 207.4 to 245.1 ps at FF (``make
own-checks`` on the same layout). The top's ``clk`` tree should be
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
     - the ring stage's queued requests, pending response and output frame.
       A raised request still completes in the core.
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
FF, +22.3 ps in func at SS and +12.6 ps at TT (release 1.1's release run,
runs/release-1.1.rst).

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
``g_ws[5]`` and ``g_ws[3]`` on the south edge of the long arm; release
1.1's release run, runs/release-1.1.rst), and 0.20% on VDD and 0.21% on
VSS in shift at 6.61 mW (the same target's shift variant; maps in
doc/ir_*.png).

Current density
---------------

The ASAP7 kit gives no current-density (electromigration) rules, so the
sign-off does not judge current density, and no limit is checked here. The
figures below are for the top to compare with its own foundry's rules at its
temperature and lifetime.

They come from the static IR solutions of release 1.1's release run on
its final layout, r10 with its slew ECO (database sha256 ``e726c9bf``,
``make em-density`` inside the release run's ``make signoff``,
runs/release-1.1.rst). Func comes from the whole run at 90.3 mW and shift
from its shift variant at 6.61 mW, with each rail fed from its 9 bumps as
ideal sources. The working sign-off run on the same database and release
1.0's layout gave the same figures to the last digit shown.
``make em-density`` reads the IR solver's current in every segment of the
supply grid, and the strap widths from the final database. For each strap
it takes the current across a section, summed over the solver's parallel
paths within the strap, and divides it by the drawn width. The solver gives
magnitudes only, so the sum is an upper bound on the current in the strap.
Vias are not included. M3 carries only the pads of the M2 to M5 via
stacks, so it has no row.

.. list-table:: Worst current per µm of width (mA/µm)
   :header-rows: 1

   * - layer
     - shape
     - width (µm)
     - VDD, func
     - VSS, func
     - VDD, shift
     - VSS, shift
   * - M1
     - rail
     - 0.018
     - 0.87
     - 0.77
     - 0.31
     - 0.30
   * - M2
     - rail
     - 0.018
     - 1.19
     - 1.03
     - 0.56
     - 0.46
   * - M4
     - SRAM supply pin
     - 0.096
     - 1.71
     - 5.39
     - 0.12
     - 0.36
   * - M5
     - core strap
     - 0.120
     - 0.86
     - 1.04
     - 0.24
     - 0.25
   * - M5
     - strap over a macro
     - 0.216
     - 1.28
     - 2.30
     - 0.09
     - 0.16
   * - M6
     - strap
     - 0.288
     - 3.59
     - 4.86
     - 0.24
     - 0.33
   * - M7
     - strap
     - 0.544
     - 4.99
     - 5.12
     - 0.34
     - 0.35
   * - M8
     - mesh strap
     - 1.600
     - 2.16
     - 2.09
     - 0.15
     - 0.15
   * - M9
     - mesh strap
     - 1.600
     - 2.29
     - 3.60
     - 0.16
     - 0.25

The densest straps in func are on M7 and M6, where they feed the work
memories ``g_work[0]`` and ``g_work[1]`` from the bumps next to them. On
VDD most of the worst sections lie at the memories' north end, just south
of the bump at (111.62, 116.26), and on VSS at their south end, just north
of the bump at (111.62, 66.26). There the SRAM's own M4 supply bar carries
5.39 mA/µm on VSS, the highest density of any shape. Shift draws 9.45 mA,
about a fourteenth of the func current, and its densities are lower on
every layer.

Each bump is fed at 16 points of the sign-off configuration, 8 along each
of the two M9 straps of its net under the pad. The current of a point leaves
it both ways along the strap and down to M8, so the point's current over the
1.6 µm strap width is a bound on the density there.

.. list-table:: Current at the bump feed points
   :header-rows: 1

   * - mode
     - rail
     - fed in all (mA)
     - worst point (mA)
     - worst point over the strap width (mA/µm)
     - worst bump (mA)
   * - func
     - VDD
     - 129.0
     - 6.92, bump (111.62, 116.26)
     - 4.33
     - 25.1, bump (211.62, 16.26)
   * - func
     - VSS
     - 129.0
     - 8.32, bump (111.62, 66.26)
     - 5.20
     - 25.5, bump (111.62, 66.26)
   * - shift
     - VDD
     - 9.45
     - 0.48, bump (111.62, 116.26)
     - 0.30
     - 1.80, bump (211.62, 16.26)
   * - shift
     - VSS
     - 9.45
     - 0.57, bump (111.62, 66.26)
     - 0.36
     - 1.85, bump (111.62, 66.26)

The current fed at the points adds up to the run's power over the 0.7 V
supply in every case, which ``make em-density`` checks to 1%. A bump carries
14.3 mA on average in func. No limit is checked for the straps, the vias or
the bumps.

Shift power by edge
===================

In a shift frame each ``jtag_tck`` rising edge clocks one scan group, so one
copy draws its shift charge in four pulses 10 ns apart, and not in one. The
table gives the charge that one copy draws from the supply in the core period
(1.111 ns) after each edge, and the mean current over that period, on the
final layout of release 1.1 at TT over 1,000 frames of random fill (``make
edge-power`` on database ``e726c9bf``; the method and the plots are in the
document "Power by clock edge"). The first load after a reset draws the
most, because part of each chain still holds the constant state that reset
left, and every worst case below falls in it.

.. list-table:: One copy, core period after each edge
   :header-rows: 1

   * - edge
     - mean charge (pC)
     - worst charge (pC)
     - worst current (mA)
   * - group 0
     - 29.3
     - 33.5
     - 30.2
   * - group 1
     - 35.6
     - 41.5
     - 37.3
   * - group 2
     - 40.8
     - 47.0
     - 42.3
   * - group 3
     - 43.8
     - 51.9
     - 46.7
   * - a core period without an edge
     - 5.7
     - -
     - 5.1 (mean)
   * - all four groups on one edge (stand-in)
     - 132.2
     - 153.1
     - 137.8

The falling edge 5 ns after each rising edge draws 10.6 to 21.8 pC, most for
groups 2 and 3, whose gates also clock nine of the ten macros. Averaged over
the whole shift window one copy draws 6.61 mW (sign-off), 9.4 mA at 0.7 V.

Both copies sit on the chip's JTAG chain. If they enter scan mode in the
same Update-DR, their frames start on the same edge and the same group fires
in both, so the chip's shift power budget should take twice the one-copy
figures on every edge: 104 pC and 93 mA in the worst core period, against
19 mA averaged over the window.

Capture frames pulse all four groups on their phase-0 edge, so a capture
edge is the block's aligned case. Its charge follows the number of flops
that the capture changes: 65 to 92 pC on the testbench's worst capture edge
after 100 frames of fill (sign-off's run and ours, whose registers outside
reset start from different values), and up to about the stand-in's 153 pC
when as many flops change as in a shift. For two copies that is up to
276 mA in the core period after a capture edge.

The block's own static drop, from its bumps as ideal sources at the mean
power of the worst staggered core period (32.2 mW, sign-off's power and IR
on that window, ``make edge-power-signoff`` on ``e726c9bf``), is 1.23% on
VDD and 1.01% on VSS, at the tap output buffers
on the notch's inner edge, where group 3's edge switches 145 tap outputs at
once. The worst capture edge gives 0.63% and 0.61% at 41.1 mW. Neither
includes on-die decoupling or the package, whose drop grows with the current
of both copies.

Test access
===========

The block's TAP joins the chip's JTAG daisy chain (``jtag_tdi`` to
``jtag_tdo``, with ``jtag_tdo_en`` for the chain's output enable). It has a
4-bit instruction register, which captures 0001, and no boundary-scan
register. Test-Logic-Reset selects IDCODE (0x3CE5_0001 from release 1.3,
0x2CE5_0001 in release 1.2 and 0x1CE5_0001 before, section "Spare cells
and revision"), and every code not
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
#. leaves by writing SCAN_MODE = 0, after which the groups may pulse once
   more on the next rising edge of ``jtag_tck``, the ``jtag_tck`` side turns
   off on the falling edge after it, and ``clk`` returns within three ``clk``
   cycles after that (12.2 to 13.3 ns after the falling edge in Update-DR,
   with ``jtag_tck`` at 100 MHz),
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

Spare cells and revision
========================

From release 1.2 the block carries spare cells and a revision that can be
changed in metal, so that a late functional fix can go in on the same
base layers. For the top this changes little: the spares are ordinary
cells of the netlist with their inputs tied low and their outputs open,
and the revision is read like any other identification.

Revision
--------

The revision is 4 bits, read in IDCODE[31:28] and in INFO[3:0] (ce_solver
interface document, section "Revision"). Release 1.3, whose ring reset
and MBIST status order differ from release 1.2's, reads 3, so its IDCODE is
0x3CE5_0001. Release 1.2 reads 2 and releases 1.0 and 1.1 read 1. A chip
test program
and the driver should read the revision and accept every value that the
release notes list, since a metal-only change moves it without a new
netlist interface. The part number and the manufacturer field stay as they
are.

Each bit is one net driven by one cell of a TIEHIx1/TIELOx1 pair
(``u_revision.g_bit[i].u_high`` and ``u_low``), and the eight cells stand
side by side in one row beside the TAP, fixed in place. Moving a bit to the
other cell of its pair reroutes one short net and changes no base layer.

Spare cells
-----------

.. list-table::
   :header-rows: 1

   * - where
     - cells
   * - 105 grid clusters on a 20 µm grid over the L
     - 3 INVx2, 1 INVx4, 3 BUFx2, 1 BUFx4, 2 NAND2x1, 2 NOR2x1, 1 AOI22x1,
       1 OAI22x1, 1 XOR2x1, 1 XNOR2x1, 2 SDFHx1, with 2 TIELOx1 and 1
       TIEHIx1
   * - 10 pin clusters, one at the middle of each memory's pin edge
     - 2 BUFx2, 2 INVx2, with 1 TIELOx1 and 1 TIEHIx1

Every spare is an LVT cell named ``spare_*``. The 2,265 spare cells take
259 µm² at placement (r11), about 2% of the standard-cell area. No
standard cell is more than 25 µm from a cluster and no memory pin more
than 25 µm from a spare buffer (``make spare-reach``). The spare flops
are on no scan chain, their clock, data, scan input and scan enable are
tied low, and the chain description does not list them. They draw only
leakage, which the power figures include.

Metal-only changes
------------------

A later fix on release 1.2's base layers is made as a patch of net,
disconnect and connect lines on cells that the base already has (spares,
revision ties and logic cells), applied by ``make metal-eco`` to the base's
final database (specification, section "Metal-only ECO"). It changes no
cell, so the base masks, the pins, their order, the outline and the supply
mesh stay as they are, and only the signal layers that its route uses
change. The fix is judged by a sign-off configuration of its own, with the
patched RTL and bench, the same limits as the base, and a ``[frozen]``
table that must pass on the base layers. Its hand-off views come from
``make views`` on its own database. The top should take its new timing
models and check that the revision it reads is the one released.

The rehearsal (runs/rehearsal-1.2.rst) shows what such a change costs on
release 1.2. Moving the revision from 2 to 3, with one bit through a spare
inverter and one toggling net through a pair of spare buffers, rerouted 15
nets, added, moved or changed no cell, and took 28 minutes from the patch
to the GDS, in two route attempts. The route stays at or below M5, so the
masks of V1 to M5 change and those of V5 to M9, with the M6 straps and the
M7 to M9 mesh, do not; the rehearsal's ``[frozen]`` table holds V5 to M9.
M1 cannot be held, since a new via to a cell pin counts as an M1 change.
Its whole sign-off run passes, with ``frozen`` on the base layers and on V5 to M9. A spare is within 21.8 µm of every standard cell and a
spare buffer within 16.1 µm of every memory pin (doc/spare_reach.png).
``scripts/spare_slack.tcl`` lists the nets that a spare buffer pair can go
into with their slack, ``scripts/spare_wiring.py`` the wiring around each
cluster's buffers, and ``make rehearsal-slack`` shows the slack before and
after on the changed net and its neighbours. The route holds every other
net's wires and does not see corner spacing against them: in the densest
wiring (the lag blend's multiplier, around cluster ``spare_1_8``) five
attempts left two such spots, so a fix there should use a cluster with
less wiring around it or expect more attempts. The base keeps +23.7 ps of
functional setup at SS and +10.4 ps of hold at FF in every mode for such
changes.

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
them. The Liberty views are written one corner per session, because with
several corners loaded the fast view would take the slow corner's
clock-to-output and hide hold misses at the top. ``make signoff`` builds
the views from a timing run on the ECO's database before its whole sign-off
run, so that the run's ``rebuilt`` check compares views of the database it
judges. The LEF, the four Liberty models and the chain description are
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
   * - Liberty, late and early, SS and FF
     - ``ce_solver_slow.lib``, ``ce_solver_slow_early.lib``,
       ``ce_solver_fast.lib``, ``ce_solver_fast_early.lib``
     - ports equal to the database's, every boundary arc of every port
       compared with the block's own timing (section "Timing models")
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

Timing models
=============

The top times the block from two Liberty models at each corner, both
written by ``make views`` from the final database, the sign-off extraction
and the functional constraints:

.. list-table::
   :header-rows: 1

   * - corner
     - late model (setup, hold, late clock to output)
     - early model (setup, hold, early clock to output)
   * - SS (slow)
     - ``views/ce_solver_slow.lib``
     - ``views/ce_solver_slow_early.lib``
   * - FF (fast)
     - ``views/ce_solver_fast.lib``
     - ``views/ce_solver_fast_early.lib``

The two models of a corner have the same pins and arcs and differ only in
their delay tables. Every figure in them is the block's own timing at that
corner with propagated clocks and the constraints' derates (0.95 and 1.05
on cells and nets, 0.90 and 1.10 on the typical-only macros), counted from
the clock's arrival at the clock port and without clock uncertainty. The top applies its own uncertainty (33 ps for setup and
10 ps for hold in the block's constraints).

.. list-table::
   :header-rows: 1

   * - arc
     - what the models give
   * - setup and hold at an input
     - one value for each data edge, the block's requirement at the port
       with the input driven by BUFx4_ASAP7_75t_L, as the port budgets
       assume. Both models carry the same values.
   * - clock to output
     - a table over the load, taken from the block at every load of the
       table (1.44 to 92.16 fF, the constraints' 4 fF and 10 fF among
       them). The late model holds the latest path at each load and the
       early model the earliest, so a table equals the block at its loads
       and is interpolated between them.
   * - clock pins
     - minimum and maximum clock tree path, the earliest and latest
       arrival at the clock's registers, counted from the clock's arrival
       at the gates that the clock port drives. They serve the balancing
       of the top's tree and enter no check.

Output pins have no capacitance of their own in the models, because each
table already counts the block's wiring up to the pin. The models cover
functional mode only.

A few inputs and arcs have no clock edge in the block's constraints, only a
maximum delay, so the models leave them out rather than invent a
requirement. These are ``rst_n``, ``ring_rst_n``, ``jtag_trst_n`` and
``ring_block_id``, whose bounds inside the block are given in the section
on port budgets, and the paths from the TAP's ``test_mode`` register, launched on the
falling edge of ``jtag_tck``, to ``cov_ready`` and ``tap_valid``, which the
crossing between ``jtag_tck`` and ``clk`` bounds to 1111 ps.

Each model is built in an OpenROAD session of its own corner.
``write_timing_model`` gives the pins, the arcs, the input capacitances and
the output slews. It leaves out the derates and has one late table per
output, so every delay and constraint is then replaced with the block's own
figure, measured in the same session. The output delays are measured once
for each load of the table, with the output nets' parasitics read again
after every load, because OpenSTA times a load set after the first update
wrongly until then.

Loading the models
------------------

The top must read both models of a corner, the late one with ``-max`` and
the early one with ``-min``. With the late model alone, hold at the tap
outputs reads up to 229 ps better than the block's own timing (SS). In an
OpenSTA or OpenROAD session of one corner:

.. code-block:: tcl

   read_lef views/ce_solver.lef
   read_liberty -max views/ce_solver_slow.lib
   read_liberty -min views/ce_solver_slow_early.lib

and with both corners defined in one session:

.. code-block:: tcl

   define_corners slow fast
   read_liberty -corner slow -max views/ce_solver_slow.lib
   read_liberty -corner slow -min views/ce_solver_slow_early.lib
   read_liberty -corner fast -max views/ce_solver_fast.lib
   read_liberty -corner fast -min views/ce_solver_fast_early.lib

The top's clocks must be propagated up to the block's clock pins. OpenSTA
3.1 takes hold constraints and early delays from the ``-min`` library and
the rest from the ``-max`` library, which we checked on ``tap_data[0]``
(early 417.9 ps and late 495.9 ps at SS with 4 fF, 236.6 ps and 276.7 ps at
FF). Tools that read a single library per corner are not served by these
models.

Scan across the boundary
------------------------

The models have no arcs on the scan ports, because functional mode holds
them constant (``scan_en`` at 0 and the scan port gates closed), and they
time the covariance and tap links on ``clk`` only. The top times scan
across the boundary flat, in shift and in capture, with the block's netlist
and SPEF read under its instance path and the block's shift and capture
constraints, one corner at a time, as for hold at the boundary.

Comparison with the block
-------------------------

``make views`` reads each corner's two models into a one-instance top with
the constraints' clocks, drivers, loads and uncertainty, and takes every
boundary arc of every port from there in the same way as from the block.
The target fails if any arc differs in the optimistic direction by more
than 1 ps (the model asking less setup or hold, a late delay shorter or an
early delay longer than the block's), if an arc is on one side only, or if
a port that must be timed has no figure in the block. The table gives the
result on the final layout of release 1.1 (``make views`` on
``eco/6_final.odb``, sha256 ``e726c9bf…ee5c``, with the parasitics of the
timing run on it, ``build/views/arc_classes.tsv``; inside the release run's
``make signoff`` the same target gave the same arcs byte for byte). On release 1.0's
layout the same comparison gave figures within 0.001 ps of these. Each port counts once for each data
edge or output edge.

.. list-table:: Model minus block, every port of each class
   :header-rows: 1

   * - class
     - ports
     - arcs a corner (setup, hold, late, early)
     - SS, ps
     - FF, ps
   * - covariance link (``cov_*``)
     - 67
     - 132, 132, 2, 2
     - +0.000
     - +0.000
   * - tap link (``tap_*``)
     - 148
     - 2, 2, 294, 294
     - +0.000
     - +0.000
   * - ring (``ring_in_*``, ``ring_out_*``)
     - 98
     - 98, 98, 98, 98
     - -0.001 to +0.000
     - -0.001 to +0.001
   * - TAP (``jtag_tms``, ``jtag_tdi``, ``jtag_tdo``, ``jtag_tdo_en``, ``jtag_trst_n``)
     - 5
     - 4, 4, 4, 4
     - -0.001 to +0.000
     - -0.001 to +0.001
   * - resets and strap (``rst_n``, ``ring_rst_n``, ``ring_block_id``)
     - 7
     - 0, 0, 0, 0
     - no arcs
     - no arcs
   * - scan (``scan_in``, ``scan_out``, ``scan_en``)
     - 33
     - 0, 0, 0, 0
     - no arcs
     - no arcs
   * - clocks (``clk``, ``ring_clk``, ``jtag_tck``)
     - 3
     - 8 minimum and 8 maximum clock tree paths
     - +0.000
     - +0.000

The check fails as it should on a scratch copy of the SS models with
``tap_data[0]``'s late rise table 5 ps lower, ``cov_ready``'s early fall
table 5 ps higher and ``cov_valid``'s early hold 3 ps lower (three errors,
each named with its figures). On the release 1.0 models it fails with
2,184 errors, among them 1,166 arcs optimistic at SS and 894 at FF.

The release 1.0 models
----------------------

The release 1.0 models (written by ``write_timing_model`` from the
constraints without ``set_driving_cell``, and read as one library for both
sides) differ from the block's own timing as the tables below give, by
port class and arc, with the same block figures as above. The difference
splits into these parts, each measured with the block under constraints
that leave out one more item:

* the derates, which ``write_timing_model`` leaves out,
* the clock's latency as the model saw it, with an ideal edge at the clock
  port. The insertion delay behind it differs from the block's propagated
  clock behind BUFx4_ASAP7_75t_L by 1 to 3 ps at SS (longer on ``clk``,
  shorter on ``ring_clk`` and ``jtag_tck``) and is 3 to 9 ps longer at FF,
* the ideal edge at the data inputs, without their driver, which speeds the
  first gate,
* the model's own output tables with the output pin capacitance, which the
  top adds to the load once more,
* the single late table, which the top also reads as the early delay.

None of it comes from the clock uncertainty. The block's figures have the
uncertainty added back, and the release 1.0 models carry none, since their
setup and hold equal the block's under the same constraints exactly.

Each column gives its part's range over the ports of the row, so the
parts of one port add up to its difference, while the ranges need not.

.. list-table:: Release 1.0 models minus block at SS, ps
   :header-rows: 1

   * - ports
     - arc
     - difference
     - derates
     - clock latency
     - input driver
     - output tables and pin load
     - one late table
   * - covariance inputs
     - setup
     - -39.4 to -27.7
     - -33.3 to -20.8
     - -2.7
     - -4.8 to -3.3
     - -
     - -
   * - covariance inputs
     - hold
     - -17.3 to -13.4
     - -24.8 to -21.1
     - +3.2
     - +3.3 to +4.7
     - -
     - -
   * - cov_ready
     - late clock to output
     - -19.3 to -16.8
     - -30.7 to -30.3
     - +3.2
     - -
     - +8.2 to +10.4
     - -
   * - cov_ready
     - early clock to output
     - +151.0 to +163.8
     - -30.7 to -30.3
     - +3.2
     - -
     - +8.2 to +10.4
     - +170.3 to +180.6
   * - tap_ready
     - setup
     - -45.2 to -45.0
     - -38.7 to -38.6
     - -2.7
     - -3.8 to -3.6
     - -
     - -
   * - tap_ready
     - hold
     - -18.1 to -17.1
     - -25.2 to -23.9
     - +3.2
     - +3.6 to +3.8
     - -
     - -
   * - tap outputs
     - late clock to output
     - -23.7 to -7.8
     - -36.5 to -21.8
     - +3.2
     - -
     - +7.7 to +11.9
     - -
   * - tap outputs
     - early clock to output
     - +62.3 to +207.1
     - -36.5 to -21.8
     - +3.2
     - -
     - +7.7 to +11.9
     - +72.2 to +228.7
   * - ring inputs
     - setup
     - -34.7 to -9.4
     - -30.5 to -7.5
     - +1.4
     - -5.6 to -3.2
     - -
     - -
   * - ring inputs
     - hold
     - -7.3 to -4.2
     - -9.7 to -6.9
     - -1.1
     - +3.2 to +5.6
     - -
     - -
   * - ring outputs
     - late clock to output
     - +8.3 to +15.6
     - -12.7 to -9.8
     - -1.1
     - -
     - +20.4 to +27.0
     - -
   * - ring outputs
     - early clock to output
     - +39.3 to +48.7
     - -12.7 to -9.8
     - -1.1
     - -
     - +20.4 to +27.0
     - +29.2 to +35.6
   * - jtag_tms, jtag_tdi
     - setup
     - -14.4 to -13.1
     - -13.4 to -11.8
     - +3.1
     - -4.4 to -3.3
     - -
     - -
   * - jtag_tms, jtag_tdi
     - hold
     - -8.5 to -6.8
     - -9.1 to -8.3
     - -2.9 to -2.8
     - +3.3 to +4.4
     - -
     - -
   * - jtag_tdo, jtag_tdo_en
     - late clock to output
     - +6.3 to +11.5
     - -12.7 to -11.8
     - -3.2
     - -
     - +21.8 to +27.2
     - -
   * - jtag_tdo, jtag_tdo_en
     - early clock to output
     - +41.2 to +46.8
     - -12.7 to -11.8
     - -3.2
     - -
     - +21.8 to +27.2
     - +34.0 to +35.6

.. list-table:: Release 1.0 models minus block at FF, ps
   :header-rows: 1

   * - ports
     - arc
     - difference
     - derates
     - clock latency
     - input driver
     - output tables and pin load
     - one late table
   * - covariance inputs
     - setup
     - -29.6 to -21.2
     - -20.3 to -11.9
     - -7.9
     - -2.0 to -1.1
     - -
     - -
   * - covariance inputs
     - hold
     - -3.3 to -2.0
     - -13.7 to -12.1
     - +8.4 to +8.5
     - +1.2 to +2.0
     - -
     - -
   * - cov_ready
     - late clock to output
     - -5.3 to -4.8
     - -18.1 to -18.0
     - +8.5
     - -
     - +4.3 to +4.7
     - -
   * - cov_ready
     - early clock to output
     - +110.6 to +115.5
     - -18.1 to -18.0
     - +8.5
     - -
     - +4.3 to +4.7
     - +115.9 to +120.3
   * - tap_ready
     - setup
     - -33.5 to -33.4
     - -24.7 to -24.3
     - -7.9
     - -1.3 to -1.0
     - -
     - -
   * - tap_ready
     - hold
     - -4.6 to -4.0
     - -14.4 to -13.4
     - +8.5
     - +1.0 to +1.3
     - -
     - -
   * - tap outputs
     - late clock to output
     - -7.9 to +1.4
     - -21.4 to -12.1
     - +8.5
     - -
     - +4.1 to +5.5
     - -
   * - tap outputs
     - early clock to output
     - +37.8 to +141.4
     - -21.4 to -12.1
     - +8.5
     - -
     - +4.1 to +5.5
     - +36.8 to +149.3
   * - ring inputs
     - setup
     - -21.6 to -6.4
     - -16.9 to -4.2
     - -3.0
     - -2.0 to +0.8
     - -
     - -
   * - ring inputs
     - hold
     - -1.5 to +1.0
     - -5.2 to -3.8
     - +3.4
     - -0.8 to +2.0
     - -
     - -
   * - ring outputs
     - late clock to output
     - +8.1 to +10.5
     - -6.8 to -5.4
     - +3.4
     - -
     - +10.8 to +12.5
     - -
   * - ring outputs
     - early clock to output
     - +24.1 to +27.3
     - -6.8 to -5.4
     - +3.4
     - -
     - +10.8 to +12.5
     - +15.0 to +18.2
   * - jtag_tms, jtag_tdi
     - setup
     - -12.5 to -11.6
     - -7.1 to -6.8
     - -3.3
     - -2.1 to -1.3
     - -
     - -
   * - jtag_tms, jtag_tdi
     - hold
     - +0.0 to +1.0
     - -5.0 to -4.5
     - +3.7
     - +1.3 to +2.0
     - -
     - -
   * - jtag_tdo, jtag_tdo_en
     - late clock to output
     - +7.6 to +8.8
     - -6.6 to -6.4
     - +2.7
     - -
     - +11.4 to +12.5
     - -
   * - jtag_tdo, jtag_tdo_en
     - early clock to output
     - +25.7 to +26.7
     - -6.6 to -6.4
     - +2.7
     - -
     - +11.4 to +12.5
     - +17.8 to +18.2

The release 1.0 models' output tables and output pin capacitance together
read 8 to 27 ps above the block's delay under the same constraints at SS
and 4 to 13 ps above it at FF. The pin capacitance alone adds up to 98 ps
at some tap outputs, whose tables lie lower by about as much. We did not
trace this further, since the new models take no delay from those tables.

Release 1.2 at the boundary
===========================

Release 1.2's release run (``make signoff SIGNOFF_ARGS="--release -j 12"``
from a clean checkout of ``7669cc9`` and an empty build folder, on
``409c9f6b…770b``, runs/release-1.2.rst) gives these figures in place of
1.1's above:

* Mean ``clk`` arrival at the core's registers in func: 341 ps at SS,
  251 ps at TT, 201 ps at FF. The core's insertion delays span 350.7 to
  408.3 ps at SS and 198.2 to 244.5 ps at FF (``make own-checks`` in the
  same run), skew 57.7 and 46.3 ps.
* Hold: +10.36 ps at FF in func, shift and capture; func +32.4 ps at SS
  and +19.7 ps at TT. Setup in func: +23.7 / +185.2 / +274.1 ps at SS /
  TT / FF.
* Power 90.55 mW in func and 6.68 mW in shift; static IR 1.49% VDD and
  1.54% VSS in func, 0.11% and 0.12% in shift.
* Current density, ``make em-density`` in the same run: worst 5.39 mA/µm
  on the SRAMs' M4 supply pins (VSS), 5.12 mA/µm on M7, 4.86 mA/µm on
  M6, and 5.20 mA/µm at a bump feed point on VSS, all in func; every
  shift figure is below 0.5 mA/µm.
* Every boundary arc of release 1.2's Liberty views (views/ at
  ``97f79d4``) lies within 0.001 ps of the block's own timing.

Release 1.3 candidate at the boundary
=====================================

r12 with its ECO (``f49ed353…9a3b``), whose whole sign-off with
``--record`` ends in SIGNOFF PASS but which has no release run
(runs/r12.rst), gives these figures:

* Mean ``clk`` arrival at the core's registers in func: 350 ps at SS,
  258 ps at TT, 208 ps at FF. The core's insertion delays span 358.0 to
  405.2 ps at SS and 204.0 to 245.8 ps at FF, skew 47.1 and 41.8 ps.
* Hold: +11.9 ps at FF in func, shift and capture; func +34.2 ps at SS
  and +20.6 ps at TT. Setup in func: +24.4 / +189.2 / +271.4 ps at SS /
  TT / FF.
* Power 90.63 mW in func and 6.68 mW in shift; static IR 1.49% VDD and
  1.54% VSS in func, 0.11% in shift.
* Current density: worst 5.39 mA/µm on the SRAMs' M4 supply pins (VSS),
  5.12 mA/µm on M7 and 5.22 mA/µm at a bump feed point, in func.
* The LEF is release 1.2's; the Liberty views and the chain description
  in views/ are r12's, and every boundary arc lies within 0.001 ps of the
  block's own timing.

Open items
==========

The figures in the sections above are release 1.1's (r10 with its slew
ECO, ``e726c9bf``, signed off by its release run from a clean checkout of
``3dd968a``, runs/release-1.1.rst), except the sections "Spare cells and
revision" and "Release 1.2 at the boundary", which describe release 1.2.
Release 1.2 (r11 with its ECO, ``409c9f6b…770b``) passes its release run
from a clean checkout of ``7669cc9`` (runs/release-1.2.rst) with SIGNOFF
PASS, but the floorplan check fails on it (54.0% of the L on the final
database), so it is not signed off as the requirements define it; it also
has the reset faults in its crossings that release 1.3 repairs. The views
in views/ are the release 1.3 candidate's (section "Release 1.3 candidate
at the boundary"); release 1.2's are those at ``97f79d4``.
``signoff/pending`` lists the floorplan check of r12 (54.2%). What the top
should still know:

* Release 1.2's hold is +10.36 ps at FF in every mode and r12's +11.9 ps
  (1.1: +4.3 ps in capture and +5.0 ps in func). Keep the 6 ps of hold
  margin above on paths across the boundary.
* The sections above give 1.1's clock arrival, hold and current-density
  figures; section "Release 1.2 at the boundary" gives 1.2's, which
  replace them for a top that takes release 1.2.
* The charge per shift edge and the peak-window drops come from the 1.1
  layout with the working run's parasitics, which equal the release run's
  but for the SPEF's date line. The drop with all four groups on one edge
  is solved for capture edges (0.63% / 0.61%); for the sum of the four
  groups' shift edges it is only bounded from below (at least 1.23% /
  1.01%).
* The block's share of the chip's IR-drop budget is not yet agreed with the
  top.
* Flat timing of the top with both copies is not yet measured.
* Every macro timing and power figure rests on typical-only models.
