====================
ce_solver interface
====================

ce_solver takes covariance messages on a 64-bit valid/ready link, solves one
Wiener tap vector per output position, and sends the taps on a 128-bit
valid/ready link. Configuration and status go through the register ring, and
test access goes through the JTAG TAP. This document gives what is seen at
the ports and in the registers. How the block works inside is in the
ce_solver specification, and the pin order is in the pins document.

Data conventions
================

A complex element is 32 bits, with I in bits 15:0 and Q in bits 31:16, both
two's complement with 15 fraction bits (Q1.15). A vector of up to 24 elements
carries one signed block exponent e, so an element's value is its mantissa
× 2^e. A 64-bit word holds two elements, element 2j in bits 31:0 and element
2j+1 in bits 63:32. Unused elements should be zero.

A beat is transferred on the rising edge of its clock where valid and ready
are both high. A sender must hold valid, data and sidebands until the beat is
taken. Ready may change in any cycle.

Ports
=====

"In reset" gives the port while the reset of its own domain is asserted. In
scan mode ``rst_n`` does not reach the core, so the ``clk`` ports do not
follow it. Ports marked static must not change while the block runs.

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 10 22 40

   * - port
     - dir
     - width
     - clock
     - in reset
     - description
   * - ``clk``
     - in
     - 1
     -
     -
     - core clock, 900 MHz (1.111 ns)
   * - ``rst_n``
     - in
     - 1
     - async
     -
     - core reset, active low
   * - ``cov_valid``
     - in
     - 1
     - ``clk``
     - ignored
     - covariance beat valid
   * - ``cov_ready``
     - out
     - 1
     - ``clk``
     - low, falls with ``rst_n``
     - covariance beat ready
   * - ``cov_data``
     - in
     - 64
     - ``clk``
     - ignored
     - covariance beat
   * - ``cov_last``
     - in
     - 1
     - ``clk``
     - ignored
     - last beat of a message
   * - ``tap_valid``
     - out
     - 1
     - ``clk``
     - low, falls with ``rst_n``
     - tap beat valid
   * - ``tap_ready``
     - in
     - 1
     - ``clk``
     - ignored
     - tap beat ready
   * - ``tap_data``
     - out
     - 128
     - ``clk``
     - not specified
     - four taps, tap 4j+i of an output in bits 32i+31:32i of its beat j
   * - ``tap_last``
     - out
     - 1
     - ``clk``
     - not specified
     - last beat of one output
   * - ``tap_exponent``
     - out
     - 8
     - ``clk``
     - not specified
     - signed block exponent of the output's taps
   * - ``tap_config``
     - out
     - 3
     - ``clk``
     - not specified
     - configuration c of the solve
   * - ``tap_output``
     - out
     - 4
     - ``clk``
     - not specified
     - output position k
   * - ``tap_status``
     - out
     - 2
     - ``clk``
     - not specified
     - bit 0 stopped on the residual threshold (also when it is met on the
       cap iteration), bit 1 stopped on pᴴq ≤ 0
   * - ``ring_clk``
     - in
     - 1
     -
     -
     - ring clock, 125 MHz (8.0 ns)
   * - ``ring_rst_n``
     - in
     - 1
     - async
     -
     - ring stage reset, active low
   * - ``ring_block_id``
     - in
     - 5
     - static
     -
     - the block's ring address, tied at the modem top
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - ignored (frames dropped)
     - ring frame valid
   * - ``ring_in_data``
     - in
     - 48
     - ``ring_clk``
     - ignored
     - ring frame
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - low
     - ring frame valid
   * - ``ring_out_data``
     - out
     - 48
     - ``ring_clk``
     - not specified
     - ring frame
   * - ``jtag_tck``
     - in
     - 1
     -
     -
     - test clock, 100 MHz (10.0 ns)
   * - ``jtag_trst_n``
     - in
     - 1
     - async
     -
     - TAP reset, active low, also resets the test side of the root clock
       multiplexer
   * - ``jtag_tms``
     - in
     - 1
     - ``jtag_tck``
     - ignored
     - test mode select
   * - ``jtag_tdi``
     - in
     - 1
     - ``jtag_tck``
     - ignored
     - test data in
   * - ``jtag_tdo``
     - out
     - 1
     - ``jtag_tck`` falling
     - low
     - test data out, 0 whenever ``jtag_tdo_en`` is low
   * - ``jtag_tdo_en``
     - out
     - 1
     - ``jtag_tck`` falling
     - low
     - high exactly in Shift-IR and Shift-DR
   * - ``scan_en``
     - in
     - 1
     - ``jtag_tck``
     - ignored outside scan mode
     - scan shift enable, sampled once per frame in scan mode
   * - ``scan_in``
     - in
     - 16
     - shift clock of group k / 4
     - ignored outside scan mode
     - scan chain inputs, chain k in bit k
   * - ``scan_out``
     - out
     - 16
     - shift clock of group k / 4
     - 0 outside scan mode
     - scan chain outputs, chain k in bit k

In the RTL the chains are not yet stitched, so ``scan_out`` is 0 in every
mode. The ``rst_n`` reset of the ring domain also makes the ring stage forward
every request unclaimed, as described under "Register ring".

Covariance link
===============

Covariance arrives as messages of 64-bit beats, with ``cov_last`` on the last
beat of each. Bits 1:0 of the first beat (the header) give the message kind.

.. list-table::
   :header-rows: 1

   * - kind
     - message
     - beats after the header
   * - 0
     - solve
     - ceil(N/2) lag beats, then for each output k = 0 to M − 1 one exponent
       beat and ceil(N/2) beats of b_k
   * - 1
     - kernel load
     - exactly 128 beats, ``kernel_ram`` words 0 to 127 in order
   * - 2, 3
     - reserved
     - any number, dropped up to ``cov_last`` and counted as errors

Solve message
-------------

.. list-table:: Solve header
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 1:0
     - kind
     - 0
   * - 4:2
     - c
     - configuration, selects ``CONFIG_c``
   * - 15:8
     - lag exponent
     - signed exponent of the lag table
   * - 31:16
     - sigma2
     - noise variance σ², unsigned, in the units of the lag mantissas
   * - others
     -
     - ignored

N (pilots) and M (outputs) come from ``CONFIG_c``. A solve message is
1 + ceil(N/2) + M (1 + ceil(N/2)) beats long, with ``cov_last`` on the final
beat. Lag k and element k of b are in bits 31:0 of beat k/2 of their group for
even k and in bits 63:32 for odd k. An exponent beat carries the signed
exponent of b_k in bits 7:0, and its other bits are ignored. When N is odd,
the upper element of the last lag beat and of the last beat of every b vector
should be zero, but the block does not rely on it.

For example, with N = 5 and M = 2 a solve message has 12 beats: the header,
three lag beats, then an exponent beat and three b beats for each of the two
outputs.

The block blends the measured lags with the kernel tables d and f of
``CONFIG_c`` at weight w, adds σ² to lag 0, and solves (R + σ²I) w_k = b_k
for each output. The bit-exact rules are in the specification, sections
"Blend" and "Numerics".

Kernel load message
-------------------

A kernel load writes the 128 words of ``kernel_ram`` in order, two lags per
word, lag 2j of a table in bits 31:0 of word j of that table.

.. list-table:: Kernel words
   :header-rows: 1

   * - words
     - contents
   * - 12d to 12d + 11
     - delay-spread table d (d = 0 to 3), lags 0 to 23
   * - 48 + 12f to 59 + 12f
     - Doppler table f (f = 0 to 3), lags 0 to 23
   * - 96 to 127
     - unused

Solve messages are accepted only after a complete kernel load. The
kernel-valid bit (STATUS bit 1) is cleared by a core reset, by an MBIST run
and by the header of a kernel load, and set when a kernel load ends with
``cov_last`` on its 128th word.

Errors
------

A malformed message is dropped up to and including the beat with
``cov_last``, no solve starts, and the matching byte of ERROR_COUNT is
incremented. The header checks are made in the order of the table, and only
the first that fails is counted.

.. list-table::
   :header-rows: 1

   * - condition
     - counter
   * - reserved kind (2 or 3)
     - ``error_count[7:0]``
   * - solve, N of ``CONFIG_c`` outside 1 to 24 or M outside 1 to 16
     - ``error_count[7:0]``
   * - solve, kernel-valid bit clear
     - ``error_count[15:8]``
   * - ``cov_last`` before the expected last beat
     - ``error_count[7:0]``
   * - no ``cov_last`` on the expected last beat
     - ``error_count[7:0]``

A message with ``cov_last`` on its header counts as early, unless a header
check has already failed. When ``cov_last`` is missing, the block keeps
dropping beats until it sees ``cov_last``. Lag table entries, kernel words and
``xcorr_ram`` words written before the fault was seen keep their new values,
so a kernel load cut short leaves the kernel-valid bit clear.

Flow control
------------

``cov_ready`` is low while the block finishes a message, during a solve and
during an MBIST run. A message that arrives during a solve, of either kind,
waits until the solve has ended, up to 15 cycles after its last tap beat.
Lag beats are taken at most every second cycle, and the rate of the other
beats is not specified. Beats are never lost or reordered.

Tap link
========

Each output sends ceil(N/4) beats. Tap 4j+i is in bits 32i+31:32i of beat j,
taps N and above are zero, and ``tap_last`` is high on the final beat of each
output. The sidebands ``tap_exponent``, ``tap_config``, ``tap_output`` and
``tap_status`` are constant over an output's beats. The beats of one output
are contiguous (no beat of another output comes between them, though
``tap_valid`` may fall between them) and in order, but the order between
outputs is free, because it depends on when each output's iteration stops. A
receiver must therefore match outputs by (``tap_config``, ``tap_output``).
Every output of a solve is sent exactly once.

``tap_exponent`` lies between −128 and 127. Taps whose exponent would fall
below −128 are sent as zero with exponent −128. Taps whose exponent would
exceed 127 are sent with every nonzero component saturated to its sign's
limit and exponent 127. When every tap of an output is zero,
``tap_exponent`` is not specified.

Register ring
=============

The block is one stage of the modem's register ring in the ``ring_clk``
domain. Every frame that enters on ``ring_in`` leaves on ``ring_out`` one
``ring_clk`` cycle later, changed only when the block claims it or fills an
empty slot with a read response.

.. list-table:: Ring frame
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

Claiming and refusal
--------------------

A frame is a request for this block when ``ring_in_valid`` is high, the kind
is 0 or 1, the claimed bit is 0 and the block id equals ``ring_block_id``.
Such a request is accepted when the request FIFO holds fewer than four
entries and the core is out of reset as seen in the ring domain. An accepted
request is forwarded with the claimed bit set and every other field
unchanged, so a read request keeps its data field. A refused request is
forwarded unchanged, and the host sees it unclaimed and sends it again later.
Every other frame, including responses and the requests of other blocks,
passes unchanged.

Accesses are carried out in the core in the order in which they were
claimed. With ``clk`` at 900 MHz, a read with nothing queued ahead is
answered five ``ring_clk`` cycles after its claim, or in the first empty slot
after that. Queued accesses then start six ``ring_clk`` cycles apart while the
ring slots are empty, so the fourth read of a burst of four is answered 23
``ring_clk`` cycles (184 ns) after the first claim, and the fourth write has
landed in the core registers at most 156 ns after it. A claimed write has not
necessarily reached the core when the claimed frame comes back, so a host
that must know a ``CONFIG_c`` write has landed (before sending a message that
depends on it) reads the register back.

Read responses
--------------

A read response is inserted into the first empty slot (``ring_in_valid`` low)
after the core has returned the data. It carries kind 2, claimed 1, the
block's own id, the register address of the read and the data. The block
holds one response at a time and starts no further core access until that
response has gone out, so responses leave in the order of their reads. A
response waits as long as no empty slot passes.

Bursts
------

The longest burst that a host may send to one block is four back-to-back
accesses, and the FIFO has four entries. Four requests in consecutive frames
are all claimed. A fifth in the next frame is refused, because the first
entry cannot leave the FIFO before the fourth ``ring_clk`` edge after it was
accepted.

Registers
=========

Registers are 32 bits wide, and bits not listed read 0. A read of an
undefined address returns 0, and a write to an undefined or read-only address
is ignored, except where the table says otherwise.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - contents
   * - 0x00
     - INFO
     - RO
     - [3:0] revision, [7:4] zero, [11:8] LANES
   * - 0x01
     - STATUS
     - RO
     - [0] solver busy, [1] kernel valid, [2] MBIST active, [3] assembly
       busy, set while the front end is not idle (a message under way, a beat
       in the input buffer or a blend running)
   * - 0x02
     - SOLVE_COUNT
     - RO
     - [15:0] completed solves, wrapping at 2^16
   * - 0x03
     - ERROR_COUNT
     - RO, write clears
     - [7:0] format errors, [15:8] solve messages dropped for a clear
       kernel-valid bit. A write of any value clears it and BREAKDOWN.
   * - 0x04
     - BREAKDOWN
     - RO
     - [15:0] outputs stopped on pᴴq ≤ 0, wrapping at 2^16
   * - 0x05
     - CONTROL
     - WO, reads 0
     - a write with bit 0 set clears every warm-start valid bit
   * - 0x10 + c
     - CONFIG_c (c = 0 to 7)
     - RW
     - solve configuration c, bits 31:30 read 0

Each byte of ERROR_COUNT saturates at 255. An error in the same cycle as a
clear leaves its byte at 1, while a breakdown in the same cycle as a clear is
not counted.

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
     - residual threshold t (0 disables), applied as in the specification,
       section "Stopping"
     - 0
   * - 24:20
     - blend weight w of the measured lags, in 16ths (0 to 16, above 16
       taken as 16)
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

Values outside the ranges are stored as written. N, M, w, d and f are read
when the message header is taken, and N, M, the cap, t and the warm-start
enable are copied again when the solve starts.

Warm start
----------

After each solve the block stores every output's taps for its configuration.
The next solve of that configuration with warm start enabled starts each
output from its stored taps, and otherwise from zero. The stored taps of an
output are invalid after a core reset, an MBIST run or a CONTROL write, and
while that output is being written back, so the output then starts from zero.

JTAG TAP
========

The TAP follows IEEE 1149.1 with a 16-state controller, a 4-bit instruction
register and no boundary-scan register, because the chip's own TAP owns the
pads. It sits on the chip's JTAG daisy chain like its neighbours, so a host
finds it by the usual chain discovery (IDCODE after reset, BYPASS for every
other device), as described in "JTAG chain and boundary scan", section 3.3,
and in "Programming devices in a JTAG daisy chain topology", section
"Daisy-chain IR and DR scans".

The instruction register captures 0001 in Capture-IR. Test-Logic-Reset
selects IDCODE. Every code not listed selects BYPASS. Data registers are
shifted LSB first, captured on the rising edge of ``jtag_tck`` in Capture-DR
and updated on the falling edge in Update-DR. ``jtag_tdo`` and
``jtag_tdo_en`` change on the falling edge of ``jtag_tck``.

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
     - {revision, 0xCE5_0001}, 0x3CE5_0001 from release 1.3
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
     - group enables, bit g for scan group g (reset 1111)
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

``jtag_trst_n`` resets the controller to Test-Logic-Reset and the instruction
and update registers to their reset values asynchronously, without a release
synchronizer. The TAP acts on ``jtag_tms`` from the first rising edge of
``jtag_tck`` after ``jtag_trst_n`` rises, like its neighbours, so one edge
with TMS = 0 moves every TAP on the chain to Run-Test/Idle together. A host
that holds TMS at 1 around the release keeps the controller in
Test-Logic-Reset even if the release lands close to an edge, because the next
state then equals the reset state. Five edges with TMS = 1 reach
Test-Logic-Reset from any state, which also clears the test mode bit, the
group enables (to 1111) and the run bit. Scan mode and its frames are
described in the specification, section "Scan modes and clocking".

Revision
--------

The revision is a 4-bit value that appears twice: in IDCODE[31:28], the
version field of IEEE 1149.1, and in INFO[3:0]. Release 1.3 reads 3 in
both (IDCODE 0x3CE5_0001, INFO[7:0] 0x03), release 1.2 reads 2, and
releases 1.0 and 1.1 read 1 in both, from constants. The part number (0xCE50) and the manufacturer
field (0x000) never change.

Each bit is taken from one cell of a tie pair in the layout, so a later
revision can be a metal-only change. A new revision value means that the
block's function changed on the same base layers, and the release notes
of that revision list what changed. Software and test programs should read
the revision rather than assume a value. A fix that needs new base layers
is a new release and may also move the revision.

Memory BIST
===========

The MBIST controller tests all ten macros in parallel on the core clock with
the March C- algorithm and solid data backgrounds (all zeros and all ones over
the 64 bits). It runs the six elements up(w0), up(r0, w1), up(r1, w0),
down(r0, w1), down(r1, w0) and up(r0) over addresses 0 to 255, one operation
per cycle. The 128-word macros (``kernel_ram``, ``work_ram0``, ``work_ram1``)
are not accessed at addresses 128 to 255. A macro whose read data ever
differs from the expected word sets its bit in the fail map.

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
and no test runs. Otherwise it sets refused and changes nothing else. A
rising edge of the run bit that reaches the core while it is in reset starts
nothing. An accepted request clears done, clears the kernel-valid bit and
every warm-start valid bit, and raises STATUS bit 2, which holds
``cov_ready`` low until the test ends. One cycle later it clears refused,
pass and the fail map. A test takes 2,567 core cycles from the request being
accepted to done (2,560 operations, one start cycle and six cycles to drain
the compare pipeline), about 2.9 µs at 900 MHz. Pass is set when the fail map
is zero. The macros hold zeros after a test, so the kernel tables must be
loaded again before the next solve.

Status
------

The 13 status bits are quasi-static, and done is the qualifier. The
controller raises done one cycle after pass and the fail map have their final
values, and clears done one cycle before it clears the other fields, after
an accepted request and in a core reset alike, so a host that reads done = 1
also reads the matching pass and fail map. Refused is
sticky until the next request is accepted.

For example, a host runs a test with these scans:

#. IR = MBIST_CONTROL, DR = 0, then DR = 1 (a rising edge of the run bit).
#. Wait at least 300 ``jtag_tck`` cycles in Run-Test/Idle (2,567 core cycles
   and the synchronizers).
#. IR = MBIST_STATUS, DR scan of 13 bits. 0x0003 means done and pass. Bit 2
   set (0x0004, or 0x0007 after a passed test) means the request was
   refused. 0x0009 means done with ``ws_bank0`` failing (fail map bit 0 is
   status bit 3).

Requests that meet
==================

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - ring access during a solve
     - carried out at once. Reads return the current value. A CONFIG write
       takes effect at the next solve of that configuration, because the
       fields are copied at solve start.
   * - CONFIG_c write while a message of configuration c is in flight
     - not allowed. The block reads N, M, w, d and f at the header and copies
       N, M, the cap, t and the warm-start enable again at solve start, so a
       write between the two leaves the taps of that solve unspecified. The
       host must not write ``CONFIG_c`` between sending a message header of
       configuration c and receiving the first tap beat of its solve.
   * - CONTROL write during a solve
     - every warm-start valid bit is cleared at once. Outputs that have
       already loaded their warm start keep it, and outputs written back
       after the clear are valid again.
   * - ERROR_COUNT write in the same cycle as an error or a breakdown
     - as given under "Registers"
   * - MBIST start during a solve, during a message or with a beat waiting
     - refused. The refused bit of MBIST_STATUS is set, done, pass and the
       fail map keep their values, and the solve or message goes on
       unharmed.
   * - covariance message during an MBIST run
     - waits with ``cov_ready`` low until the test ends. A solve message is
       then dropped and counted in ``error_count[15:8]`` until a kernel load
       completes.
   * - covariance message while a solve runs
     - waits until the solve has ended, up to 15 cycles after its last tap
       beat, whatever its kind
   * - ring frames while the core is in reset
     - requests to the block are forwarded unclaimed, queued requests and a
       pending read response are discarded, other frames pass unchanged
   * - ring frames while the ring stage is in reset
     - dropped, ``ring_out_valid`` low
   * - fifth access in a burst
     - refused (forwarded unclaimed), to be retried by the host
   * - two outputs finishing together
     - the order between outputs is free, and the beats of one output stay
       contiguous
   * - two read responses due
     - never happens, since the block starts no access while a response is
       held
