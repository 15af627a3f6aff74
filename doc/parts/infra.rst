Register ring stage
===================

The block sits on the modem's register ring as one stage in the ``ring_clk``
domain. Every frame that enters on ``ring_in`` leaves on ``ring_out`` one
``ring_clk`` cycle later, changed only when the block claims it or fills an
empty slot with a read response. The configuration and status registers
themselves live in the core domain, so a claimed request waits in a request
FIFO in the ring domain and crosses to the core by a four-phase
request/acknowledge handshake.

Frame format
------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - values
   * - 47:46
     - kind
     - 0 write request, 1 read request, 2 read response, 3 reserved
   * - 45
     - claimed
     - set by the block that accepts a request
   * - 44:40
     - block id
     - target of a request, source of a response
   * - 39:32
     - register address
     -
   * - 31:0
     - data
     - write data, or read data in a response

A frame is a request for this block when ``ring_in_valid`` is high, the kind
is 0 or 1, the claimed bit is 0 and the block id equals ``ring_block_id``.
Such a request is accepted when the FIFO holds fewer than four entries and the
core is out of reset as seen in the ring domain. An accepted request is
forwarded with the claimed bit set and every other field unchanged, so a read
request keeps its data field. A refused request is forwarded unchanged, and
the host sees it unclaimed and sends it again later. Every other frame,
including responses and claimed requests of other blocks, passes unchanged.

A read response is inserted into the first empty slot (``ring_in_valid`` low)
after the core has returned the data. It carries kind 2, claimed 1, the
block's own id, the register address of the read and the data. The block holds
one response at a time, and it starts no further core access until that
response has gone out, so responses leave in the order of their reads.

Request FIFO and core access
----------------------------

The FIFO has four entries, which is the longest burst the interface allows
(four back-to-back accesses to one block). Four requests in consecutive
frames are all claimed. A fifth in the next frame is refused, because the
first entry cannot leave the FIFO before the fourth ``ring_clk`` edge after it
was accepted: the request rises one edge after the entry is written, and the
acknowledge needs two more edges through its synchronizer.

For each entry, the ring side raises a request, the core side performs the
access on the first core cycle in which the synchronized request is high, and
then raises the acknowledge. The ring side frees the entry and, for a read,
takes the data into its response register when it sees the acknowledge. It
then drops the request and waits for the acknowledge to fall before the next
one. With ``clk`` at 900 MHz one access takes about six ``ring_clk`` cycles,
so a burst of four writes has landed in the core registers about 20
``ring_clk`` cycles (160 ns) after its first frame. Accesses are carried out in the order in
which they were claimed. A write to a CONFIG register during a solve takes
effect at the next solve, because the solver copies the fields at solve
start.

Register map
------------

Registers are 32 bits wide. A read of an undefined address returns 0, and a
write to an undefined or read-only address is ignored, except where the table
says otherwise.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - contents
   * - 0x00
     - INFO
     - RO
     - [7:0] version 0x01, [11:8] LANES
   * - 0x01
     - STATUS
     - RO
     - [0] solver busy, [1] kernel valid, [2] MBIST active, [3] assembly busy
   * - 0x02
     - SOLVE_COUNT
     - RO
     - [15:0] completed solves
   * - 0x03
     - ERROR_COUNT
     - RO, write clears
     - [15:0] error_count. A write of any value clears it and BREAKDOWN.
   * - 0x04
     - BREAKDOWN
     - RO
     - [15:0] outputs stopped on pᴴq ≤ 0
   * - 0x05
     - CONTROL
     - WO, reads 0
     - a write with bit 0 set clears every warm-start valid bit
   * - 0x10 + c
     - CONFIG_c (c = 0 to 7)
     - RW
     - solve configuration c, bits 31:30 read 0

.. list-table:: CONFIG_c fields (reset value 0x2100_1A18)
   :header-rows: 1

   * - bits
     - field
     - reset
   * - 4:0
     - N, pilots (1 to 24)
     - 24
   * - 9:5
     - M, outputs (1 to 16)
     - 16
   * - 13:10
     - iteration cap (1 to 15, 0 is taken as 1)
     - 6
   * - 19:14
     - residual threshold t (0 disables)
     - 0
   * - 24:20
     - blend weight w (0 to 16, above 16 taken as 16)
     - 16
   * - 26:25
     - delay-spread table d
     - 0
   * - 28:27
     - Doppler table f
     - 0
   * - 29
     - warm-start enable
     - 1

Values outside the ranges are stored as written. The assembly discards a
message whose configuration has N or M out of range and counts it as an
error.

JTAG TAP
========

The TAP follows IEEE 1149.1 with a 16-state controller, a 4-bit instruction
register and no boundary-scan register, because the chip's own TAP owns the
pads. It sits on the chip's JTAG daisy chain like its neighbours, so a host
finds it by the usual chain discovery (IDCODE after reset, BYPASS for every
other device), as described in "JTAG chain and boundary scan", section 3.3,
and in "Programming devices in a JTAG daisy chain topology", section
"Daisy-chain IR and DR scans".

Instructions and data registers
-------------------------------

The instruction register captures 0001 in Capture-IR. Test-Logic-Reset selects
IDCODE. Every code not listed selects BYPASS. Data registers are shifted LSB
first, captured on the rising edge of ``jtag_tck`` in Capture-DR and updated on
the falling edge in Update-DR.

.. list-table::
   :header-rows: 1

   * - code
     - instruction
     - length
     - capture
     - update
   * - 0010
     - IDCODE
     - 32
     - 0x1CE5_0001
     - none
   * - 1000
     - SCAN_MODE
     - 1
     - current test mode bit
     - test mode bit (reset 0)
   * - 1001
     - GROUP_SELECT
     - 4
     - current group enables
     - group enables, bit g for group g (reset 1111)
   * - 1010
     - MBIST_CONTROL
     - 1
     - current run bit
     - run bit (reset 0). A change from 0 to 1 requests an MBIST start.
   * - 1011
     - MBIST_STATUS
     - 13
     - {fail map[9:0], refused, pass, done}, done in bit 0
     - none
   * - 1111 and others
     - BYPASS
     - 1
     - 0
     - none

``jtag_tdo`` and ``jtag_tdo_en`` change on the falling edge of ``jtag_tck``.
``jtag_tdo_en`` is high exactly in Shift-IR and Shift-DR, and ``jtag_tdo`` is 0
outside them.

Reset
-----

``jtag_trst_n`` resets the controller to Test-Logic-Reset and the instruction
and update registers to their reset values asynchronously, without a release
synchronizer. The TAP acts on ``jtag_tms`` from the first rising edge of
``jtag_tck`` after ``jtag_trst_n`` rises, exactly like its neighbours, so one
edge with TMS = 0 moves every TAP on the chain to Run-Test/Idle together. A
host that holds TMS at 1 around the release keeps the controller in
Test-Logic-Reset even if the release lands close to an edge, because the next
state then equals the reset state. Five edges with TMS = 1 reach
Test-Logic-Reset from any state, which also clears the test mode bit, the group
enables (to 1111) and the run bit. A scan test must therefore never pass
through Test-Logic-Reset. ``jtag_trst_n`` must be asserted at power-up, because
it also sets up the root clock multiplexer (see below).

Memory BIST
===========

The MBIST controller tests all ten macros in parallel on the core clock with
the March C- algorithm and solid data backgrounds (all zeros and all ones over
the 64 bits). It runs the six elements up(w0), up(r0, w1), up(r1, w0),
down(r0, w1), down(r1, w0) and up(r0) over the addresses 0 to 255, one
operation per cycle. The 128-word macros (``kernel_ram``, ``work_ram0``,
``work_ram1``) are not accessed at addresses 128 to 255. Read data is taken the
cycle after the read, as the macros return it. It is reduced next to each
macro to two registered flags (all ones and all zeros), and these are compared
with the expected background one cycle later.
A macro whose read data ever differs from the expected word sets its bit in
the fail map.

.. list-table:: Fail map
   :header-rows: 1

   * - bit
     - macro
   * - 0 to 5
     - ``ws_bank0`` to ``ws_bank5``
   * - 6
     - ``xcorr_ram``
   * - 7
     - ``kernel_ram``
   * - 8, 9
     - ``work_ram0``, ``work_ram1``

Operation
---------

A start request is a rising edge of the run bit, seen through a synchronizer
in the core domain. The controller accepts it only while the core is idle
(covariance input, assembly and solver, including the tap output, all idle)
and no test runs. Otherwise it sets refused and changes nothing else. An
accepted request clears done, pulses ``mbist_clear`` for one cycle (which
clears the kernel-valid bit and every warm-start valid bit), raises
``mbist_active`` and, one cycle later, clears refused, pass and the fail map.
``mbist_active`` holds ``cov_ready`` low and gives the macros to the MBIST
until the test ends. A test takes 2,567 core cycles from the request being
accepted to done (2,560 operations, one start cycle and six cycles to drain
the compare pipeline), about 2.9 µs at 900 MHz. Pass is set when the fail
map is zero. The macros hold zeros after a test, so the kernel tables must be
loaded again before the next solve.

Status
------

The 13 status bits return to the TAP through two-flop synchronizers on
``jtag_tck``. They are quasi-static, and done is the qualifier: the controller
raises done one cycle after pass and the fail map have their final values, and
clears done one cycle before it clears the other fields. A host that reads
done = 1 therefore also reads the matching pass and fail map. Refused is
sticky until the next request is accepted.

For example, a host runs a test with these scans:

#. IR = MBIST_CONTROL, DR = 0, then DR = 1 (a rising edge of the run bit).
#. Wait at least 300 ``jtag_tck`` cycles in Run-Test/Idle (2,567 core cycles
   and the synchronizers).
#. IR = MBIST_STATUS, DR scan of 13 bits. 0x0003 means done and pass. 0x0005
   means the request was refused. 0x0009 means done with ``ws_bank0``
   failing (fail map bit 0 is status bit 3).

A run bit that stays at 1 through a core reset starts nothing afterwards,
because the synchronizer and the edge detector keep running in reset.

Clocking and scan
=================

Every core register runs on one of the four group clocks that
``clock_control`` makes from a root clock. In the RTL every core register uses
group clock 0, and the flow moves each flop to the clock of its placement
group.

Root clock and group gates
--------------------------

The root clock is ``clk`` in functional mode and ``jtag_tck`` in test mode,
selected by a glitch-free multiplexer. Each side has an enable flop on its own
falling edge, set only after a two-flop synchronizer shows that the other side
is off, so the root clock stays low while it changes over. The output gate is
one AO22 cell whose A2 pin (clk side) and B2 pin (tck side) carry the
enables, and the timing constraints select the path by case analysis on these
pins. The multiplexer needs both clocks running while it changes over: the
``clk`` side turns off within three ``clk`` cycles after the test mode bit
rises, and it turns on again within three ``clk`` cycles after the ``jtag_tck``
side has turned off.

Under the root sit four integrated clock gates, one per scan group. Their
enables come from flops on the falling edge of ``jtag_tck``, never from a
constant, so static timing sees a clock through every gate. In functional mode
every enable is 1.

Shift and capture frames
------------------------

In test mode the gates pass at most one group per ``jtag_tck`` pulse. Pulses
are grouped into frames of four rising edges, phases 0 to 3. In a shift frame
group g pulses at phase g, so each group shifts once per 40 ns frame at its own
quarter. In a capture frame every enabled group pulses at phase 0 and nothing
pulses at phases 1 to 3. A group whose GROUP_SELECT bit is 0 never pulses.
``scan_en`` is sampled on the falling edge after the phase-3 rising edge and
chooses the kind of the next frame (1 shift, 0 capture). Phase 0 is the first
rising edge of ``jtag_tck`` that reaches the groups after scan mode is
entered.

.. list-table:: Example, all groups enabled
   :header-rows: 1

   * - time (ns)
     - 0
     - 10
     - 20
     - 30
     - 40
     - 50
     - 60
     - 70
     - 80
   * - phase
     - 0
     - 1
     - 2
     - 3
     - 0
     - 1
     - 2
     - 3
     - 0
   * - ``scan_en``
     - 1
     - 1
     - 1
     - 1, then 0
     - 0
     - 0
     - 0
     - 0, then 1
     - 1
   * - groups pulsing
     - 0
     - 1
     - 2
     - 3
     - 0, 1, 2, 3
     - none
     - none
     - none
     - 0

The tester changes ``scan_en`` between a phase-3 rising edge and the falling
edge 5 ns later, and holds it for the whole next frame, because the scan flops
of each group use it at their own pulse.

Entering scan mode: the host writes SCAN_MODE = 1 and then stays in
Run-Test/Idle with ``jtag_tck`` running. With ``clk`` at 900 MHz, phase 0 falls
on the third rising edge of ``jtag_tck`` after the falling edge in Update-DR.
The first two edges reach no register. Leaving scan mode: the host writes
SCAN_MODE = 0, the groups may pulse once more on the next rising edge, the
``jtag_tck`` side turns off on the falling edge after it and ``clk`` returns
within three ``clk`` cycles. The core must be reset after a scan test.

Test mode signal
----------------

The test mode bit of the TAP is the select of the root multiplexer and the
static ``test_mode`` of the core. In the core it opens the scan port gates,
makes the memory wrappers return their registered write data in place of
read data (and keeps the macros idle, to save shift power), and holds the core
reset synchronizer output inactive, so capture is not disturbed by ``rst_n``.

Resets
======

The three resets are independent, and each can be asserted alone. Each is
asserted asynchronously. Only the core reset is released through a
synchronizer on the core clock, and the ring stage has its own copies of the
ring reset and of the core reset, released on ``ring_clk``.

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - minimum low time
     - ports while asserted
   * - ``rst_n``
     - CONFIG registers (to their reset values), the handshake on the core
       side, the MBIST controller and its status. In the ring domain, the
       request FIFO, the pending request and a pending read response.
     - one ``clk`` period (1.111 ns)
     - requests on the ring are forwarded unclaimed. ``cov_ready`` and
       ``tap_valid`` are low.
   * - ``ring_rst_n``
     - the ring stage: output frame, request FIFO, pending request and
       response. The core registers keep their values.
     - one ``ring_clk`` period (8 ns)
     - ``ring_out_valid`` low, frames entering are dropped
   * - ``jtag_trst_n``
     - the TAP (Test-Logic-Reset, IDCODE, test mode 0, group enables 1111,
       run bit 0), the frame sequencer and the ``jtag_tck`` side of the root
       multiplexer, the MBIST status synchronizers
     - one ``jtag_tck`` period (10 ns)
     - ``jtag_tdo`` and ``jtag_tdo_en`` low

The minimum lengths follow from what each reset must clear. ``rst_n`` reaches
the reset synchronizer flops at once, and their two-stage release then holds
the core reset for two more ``clk`` edges, so every synchronous-reset register
of the core is reset at least twice whatever the pulse length. The ring
domain's copy of the core reset also asserts at once and empties the FIFO
without a ``ring_clk`` edge. For ``ring_rst_n``, the ring side drops its request
at once, and the core side lowers its acknowledge within three ``clk`` cycles
(3.3 ns). The ring stage leaves reset only on the second ``ring_clk`` edge after
the release, at least 8 ns later, so its acknowledge synchronizer restarts from
a settled acknowledge. ``jtag_trst_n`` acts on asynchronous flops only. The
figures in the table are one period of the clock involved, so that a driver on
that clock's grid always produces a valid pulse, and they are far above the
minimum reset pulse width of the flops.

Release and the first access
----------------------------

After ``rst_n`` rises, the core leaves reset on the second ``clk`` edge, and
the ring stage claims requests from the third ``ring_clk`` edge after that. A
request that arrives earlier is forwarded unclaimed and must be retried.

After ``ring_rst_n`` rises, frames that enter on the first two ``ring_clk``
edges are dropped (``ring_out_valid`` stays low). From the third edge on,
frames are forwarded and requests are claimed as usual.

After ``jtag_trst_n`` rises, the TAP takes TMS on the first rising edge of
``jtag_tck``.

A reset in the middle of traffic drops whatever the reset domain holds. A
core reset discards the queued requests and any read response not yet sent,
so the host sees no response and times out. A ring reset discards the queue in
the same way, and an access whose request was already raised may or may not
have been carried out in the core. A ring host that is reset together with
the ring stage sees neither case.

Clock domain crossings
======================

.. list-table::
   :header-rows: 1

   * - signal
     - from, to
     - scheme
   * - ring request (``u_ring_if.request``)
     - ring_clk to clk
     - two-flop synchronizer ``u_ring_regs.u_request_sync``
   * - FIFO head (read flag, address, data)
     - ring_clk to clk
     - held while the request is high, used in the cycle after the
       synchronized request rises
   * - acknowledge (``u_ring_regs.acknowledge``)
     - clk to ring_clk
     - two-flop synchronizer ``u_acknowledge_sync``
   * - read data (``u_ring_regs.read_data``)
     - clk to ring_clk
     - held until the next access, taken when the synchronized acknowledge
       is high
   * - core reset into the ring stage
     - clk to ring_clk
     - reset synchronizer ``u_ring_if.u_core_reset_ring``
   * - MBIST run bit
     - tck to clk
     - two-flop synchronizer ``u_mbist.u_run_sync``
   * - MBIST status (13 bits)
     - clk to tck
     - two-flop synchronizers ``u_mbist.u_status_sync``, quasi-static with
       done as qualifier
   * - test mode bit
     - tck to clk
     - static: changes only when scan mode is entered or left, while the core
       holds no functional state
   * - group gate enables
     - tck to the root clock
     - static in functional mode (all 1). In test mode the root clock is
       ``jtag_tck`` itself.
   * - root multiplexer enables
     - clk to tck and back
     - two-flop synchronizers inside ``u_root_mux``

Registers outside the scan chains
=================================

.. list-table::
   :header-rows: 1

   * - registers
     - reason
   * - TAP controller, instruction, shift and update registers, TDO
     - they hold the test setup (scan mode, group enables) during the scan
       test and run on ``jtag_tck`` with an asynchronous reset
   * - frame sequencer (phase, frame kind, gate enables) and the root
       multiplexer's enable and synchronizer flops
     - test control: they make the scan clocks themselves
   * - MBIST status synchronizers
     - TAP domain, asynchronous reset
   * - the ring stage (output frame, FIFO, request, response, its reset and
       acknowledge synchronizers)
     - ``ring_clk`` domain, not on a group clock, asynchronous reset
   * - core reset synchronizer (``u_core_reset``)
     - asynchronous reset, and its output is held inactive in scan mode

The core-domain parts of these units (the ring registers and their request
synchronizer, the MBIST controller and its run synchronizer, and the memory
wrappers' write data registers) are ordinary scan flops.
