Solver core
===========

The solver core (``solver_core``) takes over when the assembly pulses
``solve_start`` and solves one tap vector per output of the configuration.
It raises ``busy`` in the next cycle and keeps it until the last tap beat of
the solve has been accepted. Four right-hand sides, which we call sides 0 to
3, each work on one output at a time, so that the scalar loop of one side
runs while the lanes form the products of the others. The arithmetic is
given in the numerics section, and this one covers the units, the work RAM
map, the sequencing and the arbitration.

Units
-----

=================  ==========================================================
unit               operation
=================  ==========================================================
``sequencer``      side state machines, output assignment, grants of the
                   lanes, update units, scalar unit and the shared
                   warm-start/xcorr port, warm-start valid bits, exponent
                   words, solve and breakdown counts
``mv_engine``      LANES lanes (``mv_lane``, three multipliers per complex
                   product and two for its pᴴq terms), the 12-word direction
                   copy, the q write queue and the cross-lane sums
``reduce_scalar``  normalization, divider for α and β, threshold compare,
                   per-side rᴴr and bᴴb
``vec_update``     loads, passes A, B and C and the write-back through one
                   base + factor × vector datapath with two multipliers, and
                   the exponents and step sizes of the sides; one unit
                   serves all four sides up to three lanes, and at four
                   lanes there is one unit per work RAM
``tap_out``        six-beat queue that packs the write-back's words into
                   tap beats
=================  ==========================================================

Work RAM map
------------

Side s uses ``work_ram`` s mod 2, at base 60 × (s div 2), so sides 0 and 2
share ``work_ram0`` and sides 1 and 3 share ``work_ram1``. Words 120 to 127
are unused.

=======  ========  =========================================================
offset   words     contents
=======  ========  =========================================================
0        12        x, two elements per word
12       12        r, two elements per word
24       12        p, two elements per word
36       24        q, one element per word (I in 31:0, Q in 63:32, 32 bits
                   each), overwritten by pass A with the 32-bit residual
=======  ========  =========================================================

Sequence of a side
------------------

When a side is free and outputs remain, it takes the next output k in
increasing order. It then runs these steps, each of which waits for its
unit to be granted.

=====  ================  ===================================================
step   unit              action
=====  ================  ===================================================
1      update unit       load x0 from the warm-start bank, or zeros when the
                         output's valid bit is clear or warm start is off
2      update unit       load b_k from ``xcorr_ram``
3      lanes             q = R x0
4      update unit       pass A with r = b and α = 1, and bᴴb
5      scalar unit       normalize bᴴb
6      update unit       pass B, rᴴr
7      scalar unit       normalize rᴴr and check the threshold (a stop goes
                         to 13)
8      update unit       pass C with α = β = 0 (x normalized, p = r)
9      lanes             q = R p and pᴴq, then α from the scalar unit
                         (pᴴq ≤ 0 goes to 13)
10     update unit       pass A, then pass B with rᴴr
11     scalar unit       β and the threshold check
12     update unit       pass C, then back to 9 unless the cap is reached or
                         the threshold was met
13     update unit       write-back of 12 words to the warm-start bank and of
                         ceil(N/4) beats to the tap queue, then the exponent
                         word to ``xcorr_ram``, and the valid bit is set
=====  ================  ===================================================

The exponent words of the solve (b exponents at words 208 and 209, warm-start
exponents of the configuration at words 192 + 2c and 193 + 2c) are read into
registers in the four cycles after ``solve_start``. The write-back updates
the output's byte in the register copy and writes the whole word back. The
valid bit of (c, k) is cleared when the write-back is granted and set in the
cycle of the exponent write, so a reset in between leaves it clear.

Arbitration
-----------

Every cycle the sequencer grants the lanes, each update unit, the scalar
unit and the shared port to at most one side each. A product holds its
RAM's read port for its first pass only (ceil(N/2) reads into the direction
copy), and an update pass holds it from its grant to its last read. The
lanes' q words are written through a queue that is loaded with one word per
lane at the end of each row pass and drains one word a cycle. A row pass
lasts max(ceil(N/2), LANES) cycles, so the queue is always empty before it
is loaded again.

========================================================  ==============================================
requests that meet                                        outcome
========================================================  ==============================================
product and update pass want to start on one RAM          the product starts, the pass waits
product wants a RAM whose read port an update pass holds  the product waits and the lanes idle
update pass wants a RAM during a product's first pass     the pass waits for the first pass to end
update pass wants a RAM that a side wants a product on,   the pass waits, even if the lanes then take a
while the lanes are ready                                 side of the other RAM
q word and update unit write in one cycle                 q is written, and the update unit holds for that
                                                          cycle and repeats its write in the next
q word due in the next cycle                              the update unit issues no read this cycle
several sides want one update unit                        rotating, from the side after the last served
both update units want the shared port (four lanes)       they alternate
several sides want the lanes                              rotating, from the side after the last granted
α and a β or bᴴb request at the scalar unit               α enters, the request waits one cycle
several β or bᴴb requests                                 lowest side first
write-back while the tap queue holds beats                the write-back waits for an empty queue
========================================================  ==============================================

The q hazard is worth an example. With sides 1 and 3 stopped, sides 0 and 2
alternate in ``work_ram0``: the lanes write the q words of side 0 while the
update unit writes r, p and x of side 2. In every cycle that a q word goes
out, the whole update pipeline holds, and reads are issued only when the
next cycle is known to be free of q words, so the RAM's read data is always
taken in the cycle it arrives.

The six warm-start banks are spread over the macro area, so the update unit
picks the word of the addressed bank with a one-hot AND-OR and registers it
before its stage 2. A warm-start load therefore reaches stage 2 one cycle
later than reads of the work RAMs and ``xcorr_ram``. Every pass reads from
one source and drains before the next starts, so the two latencies never
meet in the pipeline, and a warm solve takes about 14 cycles more.

Tap order
---------

The beats of one output are contiguous and in order, and the sidebands hold
over them. The order of the outputs depends on when each side stops, so a
checker must match outputs by ``tap_output`` (and ``tap_config``), as the
test cases section describes.

Cycle budget
------------

A product at N pilots takes ceil(N/LANES) row passes of max(ceil(N/2),
LANES) cycles, 96 cycles at N = 24 and three lanes. A full solve is 16
outputs × (1 initial + 6) products = 112 products, 10,752 cycles of lane
time at three lanes. Pass A reads three words for each pair of elements,
pass B two, and pass C three words with one idle cycle, because it forms
four results (x and p for both elements) through the one datapath. With
four setup cycles and about twelve cycles of pipeline drain per pass, one
iteration holds the update unit for about 9 × ceil(N/2) + 50 cycles, 160 at
N = 24. Four sides then need about 640 update cycles per round of four
products, so with one update unit the solve is set by the update unit
rather than by the lanes. The unit testbench measures these solve times
from ``solve_start`` to the fall of ``busy`` with ``tap_ready`` high. The
top-level workload run, counted from the last covariance beat to the last
tap beat, gives 20,702 cycles at three lanes.

======  =============  ===============  ===================
lanes   update units   cycles a solve   limit 72,000/LANES
======  =============  ===============  ===================
2       1              20,455           36,000
3       1              20,709           24,000
4       2              12,476           18,000
======  =============  ===============  ===================

A second update unit at two or three lanes would bring the solve close to
the lane time (13,073 cycles at three lanes) for about 19,000 more cells.
``solver_core`` sets the number of units from LANES in one line.

Size
----

The lanes and the update unit hold most of the logic, and within them the
multipliers. Every multiplier is a two-stage ``mult_pipe``: radix-4 Booth
partial products and a carry-save tree in the first stage, the
carry-propagate add in the second. Alone, each one meets 1.111 ns at the
slow corner with at least 109 ps to spare. The counts below come from Yosys
with Kogge-Stone carry lookahead and ABC mapped to the ASAP7 LVT cells at
the slow corner with a 1.111 ns delay target, before placement and
buffering.

=====================  ==========
unit                   cells
=====================  ==========
``mv_lane``            17,800
``vec_update``         20,900
``reduce_scalar``      5,900
``sequencer``          6,500
``tap_out``            2,500
``solver_core``, 2     77,400
lanes
``solver_core``, 3     97,100
lanes
=====================  ==========

The two ``solver_core`` figures were taken before the multiplier and
carry-lookahead changes, which moved the unit figures by a few percent in
either direction. Each further lane adds about 18,000 cells, about 13,000
of them in its six product multipliers and two pᴴq multipliers (32 × 16
bits).

The lane's six product multipliers skip their own adds. Their carry-save
rows go through one more carry-save tree per component, so that the real
and imaginary partial sums of the two complex products stand as two rows
each after stage 5, and one carry-propagate add per component in stage 6
forms the sums. Four finished products added in one stage missed the clock
by 275 ps after placement.

Loop latency
------------

The loop latency runs from a lane's last partial product of a product to α
standing in the update unit's step-size register. ``make loop-latency``
measures it on every product of three unit cases.

=============================  ======  ==============================
stage                          cycles  register
=============================  ======  ==============================
row accumulate                 1       lane accumulator (q)
conj(p_i) q_i products         2       lane pᴴq multipliers
lane pᴴq sum                   1       lane pᴴq accumulator
cross-lane wire and sum        2       engine wire and sum stages
normalize pᴴq                  2       shifts by 32/16/8, then 4/2/1
seed, scale, correction,       6       divider stages 2 to 7
quotient
step size                      1       update unit's α register
=============================  ======  ==============================

The total is 15 cycles against the specification's 16. The quotient goes
from the divider's last multiplier straight into the step-size register,
and the sequencer sees the result one cycle later. α has priority at the
divider's input, so a β request never delays it.
