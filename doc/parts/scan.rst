Scan chains
===========

Every core register that can be scanned becomes an ASAP7 scan flop and sits
in one of 16 chains. The chains form four groups of four, one group per group
clock of ``clock_control``, so the groups shift at the four quarters of the
shift frame and capture together. Chain k runs from ``scan_in[k]`` to
``scan_out[k]`` and belongs to group k / 4 (chain 4g + i is chain i of group
g). The RTL has no scan logic beyond the port gates: the flow swaps the flops
after floorplan and builds the groups and chains from the placement.

Groups and chains
-----------------

With T scan flops and c = ⌊T/16⌋, every group holds between 4c and 4c + 4
flops and every chain holds c or c + 1. The remainder T − 16c (0 to 15) is
shared out one flop at a time, at most four to a group, and inside a group
the longer chains come first. For example, the two-lane netlist has
T = 15,457 scan flops, so c = 966 and the remainder is 1. Group 0 then holds
3,865 flops and the other groups 3,864, chain 0 is 967 long and the other 15
chains are 966.

A group is a compact region of the placement. The placed scan flops are cut
in two by a vertical or a horizontal line, at the point that leaves exactly
the flop count of groups 0 and 1 on the low side, and each half is cut again
in the same way. Of the two directions, each cut takes the one whose parts
have the smaller bounding boxes (sum of half-perimeters), because on the L
outline the longer side of a region says little about where its flops lie.
Each group is one of the four rectangles, and its flops are moved from group
clock 0 to the output of their group's clock gate
(``u_clock_control.g_group[g].u_group_gate``). A chain never leaves its group,
so every hop of a chain is timed within one shift clock and no lockup latch is
needed.

Inside a group the flops are ordered along a serpentine: horizontal strips
about 1.7 flop pitches high, left to right in even strips and right to left in
odd ones. The serpentine is cut into the four chains in order, so each chain
covers a band of the group. A synchronizer's first stage (``*.sync_meta*``)
may sit inside a chain but never at its end, because the crossing check
requires its output to reach only the second stage and flops. Where a cut
would end a chain on one, the nearest earlier flop that is not a first stage
moves to the end.

Scan flops and inversion
------------------------

DFFHQNx1, x2 and x3 become SDFHx1, x2 and x3 of the same threshold voltage
after floorplan. The SDFH cell has only the QN output, and in shift
QN takes the inverse of SI, so every stage of a chain inverts. A bit that
enters ``scan_in[k]`` leaves ``scan_out[k]`` inverted once per flop of the
chain, and a chain of odd length returns it inverted. The description gives
this as the chain's inversion parity (length mod 2). No scan flop has an
asynchronous reset, so core registers use synchronous resets.

Between the swap and the stitch, every SI pin is tied low by one TIELO cell
(``scan_si_tie``) and every SE pin is on the ``scan_en`` net. The tie cell is
removed when the chains are stitched after global placement. SE stays on the
port net and is buffered by the placement repair like any other high-fanout
net.

Ports and port gates
--------------------

.. list-table::
   :header-rows: 1

   * - port
     - path
   * - ``scan_en``
     - to SE of every scan flop and to the frame sequencer in ``clock_control``
   * - ``scan_in[k]``
     - AND with ``test_mode`` in ``u_scan_in_gate_k``, then SI of the head of
       chain k
   * - ``scan_out[k]``
     - QN of the tail of chain k, AND with ``test_mode`` in
       ``u_scan_out_gate_k``

Synthesis removes the RTL's scan port gates, since their inputs feed nothing
and ``scan_out`` is constant 0, so the stitch script creates both gates as
AND2x2 cells. It takes ``test_mode`` from the inverter after the TAP's test
mode register (``u_jtag_tap.test_mode``), whose flop has only QN. In
functional mode the gates' ``test_mode`` pins (B) hold both ends of the chains
at 0.

Shift and capture
-----------------

The tester enters scan mode through the TAP (SCAN_MODE = 1) and then clocks
``jtag_tck`` with TMS low, so the TAP stays in Run-Test/Idle. The frame rules
are those of the section "Shift and capture frames": four ``jtag_tck`` edges
make a frame, a shift frame pulses group g at phase g, and a capture frame
pulses every enabled group at phase 0. A chain of group g therefore takes its
``scan_in`` bit at the phase-g edge and shows its next ``scan_out`` bit right
after it. The tester holds ``scan_in[k]`` around that edge only and reads
``scan_out[k]`` before the next phase-g edge.

A test loads every chain with c + 1 shift frames, runs one capture frame and
unloads with c + 1 shift frames, overlapping the next load. The capture frame
is chosen by ``scan_en`` low between the phase-3 edge and the falling edge
after it, and the shift frames that follow by ``scan_en`` high in the same
window of the capture frame. Because every group pulses at phase 0 of the
capture frame, all flops capture on the same edge and paths between groups
see an ordinary single-cycle capture.

In an example with one chain of three flops in group 1, the tester shifts in
0, 1, 1 and captures. Times are within each 40 ns frame, so group 1 pulses at
10 ns of a shift frame.

.. list-table::
   :header-rows: 1

   * - frame
     - ``scan_en``
     - ``scan_in`` at 10 ns
     - QN of flops 0, 1, 2 after 10 ns
     - ``scan_out`` after 10 ns
   * - 0 (shift)
     - 1
     - 0
     - 1, x, x
     - x
   * - 1 (shift)
     - 1
     - 1
     - 0, 0, x
     - x
   * - 2 (shift)
     - 1, 0 at 31 ns
     - 1
     - 0, 1, 1
     - 1
   * - 3 (capture)
     - 0, 1 at 31 ns
     - any
     - D0, D1, D2 inverted at 0 ns
     - inverse of D2
   * - 4 (unload)
     - 1
     - next load
     - shifted
     - D1

In frame 3 the chain captures at 0 ns with the other groups, and nothing
pulses at 10 ns. The unload then reads the captured tail before the first
unload edge, and each later bit one flop further up the chain with one more
inversion, so the tester expects ``scan_out`` = captured QN of flop L − 1 − u,
inverted u times, before unload edge u.

Registers outside the chains
----------------------------

The swap script decides for every register in this order, and the first rule
that applies gives the reason written to the description.

.. list-table::
   :header-rows: 1

   * - rule
     - reason in the description
   * - instance under ``u_jtag_tap``
     - TAP register, on jtag_tck and reset by jtag_trst_n
   * - instance under ``u_clock_control``
     - test-control register in clock_control
   * - instance under ``u_core_reset``
     - reset synchronizer
   * - clock traced back to ``ring_clk``
     - ring stage, on ring_clk
   * - clock traced back to ``jtag_tck``
     - TAP domain, on jtag_tck
   * - clock not from a group clock gate
     - not on a group clock, or clocked from port NAME, not a group clock
   * - DFFASRHQN master
     - asynchronous reset, no scan twin
   * - falling-edge master
     - falling-edge register

Every other register on a group clock with a DFFHQNx1, x2 or x3 master is
swapped. A register under another master (DFFHQx4, for one) stops the swap
with an error, because the flow must keep that master out of synthesis.

Chain description
-----------------

The stitch script writes ``scan_chains.json`` to the flow's results folder
(``SCAN_CHAINS_FILE`` names another path). Names are plain instance names
without escapes, and places are cell centres in µm at the time of stitching.

.. list-table::
   :header-rows: 1

   * - key
     - contents
   * - ``scan_flops``
     - T
   * - ``chain_length``
     - c
   * - ``scan_enable``
     - ``scan_en``
   * - ``groups``
     - per group: ``group``, ``flops``, ``clock_gate``, ``clock_net`` and
       ``region`` [x0, y0, x1, y1]
   * - ``chains``
     - per chain: ``chain``, ``group``, ``length``, ``scan_in``,
       ``scan_out``, ``inversions`` (the length), ``parity`` and ``flops``,
       a list of [name, x, y] from head to tail
   * - ``first_stages``
     - synchronizer first stages inside the chains
   * - ``unscanned``
     - per register outside the chains: ``instance``, ``master``,
       ``reason``

Checks
------

``make scan-check`` reads the description and fails unless every group holds
4c to 4c + 4 flops, every chain c or c + 1, every flop lies in its group's
region, no chain ends on a synchronizer first stage, every scan flop is in
exactly one chain and none is also listed as unscanned. It then runs the same
check on ``tests/scan/unbalanced.json``, a description with a chain of c + 2
and a group of 4c + 5, and fails if that one passes.

``make scan-sim`` simulates the netlist written from the flow's database
(``SCAN_DB``, the final database by default) in Verilator, with cell
functions read from the Liberty views and the scan flops and clock gates
modelled in ``tests/scan/scan_cells.sv``. The testbench enters scan mode
through the TAP, finds the frame phase from the outputs, checks that each
group shifts at its own phase, shifts a flush pattern (0011) and a random
pattern through all 16 chains with each input valid only around its group's
edge, and compares every output bit with the length and parity of the
description. It then loads random data, runs one capture frame, checks that
every scan flop captured exactly once and all on the same edge, and unloads,
comparing each bit with the captured state of the flop that the description
puts at that place in the chain. For this the netlist is written with every
scan flop renamed after its chain and place (``scan_flop_5_12``), because
Verilator hashes long instance names, and a description name that the
database does not hold stops the run.

Results
-------

The checks have been run after global placement, on the flow's three-lane
database and on a two-lane netlist placed in a larger outline, not yet on a
routed database.

.. list-table::
   :header-rows: 1

   * - figure
     - three lanes
     - two lanes
   * - scan flops T, c
     - 12,001, 750
     - 15,457, 966
   * - group sizes
     - 3,001, 3,000, 3,000, 3,000
     - 3,865, 3,864, 3,864, 3,864
   * - chain lengths
     - 751 (chain 0), 750
     - 967 (chain 0), 966
   * - registers outside the chains
     - 366
     - 366
   * - scanned synchronizer first stages, at a chain end
     - 2, none
     - 2, none
   * - mean hop between chained flops
     - 1.4 to 2.0 µm
     - 1.8 to 2.1 µm
   * - ``scan-sim``
     - pass, 2,261 shift frames, 7 min to build, 10 s to run
     - pass, 2,909 shift frames, 14 min to build, 37 s to run

The 366 registers outside the chains are 258 of the ring stage, 64 of the
TAP, 26 in the MBIST status synchronizers on ``jtag_tck``, 16 in clock control
and the 2 of the core reset synchronizer. The swap takes 5 s and the stitch
under 20 s.

Flow
----

The floorplan hook sources ``flow/scan/swap.tcl`` after pin placement, and the
global placement hook sources ``flow/scan/stitch.tcl``, each with the design
loaded. Both scripts read these environment variables, and all are optional.

.. list-table::
   :header-rows: 1

   * - variable
     - default
     - use
   * - ``SCAN_DIR``
     - ``RESULTS_DIR``
     - folder of both files below
   * - ``SCAN_CHAINS_FILE``
     - ``SCAN_DIR/scan_chains.json``
     - the description
   * - ``SCAN_UNSCANNED_FILE``
     - ``SCAN_DIR/scan_unscanned.tsv``
     - the registers outside the chains, written by the swap and read by
       the stitch
   * - ``SCAN_EXCLUDED``
     - none
     - further {pattern reason} pairs, matched ahead of the built-in rules
   * - ``SCAN_TEST_MODE_NET``
     - the inverter after ``u_jtag_tap.test_mode``
     - net for the port gates' B pins
   * - ``SCAN_FIRST_STAGE``
     - ``*.sync_meta*``
     - patterns of synchronizer first stages

The four group clock gates must survive synthesis and the floorplan's
dead-logic sweep, since gates 1 to 3 have no loads until the stitch. The
functional-mode constraints hold the B pins of ``u_scan_in_gate_*`` and
``u_scan_out_gate_*`` at 0.
