Verification
============

The top-level testbench (``tb/ce_solver_tb.sv``) checks ce_solver from its
ports alone, against the specification and the model's cases. It was written
from the documents, not from the RTL. It instantiates the block once as
``dut``, with a behavioural IEEE 1149.1 TAP (``tb/jtag_neighbour.sv``) on each
side of it on the JTAG chain, and it drives every clock at its own period:
``clk`` from the ``+period_ns`` argument, ``ring_clk`` at 8.0 ns and
``jtag_tck`` at 10.0 ns. Each clock may run at any frequency up to its rated
one, so one step of the resets run slows ``clk`` to 16 ns and then to 40 ns
before it returns to the rated period. The three resets start high and fall
at once, so that every asynchronous reset flop sees an edge, and the ports
are judged from the first clock edges in reset on. A run is chosen with
``+test=NAME`` and, where it draws random numbers, ``+seed=N``. It ends with
``BENCH PASS``, or with one ``BENCH FAIL`` line for every failed check. A
watchdog ends a run that hangs after 400 µs of simulated time.

Testbench
---------

.. list-table::
   :header-rows: 1

   * - part
     - job
   * - covariance driver
     - sends queued beats, with random gaps when asked, holds each beat until
       it is taken and records the cycle in which every message's last beat
       is taken. A run may take the link over and drive it by hand.
   * - tap scoreboard
     - drives ``tap_ready`` at a given percentage, checks that a beat offered
       and not taken stays unchanged, and matches every beat by
       (``tap_config``, ``tap_output``) to the expected beats of the case, in
       beat order, comparing data and all sidebands
   * - ring host
     - sends frames and fills the other slots with random data, and checks
       every frame one ``ring_clk`` later: forwarded unchanged, claimed (only
       an own unclaimed request), dropped (only in a ring reset) or a read
       response in an empty slot, in the order of the claimed reads. A
       refused access is sent again.
   * - JTAG host
     - IR and DR scans through the three-device chain with both neighbours in
       BYPASS, and checks ``jtag_tdo_en`` on every edge of a scan
   * - root clock monitor
     - every change of ``cov_ready`` and of the tap link outputs falls on a
       rising edge of ``clk`` in func, on a rising edge of ``jtag_tck`` in
       scan mode, and on either while the root multiplexer changes over.
       Changes while ``rst_n`` is low are not judged.
   * - reset monitors
     - ``cov_ready`` and ``tap_valid`` low while ``rst_n`` is low,
       ``ring_out_valid`` low while ``ring_rst_n`` is low, ``jtag_tdo`` and
       ``jtag_tdo_en`` low while ``jtag_trst_n`` is low, and ``jtag_tdo`` low
       whenever ``jtag_tdo_en`` is low
   * - case player
     - reads a file of ``tests/cases`` with ``$readmemh`` and plays its ring
       writes, covariance beats and expected beats in order, as the
       specification's Test cases section describes

Inputs change on the falling edge of their clock. A handshake on the core
links is judged a quarter period after the falling edge, where every input has
settled and the rising edge that takes the beat is still to come, so a reset
asserted earlier in the cycle can be seen to withdraw ``cov_ready`` or
``tap_valid`` before the edge. Before the host sends a message that depends on
a ``CONFIG_c`` write, it reads the register back, because a claimed write has
not reached the core yet.

A handshake judged a quarter period after the falling edge cannot tell which
edge of ``clk`` the core took the beat on, so the root clock monitor times
the outputs instead. The process that makes each clock stamps its rising
edges before any process that the edge wakes, and in a zero-delay run a
register output changes in the time step of its clock edge. A core that runs
on the wrong edge therefore shows at once. With ``clk`` inverted at the
root multiplexer's output gate, for example, ``cov_ready`` rises at 51.2 ns
on the falling edge after the rising edge at 50.6 ns. The change-over
windows follow the specification's section "Shift and capture frames". On
entry either clock is accepted from the SCAN_MODE write until the host's
update scan returns on the first rising edge of ``jtag_tck`` after
Update-DR, 5 ns after the update, by when the ``clk`` side (off within three
``clk`` cycles) has stopped. On exit either is accepted from the write until
four ``clk`` periods after the falling edge of ``jtag_tck`` that turns the
``jtag_tck`` side off. The reset_sweep run accepts either while its random
TMS may have entered scan mode, until four ``ring_clk`` cycles after the TAP
reset.

The workload run prints ``FIGURE solve_cycles N`` and ``FIGURE lanes L``.
N is the longest solve of the run, counted in ``clk`` cycles from the cycle in
which the last beat of its message is taken to the cycle in which its last
tap beat is taken, with ``tap_ready`` held high. L is read from INFO over the
ring. The run also prints ``FIGURE workload_start_ns T0`` and
``FIGURE workload_end_ns T1``, which bound the functional power window. T0 is
the rising edge of ``clk`` that takes the last beat of the first solve's
message, rounded down to a whole ns, and T1 the edge that takes the last tap
beat of the last solve, rounded up. The window therefore holds the six solves
whole, and the five messages between them, which wait until the solve before
has ended. On the RTL it runs from 642 to 138,428 ns.

The run fails unless N is exactly 20,464, the figure of the release run on
the RTL, which both netlists give too (see "Gate-level runs"). The
specification gives the solve a budget and not a count, but its arbitration
rules fix the schedule cycle by cycle, so a change that moves a grant and
keeps every tap still fails here.

The shift_power run prints ``FIGURE shift_start_ns T0`` and
``FIGURE shift_end_ns T1`` around 1,000 shift frames with all four groups
enabled. T0 is the falling edge of ``jtag_tck`` before the first phase-0 edge,
where the frame sequencer sets the first enables, and T1 is T0 + 40,000 ns, so
the window holds whole frames and every group shifts exactly 1,000 times in
it. That is 36,000 ``clk`` periods and more than one load of the longest
chain, which holds about 770 flops at two lanes. The run holds every idle input still
(``cov_data`` and ``cov_last`` at 0, empty ring slots at 0, ``tap_ready``
high), so the activity in the window is the shift load alone.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - run
     - what it checks
     - rule or review finding
   * - ``workload``
     - the workload case: six back-to-back solves at N = 24, M = 16, cap 6,
       threshold off, on configurations 0 to 3 and again on 0 and 1 from their
       stored taps. Every tap against the model, SOLVE_COUNT, BREAKDOWN and
       ERROR_COUNT afterwards, the four figures, and the longest solve at
       20,464 cycles. Its activity is the functional power load.
     - specification, Cycle budget and Arbitration
   * - ``solves``
     - the cases warm, threshold_one, threshold_pairs, sizes, high_snr,
       n_change, warm_threshold and breakdown one after the other, each from
       cleared warm starts (a CONTROL write), with the counters checked after
       each. Then 130 solves of one N = 1, M = 1 message on configuration 5
       with cap 0, the first alone and the rest back to back with
       ``cov_valid`` held high, so that beats pass through the input's skid
       register. Every tap vector must equal the first, SOLVE_COUNT must
       grow by 130 (past bit 7) and ERROR_COUNT must stay 0. Then one such
       message with b = 0 and threshold 1: a beat of zero taps with
       ``tap_status`` 01, because a zero residual mantissa meets any
       threshold at the initial residual, and BREAKDOWN unchanged. Ring
       reads of every register and writes of an unused CONFIG register run
       beside the solves.
     - DR-2 (one or three sides busy, M = 3, N = 12 and 18), DR-3 (high SNR),
       specification, Stopping, interface, Flow control, Warm start and
       Registers
   * - ``backpressure``, seeds 1 and 2
     - the same cases with random ``cov_valid`` gaps (20 to 70%),
       ``tap_ready`` at 15 to 60% and stretches with ``tap_ready`` low,
       plus the ring traffic
     - interface, Flow control and Tap link
   * - ``resets``
     - ``rst_n`` for one ``clk`` period at the last beat of an output with
       ``tap_valid`` and ``tap_ready`` high, then a kernel load in the next
       cycle and a ring read on the next ``ring_clk`` edge (refused), and the
       warm case replayed, whose first solve must start from x0 = 0.
       ``rst_n`` with ``cov_valid`` and ``cov_ready`` high in a kernel load.
       An MBIST run bit held through a core reset starts nothing.
       ``ring_rst_n`` for 8 ns with ``ring_out_valid`` high while a solve
       runs, then frames from the first cycle after it (the first dropped,
       the rest claimed) and CONFIG kept. ``jtag_trst_n`` for 10 ns in
       Shift-DR while a solve runs, then TMS = 0 on the first edge and the
       three IDCODEs. Then, with ``clk`` at 16 ns and at 40 ns,
       ``ring_rst_n`` for 8 ns at 64 moments spread over the eight ``clk``
       periods after the claim of a CONFIG_4 write, and at 16 moments after
       the claim of a CONFIG_4 read. A CONFIG_5 write claimed on the third
       ``ring_clk`` edge after the release must read back 20 ``clk`` periods
       later, and the read raised before the reset must get no response.
     - specification, Resets and Release and the first access, DR-4, DR-5,
       integration notes, Clocks
   * - ``reset_sweep``
     - all three resets together, each at its minimum length, from three
       random start states (a case cut short, random ring frames, the TAP left
       in a random state by random TMS), then every reset value and a case
       from cold. Then all resets together, ``rst_n`` alone and
       ``ring_rst_n`` alone in each of 96 ``clk`` cycles of a ring write and
       read: no lost or stray frame afterwards and CONFIG_0 at its reset
       value after a core reset. After a ring reset CONFIG_0 must hold the
       new value if the write's request rose before the reset (1.5
       ``ring_clk`` periods after the write enters ``ring_in``, 84 of the 96
       cycles), and the old or new value otherwise.
     - specification, Resets and Clock domain crossings
   * - ``ring``
     - INFO, reset values, CONFIG read and write, bits 31:30 of CONFIG,
       read-only and undefined addresses, four back-to-back reads claimed and
       a fifth refused, a burst of four writes, frames of other blocks and
       claimed, response and reserved frames passed unchanged, two reads
       claimed in consecutive slots and held back through 60 full slots (the
       second must wait for the first response, and both must come back in
       order with their data), requests refused while the core is in reset.
       Then ``ring_rst_n`` for 8 ns at 81 moments 0.1 ns apart, from 0.05 to
       8.05 ns after the edge that raises the request of FIFO slot 3, once
       with a write and once with a read of CONFIG_6 in that slot, while
       slot 0 holds a CONFIG_2 write that slot 1 overwrote. After each reset
       CONFIG_2 must read the newer value and CONFIG_6 the value written (or
       its old value after the read), no response may come for the read, and
       a CONFIG_6 write must read back. Last, ``ring_rst_n`` at 26 moments
       0.5 ns apart (50.25 to 62.75 ns after the first claim, around the
       second request) in a burst of four writes to CONFIG_0 to CONFIG_3
       that fill slots 2, 3, 0 and 1. The writes carried out must be the
       first ones claimed, and every write whose request rose before the
       reset must land. The first request rises 8 ns after the first claim
       and the second at 56 ns. A write that is only queued may land or not.
     - interface, Register ring, DR-6, specification, Clock domain
       crossings and Release and the first access
   * - revision, in ``tap`` and ``ring``
     - the metal revision, expected from ``+revision=<hex>`` (3, release
       1.3's, when it is absent, as in design.json; the ECO rehearsal passes
       ``+revision=3``). IDCODE must read {revision, 0xCE5_0001} wherever a
       run reads it (tap, resets, reset_sweep, shift_power), and INFO[7:0]
       {0000, revision} at the first INFO read of the ring, workload, shift
       and shift_power runs. The tap run prints ``REVISION IDCODE by
       instruction`` and the ring run ``REVISION INFO version byte``, each
       with the value read, the value expected and ``ok`` or ``wrong``. No
       FIGURE line is printed, because sign-off records every figure and a
       later revision would then differ from the record. ``+revision=2`` on
       the RTL (revision 3) fails the tap run on four IDCODE checks and the
       ring run on the version byte
     - interface, Register ring and JTAG TAP, section "Revision";
       specification, section "Revision"
   * - ``tap``
     - the three IDCODEs after TRST is released with TMS at 1 and a TMS of 0
       on the first edge, IDCODE by instruction, BYPASS and the ten undefined
       codes, the length of every data register through the chain, capture and
       update of SCAN_MODE, GROUP_SELECT and MBIST_STATUS, a scan paused in
       Pause-DR, and Test-Logic-Reset by TMS clearing the test registers
     - interface, JTAG TAP ("JTAG chain and boundary scan", section 3.3, and
       "Programming devices in a JTAG daisy chain topology", section
       "Daisy-chain IR and DR scans")
   * - ``mbist``
     - status 0 after reset, a test on all ten macros with a kernel load
       waiting (``cov_ready`` low for 2,567 cycles within one, STATUS bit 2,
       status 0x0003), the kernel
       cleared by a test (a solve before the reload counted in
       ``error_count[15:8]``), the warm case after a test matching the model
       from x0 = 0, a request during a solve refused (0x0007) with the solve
       unharmed, and the next request accepted. Then, after a passing test,
       ``rst_n`` for one ``clk`` period falling at 18 moments 0.1 ns apart
       (0 to 1.7 ns) before the ``jtag_tck`` edge on which the status
       synchronizer's first stage samples, and always 0.25 ns before a
       ``clk`` edge. That sample is the edge into Select-DR-Scan, and
       Capture-DR two edges later takes it. A capture with done = 1 must
       read 0x0003 and one with done = 0 must read 0x0002 or 0x0000, and at
       least one must read 0x0002 (on the RTL, 11 of the 18 do). A test
       follows each reset and must pass.
     - interface, Memory BIST, DR-4
   * - ``shift``
     - ``scan_out`` at 0 and no tap beat in func with ``scan_en`` and
       ``scan_in`` toggling while the ring works. Scan mode with all four
       groups for 100 shift frames of random fill, 4 capture frames and 10
       more shift frames, with ``scan_en`` changed after the phase-3 edge,
       SCAN_MODE and GROUP_SELECT read back, then func, ``scan_out`` at 0,
       and after a core reset INFO, STATUS, SOLVE_COUNT, ERROR_COUNT and
       CONFIG_3 at their values. Then a reserved one-beat message offered in
       scan mode: with every group off in GROUP_SELECT, through 10 shift and
       10 capture frames, it must not be taken (ERROR_COUNT 0) and CONFIG_3
       keeps the value written before. With every group on, through 14
       capture frames, it must be counted and CONFIG_3 still holds. Then,
       after a core reset and a kernel load, one N = 1 message solved in func
       at weight 16, and the same message at weight 0 with its first three
       beats taken in 300 capture frames and its b beat in func: the two tap
       vectors must be equal. Then a core reset, ``scan_out`` at 0 and a case
       matching the model.
     - specification, Scan modes and clocking, Memories, Blend, DR-11
   * - ``errors``
     - a solve before any kernel load, reserved kinds 2 and 3, early and
       missing ``cov_last`` on a solve and on a kernel load (which leaves the
       kernel invalid), N = 0, N = 25, M = 0 and M = 17, each counted in the
       right byte of ERROR_COUNT with no solve started, then a good solve and
       a clear of the counters
     - interface, Errors, specification, Kernel-valid bit
   * - ``shift_power``
     - scan mode entered through the TAP as a tester does it (GROUP_SELECT
       written to 1111 and read back, SCAN_MODE = 1, then Run-Test/Idle with
       ``jtag_tck`` running), ``scan_en`` high and 1,000 shift frames in
       which the four ``scan_in`` bits of each group change after that
       group's edge. ``ring_out_valid``, ``ring_out_data``, ``jtag_tdo``
       and ``jtag_tdo_en`` may not change in the window, and
       ``ring_out_valid`` and ``jtag_tdo_en`` are low. Then SCAN_MODE reads
       1 and after the exit 0, GROUP_SELECT reads 1111, IDCODE is read,
       ``scan_out`` is 0, and after a core reset INFO, STATUS, ERROR_COUNT
       and CONFIG_0 read their values. Its activity is the shift power load.
     - specification, Scan modes and clocking, integration notes, Test
       access

The warm-start rules are covered from several sides: warm and n_change
(stored taps, N growing and shrinking), warm_threshold (a warm start that
already meets the threshold), the CONTROL write between cases (a stale warm
start would change the next case's taps), and the cold starts after a core
reset and after an MBIST run.

The unit benches of ``make infra-test`` drive the ``revision`` input of
``jtag_tap`` and ``ring_if`` themselves. ``jtag_tap_tb`` reads IDCODE with
revision 0xD, 2 and 5 and ``ring_if_tb`` reads INFO with 0xA and 5, so each
bit is seen at 0 and at 1, and ``clock_control_tb`` reads IDCODE with 7
after its clock checks. On a copy of ``jtag_tap`` and ``ring_regs`` that
takes a constant 2 in place of the input, all three fail (IDCODE
0x2CE5_0001 for 0xDCE5_0001 and for 0x7CE5_0001, INFO 0x302 for 0x30A).

The reset sweeps of the resets, reset_sweep, ring and mbist runs fail on
release 1.2's RTL run with ``+revision=2``, and every other check passes
there. Counted with the limit of ten failures lifted, the ring run leaves
CONFIG_2 at the stale value of slot 0 at 21 of the 81 write moments and 22 of
the 81 read moments (from 0.15 to 3.15 ns after the request), and CONFIG_6 at
its old value at 27 write moments (0.05 to 2.65 ns). In the burst it loses
the CONFIG_1 write at 6 moments (56.25 to 58.75 ns), and at 5 of them reads
new, old, new, old from CONFIG_0 to CONFIG_3. The reset_sweep run loses the
CONFIG_0 write once, in cycle 12, 0.72 ns after its request. The resets run
loses the CONFIG_5 write at 32 of 64 write moments and 8 of 16 read moments
with ``clk`` at 16 ns, and at 24 and 6 with ``clk`` at 40 ns. In the mbist
run 3 captures read 0x0003 and 15 read 0x0000. Three scratch copies of the
repaired RTL show the other checks at work. One that sends the response of a
read raised before a ring reset fails the resets run with two responses for
one read, at 5 of the 16 read moments with ``clk`` at 16 ns and 4 at 40 ns.
One that clears a raised request in a ring reset fails the ring run on
CONFIG_6 at 6 write moments (0.05 to 0.65 ns) and on CONFIG_1 at 56.75 ns,
and the resets run on CONFIG_5 at 8 moments.
One that clears pass a cycle before done fails the mbist run with 0x0001 at
11 moments. At the rated ``clk`` a read raised before a ring reset is
acknowledged while the ring stage is still in reset, so only the slow
``clk`` of the resets run can show such a response.

Scan runs
---------

On the final netlist every scannable core register is a scan flop in one of
16 chains, and its group follows from where it was placed, so the registers
of any unit can be in any group. In a shift frame each flop takes the bit of
the flop before it in its chain. From the first shift frame on, the core
registers, ``scan_out``, ``cov_ready`` and the tap link therefore carry chain
data, and only the chain description says which bit shows where. A
port-level test cannot predict that data, nor what a capture frame does when
some groups are enabled and others are not. On the RTL every core register is
on group clock 0 and ``scan_out`` is 0, so such checks pass there and fail on
the netlist. The ``shift`` and ``shift_power`` runs check only what holds for
every placement:

* TAP responses in and after scan mode (IR and DR scans, SCAN_MODE and
  GROUP_SELECT read back, ``jtag_tdo_en`` low in Run-Test/Idle in every
  frame),
* outputs that no chain drives, which are ``scan_out`` at 0 outside scan mode
  and, in the shift_power window, the ring stage and the TAP, with no ring
  frame sent and no read open,
* the register values after the exit and a core reset, and a case against
  the model after them,
* capture frames from a functional state with all four groups enabled or
  none. A capture frame pulses every enabled group on the same edge, so with
  all four the whole core takes one functional step a frame, and with none
  no core register is clocked in any frame,
* the edges on which the core outputs change, which are rising edges of
  ``jtag_tck`` in scan mode whatever the chains carry.

From the entry into a shift session to the core reset after it, the tap
scoreboard only counts beats, and no core output value is judged. The one
exception is the blend session below, which runs capture frames alone.
The chains themselves are checked by ``make scan-sim`` on the netlist written from the
layout database, against the chain description (ce_solver specification,
section "Scan chains and groups", "Checks"). It loads and unloads every
chain, checks that each group shifts at its own phase and runs one capture
frame.

In test mode every memory wrapper returns its registered write data in
place of read data (specification, section "Test mode signal"). The shift
run checks this for ``kernel_ram``, whose only reader is the blend. With
every group on and ``scan_en`` low, the header, lag and exponent beats of an
N = 1 message are taken in capture frames, one beat on a phase-0 edge. The
assembly then waits for the b beat and writes the idle link word into its
write data register every cycle, so each kernel read of the blend returns
that word, held at 0x0000_0000_0000_4000. Both kernel terms of lag 0 are
then (16384, 0) and the model term is (8192, 0). At weight 0 lag 0 is
8192 + σ² = 8448, which is what the message's measured lag 0 of (8192, 0)
gives at weight 16. The b beat follows in func, so the solve runs on the
macros, and its tap vector must equal that of the same message solved
wholly in func at weight 16 just before. On the RTL that vector has status
0, exponent 0x11 and tap 0 0x3EC2_7CC0. With bit 31 of the write data
register stuck at 1 the kernel words read (16384, −32768), lag 0 becomes
−24576 + 256, and the solve ends as a breakdown with zero taps.

Two details hold the comparison together. The exponent beat's write to
``xcorr_ram`` in capture frames does not reach the idle macro, so the solve
reads the word that the func solve left there, which is the same. The
message is finished in func without the core reset that the specification
asks for after a scan test, because no shift frame has run and the core
state is functional. The other wrappers' write data registers
(``ws_bank``, ``xcorr_ram``, ``work_ram``) are not checked this way.

``scan_en`` is raised only after ``clk`` has left the core on the scan-mode
entry, and lowered at the end of the last frame, before ``clk`` returns, as
a tester does it. The interface document gives ``scan_en`` as ignored
outside scan mode, and the first step of the shift run holds the block to
that: it toggles ``scan_en`` and ``scan_in`` in func while the ring writes
and reads CONFIG_3, and no tap beat may appear. In the final netlist the SE
tree takes ``scan_en`` through an AND with ``test_mode`` (``u_scan_en_gate``,
specification, section "Scan enable tree"), and the step passes there.

Four-state check
----------------

``make fourstate`` runs ``tests/fourstate/ce_solver_fourstate_tb.sv`` in Icarus
with the macro models. After the three resets it reads IDCODE, plays the kernel
load and the N = 1 solve of the sizes case and waits for its tap beat. On every
edge of their clocks it fails on an unknown value of ``cov_ready``,
``tap_valid``, ``ring_out_valid``, ``jtag_tdo``, ``jtag_tdo_en`` and
``scan_out``, and, while a beat is valid, of ``tap_last``, ``tap_config``,
``tap_output``, ``tap_status`` and the kind, claimed and id fields of a ring
frame. It then enters scan mode through the TAP (SCAN_MODE written to 1 and
read back as 1) and runs 200 ``jtag_tck`` cycles in Run-Test/Idle with
``scan_en`` and ``scan_in`` random, and fails unless ``scan_out`` is 0 on
every falling edge of ``clk`` and rising edge of ``jtag_tck`` in that time
(1,999 samples): the RTL has no chains, so its ``scan_out`` is 0 in every
mode (interface, section "Ports"). The target then runs it again with
``+skip_reset`` (``rst_n`` never asserted)
and requires that run to fail, and runs it on a copy of the top without the
constant on its chain outputs (``assign scan_chain_out = '0;`` removed) and
requires that run to fail on ``scan_out`` in scan mode; there ``scan_out``
is unknown in all 1,999 samples. The Verilator bench does not see that
fault: it is two-state, and it does not judge ``scan_out`` in scan mode,
where the final netlist's chains drive it (see "Scan runs").

Gate-level runs
---------------

Sign-off runs every bench run on two netlists, from three random starts and
from all ones, with no delays and the scan ports driven by the bench as on
the RTL. The synthesized netlist is ``base/1_2_yosys.v``. The final netlist
is the one that sign-off writes from the final database of r10 with its
slew ECO (``eco/6_final.odb``, sha256 ``e726c9bf…ee5c``), with the 16
chains, the group gates, the scan port gates and the AND of ``scan_en``
with ``test_mode`` in place.

.. list-table:: Gate-level runs, four starts each
   :header-rows: 1

   * - netlist
     - bench
     - run
     - result
   * - synthesized
     - current
     - release 1.1's release run (sign-off gatesim)
     - every run passes from every start
   * - final
     - current
     - release 1.1's release run (sign-off gatesim)
     - every run passes from every start
   * - synthesized and final (release 1.0's layout)
     - release 1.0
     - release 1.0's release run (sign-off gatesim)
     - every run passes from every start

The gatesim check of release 1.1's release run passed 24 of 24 items
(runs/release-1.1.rst), with the current bench: the root clock monitor,
the blend session, the schedule check and the zero-b solve included. Both
netlists printed the RTL's figures from every start (20,464 cycles, 642
to 138,428 ns, and 1,690 to 41,690 ns). Before that run, the current
bench had been run on both netlists with a harness of our own (Verilator
at ``-O0``, the cell functions that ``make scan-sim`` reads from the
Liberty views, the scan cell models of ``tests/scan/scan_cells.sv``, the
project's macro models, random starts with seeds 1 to 3 or all ones), and
every run passed there too; sign-off's gatesim now stands in its place.

On the placed databases of earlier layouts, with SE taken straight from the
``scan_en`` port, the shift run failed from every start in its func step
(``BENCH FAIL 138.2 ns tap_valid high in func with no solve, while scan_en
and scan_in change``), because ``scan_en`` high in func shifted the core.
The interface gives ``scan_en`` as ignored outside scan mode, so the check
stayed and the netlist was changed: the clock stage now puts
``u_scan_en_gate`` between the port and the SE tree. The final netlist
passes the step.

Not checked
-----------

* Chain data in scan mode: ``scan_out`` on the netlists, the core
  registers and the core outputs in shift frames, and capture frames with
  some groups enabled and others not (see "Scan runs"). ``make scan-sim``
  checks the chains. On the RTL, the four-state check holds ``scan_out`` at
  0 in scan mode.
* The group clock pulses and the shift and capture frame pattern, which are
  seen at the ports only through the chains.
* The clearing of the warm-start valid bits by an MBIST run. A test leaves
  every macro at zero, so a warm start read from a bank after it is also
  x0 = 0 and gives the same taps. The run checks the cold start after a test,
  and the clearing by reset and by CONTROL is seen in the taps.
* The MBIST fail map with a faulty macro. No fault can be injected from the
  ports, so only the passing status is seen.
* The loop latency and the work RAM arbitration cycle by cycle, which the
  solver's own unit bench and ``make loop-latency`` measure. The workload
  run holds only the sum of the schedule, as the cycle count of its longest
  solve.
* The root multiplexer's change-over with delays. The bench sees, in a
  zero-delay run, only on which clock's edges the core outputs change, and
  no run simulates the root clock for glitches.
* The bypass of the write data registers in the warm-start, ``xcorr_ram``
  and work RAM wrappers, whose reads in capture frames feed the solver.
* Saturation of the error counters at 255 and an error in the same cycle as a
  clear, which the assembly's unit bench covers.
* A ``CONFIG_c`` write while a message of that configuration is in flight,
  which the specification forbids.
* ``tap_data`` and ``tap_exponent`` in the four-state check, which are data and
  may be unknown while ``tap_valid`` is low.

Mutants
-------

The sign-off draws 30 mutants over all modules and 20 more in control logic,
in the RTL as Yosys reads it, and runs every bench run against each. The
bars are 26 of 30 and 14 of 20 caught. The draw follows each expression's
own text, so it stays put while the RTL is frozen. Each check below was seen
to fail on the mutant it was written for and to pass on the RTL. The last
three were written against the survivors of the release run, each in a
scratch copy of the RTL with that mutant alone.

==========================  ===============  ================================
check                       run              mutant caught, and what failed
==========================  ===============  ================================
130 small solves            ``solves``       bit 7 of the SOLVE_COUNT
                                             increment stuck at 0 (0x13 read
                                             for 0x93), and bit 4 of the
                                             ``cov_in`` skid register stuck
                                             at 0 (128 tap vectors unlike the
                                             first)
two reads held back         ``ring``         ``response_pending`` stuck at 0
                                             in the ring stage's request
                                             enable (a response for address
                                             0x00 while the oldest read was
                                             0x11)
every group off in scan     ``shift``        the group 0 gate enable stuck at
                                             1 (ERROR_COUNT 0x40 with every
                                             group off)
MBIST length                ``mbist``        ``drain[2]`` stuck at 1 (2,563
                                             cycles)
shift window                ``shift_power``  none of the draw. It fails on a
                                             copy of the RTL whose ring stage
                                             takes ``scan_in`` into its
                                             empty slots in scan mode (3,751
                                             output changes in the window).
root clock edges            every run        ``clk`` inverted at pin A1 of
                                             the root multiplexer's output
                                             gate (every run fails at
                                             51.2 ns, on the falling edge
                                             where ``cov_ready`` first rises)
blend in capture frames     ``shift``        bit 31 of ``kernel_ram``'s write
                                             data register stuck at 1 (status
                                             10 and tap 0 at 0, against
                                             status 00 and 0x3EC2_7CC0)
workload schedule           ``workload``     the release of the port's busy
                                             flag on ``F_LOADB_RUN`` stuck at
                                             1 (20,462 cycles)
==========================  ===============  ================================

Before the mutants could be drawn, the bench failed on the RTL as Yosys reads
it, in the n_change case (solve 11, configuration 6, output 1). The sequencer
wrote a warm-start exponent byte with a variable part-select, which Yosys
turns into a shift by a negative offset, and the mutant bench, built with
``--x-assign unique``, then stored a wrong byte for outputs 1 to 7 of each
exponent word. The byte is now picked by comparing the output index with
each byte number.

Both runs in the table below were made on the RTL. The release run is
release 1.0's, ``make signoff SIGNOFF_ARGS="--release -j 12"`` on commit
``233fcb7``, with the bench of release 1.0 (run record "release-1.0"). The current bench was
judged by ``signoff run signoff/ce_solver.toml --only bench,coverage,mutants
-j 2 --out build/tb_mutants/signoff``.

=====================  ============================  ============================
figure                 release run, bench of 1.0     current bench
=====================  ============================  ============================
all modules            27 of 30 (2 proved            29 of 30 (2 proved
                       equivalent, 1 set aside)      equivalent, 1 set aside)
control logic          19 of 20                      20 of 20
lines                  98.5% (1,811 of 1,838)        98.5% (1,811 of 1,838)
branches               97.6% (997 of 1,022)          97.6% (997 of 1,022)
run time               56 min for the whole run      41 min at ``-j 2`` (bench
                       at ``-j 12``                  31, coverage 31 and
                                                     mutants 41 min, side by
                                                     side)
=====================  ============================  ============================

The run of the current bench drew the release run's survivors and its
equivalent and set-aside mutants at the same numbers. The release run's
survivors were mutants 18, 20 and 30 of all modules and mutant 102 of
control logic, the same four as in the sign-off of r09. The current bench
catches three of them, in the runs named in the first table, and mutant 30
survives. Release 1.1's release run (run record "release-1.1"), with the
current bench, drew the same mutants and gave the same figures as the
current bench's column: 29 of 30 and 20 of 20 caught, 98.5% of lines and
97.6% of branches, mutant 30 the one survivor.

* Mutant 18 sets bit 31 of ``u_kernel_ram.wdata_q``, the registered write
  data of the kernel RAM's wrapper (``sram_128x64`` has no other instance).
  It was answered with the reason that only scan capture reads the
  register, and the blend session of the shift run now reaches it there.
* Mutant 20 inverts ``clk`` where it enters pin A1 of
  ``u_clock_control.u_root_mux.u_output`` (the net carries the name
  ``u_sync0.clk`` in the list), so in func the core runs on the falling edge
  of ``clk``. Every run of the bench of 1.0 passed it, because the bench
  drives the core inputs on that edge and judges the handshakes a quarter
  period later. The earlier reason given for it (a switch-over moved by
  half a clock) misread the mutant. The root clock monitor fails it in
  every run.
* Mutant 102 lets any done of the update unit release the shared port's
  busy flag. At two lanes the one update unit serves every side, so a load's
  own done releases it either way. After a write-back, though, the flag
  falls with the write-back's done instead of in the exponent-write cycle
  that follows, and a load of another side that waits for the port is
  granted one cycle earlier. No tap changes, but later outputs leave earlier
  and the workload's longest solve takes 20,462 cycles.

Mutant 30 changes no output. It sets the nonzero flag of p
(``nonzero_c`` in ``vec_update``) at the first p element of a pass C,
where the RTL sets it only at a nonzero one. The two differ only when pass
C writes an all-zero p, and then the mutant gives p the read shift 15 (the
leading-zero count of a zero fold) and a clear zero flag, where the RTL
gives 0 and a set flag. These two fields are read in two places:

#. the lanes' normalized read of p and the exponent of q in the next
   product (step 9 of "Sequence of a side"),
#. pass C, as ``zero_x`` and ``zero_p`` and as the shift and bound of the
   α p and β p terms.

After a pass C that leaves p all zero, the side stops at the threshold or
at the cap and writes back x, which that pass C formed with the p before,
or it goes on to the product. Every element of a zero p stays zero after
any shift, so q and pᴴq are zero whatever the read shift and exponent say,
and pᴴq = 0 sends the side to its write-back as a breakdown (the scalar
unit tests the raw sum). Pass C, the only other reader, never runs on that
p. The next output of the side loads x0 and b, and its pass C with
α = β = 0 writes p afresh with new flags before any product reads it. So
no value that reaches a port depends on the two fields.

The mutant is reached. In the breakdown case one output's initial residual
is zero, so the pass C of step 8 writes p = r = 0, and the flags differ
there (in the solves run and in backpressure seed 1). A scratch copy of the
RTL with the mutant passed every run, and a trace of every output port in
every run equalled that of the RTL change for change. The sign-off's proof
was still undecided after its minute, which leaves the mutant a survivor.

The release run also set aside mutant 11 (bit 9 of the warm-start address
stuck at 1 in the bank write enable), by the sign-off's rule for a change
of a RAM's idle pins, and drew another in its place.

With the revision checks, on release 1.2's RTL with ``metal_revision``,
``signoff run signoff/ce_solver.toml --only mutants -j 6`` again caught 29
of 30 and 20 of 20, with mutant 30 the one survivor and mutant 11 set
aside. No mutant of that draw lies on the revision's path, so each kind was
tried by hand in a scratch copy of the RTL, built with the bench's
Verilator command: the select of ``metal_revision`` inverted (IDCODE
0xDCE5_0001 and INFO[7:0] 0x0D), ``VALUE`` 3 or 0xA, bit 30 of the IDCODE
capture stuck at 1 (the tap run fails, the ring run passes) and bit 1 of
the INFO read stuck at 0 (the ring run fails, the tap run passes). Each
fails the tap or the ring run, as the revision row of the runs table says.

With the blend session alone added, the shift run no longer reached the
threshold test of a zero residual mantissa (``reduce_scalar.sv`` line 189),
which the bench of release 1.0 had reached there without checking it, and
the lines fell to 1,809 and the branches to 996. The zero-b solve of the
solves run now reaches and checks it. It fails on a copy of the RTL in which
a zero mantissa does not meet the threshold (status 10 for 01). Most of what
stays uncovered is the flush and saturation of the tap exponent, which only
the exponents case reaches and which the top-level runs do not play, early
and missing ``cov_last`` in some assembly states, and case defaults of state
registers whose codes are all used.

Layout checks of our own
------------------------

``make own-checks`` measures the implementation targets that sign-off leaves
to the project (specification, section "Other targets"): clock skew in the
core domain and in each scan group, the hold buffers' share of the cell area
and the SLVT share of the cells. It reads the final database
(``6_final.odb``) with the parasitics of the last sign-off run
(``build/signoff/ce_solver/parasitics/SS.spef`` and ``FF.spef``), and
estimates parasitics from the placement where a SPEF is missing. ``ODB``,
``SPEF_SLOW`` and ``SPEF_FAST`` name other files, and a database named on
the command line gets no sign-off SPEF unless one is named too. Every check
runs even when another fails, and the target fails if any one does. A check
that cannot measure fails as well: a missing file, a domain without sinks, a
sink without a clock arrival or a tree net without parasitics.

``scripts/clock_skew.tcl`` runs in OpenROAD with one corner loaded in each
session, SS or FF, the flow's Liberty lists for that corner with the macros'
views, and one mode's SDC. The groups are found by walking the clock tree
from a net through buffers and inverters down to register and macro clock
pins. In ``func`` the core domain is the tree below the root multiplexer,
walked through the four group gates, so it holds every flop on a group clock
and the twelve SRAM clock pins. In ``shift`` each group is the tree below its
gate's GCLK pin, timed on its own shift clock. The root multiplexer's five
``clk``-side enable flops sit ahead of it and are listed as ``mux``, and
``ring_clk`` and ``tck`` are listed as well. These three are not limited.
Every register clock pin of the design must fall in one of the domains, or
the check fails, so that a tree the walk missed cannot pass unseen.

A sink's latency is its late propagated arrival at its active edge, less the
clock's edge time, and a domain's skew is the longest latency less the
shortest. The limit is 80 ps for the core domain and for each group, at SS
and at FF. Reading every sink on the late side puts the 5% late derate into
the spread (about 4 ps here), but never mixes early and late arrivals.

We do not judge by ``report_clock_skew``, which the log shows for comparison
only. Its setup figure is the late launch less the early capture plus the
33 ps setup uncertainty, less the common path credit, so the early and the
late derate on the unshared part of the tree both add to it. Its hold
figure subtracts that credit where it should add it. For ``shift_clk1`` at
SS it paired ``u_cov_in.skid_data[10]`` with itself and gave −181.3 ps
(503.3 − 588.9 − 10 − 85.6), where the right figure is the −10 ps of
uncertainty.

.. list-table:: Arrival spread and report_clock_skew at SS, r08 (ps)
   :header-rows: 1

   * - clock
     - spread of arrivals
     - report_clock_skew, setup
     - report_clock_skew, hold
   * - ``clk`` (func)
     - 74.3
     - 138.7
     - −236.3
   * - ``shift_clk0``
     - 74.3
     - 109.3
     - −176.1
   * - ``shift_clk1``
     - 12.0
     - 61.7
     - −181.3
   * - ``shift_clk2``
     - 20.2
     - 66.1
     - −180.3
   * - ``shift_clk3``
     - 26.1
     - 77.2
     - −184.1

``scripts/cell_share.tcl`` reads the database alone. The standard cells are
every instance except macros, fill and decap cells (CORE SPACER in the kit's
LEF) and tap cells. The hold buffers are the ``hold<N>`` buffers that
``repair_timing -hold`` inserts, and any HB delay cell, since the flow keeps
those out of synthesis and the tree. Their area is held to 8% of the
standard-cell area. SLVT cells are those whose master ends in ``_SL``,
counted over the same standard cells and held to 25%. Note that the
resizer's own figure for the hold buffers (0.9% on r08) is taken over the
design area with the macros, so it reads lower than ours.

No mode's SDC sets ``set_max_transition -clock_path``, so the clock slew is
not limited by our constraints and is not checked here. ``make
own-clock-slew`` states this on every run, and fails once an SDC sets such a
limit, until a script measures it.

The commands are::

    make own-checks                          # final database, sign-off SPEF
    make own-checks ODB=<database> OWN_THREADS=1 -j4
    make own-skew-shift-slow SKEW_LIMIT_PS=60
    make own-cells HOLD_AREA_LIMIT_PCT=1 SLVT_LIMIT_PCT=5

Results on the final layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make own-checks`` ran inside release 1.1's release run (``make signoff``
from a clean checkout of ``3dd968a``) on the final database of r10 with its
slew ECO (``eco/6_final.odb``, ``e726c9bf…ee5c``) and the release run's
extracted parasitics, and passed every check (run record "release-1.1").
The figures equal those after the working sign-off on the same database.
Insertion is given as the shortest to the longest sink latency.

.. list-table:: Clock skew on the final layout (ps)
   :header-rows: 1

   * - domain
     - SS skew (insertion)
     - FF skew (insertion)
     - limit
   * - core (func), 12,342 sinks
     - 42.9 (362.7 to 405.6)
     - 37.7 (207.4 to 245.1)
     - 80
   * - group 0 (shift), 3,084 sinks
     - 24.5 (369.4 to 393.9)
     - 22.6 (210.7 to 233.3)
     - 80
   * - group 1 (shift), 3,083 sinks
     - 33.3 (364.3 to 397.6)
     - 23.8 (216.3 to 240.1)
     - 80
   * - group 2 (shift), 3,087 sinks
     - 34.6 (368.1 to 402.7)
     - 29.3 (215.0 to 244.3)
     - 80
   * - group 3 (shift), 3,088 sinks
     - 42.9 (364.3 to 407.2)
     - 37.7 (209.4 to 247.1)
     - 80

.. list-table:: Cells on the final layout
   :header-rows: 1

   * - figure
     - measured
     - limit
   * - hold buffers
     - 134.7 of 13,037.0 µm², 1.03%
     - 8%
   * - SLVT cells
     - 5,774 of 99,284, 5.82%
     - 25%

The ``mux``, ``ring_clk`` and ``tck`` rows are printed but not limited: at
SS the root multiplexer's 5 sinks span 43.8 ps, ``ring_clk``'s 258 sinks
11.7 ps and ``tck``'s 101 sinks 16.4 ps. On release 1.0's layout the core
and group skews were the same to 0.2 ps, with 1.03% hold buffers and 5.81%
SLVT cells (run record "release-1.0").

Seen to fail
~~~~~~~~~~~~

Each check was run once on a bad input, on the clock tree database of r08
(not routed, parasitics estimated from the placement), where the core
domain's skew was 74.3 ps at SS and 68.7 ps at FF.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - input
     - printed
   * - a copy of the r08 database with group 1's leaf buffer
       ``clkbuf_leaf_92`` (17 sinks) moved 100 µm east and group 3's GCLK pin
       disconnected, ``make own-checks``
     - at SS in shift ``FAIL group1: skew 98.7 ps is over 80.0 ps``,
       ``FAIL group3: no sink of shift_clk3 measured (0 found)`` and
       ``FAIL 3082 register clock pins lie in no domain, such as ...``, in
       func ``FAIL core: skew 150.1 ps is over 80.0 ps``, the like at FF
       (94.7 and 126.4 ps), and ``own checks: FAIL``
   * - a SPEF of the r08 database written by ``estimate_parasitics
       -spef_file`` with ``clk`` left ideal, so that part of its tree has no
       estimate, func at SS
     - ``FAIL core: 19 nets of the tree have no parasitics, such as
       u_clock_control.g_group[0].u_group_gate.clk, ...``, and the core row
       reads unmeasured although its spread (62.4 ps) is under the limit
   * - ``SKEW_LIMIT_PS=60``, func at FF
     - ``FAIL core: skew 68.7 ps is over 60.0 ps``
   * - ``HOLD_AREA_LIMIT_PCT=1 SLVT_LIMIT_PCT=5``
     - ``FAIL hold buffers take 1.26% of the cell area, over 1.0%`` and
       ``FAIL SLVT cells are 6.02% of the cells, over 5.0%``
   * - ``OWN_SDC`` with a file holding ``set_max_transition 60 -clock_path
       [all_clocks]``
     - ``clock slew: an SDC limits clock-path slew, and no script of ours
       measures it``, exit 1
   * - the default inputs, before the final database exists
     - ``[ERROR ORD-0007] ... 6_final.odb does not exist``, exit 1

A SPEF of that database written with the ``func`` SDC loaded gave the same
figures as the estimate (74.3 ps at SS), so the SPEF path reads correctly.

Not checked: a SPEF with a bar divider, which sign-off writes only when a
flat name holds a slash. The capture mode has no skew target and is not
measured.
