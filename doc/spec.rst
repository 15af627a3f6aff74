=========================
ce_solver specification
=========================

ce_solver computes Wiener interpolation taps for the downlink channel
estimator of a 5G handset modem. For each bandwidth part and DMRS
configuration it solves the Hermitian system (R + σ²I) w = r for up to 16
output positions over a window of up to 24 pilots. R is a Toeplitz matrix
built from a lag table, which blends measured lag estimates with delay-spread
and Doppler model kernels. The solver runs conjugate gradients in block
floating point (16-bit I and Q, one exponent per vector) and interleaves four
right-hand sides, so that the scalar loop of one is hidden behind the
matrix-vector products of the others. The modem carries two copies of the
block, one per carrier group, told apart by their ring address strap.

The block is one flat level on ASAP7 with ten SRAM macros, clocked at
900 MHz at the slow corner (SS, 0.63 V, 100 °C). The plan estimated about
50,000 cells. The synthesized design has about 103,000 cells at two lanes,
twice the estimate, and the section "Lane count and size" gives the counts.
Everything seen at the ports and registers is given in the ce_solver
interface document, and what a chip integrator needs in the ce_solver
integration notes.

The RTL is frozen at commit ``df82adc``, together with the outline of
273.24 x 182.52 um that the section "Floorplan" derives. From then on an RTL
change needs a reason from a timing or sign-off report, a review finding or
a failing test, and the run records give it. Release 1.2 changes it once,
to add the metal-programmable revision (section "Spare cells and metal-only
changes"): the new module ``metal_revision`` drives IDCODE[31:28] and
INFO[3:0] in place of two constants, and no register is renamed.

Data flow
=========

A solve starts with a covariance message on the 64-bit input link. The
input unit (``cov_in``) passes its beats through a skid buffer to the
assembly unit (``cov_assembly``), which blends the measured lags with the
kernel terms into the lag table registers and writes the cross-correlation
vectors b_k and their exponents into ``xcorr_ram``. When the message is
complete and the blend has finished, the assembly hands the configuration to
the solver core (``solver_core``).

The sequencer loads each output's warm start from the warm-start banks,
forms r0 = b − R x0 and runs conjugate gradients until the iteration cap or
the residual threshold stops it. The matrix-vector engine (``mv_engine``)
forms q = R p in LANES lanes, each lane doing two complex MACs a cycle. The
reduction and scalar unit (``reduce_scalar``) forms pᴴq and rᴴr and the step
sizes α and β. The vector update unit (``vec_update``) advances x, r and p in
the work RAMs. When an output stops, its taps are written back to the
warm-start banks and sent on the 128-bit output link by ``tap_out``.

Configuration and status pass through the register ring (``ring_if``), and
test access goes through the JTAG TAP (``jtag_tap``), which also starts the
memory BIST (``mbist``) and selects scan mode.

.. list-table:: Units
   :header-rows: 1

   * - unit
     - job
   * - ``cov_in``
     - 64-bit valid/ready input with a two-entry skid buffer
   * - ``cov_assembly``
     - message parser, kernel blend (``lag_blend``), lag table, error
       counters, kernel-valid bit, ``xcorr_ram`` and ``kernel_ram`` writes
   * - ``sequencer``
     - the four sides, output assignment, grants of the lanes, update units,
       scalar unit and shared memory port, warm-start valid bits, exponent
       words, solve and breakdown counts
   * - ``mv_engine``
     - LANES lanes (``mv_lane``), the 12-word direction copy, the q write
       queue and the cross-lane sums
   * - ``reduce_scalar``
     - normalization, the divider for α and β, threshold compare, rᴴr and
       bᴴb of each side
   * - ``vec_update``
     - loads, passes A, B and C and the write-back through one
       base + factor × vector datapath, exponents and step sizes of the sides
   * - ``tap_out``
     - six-beat queue that packs the write-back's words into tap beats
   * - ``ring_if``
     - ring stage, request FIFO, crossing to the core, configuration
       registers (``ring_regs``)
   * - ``jtag_tap``
     - IEEE 1149.1 TAP with IDCODE, BYPASS and the private test instructions
   * - ``mbist``
     - March C- test of all ten macros
   * - ``clock_control``
     - glitch-free root clock multiplexer, four scan group clock gates,
       shift frame sequencer

Every SRAM, clock gate, clock multiplexer and synchronizer is instantiated
through a wrapper (``sram_256x64``, ``sram_128x64``, ``regfile_128x64``,
``clock_gate``, ``clock_mux``, ``sync_2ff``, ``reset_sync``).

Main sizes
==========

The warm-start banks hold 8 configurations × 16 outputs × 24 taps × 32 bits
= 98,304 bits, which is exactly six 256x64 macros. ``xcorr_ram`` holds 16
vectors of 24 elements, two to a word, in 192 words, and the exponent words
above them. Each work RAM holds two sides, each with x, r and p at 16 bits
(12 words each) and q at 32 bits (24 words), so 120 of its 128 words are
used.

A matrix-vector product at N pilots takes ceil(N/LANES) row passes of
max(ceil(N/2), LANES) cycles. At N = 24 that is 144 cycles at two lanes, 96
at three and 72 at four. A full solve at N = 24, 16 outputs and six
iterations is 16 × (1 initial residual + 6) = 112 products, or 16,128 cycles
of lane time at two lanes. The specification allows 72,000 / LANES cycles for
that solve, 36,000 at two lanes. The update unit, not the lanes, sets the
solve time (section "Cycle budget"), and the workload measures 20,450 cycles
at two lanes, 43% below the limit.

Numerics
========

The solver runs conjugate gradients on (R + σ²I) w = b with every vector in
block floating point. The reference model (``model/solver.py``) and the RTL
agree bit for bit, and this section gives every rule that the agreement rests
on. Inside the solver an exponent E is the weight of a mantissa's LSB, so a
Q1.15 vector with interface exponent e has E = e − 15. Exponents are held in
12-bit two's complement registers and wrap there. Shift amounts and
comparisons are formed from those registers without wrapping.

Vectors
-------

A stored vector (x, r or p, 16-bit I and Q) carries its exponent E, a read
shift s and a zero flag. The unit that writes the vector folds every
component it writes (c XOR its sign, bits 14:0) into one OR, and s is the
number of leading zeros of that OR, 0 to 15. A vector whose components are
all zero has s = 0 and the zero flag set. Every read shifts each component
left by s, which never overflows, and uses the exponent E − s. We call that
the normalized read. The 32-bit q and wide residual vectors are tracked the
same way with s from 0 to 31.

In the rules below, "top" is the larger of two bound exponents, except that a
zero operand does not count. With one operand zero the other's bound is used,
and with both zero the first one's.

Matrix-vector product
---------------------

The lanes form q_i = Σ_j A_ij v_j exactly over the N columns, where A_ij is
lag[i − j] for i ≥ j and conj(lag[j − i]) otherwise, and v is the direction
(x for the initial residual, p afterwards) after its normalized read. Each
component is rounded to 32 bits as (sum + 32) >> 6, so the exponent of q is
E_lag + E_v + 6. No saturation is needed, since the sum stays below 2^36 in
magnitude for N ≤ 24. Each lane then forms Re(conj(v_i) q_i) from the
rounded q, and the exact sum over the rows is pᴴq, with exponent E_v + E_q.

Reciprocal and division
-----------------------

α = rᴴr / pᴴq and β = rᴴr(new) / rᴴr(old) use one divider. A raw operand is
normalized to a 16-bit mantissa m with bit 15 set by truncation (pᴴq taken as
a 53-bit unsigned number, rᴴr and bᴴb as 36-bit). For a value v of width W
with k leading zeros, m = (v << k) >> (W − 16), and its exponent grows by
W − 16 − k. A zero operand gives m = 0 and keeps its exponent.

With numerator n and denominator d, both normalized, the quotient is formed
from a reciprocal seed and one Goldschmidt step, with the numerator carried
alongside so that the last multiplication gives the quotient.

.. list-table::
   :header-rows: 1

   * - step
     - value
   * - seed
     - T = floor(2^16 / (128 + i + 0.5) + 0.5), i = d[14:8]
   * - scale
     - D1 = d·T, N1 = n·T
   * - correction
     - F = (2^25 − D1) >> 8
   * - quotient
     - Q = N1·F
   * - mantissa
     - Q[40:25] if Q[40] is set, else Q[39:24]
   * - exponent
     - E_n − E_d − 40 + 25 (or + 24)

The seed is accurate to about 2^−8, and the Goldschmidt step brings the
quotient to within 2^−13.9 of n/d over every d. A zero numerator gives a zero
step size, which the updates treat as a zero operand.

Rounding in the updates
-----------------------

Pass A forms the residual at 32 bits, r_wide = r − α q, in the q slots. With
r read normalized (exponent E_r), q normalized at 32 bits and cut to its
upper 24 bits (q'' = (q << s_q) >> 8), and the bound of the α q term
B = E_α + E_q + 32 − s_q, the pass uses top = max(E_r, B) and writes::

    r_wide = ((r << 15) >> (top − E_r)) − ((α_m · q'' + 2^(k−1)) >> k),
    k = top − B + 9,

with exponent top − 15. Shifts are arithmetic. A shift of r by 31 or more
gives its sign, and for k of 41 or more the rounded α q term is 0. The result
always fits 32 bits. Elements N and above are zero. For the initial residual
the pass runs with r = b and α = 1 (mantissa 2^15, exponent −15), and it also
sums the squares of the normalized b, which gives bᴴb.

Pass B shifts each element of r_wide left by its vector's s and rounds it to
16 bits as min((c + 2^15) >> 16, 32767). The exponent is E_wide − s + 16.
rᴴr is the exact sum of the squares of the stored 16-bit components.

Pass C forms x + α p and r + β p alike. For base u (x or r) and term t·p,
with bounds E_u and B = E_t + E_p + 16, the new exponent is E = top + 1 when
both operands are nonzero and E = top otherwise, and each component is::

    round16( ((u << 16) >> (E − E_u)) + ((t_m · p) >> (E − B)) ),

with floor shifts and the rounding of pass B. After the initial residual,
pass C runs with α = β = 0, so x is rewritten normalized and p = r.

Stopping
--------

.. list-table::
   :header-rows: 1

   * - cause
     - rule
   * - iteration cap
     - after pass C of iteration cap (a cap of 0 is taken as 1)
   * - residual threshold
     - t > 0 and rᴴr ≤ bᴴb · 2^−t, checked after the initial residual and
       after each pass B (``tap_status`` bit 0)
   * - breakdown
     - pᴴq ≤ 0, and the side stops with its current x (``tap_status`` bit 1,
       counted in BREAKDOWN)

The threshold compare uses the normalized 16-bit mantissas and exponents.
The residual is below the threshold when its mantissa is zero, or when bᴴb is
nonzero and (E_rr, m_rr) ≤ (E_bb − t, m_bb) in that order. When the threshold
stops a side after an iteration, pass C still updates x before the
write-back. A residual that reaches exactly zero with t = 0 makes the next
pᴴq zero, so that side ends as a breakdown with its exact x.

The taps are x after its normalized read, with exponent e = E_x − s_x + 15.
The range of e at the port, with its saturation, is given in the interface
document, section "Tap link".

Accuracy
--------

For a flat channel at 30 dB SNR (N = 24, cap 6) the model's taps stay within
2^−12 of the double-precision solution of the same quantized system,
relative to the largest tap (2^−14.1 measured over eight right-hand sides).
On well-conditioned random systems the model follows double-precision
conjugate gradients with the same iteration count to within 2^−9.
``make model-test`` checks both bounds, the divider, and that the RTL seed
table holds the formula above.

Solver core
===========

The solver core takes over when the assembly pulses ``solve_start`` and
solves one tap vector per output of the configuration. It raises
``solver_busy`` in the next cycle and keeps it until the last output's
write-back, exponent word included, has ended and the last tap beat has been
accepted. Four right-hand sides, which we call sides 0 to 3, each work on one
output at a time, so that the scalar loop of one side runs while the lanes
form the products of the others. N, M, the cap, the threshold and the
warm-start enable of ``CONFIG_c`` are copied at ``solve_start``.

Each lane performs two complex MACs a cycle for one row, from one 64-bit word
of the direction broadcast to every lane, and its own registered 24-way
selection of a pair of lags (conjugated for negative lags). Lane l handles
rows l, l + LANES, and so on. The direction is read from its work RAM once per
product, in the first row pass, into the 12-word direction copy that feeds
the later passes. Each lane latches conj(p_i) for its rows and forms its own
pᴴq terms. One update unit serves all four sides at two and three lanes, and
at four lanes there is one update unit per work RAM.

Work RAM map
------------

Side s uses ``work_ram`` s mod 2, at base 60 × (s div 2), so sides 0 and 2
share ``work_ram0`` and sides 1 and 3 share ``work_ram1``. Words 120 to 127
are unused.

.. list-table::
   :header-rows: 1

   * - offset
     - words
     - contents
   * - 0
     - 12
     - x, two elements per word
   * - 12
     - 12
     - r, two elements per word
   * - 24
     - 12
     - p, two elements per word
   * - 36
     - 24
     - q, one element per word (I in bits 31:0, Q in bits 63:32, 32 bits
       each), overwritten by pass A with the 32-bit residual

Sequence of a side
------------------

When a side is free and outputs remain, it takes the next output k in
increasing order. It then runs these steps, each of which waits for its unit
to be granted.

.. list-table::
   :header-rows: 1

   * - step
     - unit
     - action
   * - 1
     - update unit
     - load x0 from the warm-start bank with elements N to 23 set to zero, or
       zeros when the output's valid bit is clear or warm start is off
   * - 2
     - update unit
     - load b_k from ``xcorr_ram``
   * - 3
     - lanes
     - q = R x0
   * - 4
     - update unit
     - pass A with r = b and α = 1, and bᴴb
   * - 5
     - scalar unit
     - normalize bᴴb
   * - 6
     - update unit
     - pass B, rᴴr
   * - 7
     - scalar unit
     - normalize rᴴr and check the threshold (a stop goes to 13)
   * - 8
     - update unit
     - pass C with α = β = 0 (x normalized, p = r)
   * - 9
     - lanes
     - q = R p and pᴴq, then α from the scalar unit (pᴴq ≤ 0 goes to 13)
   * - 10
     - update unit
     - pass A, then pass B with rᴴr
   * - 11
     - scalar unit
     - β and the threshold check
   * - 12
     - update unit
     - pass C, then back to 9 unless the cap is reached or the threshold was
       met
   * - 13
     - update unit
     - write-back of the taps as sent (saturated or flushed as in the
       interface document, section "Tap link"), 12 words to the warm-start
       bank and ceil(N/4) beats to the tap queue, then the exponent word to
       ``xcorr_ram``, and the valid bit is set

The warm-start banks are addressed by the global address
A = 192c + 12k + t for configuration c, output k and word t (0 to 11), in
bank A >> 8 at row A & 255. Every write-back stores all 12 words, with
elements N to 23 at zero, so a later solve with a larger N reads no stale
words.

The exponent words of the solve (b exponents at words 208 and 209,
warm-start exponents of the configuration at words 192 + 2c and 193 + 2c) are
read into registers in the four cycles after ``solve_start``. The write-back
updates the output's byte in the register copy and writes the whole word
back.

Each (configuration, output) pair has a warm-start valid bit, 128 in all. A
bit is cleared by the core reset, by ``mbist_clear``, by a CONTROL write
(``cfg_clear_warm``) and when the output's write-back is granted. It is set
in the cycle of the exponent write, so a reset in between leaves it clear. A
clear of every bit wins over a set in the same cycle. An output whose bit is
clear, or whose configuration has warm start off, starts from x0 = 0 and
r0 = b.

Arbitration
-----------

Every cycle the sequencer grants the lanes, each update unit, the scalar
unit and the shared warm-start and ``xcorr_ram`` port to at most one side
each. A product holds its work RAM's read port for its first pass only
(ceil(N/2) reads into the direction copy), and an update pass holds it from
its grant to its last read. The lanes' q words are written through a queue
that is loaded with one word per lane at the end of each row pass and drains
one word a cycle. A row pass lasts max(ceil(N/2), LANES) cycles, so the queue
is always empty before it is loaded again.

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - a product and an update pass want to start on one work RAM
     - the product starts, the pass waits
   * - a product wants a work RAM whose read port an update pass holds
     - the product waits and the lanes idle
   * - an update pass wants a work RAM during a product's first pass
     - the pass waits for the first pass to end
   * - an update pass wants a work RAM on which a side wants a product, while
       the lanes are ready
     - the pass waits, even if the lanes then take a side of the other RAM
   * - a q word and an update unit write in one cycle
     - q is written, and the update unit holds for that cycle and repeats its
       write in the next
   * - a q word is due in the next cycle
     - the update unit issues no read this cycle
   * - several sides want one update unit
     - rotating, from the side after the last served
   * - both update units want the shared port (four lanes)
     - they alternate
   * - several sides want the lanes
     - rotating, from the side after the last granted
   * - α and a β or bᴴb request at the scalar unit
     - α enters, the request waits one cycle
   * - several β or bᴴb requests
     - lowest side first
   * - a write-back while the tap queue holds beats
     - the write-back waits for an empty queue

The q hazard is worth an example. With sides 1 and 3 stopped, sides 0 and 2
alternate in ``work_ram0``. The lanes write the q words of side 0 while the
update unit writes r, p and x of side 2. In every cycle that a q word goes
out, the whole update pipeline holds, and reads are issued only when the
next cycle is known to be free of q words, so the RAM's read data is always
taken in the cycle it arrives.

The six warm-start banks are spread over the macro area, so the update unit
picks the word of the addressed bank with a one-hot AND-OR and registers it
before its stage 2. A warm-start load therefore reaches stage 2 one cycle
later than reads of the work RAMs and ``xcorr_ram``. Every pass reads from
one source and drains before the next starts, so the two latencies never meet
in the pipeline, and a warm solve takes about 14 cycles more.

The order in which outputs finish depends on when each side stops, so the
tap link sends outputs in no fixed order. The beats of one output are
contiguous.

Cycle budget
------------

Pass A reads three words for each pair of elements, pass B two, and pass C
three words with one idle cycle, because it forms four results (x and p for
both elements) through the one datapath. With four setup cycles and about
twelve cycles of pipeline drain per pass, one iteration holds the update
unit for about 9 × ceil(N/2) + 50 cycles, 158 at N = 24. Four sides then need
about 630 update cycles for every round of four products, against 576 cycles
of lane time at two lanes and 384 at three. With one update unit the solve
is therefore set by the update unit, which is why two and three lanes give
almost the same solve time, and a second update unit is what makes four
lanes faster. The measured figures are in the section "Lane count and size".

Multipliers
-----------

The lanes and the update unit hold most of the logic, and within them the
multipliers. Every multiplier is a two-stage ``mult_pipe``: radix-4 Booth
partial products and a carry-save tree in the first stage, the
carry-propagate add in the second. The lane's six product multipliers skip
their own adds. Their carry-save rows go through one more carry-save tree per
component, so that the real and imaginary partial sums of the two complex
products stand as two rows each after stage 5, and one carry-propagate add
per component in stage 6 forms the sums. Four finished products added in one
stage missed the clock by 275 ps after placement.

Loop latency
------------

The loop latency runs from a lane's last partial product of a product to α
standing in the update unit's step-size register. The specification allows
16 cycles, and the loop takes 15, one cycle of margin.

.. list-table::
   :header-rows: 1

   * - stage
     - cycles
     - register
   * - row accumulate
     - 1
     - lane accumulator (q)
   * - conj(p_i) q_i products
     - 2
     - lane pᴴq multipliers
   * - lane pᴴq sum
     - 1
     - lane pᴴq accumulator
   * - cross-lane wire and sum
     - 2
     - engine wire and sum stages
   * - normalize pᴴq
     - 2
     - shifts by 32, 16 and 8, then by 4, 2 and 1
   * - seed, scale, correction, quotient
     - 6
     - divider stages 2 to 7
   * - step size
     - 1
     - update unit's α register
   * - total
     - 15
     -

The quotient goes from the divider's last multiplier straight into the
step-size register, and the sequencer sees the result one cycle later. α has
priority at the divider's input, so a β request never delays it.
``make loop-latency`` measures the latency on every product of three unit
cases and fails above 16 cycles.

Covariance front end
====================

Input buffer
------------

``cov_in`` is a two-entry skid buffer. The output register holds the beat
that the assembly sees. ``cov_ready`` is a register that follows the
assembly's ready (``in_ready``) one cycle late, and the skid register catches
the one beat that can arrive in the cycle in which ``cov_ready`` is still
high after the assembly has stopped. While the assembly takes a beat every
cycle, so does the link. The top ANDs ``cov_ready`` with the core reset, so
no beat is taken while the core is in reset.

The assembly's ready is low while it finishes a message, during a solve and
during an MBIST run, and it rises again without waiting for a beat. So
``cov_ready`` is low from the cycle after any of these begins until the cycle
after it ends, and a beat taken in the first cycle waits in the buffer. Beats
are never lost or reordered.

Assembly
--------

The assembly reads N, M, the blend weight w and the table selects d and f of
``CONFIG_c`` when it takes the header. The lag table (``lag_table``, entry k
in bits 32k+31:32k) is a shift register of 24 entries that moves towards
entry 0. The measured lags are shifted in at entry 23, one entry a cycle. The
low element of a lag beat goes in with the beat and the high element in the
next cycle, in which the assembly's ready is low, so lag beats are taken at
most every second cycle. When the last lag beat is in, lag 0 sits in entry
24 − 2 ceil(N/2), and the blend first shifts the table on until lag 0 reaches
entry 0. The b vectors and their exponents go to ``xcorr_ram`` as they
arrive.

.. list-table:: ``xcorr_ram`` (256 x 64)
   :header-rows: 1

   * - words
     - contents
   * - 12k + j
     - b_k elements 2j and 2j+1 (k = 0 to 15, j = 0 to ceil(N/2) − 1)
   * - 192 + 2c, 193 + 2c
     - warm-start exponents of configuration c, byte k mod 8 of word
       192 + 2c + k/8 for output k (signed), written by the solver
   * - 208, 209
     - b exponents, byte k mod 8 of word 208 + k/8 (signed)

A solve message writes only words 12k to 12k + ceil(N/2) − 1 for k < M, and
exponent word 209 only when M > 8. Every other word keeps its old contents.
In each exponent word that is written, the bytes of outputs M and above are
zero. When N is odd, the assembly writes zero into the upper element of the
last word of every b vector, whatever the beat carried.

Blend
-----

Lag table entry k (k = 0 to 23) is formed from the measured lag meas[k], the
delay-spread term ds[k] of table d and the Doppler term dop[k] of table f.
Every quantity is a Q1.15 complex pair, and every step works on the two's
complement integers.

#. The model term is the complex product m = ds[k] · dop[k]. Each component
   is the sum of its two 32-bit products plus 2^14, shifted right by 15
   (arithmetic), then saturated to 16 bits. The sum is formed at 33 bits, so
   (−1 − 1j) · (−1 − 1j) gives Q = 32767 and not a wrapped value.
#. Each component of the blend is (w · meas + (16 − w) · m + 8) shifted right
   by 4 (arithmetic). A weight above 16 is taken as 16. The result always
   lies between meas and m, so it fits in 16 bits.
#. Entry 0 then gets I = sat16(I + sigma2) and Q = 0.
#. Entries N to 23 are zero.

For example, for an entry k > 0 with w = 4, meas[k] = (1000, −200),
ds[k] = (16384, 0) and dop[k] = (16384, 16384), the model term is
m = (8192, 8192) and the entry is
((4 · 1000 + 12 · 8192 + 8) >> 4, (4 · (−200) + 12 · 8192 + 8) >> 4) =
(6394, 6094). The bit-accurate reference is ``assemble()`` in
``model/assembly.py``.

The blend runs on one 16x16 two-stage ``mult_pipe``. It steps through 28
slots of eight cycles. In slot t it reads the two kernel words of lag t,
forms the four products of the model term of lag t − 1, and weights lag
t − 2. From slot 2 on the table shifts by one entry per slot. Lag t − 2 leaves
entry 0 for the multiplier, and the finished entry of lag t − 4 enters at
entry 23, so after 26 shifts every lag is back in its own entry. The blend
starts in the cycle after the last lag beat and takes 242 − 2 ceil(N/2)
cycles (218 cycles for N = 24). It runs while the b vectors arrive, so it
adds no time to a message whose b beats take at least that long.

Handing over to the solver
--------------------------

``solve_start`` is a one-cycle pulse, two cycles after the assembly takes
the last beat, or later if the blend is still running. ``solve_config``
holds c from the header of the message. The lag table and ``lag_exponent``
hold their values from ``solve_start`` until the lag beats of the next solve
message, and the solver reads them only while ``solver_busy`` is high. While
busy, the solver also owns ``xcorr_ram``, and the top multiplexes the port on
``solver_busy``. The assembly holds its ready low from the last beat until it
sees ``solver_busy`` high, and then while ``solver_busy`` stays high, so the
next message of either kind waits in the input buffer.

Kernel-valid bit
----------------

The kernel-valid bit (``kernel_valid``, STATUS bit 1) tells whether
``kernel_ram`` holds a complete kernel load. A solve message that arrives
while it is clear is dropped and counted in ``error_count[15:8]``.

.. list-table::
   :header-rows: 1

   * - event
     - kernel-valid
   * - core reset
     - cleared
   * - ``mbist_clear`` at the start of an MBIST run
     - cleared
   * - header of a kernel load
     - cleared
   * - kernel load ends with ``cov_last`` on word 127
     - set

The front end is idle (``idle`` high) when it is between messages, its
buffer is empty and no blend is running. The MBIST controller raises
``mbist_active`` in the cycle after it sees the core idle, and
``mbist_active`` holds the assembly's ready low at once, so no message is
ever cut by the test. The lag table registers keep their values through a
test.

``make assembly-test`` checks the model against hand-worked vectors, then
runs ``cov_in`` and ``cov_assembly`` with behavioural memories and a solver
stand-in on message streams from ``tests/assembly/gen_cases.py``. At every
``solve_start`` it compares the lag table, the lag exponent, the
configuration and the written ``xcorr_ram`` words with the model, and it
checks that the lag table does not change and ready stays low while the
solver is busy.

Clocks
======

.. list-table::
   :header-rows: 1

   * - clock (SDC name)
     - source
     - period
     - domain
   * - ``clk``
     - port ``clk``
     - 1.111 ns
     - core
   * - ``ring_clk``
     - port ``ring_clk``
     - 8.0 ns
     - ring stage
   * - ``tck``
     - port ``jtag_tck``
     - 10.0 ns
     - TAP, and the core tree in the test modes
   * - ``shift_clk0`` to ``shift_clk3``
     - generated from ``tck`` at the group gates
     - 40.0 ns, rising at 0, 10, 20 and 30 ns
     - scan shift

The three source clocks are mutually asynchronous. Every core register runs
on one of the four group clocks that ``clock_control`` makes from a root
clock. In the RTL every core register uses group clock 0, and the flow moves
each flop to the clock of its placement group. The RTL has no functional
clock gates.

Root clock and group gates
--------------------------

The root clock is ``clk`` in functional mode and ``jtag_tck`` in test mode,
selected by a glitch-free multiplexer. Each side has an enable flop on its
own falling edge, set only after a two-flop synchronizer shows that the other
side is off, so the root clock stays low while it changes over. The output
gate is one AO22 cell whose A2 pin (``clk`` side) and B2 pin (``tck`` side)
carry the enables, and the timing constraints select the path by case
analysis on these pins. The multiplexer needs both clocks running while it
changes over. The ``clk`` side turns off within three ``clk`` cycles after
the test mode bit rises, and it turns on again within three ``clk`` cycles
after the ``jtag_tck`` side has turned off. The ``clk`` side has no reset,
and ``jtag_trst_n`` turns the ``jtag_tck`` side off, which is why
``jtag_trst_n`` must be asserted at power-up.

Under the root sit four integrated clock gates, one per scan group
(``u_clock_control.g_group[g].u_group_gate``). Their enables come from flops
on the falling edge of ``jtag_tck``, never from a constant, so static timing
sees a clock through every gate. In functional mode every enable is 1.

Clock tree
----------

The tree is built after placement with these choices, set in the flow's
clock stage:

.. list-table::
   :header-rows: 1

   * - item
     - choice
     - reason
   * - root
     - the root mux 6 um inside the notch's inner corner; the builder then
       moves each group gate to the centre of its group's sinks
     - the corner is near the L's centroid. A group gate at its group's
       centre keeps the four subtrees alike in depth
   * - buffer
     - BUFx12f (LVT), one type for every level
     - BUFx24 (the builder's own pick) loads each level with twice the input
       capacitance for no gain at these lengths
   * - wires
     - M4 to M7, estimated on M5 (19 ohm/um)
     - the platform's default estimate is 51 ohm/um, and routed on M2 and M3
       the tree would be slower and compete with the data nets
   * - leaves
     - at most 20 sinks within 40 um, buffers at most 60 um apart
     - keeps leaf slew and wire delay small, so the spread inside a group is
       set by the trunk
   * - SRAM clock pins
     - taken off the tree before it is built, and after it each on a leaf
       buffer of its own in its own group's subtree
     - the builder otherwise gives macros a branch of their own, which
       clocked ``work_ram0`` 139 ps ahead of the lane registers (run r08),
       and a pin of 25 fF on a register leaf broke the clock slew limit
       (run r09)

Each of the twelve SRAM clock pins (eight ``clk`` of the fakerams, and
``rclk`` and ``wclk`` of the two register files) joins the subtree of the
group around it, as every scan flop is clocked by its placement group. In
the netlist every macro is on group 0, whose subtree covers only the
south-west, and a first try that kept them there hung the east banks on
170 um of wire, 50 to 100 ps after the group's registers. The leaf buffer
hangs on a net one level above the register leaves, so that it is a sibling
of the register leaf buffers, and sits halfway between that net's driver and
the pin. The net is chosen for a short distance to the pin and for its
registers' arrival near the group's mean. The buffer is then sized (BUFx4,
BUFx6f, BUFx8 or BUFx12f) for the arrival at the pin nearest the group's
mean at the slow corner, keeping the pin's slew under 50 ps there. The
macros are idle in the test modes, so the group that clocks them there does
not matter, and in func every group gate is open.

The group gates' SE pins, tied low, get a tie cell each beside the gate
after the tree: one shared tie, left where placement put it, reached the
moved gates with 358 ps of slew.

Measured by our own scripts on r09's placement with this stage (placement
parasitics), the core domain's skew in func was 50.2 ps at the slow corner
(insertion 388 to 438 ps) and 41.1 ps at the fast corner, the worst clock
pin slew 48.0 ps at the slow corner and 41.4 ps at the typical one, the
scan enable tree's worst slew 121.5 ps and hold buffers 0.98% of the cell
area. On r09's own tree the skew was 91.2 ps.

The skew limit of 80 ps holds over the whole core domain in functional
mode, because all four group gates are open there, and within each group in
shift mode. It is measured by our own script on the final layout at both
corners. Clock slew at register and SRAM clock pins is held to the
specification's limit of 60 ps at the typical corner, and the tree is built
to meet it at the slow corner.

Hold in the test modes is repaired after the tree, one mode and one corner
at a time (shift and capture at the fast corner, then at the slow corner).
Scan hops are short, since the chains are stitched by location, so they are
the main users of hold buffers.

Scan enable tree
----------------

``scan_en`` reaches 12,330 SE pins (1.05 fF each, 13 pF in all) over the
whole L. The functional constraints hold it at 0, so the flow's repair never
buffers it. The clock stage builds its tree from the placed loads, bottom
up, with the case analysis lifted while it is sized.

.. list-table::
   :header-rows: 1

   * - level
     - cell
     - grouping
     - load at the slow corner
   * - leaf
     - BUFx12f
     - up to 36 SE pins in a 12 um tile
     - 38 fF of pins and about 50 um of wire (9 fF), 47 fF, for about
       55 ps of slew
   * - branch
     - BUFx12f
     - up to 12 leaves in a 36 um tile
     - 27 fF of pins and about 90 um of wire (15 fF), 42 fF, for about
       50 ps
   * - trunk
     - BUFx16f
     - up to 8 nodes in 72 um and 144 um tiles, then one over the L
     - up to about 60 fF, for about 60 ps at the driver
   * - repeater
     - BUFx16f
     - on any wire longer than 70 um, along an L-shaped route inside the
       outline
     - 70 um of wire is 2.3 kOhm and 12 fF on the signal estimate
       (32 Ohm/um, 0.17 fF/um), about 20 ps of wire delay
   * - root
     - AND2x2 with ``test_mode``, then BUFx16f
     - beside the port buffer on the south edge
     - the top trunk through repeaters

The slew budget is the Liberty limit of 320 ps, and the tree is built for
200 ps on placement parasitics, which leaves room for routing. The r09 tree
had one port buffer driving 16 unsized trunk buffers across the L and
reached 935 ps at their inputs.

The AND with ``test_mode`` keeps ``scan_en`` from acting outside scan mode.
Every cell and net of the tree is named at creation, instances
``u_scan_en_LEVEL_N`` and nets ``scan_en_LEVEL_N_net``, and the script stops
if a name is taken already, as an instance or as a net. The same holds for
the SRAM leaf buffers (``u_clock_macro_N`` and ``clock_macro_N_net``).

Clock domain crossings
----------------------

.. list-table::
   :header-rows: 1

   * - signal
     - from, to
     - scheme
   * - ring request (``u_ring_if.request``)
     - ``ring_clk`` to ``clk``
     - two-flop synchronizer ``u_ring_regs.u_request_sync``
   * - FIFO head (read flag, address, data)
     - ``ring_clk`` to ``clk``
     - held while the request is high, through a ring reset too, and used
       in the cycle after the synchronized request rises
   * - acknowledge (``u_ring_regs.acknowledge``)
     - ``clk`` to ``ring_clk``
     - two-flop synchronizer ``u_acknowledge_sync``
   * - read data (``u_ring_regs.read_data``)
     - ``clk`` to ``ring_clk``
     - held until the next access, taken when the synchronized acknowledge
       is high
   * - core reset into the ring stage
     - ``clk`` to ``ring_clk``
     - reset synchronizer ``u_ring_if.u_core_reset_ring``
   * - MBIST run bit
     - ``tck`` to ``clk``
     - two-flop synchronizer ``u_mbist.u_run_sync``
   * - MBIST status (13 bits)
     - ``clk`` to ``tck``
     - two-flop synchronizers ``u_mbist.u_status_sync``, quasi-static with
       done as the qualifier
   * - test mode bit
     - ``tck`` to ``clk``
     - static, changes only when scan mode is entered or left, while the core
       holds no functional state
   * - group gate enables
     - ``tck`` to the root clock
     - static in functional mode (all 1). In test mode the root clock is
       ``jtag_tck`` itself
   * - root multiplexer enables
     - ``clk`` to ``tck`` and back
     - two-flop synchronizers inside ``u_root_mux``
   * - TAP reset (``jtag_trst_n``)
     - asynchronous to ``tck``
     - no release synchronizer (see "Resets"). With TMS high at the release,
       every register that it clears takes its reset value again on the next
       edge, and a synchronizer's first stage takes the release like any
       other change of its input
   * - ring block id (``ring_block_id``)
     - strap into ``ring_clk``
     - static, tied at the modem top

The sign-off configuration lists every row, and the synchronizers of the
core and ring resets, as crossing entries with the modes in which they
apply. In ``shift`` and ``capture`` the core runs on ``tck``, so the MBIST
run bit and status stay inside one domain, and the ring handshake and the
ring stage's copy of the core reset cross between ``ring_clk`` and ``tck``.
The core reset's synchronizer has one entry for ``func`` and one for the
test modes, in which ``test_mode`` holds its output inactive. The request
synchronizer takes the core reset synchronously, so ``test_mode`` reaches
the logic between its two stages and is listed as one of its gates. On the
clock-tree database of run r08 every crossing of the three modes falls under
one of these entries and has its scheme's structure.

Resets
======

The three resets are independent, and each can be asserted alone. Each is
asserted asynchronously. The core reset is released through a synchronizer
on the core clock (``u_core_reset``), and the ring stage has its own copies of
the ring reset and of the core reset, released on ``ring_clk``. Core
registers take a synchronous reset from the synchronizer output, because no
ASAP7 scan flop has an asynchronous reset, and datapath registers have none.
Memory contents survive every reset.

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - minimum low time
     - ports while asserted
   * - ``rst_n``
     - every core control register: CONFIG registers (to their reset
       values), counters, kernel-valid and warm-start valid bits, the front
       end, the solver, the core side of the ring handshake, the MBIST
       controller and its status. In the ring domain, the request FIFO, the
       pending request and a pending read response.
     - one ``clk`` period (1.111 ns)
     - ``cov_ready`` and ``tap_valid`` low, ring requests forwarded
       unclaimed
   * - ``ring_rst_n``
     - the ring stage: output frame, queued requests and a pending response.
       A raised request finishes its handshake. The core registers keep
       their values.
     - one ``ring_clk`` period (8 ns)
     - ``ring_out_valid`` low, frames entering are dropped
   * - ``jtag_trst_n``
     - the TAP (Test-Logic-Reset, IDCODE, test mode 0, group enables 1111,
       run bit 0), the frame sequencer, the ``jtag_tck`` side of the root
       multiplexer and the MBIST status synchronizers
     - one ``jtag_tck`` period (10 ns)
     - ``jtag_tdo`` and ``jtag_tdo_en`` low

The minimum lengths follow from what each reset must clear. ``rst_n`` reaches
the reset synchronizer flops at once, and their two-stage release then holds
the core reset for two more ``clk`` edges, so every synchronous-reset
register of the core is reset at least twice whatever the pulse length. The
ring domain's copy of the core reset also asserts at once, and empties the
FIFO and drops the request without a ``ring_clk`` edge. ``ring_rst_n`` clears
the output frame and a pending response at once and empties the queue on the
``ring_clk`` edges that follow. Its synchronizer releases on the second edge
after ``ring_rst_n`` rises, so the queue sees at least two such edges. The
ring reset leaves the handshake to the core reset, because the core side
keeps its acknowledge through it. A request raised before the reset keeps its
FIFO entry and completes, and the next one waits for the acknowledge to fall,
so the minimum length needs no relation between ``clk`` and ``ring_clk``.
``jtag_trst_n`` acts on asynchronous flops only. Each figure in the table is
one period of the clock involved, so that a driver on that clock's grid
always produces a valid pulse, and each is far above the minimum reset pulse
width of the flops.

Release and the first access
----------------------------

After ``rst_n`` rises, the core leaves reset on the second ``clk`` edge, and
the ring stage claims requests from the third ``ring_clk`` edge after that. A
request that arrives earlier is forwarded unclaimed and must be retried. A
covariance beat can be taken from the first cycle in which ``cov_ready`` is
high.

After ``ring_rst_n`` rises, frames that enter on the first two ``ring_clk``
edges are dropped (``ring_out_valid`` stays low). From the third edge on,
frames are forwarded and requests are claimed as usual.

After ``jtag_trst_n`` rises, the TAP takes TMS on the first rising edge of
``jtag_tck``.

A reset in the middle of traffic drops whatever the reset domain holds. A
core reset ends a solve without its remaining tap beats, discards the queued
ring requests and any read response not yet sent (the host sees no response
and times out), and leaves the warm-start valid bit of an output in
write-back clear. A ring reset discards the queued requests and a pending
response in the same way. An access whose request was already raised is still
carried out in the core, but a read's response is not sent. A ring host that is reset together with the ring stage sees
neither case. A run bit that stays at 1 through a core reset starts no MBIST
afterwards, because the run synchronizer and its edge detector keep running
in reset.

Scan modes and clocking
=======================

The block is closed in three modes: ``func``, ``shift`` and ``capture``. In
``func`` the root multiplexer selects ``clk`` and every group gate is open. In
the two test modes the root multiplexer selects ``jtag_tck`` and the group
gates pass at most one group per ``jtag_tck`` pulse.

Test mode signal
----------------

The test mode bit of the TAP (SCAN_MODE) is the select of the root
multiplexer and the static ``test_mode`` of the core. In the core it opens the
scan port gates, makes the memory wrappers return their registered write data
in place of read data (and keeps the macros idle, to save shift power), and
holds the core reset synchronizer output inactive, so capture is not
disturbed by ``rst_n``.

Shift and capture frames
------------------------

Pulses of ``jtag_tck`` are grouped into frames of four rising edges, phases 0
to 3. In a shift frame group g pulses at phase g, so each group shifts once
per 40 ns frame at its own quarter. In a capture frame every enabled group
pulses at phase 0 and nothing pulses at phases 1 to 3. A group whose
GROUP_SELECT bit is 0 never pulses. ``scan_en`` is sampled on the falling
edge after the phase-3 rising edge and chooses the kind of the next frame (1
shift, 0 capture). Phase 0 is the first rising edge of ``jtag_tck`` that
reaches the groups after scan mode is entered.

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
edge 5 ns later, and holds it for the whole next frame, because the scan
flops of each group use it at their own pulse. Because every group pulses at
phase 0 of a capture frame, all flops capture on the same edge, and paths
between groups see an ordinary single-cycle capture.

To enter scan mode the host writes SCAN_MODE = 1 and then stays in
Run-Test/Idle with ``jtag_tck`` running, which keeps the TAP out of
Test-Logic-Reset. ``clk`` must run while scan mode is entered. With ``clk``
at 900 MHz, phase 0 falls on the third rising edge of ``jtag_tck`` after the
falling edge in Update-DR, and the first two edges reach no register. To
leave scan mode the host writes SCAN_MODE = 0. The groups may pulse once more
on the next rising edge, the ``jtag_tck`` side turns off on the falling edge
after it, and ``clk`` returns within three ``clk`` cycles. The core must be
reset after a scan test. A scan test must never pass through
Test-Logic-Reset, which clears the test mode bit.

A test loads every chain with c + 1 shift frames (c is defined in the next
section), runs one capture frame and unloads with c + 1 shift frames,
overlapping the next load. A chain of group g takes its ``scan_in`` bit at
the phase-g edge and shows its next ``scan_out`` bit right after it, so the
tester holds ``scan_in[k]`` around that edge only and reads ``scan_out[k]``
before the next phase-g edge.

In an example with one chain of three flops in group 1, the tester shifts in
0, 1, 1 and captures. Times are within each 40 ns frame, so group 1 pulses at
10 ns of a shift frame. Every stage inverts (see "Scan flops and inversion"
below).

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
pulses at 10 ns. The unload reads the captured tail before the first unload
edge, and each later bit one flop further up the chain with one more
inversion, so the tester expects ``scan_out`` to be the captured QN of flop
L − 1 − u, inverted u times, before unload edge u.

Scan chains and groups
======================

Every core register that can be scanned becomes an ASAP7 scan flop and sits
in one of 16 chains. The chains form four groups of four, one group per group
clock. Chain k runs from ``scan_in[k]`` to ``scan_out[k]`` and belongs to
group k / 4 (chain 4g + i is chain i of group g). The RTL has no scan logic
beyond the port gates. The flow swaps the flops after floorplan and builds
the groups and chains from the placement.

Groups and chains
-----------------

With T scan flops and c = ⌊T/16⌋, every group holds between 4c and 4c + 4
flops and every chain holds c or c + 1. The remainder T − 16c (0 to 15) is
shared out so that each group gets ⌊r/4⌋ of the remainder r and the first
r mod 4 groups one more, and inside a group the longer chains come first. For example, the two-lane design of run r05 has
T = 12,246 scan flops, so c = 765 and the remainder is 6. Groups 0 and 1 then
hold 3,062 flops and groups 2 and 3 hold 3,061. Chains 0, 1, 4, 5, 8 and 12
are 766 long and the other ten are 765.

A group is a compact region of the placement. The placed scan flops are cut in
two by a vertical or a horizontal line, at the point that leaves exactly the
flop count of groups 0 and 1 on the low side, and each half is cut again in
the same way. Each cut takes the direction whose parts have the smaller
bounding boxes (sum of half-perimeters), because on the L outline the longer
side of a region says little about where its flops lie. Each group is one of
the four rectangles, and its flops are moved from group clock 0 to the output
of their group's clock gate. A chain never leaves its group, so every hop of
a chain is timed within one shift clock and no lockup latch is needed.

The registers of each functional link stay in one group, because the shift
constraints time a link against its group's clock. After the cuts, the
stitch step traces every scan flop that a covariance input or ``tap_ready``
reaches and moves the strays into the group that holds most of them. Each
stray trades places with that group's nearest flop that belongs to no link,
so the group sizes do not change. On r09's placement this moved three
covariance registers (``u_cov_in.out_data[2:4]``) from group 0 to group 1.

Every ``scan_in`` port meets a buffer before its ``test_mode`` gate, and
every ``scan_out`` port is driven by a buffer after its gate, placed next to
the pin (``u_scan_in_buffer_k``, ``u_scan_out_buffer_k``).

Inside a group the flops are ordered along a serpentine of horizontal strips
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
after floorplan. The SDFH cell has only the QN output, and in shift QN takes
the inverse of SI, so every stage of a chain inverts. A bit that enters
``scan_in[k]`` leaves ``scan_out[k]`` inverted once per flop of the chain,
and a chain of odd length returns it inverted. The chain description gives
this as the chain's inversion parity (length mod 2).

Between the swap and the stitch, every SI pin is tied low by one TIELO cell
(``scan_si_tie``) and every SE pin is on the ``scan_en`` net. The tie cell is
removed when the chains are stitched after global placement. After the clock
tree, the clock stage puts an AND with ``test_mode`` (``u_scan_en_gate``)
between the port and the SE pins, so that ``scan_en`` does nothing in
functional mode, and builds the SE tree by location: leaves, branches,
trunks and repeaters as the section "Scan enable tree" gives them, then
the resizer's design repair with the case analysis lifted. The port
is constant in functional mode, so no repair would buffer it on its own.

Port gates
----------

.. list-table::
   :header-rows: 1

   * - port
     - path
   * - ``scan_en``
     - AND with ``test_mode`` in ``u_scan_en_gate``, then the SE tree to
       SE of every scan flop (section "Scan enable tree"); the port also
       goes to the frame sequencer in ``clock_control``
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
at 0, so the scan ports carry no functional timing.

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
with an error, because the flow must keep that master out of synthesis. In the
two-lane design 366 registers stay outside the chains: 258 of the ring stage,
64 of the TAP, 26 in the MBIST status synchronizers on ``jtag_tck``, 16 in
clock control and the 2 of the core reset synchronizer. The core-domain parts
of these units (the ring registers and their request synchronizer, the MBIST
controller and its run synchronizer, and the memory wrappers' write data
registers) are ordinary scan flops.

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

The floorplan hook sources ``flow/scan/swap.tcl`` after pin placement, and
the global placement hook sources ``flow/scan/stitch.tcl``. Both read these
optional environment variables.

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
     - the registers outside the chains, written by the swap and read by the
       stitch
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
dead-logic sweep, since gates 1 to 3 have no loads until the stitch.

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
puts at that place in the chain. The netlist is written with every scan flop
renamed after its chain and place (``scan_flop_5_12``), because Verilator
hashes long instance names, and a description name that the database does not
hold stops the run. Both checks have passed on placed databases but not yet
on a routed one.

Memories
========

.. list-table::
   :header-rows: 1

   * - instances
     - macro
     - size (µm)
     - contents
   * - ``ws_bank0`` to ``ws_bank5``
     - fakeram_256x64
     - 16.72 × 42.0
     - warm-start taps, addressed as in "Sequence of a side"
   * - ``xcorr_ram``
     - fakeram_256x64
     - 16.72 × 42.0
     - cross-correlation vectors and exponent words
   * - ``kernel_ram``
     - fakeram7_128x64
     - 16.72 × 21.6
     - delay-spread and Doppler kernel tables
   * - ``work_ram0``, ``work_ram1``
     - fakeregfile_128x64 (1R1W)
     - 8.36 × 33.6
     - x, r, p and q of two sides each

Read data arrives the cycle after the access, registered in the macro. The
register file wrapper runs both of its clocks on ``clk`` with the write mask
all ones. Every wrapper multiplexes the MBIST controller over the functional
access while ``mbist_active`` is high, and in test mode it returns its
registered write data in place of read data, so that the logic around the
macro can be tested. The fakeram Liberty views are typical only. The flow
derates them by 10%, and every timing and power figure that rests on them is
an estimate.

Floorplan
=========

The block is an L: a 3:2 rectangle whose north-east quarter is left to the
interpolator's memory. The die is that polygon itself, so rows, tap cells,
the power grid and the pins all follow the notch. The core is inset by
1.08 µm on every edge, four rows and twenty sites, so that every core corner
lies on the site grid. The flow computes both polygons from
``OUTLINE_WIDTH`` and ``OUTLINE_HEIGHT`` (``flow/lib/outline.tcl``), whose
values must be multiples of 0.216 µm and 0.54 µm so that the notch's corner
also lies on the site grid. The outline is 273.24 × 182.52 µm, with a
notch of 136.62 × 91.26 µm, so the L covers 37,404 µm² of a 49,872 µm²
bounding box.

Size
----

Utilization is 52% of the L's core, counting standard cells after the scan
swap, tap cells and macros, read on the placed database. The scan swap
replaces DFFHQNx1 (0.2916 µm²) by SDFHx1 (0.3645 µm²), 0.073 µm² more per
flop. We sized the outline from run r05, which placed the two-lane netlist in
a 283.608 × 189.0 µm L at 48.3% (13,069 µm² of standard and tap cells and
5,839 µm² of macros in 39,185 µm² of core). At 52% the same cells and macros
need (13,069 + 5,839) / 0.52 = 36,362 µm² of core. For a 3:2 L with the
1.08 µm inset the core is (W − 2.16)(2W/3 − 2.16) − W²/6, which reaches that
area at W = 273.4 µm. Rounded to the site and row grid, that is the outline
above. Run r07 measures it.

.. list-table::
   :header-rows: 1

   * - item
     - area (µm²)
   * - L core, (273.24 − 2.16) × (182.52 − 2.16) − 136.62 × 91.26
     - 36,424
   * - ten macros, 7 × 702.24 + 361.15 + 2 × 280.90
     - 5,839
   * - standard and tap cells, placed, scan flops in (r07)
     - 12,653
   * - utilization, (12,653 + 5,839) / 36,424
     - 50.8%

The placed figure sits 1.2 points under the target because the RTL's timing
fixes after r05 took about 400 µm² out of the netlist. The clock tree and
hold repair add cells, so we keep the outline and read it again after
routing. The plan's estimate of 8,600 µm² of cells gave a box of about
240 × 160 µm.

Macros
------

The scripts find each macro by its instance name and master and place it
relative to the core edges, so that the placement follows the outline when
it is resized. fakeram pins all lie on one vertical edge on M4, so every macro
is R0, MY, MX or R180, which keeps that edge vertical. A macro sits flush with
a core edge or at least 14 µm from it, because shorter rows beside a macro get
no tap cell. Each macro has a 3 µm halo, and rows stop 1 µm short of it.

.. list-table::
   :header-rows: 1

   * - instances
     - place
     - orientation
   * - ``ws_bank0`` to ``ws_bank5`` (``g_ws[*]``)
     - south edge of the long arm, flush with the south and east core edges,
       in three pairs with a 14 µm channel inside each pair
     - even banks MY, odd banks R0, so both pin edges of a pair face its
       channel
   * - ``kernel_ram``
     - north edge of the short arm, 30% of the way from the west core edge to
       the notch
     - R0, pins facing the covariance logic on the west
   * - ``xcorr_ram``
     - north edge of the short arm, 62% of the way to the notch
     - MY, pins facing the centre
   * - ``work_ram0``, ``work_ram1``
     - back to back, centred on the notch's height, 16 µm west of the notch
     - R0 and MY, pins facing the lanes and the update unit

The channels inside the bank pairs carry the banks' pin buffers and hold
buffers, so a soft blockage keeps the global placer out of them and leaves
them to the legalizer.

Pins
----

The pins document gives the edge of every interface and the slot of every
tap pin, and the floorplan script places the tap pins from its table. The
covariance pins are on the west edge of the short arm, the tap pins on the
notch's two inner edges in the interpolator's order, and the ring, JTAG, scan
and core clock pins on the south edge. Every clk-domain link port starts with
``cov_`` or ``tap_``, because the port budgets bind by prefix.

Placement
---------

.. figure:: layout_units.png

   The placed cells of the final layout (r10 with its ECO), coloured by
   unit (generated by ``make layout-units``). Synthesis names the registers and some other cells after
   their unit, and every other cell takes the unit of its nearest named cells
   through nets of up to 20 pins.

The placement follows the data flow. The covariance input sits at its pins
on the west edge of the short arm, the blend beside ``kernel_ram`` in the
north-west, and the lag table just below them. The two lanes, which read
the lag table, fill the middle of the short arm from y = 55 to 135 µm, with
the direction copy and the cross-lane sums among them and the work RAMs on
their east side. The sequencer sits at the notch's inner corner between
``xcorr_ram`` and the work RAMs. The update unit runs from the work RAMs
east along the long arm over the warm-start banks, which it reads for the
warm starts and writes with the taps, and the scalar unit sits south of the
lanes. The tap output lies under the notch's south edge and its tap pins,
and the ring stage, TAP, MBIST and clock control lie along the south edge
near their pins.

About 5,500 µm² of rows hold almost no cells (under 15% in every 4 µm
square, table below). Only the bank channels are kept free on purpose.
Nothing keeps cells out of the other areas: their rows and tap cells run to
the core edge, the notch and the channels are the only blockages, and the
halos are 3 µm. They are the spare room that the outline leaves at 50.8%
utilization. The cells cover 46% of the rows outside the macros, halos and
channels, and the global placer spreads them only until no bin exceeds its
target density of 0.62 (the occupied squares hold a median of 57%). It
leaves the rest where the nets pull least, in the corners and at the far
end of the long arm, away from the pins and macros that the logic connects
to. A global placement of the same netlist leaves the same areas empty, so
resizing and detailed placement do not make them. A target density nearer
the average would spread the cells over them, and as they are, the hold
buffers and repairs of the later stages can use them.

.. list-table:: Empty areas of r07
   :header-rows: 1

   * - area
     - empty (µm²)
   * - south-west corner, x < 40 µm and y < 45 µm
     - 1,180
   * - east end of the long arm, x > 240 µm
     - 1,290
   * - north edge of the short arm, around ``kernel_ram`` and ``xcorr_ram``
     - 1,000
   * - bank channels (soft blockage)
     - 890
   * - north-west corner, x < 40 µm and y > 150 µm
     - 360
   * - a strip about 4 µm wide along the west edge
     - 240
   * - elsewhere
     - 530

Routing layers
--------------

Signals are routed on M2 to M7 and clock nets on M4 to M7. M8 and M9 carry
only the supply mesh.

ECO on the routed database
--------------------------

The last misses are repaired on the routed database against the parasitics
of a sign-off timing run on it (``make eco``), one mode and one corner a
session, in this order: func at FF, capture at SS and FF, shift at SS. In
each session every routed net with a pin over the Liberty slew limit is
split: its loads are halved along the longer side of their box until no
part has more than 32 pins, and a BUFx12f at each part's centre drives it
(one buffer beside the driver for a net of 32 loads or fewer). Setup is
repaired if it is negative, and hold to a margin of 12 ps (5 ps up to
release 1.1), with hold buffers kept off the adder carry nets. New cells are legalized with every
other cell locked, the wires of their nets and of the nets of the cells
beside them are destroyed, and those nets are routed again, globally and
then in detail with the route stage's layers and arguments. After the flow's
final stage, a check session in every repaired mode and corner, and in func
at SS for setup, must read no negative slack and no pin over the slew limit
on the final extraction. On r10 the ECO split five nets with 22 buffers and
added 8 hold buffers (runs/r10-eco.rst).

Spare cells and metal-only changes
==================================

From release 1.2 a late functional fix is meant to go in without new base
masks. The base layers carry spare cells and a revision whose bits can be
moved in metal, and a scripted ECO rewires them. A metal-only change cannot
resize a cell, swap a threshold voltage or add a buffer, because each of
these changes the base layers, so the base layout also closes with margin
for the load and rerouting that such a change brings.

Spare cells
-----------

The mix follows the fixes that this logic is likely to need. Most of the
design is datapath under a few state machines (the sequencer, the assembly,
the tap output and the ring stage), so a late fix is most often a changed
condition or enable, a select on a field, a flipped or compared bit, or one
more state or pipeline bit. Hold misses found late sit at the memories' pins
and need small buffers there.

.. list-table:: Spare cells of a grid cluster
   :header-rows: 1

   * - cell
     - per cluster
     - used for
   * - INVx2, INVx4
     - 3, 1
     - inverting a condition or a bit, a stronger copy for a longer net
   * - BUFx2, BUFx4
     - 3, 1
     - hold delay, a net taken further or split
   * - NAND2x1, NOR2x1
     - 2, 2
     - gating an enable, a term added to a condition
   * - AOI22x1, OAI22x1
     - 1, 1
     - a 2:1 select with one inverter, an and-or of two terms
   * - XOR2x1, XNOR2x1
     - 1, 1
     - a bit flipped under a condition, a compare, a parity
   * - SDFHx1
     - 2
     - a state or pipeline bit, the scan flop of the chains
   * - TIELOx1, TIEHIx1
     - 2, 1
     - ties of the cluster, one TIELO for the flops alone

Each of the ten memories also gets a pin cluster of two BUFx2 and two INVx2
with its own ties at the middle of its pin edge. Every spare is an LVT cell,
like most of the logic.

The clusters stand on a square grid of 20 µm pitch over the rows of the
whole L, including the short arm, with less than half a pitch left at each
edge of the core. A grid point off the rows, such as one on the notch's
edges, moves to the nearest usable point within half a pitch. One on a
macro or its halo moves just outside the macro's nearest edge, which puts
clusters in the strips between the warm-start banks. A point with no usable
place is dropped. Distances here are Manhattan, centre to centre, since a
fix is wired along the tracks. In open rows no point is more than 20 µm
from a cluster, and the bound that ``make spare-reach`` checks is 25 µm
from any standard cell to the nearest grid cluster and from any memory pin
to the nearest spare buffer.

.. list-table:: Spare cells at placement (r11, ``make spare-reach``, ``make own-cells``)
   :header-rows: 1

   * - figure
     - value
   * - grid clusters, pin clusters
     - 105, 10
   * - spare cells, area
     - 2,265 cells, 259 µm² (2.0% of the standard-cell area at placement)
   * - worst and 95th percentile, standard cell to grid cluster
     - 21.8 µm, 16.4 µm
   * - worst, memory pin to spare buffer
     - 16.1 µm

The spares are created by ``flow/ce_solver/spares.tcl`` right after global
placement and the chain stitching, and detailed placement legalizes them
with the rest. Every input is tied low by a tie cell of its own cluster and
every output is left open. The cells and their tie nets are marked
dont_touch, which keeps them from resizing, buffering, hold repair and
removal as unloaded cells. The tie fanout repair runs only in the
floorplan, before they exist. The spare flops have a tie of their own and
stay free until the clock tree is built, because the tree builder stops on
a dont_touch register, and are held from the tree stage on. They are on no
scan chain.

odb connects no pin of a dont_touch instance, so the flow's
``global_connect`` leaves the supply pins of the spares and of the
revision ties on no net, although the pins lie on the rows' rails. The
ECO's touch-up on the routed database takes dont_touch off them,
connects their VDD and VSS, puts dont_touch back, and stops if any supply
pin of the final database is still on no net (runs/r11-eco.rst).

Spares are counted apart wherever a figure could hide them:

* the chain check lists spare flops apart from the chains and the
  unscanned registers;
* the cell count and the utilization over the L are given with and without
  spares;
* the hold-buffer and SLVT shares are judged without spares, and the
  spares are listed on a line of their own;
* the sign-off power run includes their leakage, since they are cells of
  the final netlist.

Revision
--------

The revision is four bits, 3 from release 1.3 (2 in release 1.2), read in
IDCODE[31:28] and in INFO[3:0] (ce_solver interface document, section
"Revision"). The RTL holds it as the parameter ``VALUE`` of the module
``metal_revision``, which instantiates a TIEHIx1 and a TIELOx1 for each bit
and takes the bit from one of them. Synthesis keeps both cells of every
pair, and from the floorplan on the cells and their nets are dont_touch, so
the tie fanout repair and the dead-logic sweep leave them alone. After global placement the eight cells
stand side by side in one row beside the TAP's IDCODE version flops. Each
bit is one net with two loads, the IDCODE capture and the INFO read.
Changing a bit moves that net from one cell of its pair to the other, which
reroutes one short net in the lower metal layers and changes no base layer.

Metal-only ECO
--------------

A later fix is a patch file under eco/ of three kinds of line: ``net
NAME`` creates a net, ``disconnect INST PIN`` takes a pin off its net and
``connect INST PIN NET`` puts a free pin on a net. Every instance it names
must exist in the base's final database, so a patch can rewire spares,
revision ties and logic cells but cannot create, move or resize a cell.
``make metal-eco METAL_ECO_PATCH=eco/FILE`` applies it to the base's final
database (``eco/6_final.odb``) as a flow variant of its own. The changed
nets are routed in a scratch session read from the DEF, where every other
net is held as special wires and the die is cropped to 10 µm around the
routed pins, and their wires are spliced into the patched database. A held
net whose low-metal shapes touch a newly connected pin is routed again with
them, and so is a held net that the router reports against. The flow's own
final report and GDS stream then run on the result.

A check compares the result with the base: every cell's master, place and
orientation, fill included, must be unchanged, every supply shape must be
equal, and no net may be rerouted that the patch did not touch or the route
did not release. It lists the shapes added and removed on each layer. On a
copy of r10, a patch that swapped two loads between neighbouring buffers
took 21 minutes, most of it the final report, and left M1 and V6 to M9
unchanged (runs/metal-eco-trial.rst).

The fix's RTL change is a patch of the RTL that make applies to a copy,
its bench change a patch of the design file's plusargs, and it has a
sign-off configuration of its own whose ``[frozen]`` table holds the base
layers, the pins, their order, the outline, the ports and the layers that
the route left alone. ``make rehearsal`` and
``signoff/ce_solver_rehearsal.toml`` do this for the rehearsal, which moves
the revision from 2 to 3.

``scripts/spare_slack.tcl`` serves the choice and the judgement of a fix.
With ``CANDIDATES=1`` it lists the nets that a spare buffer pair can be put
into: one driver and one load, both logic cells, both within a given
distance of a cluster's first BUFx2, with their worst setup and hold slack
in one mode at one corner. With ``NETS`` and ``NEAR`` it gives the worst
setup and hold slack through the named nets and through every net of a
cell near the named cells. ``make rehearsal-slack`` runs it on the base's
final database and on the rehearsal's, setup at SS and hold at FF in
func, and ``scripts/spare_slack_compare.py`` prints the slack before and
after for the changed net, the new nets and the neighbours. Each fails on
a net or cell that its database lacks.

Margin for metal fixes
----------------------

A fix on spares adds pin and wire load, and the router moves neighbouring
wires, while nothing can be resized afterwards. Release 1.2 therefore
closes with more margin than 1.1: hold at least +10 ps at FF in every mode
(1.1 had +4.3 ps in capture and +5.0 ps in func), and functional setup at
SS at or above +21.5 ps from the flow's own repair. Hold is repaired to
15 ps in the tree stage and the hold steps, to 12 ps at global route and
to 12 ps in the ECO on the routed database (1.1 used 10, 5 and 5 ps).

Power grid and bumps
====================

M1 and M2 carry the rails, and M5 and M6 are the lower straps, as in the
platform's own grid. M7, M8 and M9 form the bump mesh. On M8 and M9, VDD and
VSS straps alternate every 3.125 µm, a sixteenth of the bump pitch, so each
net repeats every 6.25 µm and covers half of both layers. M7 has a pair of
straps under every other pair of M9 straps, and takes 8.7% of the layer,
since signals are routed on it. Offsets are set from the bump array (next
paragraphs), so that a bump's centre lies midway between a VDD strap and the
VSS strap east of it (on M9) or above it (on M8).

.. list-table:: Supply straps (pitch between straps of one net)
   :header-rows: 1

   * - layer
     - direction
     - width (µm)
     - pitch (µm)
     - share of the layer
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54
     - cell rows
   * - M5
     - vertical
     - 0.12
     - 2.16
     - 11%
   * - M6
     - horizontal
     - 0.288
     - 4.32
     - 13%
   * - M7
     - vertical
     - 0.544
     - 12.5
     - 8.7%
   * - M8
     - horizontal
     - 1.6
     - 6.25
     - 51%
   * - M9
     - vertical
     - 1.6
     - 6.25
     - 51%
   * - M5 over macros
     - vertical
     - 0.216
     - 1.08
     - 40% over the macros
   * - M6 over macros
     - horizontal
     - 0.288
     - 2.16
     - 27% over the macros

The memories' supply pins are M4 bars across their width. Over each macro and
its 1 µm halo the macro grid's M5 straps join every bar, and its M6 straps
join those to the mesh's M7. The M8 and M9 straps could be 2.0 µm wide, but
1.6 µm is the width that has passed the sign-off DRC, and it stays below the
deck's two-cut rule for wires from 1.805 µm wide. V6 arrays, in the core and
over the macros, use a cut pitch of 0.34 × 0.08 µm and V8 arrays 0.114 µm,
because pdngen's default arrays break the deck's cut spacing. The other via
arrays are pdngen's defaults.

VDD and VSS bumps alternate in a checkerboard on a 50 µm grid with 16 µm
pads. The array is centred on the outline on purpose: six columns span
250 µm of the 273.24 µm width and four rows 150 µm of the 182.52 µm height,
so the first site is at (11.62, 16.26) µm from the die's origin. A site is
used only when its whole pad lies over the L. The six sites over the notch
are dropped, which leaves 18 bumps, 9 VDD and 9 VSS, with a column over the
east end of the long arm.

.. list-table:: Bump sites (centres in µm from the die's origin)
   :header-rows: 1
   :stub-columns: 1

   * - row
     - x = 11.62
     - x = 61.62
     - x = 111.62
     - x = 161.62
     - x = 211.62
     - x = 261.62
   * - y = 166.26
     - VSS
     - VDD
     - VSS
     - over the notch
     - over the notch
     - over the notch
   * - y = 116.26
     - VDD
     - VSS
     - VDD
     - over the notch
     - over the notch
     - over the notch
   * - y = 66.26
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
   * - y = 16.26
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS

Run r09 had its first site at (30, 20) µm. Five columns then covered the L,
the warm-start bank at the east end lay beyond the last VSS column, and 14
bumps fed the block. Its sign-off drop in ``func`` was 4.38% on VSS at
``g_ws[5]`` and 3.97% on VDD at ``g_work[0]``, at 90.3 mW.

Every pad covers two whole M9 straps of its own net. The sign-off
configuration feeds each bump at eight points 2 µm apart on each of them, 16
points a bump and 144 a rail (``make power-sources`` writes them). One point
per bump reads about twice the drop. pdngen ends each M9 strap at the last M8
strap of its own net, so the phase also keeps an M8 strap of each net below
the bottom row's pads and above the top row's, and no feed point falls off a
strap end. The script stops if one does.

The grid was sized with ``make ir-estimate``, which rebuilds the flow's grid
on a copy of a database, loads it with a sign-off run's instance powers plus
the macro powers below, and solves each rail fed only at the configuration's
points, with the sign-off's layer and via resistances. The solve runs in a
session of its own, because the flow's session setup gives M8 and M9 the
extraction rules' resistance, and the drop then reads far too low. On r09's
own grid and bumps it gives the sign-off's figures. All rows below are on
r09's globally routed database with r09's sign-off instance powers, 90.3 mW
in all (57.3 mW of macros).

.. list-table:: Static drop in ``func`` at the measured load
   :header-rows: 1

   * - grid and bumps
     - VDD
     - VSS
   * - r09 (sign-off)
     - 3.97% at ``g_work[0]``
     - 4.38% at ``g_ws[5]``
   * - r09's grid, centred bumps
     - 2.80% at ``g_work[1]``
     - 3.18% at ``g_work[0]``
   * - this grid, centred bumps
     - 1.49% at ``g_ws[5]``
     - 1.60% at ``g_work[1]``

On r09's grid the drop was spread over the whole mesh, 6 to 10 mV between the
bumps and up to 14 mV in the logic around the work memories, with about 5 mV
more inside the memories' own grid. Each bump then fed a single 1.6 µm M9
strap, and the mesh had a strap of each net every 12.5 µm. We size for about
1.8% a rail, which leaves a quarter of the limit for the load's growth and the
difference to sign-off. An M7 pair every 6.25 µm would bring both rails to
about 1.2%, at twice the M7 it takes. ``make ir-estimate-refuses`` feeds each
rail at its first bump only and must fail on the drop.

The specification allows 3% of static drop per rail at 1.25 times the
heaviest load of each mode. Drop is linear in load, so the limit at the
measured load is 3 / 1.25 = 2.4%. The functional load is the testbench's
workload run, over a window of whole solves, and the shift load is random
fill with all four groups shifting. Each 256x64 macro counts 3.0 mW and each
128x64 macro 2.0 mW in ``func``, 7 × 3.0 + 3 × 2.0 = 27 mW in all, and every
macro 0.2 mW in ``shift``, 2 mW in all. The sign-off configuration adds
``macro_mw`` to each macro's own Liberty power, so it is set to bring every
macro's total to at least those figures.

Shift IR is a second variant of the configuration (``-D variant=shift``),
since one configuration carries one power table. The functional window runs
from the edge that takes the last beat of the workload's first solve message
(where the solve count starts) to the last tap beat of its last solve, which
the workload run prints as
``FIGURE workload_start_ns`` and ``FIGURE workload_end_ns``, so it holds six
whole solves back to back. The shift window is the shift_power run's random
fill, between ``FIGURE shift_start_ns`` and ``FIGURE shift_end_ns``.
``scan_en`` and ``scan_in`` are ports of the RTL, so the testbench drives
them on the final netlist as well, and the stitched chains shift the fill.

``make shift-ir`` estimates the shift drop with our own script on any placed
database (``SHIFT_IR_ODB``, the final one by default), so that it can be read
before the block is routed. It sets the clock pins by hand, ``tck`` at the
root multiplexer and one 5 ns pulse per 40 ns frame below each group gate,
since the timer would otherwise carry ``clk`` through the multiplexer. Every
scan flop output and ``scan_in`` bit changes on half of its shifts (12.5
million transitions a second), the other inputs are still, and the timer
propagates the activity through the logic between. Power is taken at the
typical corner with placement parasitics, and each macro gets 0.2 mW on top
of its Liberty power. The whole load is scaled by 1.25 and fed at the
configuration's points, with 0.4 Ω a square on M8 and M9 as sign-off takes
it. ``make shift-ir-refuses`` feeds each rail at one bump and must fail.

On the clock-tree database of run r08 the shift load is 9.4 mW (5.3 mW of
cells and 4.1 mW of macros). At 1.25 times that load the worst drop is 7.3 mV
(1.04%) on VDD and 9.2 mV (1.31%) on VSS, both at BUFx24 delay buffers of the
``clk`` trunk beside its pin on the south edge (``delaybuf_23_clk`` and
``delaybuf_25_clk``). They toggle at 900 MHz, since the estimate keeps
``clk`` running in scan mode. Fed at one bump a rail, the same load drops
7.8% on VDD and 5.7% on VSS. These figures were made with r08's grid and its
bump array, whose first site was at (30, 20) µm, and have not been redone on
the present grid.

Timing constraints
==================

Every mode has its own SDC under ``constraints/`` (``func.sdc``,
``shift.sdc`` and ``capture.sdc``), in ASAP7's units of ps and fF. Every mode
is timed at the slow and the fast corner with 5% derates on cells and nets,
early and late, and 10% on the three fakeram macros. Every clock has 33 ps of
setup and 10 ps of hold uncertainty.

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - modes
   * - ``clk``
     - port ``clk``
     - 1111 ps
     - all (in the test modes it only clocks the root multiplexer's
       ``clk``-side enables)
   * - ``ring_clk``
     - port ``ring_clk``
     - 8000 ps
     - all
   * - ``tck``
     - port ``jtag_tck``
     - 10000 ps
     - all
   * - ``shift_clk0`` to ``shift_clk3``
     - ``tck`` at the GCLK pin of group gate g
     - 40000 ps, rising at g × 10000 ps
     - shift

In ``func`` the root multiplexer's enable pins are held so that ``clk``
reaches the core and ``tck`` does not, and in ``shift`` and ``capture`` they
are held the other way. No other clock pin is held by case analysis. The group
gates' enables are never held, because OpenSTA passes no edge through an ICG
whose enable is held at 1, and those registers would go untimed. In ``func``
``scan_en`` is held at 0 and the scan port gates closed on their
``test_mode`` pins. In the test modes the port gates are held open, and
``scan_en`` is free and timed as a test port.

In ``shift`` each group gate passes the ``tck`` pulse of its own phase, so
``shift_clkg`` is generated with the edges 2g+1, 2g+2 and 2g+9 of ``tck``.
Paths between groups then see 10 ns or more for setup, and hold between groups
is relaxed by the same stagger. In ``capture`` every enabled gate passes the
same pulse, and capture is timed on ``tck`` itself through the gates, which
is stricter than the 40 ns frame.

Port budgets
------------

Port delays count from the mean clock arrival at the registers. Every input
is driven by BUFx4_ASAP7_75t_L. Outputs carry 4 fF, and the ring, JTAG and
scan outputs 10 fF. The minimum delay is 0 everywhere, so every clocked port
keeps its hold check. The time left inside is the period (or the half period
for the falling-edge TDO) less the outside delay and the 33 ps setup
uncertainty. For example, a covariance input has 1111 − 500 − 33 = 578 ps
from the port to its first register.

.. list-table::
   :header-rows: 1

   * - ports
     - modes
     - clock
     - outside
     - left inside
   * - ``cov_valid``, ``cov_data``, ``cov_last`` (in), ``cov_ready`` (out)
     - func
     - ``clk``
     - 500 ps
     - 578 ps
   * - ``tap_*`` outputs, ``tap_ready`` (in)
     - func
     - ``clk``
     - 445 ps
     - 633 ps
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
   * - ``scan_in[k]``, ``scan_out[k]``
     - shift
     - ``shift_clk`` of group k / 4
     - 4000 ps
     - 35967 ps
   * - ``scan_in``, ``scan_out``, ``scan_en``
     - capture
     - ``tck``
     - 4000 ps
     - 5967 ps
   * - ``scan_en``
     - shift, capture
     - ``tck``
     - 4000 ps
     - 5967 ps
   * - ``cov_*``, ``tap_*``
     - shift
     - ``shift_clk`` of the group that holds the link's registers
     - 4000 ps
     - 35967 ps
   * - ``cov_*``, ``tap_*``
     - capture
     - ``tck``
     - 4000 ps
     - 5967 ps

In ``func`` the scan ports carry no budget, because they are constant there.

In ``shift`` a link's registers shift only on their group's quarter of the
frame, so each link is timed against that group's shift clock, like the
scan ports. Timed against ``tck`` instead, the launch sat at the TAP
registers' mean arrival, about 300 ps ahead of the core tree, and r09 missed
hold by 201.6 ps on the covariance inputs. The stitch step keeps every scan
flop that a link input reaches in one group (it moves strays into the group
that holds most of them, trading places with that group's nearest flop), and
``shift.sdc`` reads the clock from those registers and stops if they sit on
two clocks.

Exceptions
----------

Every exception sits under a comment with its reason. Asynchronous inputs and
clock crossings are bounded with ``set_max_delay -ignore_clock_latency`` and
have ``set_false_path -hold``. No path is declared false for setup, and no
clock group is used.

.. list-table::
   :header-rows: 1

   * - from
     - to
     - bound
     - reason
   * - ``rst_n``
     - anywhere
     - 1111 ps
     - asserted asynchronously and released by ``reset_sync``. It also bounds the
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

Other targets
-------------

The project's own scripts measure the targets that sign-off does not: skew of
at most 80 ps in the core domain and in each shift group, hold buffers at
most 8% of cell area, SLVT at most 25% of cells (LVT is the base flavour),
utilization over the L, chain balance and the shift simulation, the tap pin
order, and the loop latency.

Lane count and size
===================

The lane count was chosen by synthesizing the full design at two, three and
four lanes (ORFS synthesis, ASAP7 slow corner). The first set maps with no
adder map and without ABC (``-noabc``). The second uses the kit's adder cells
and ABC's area script, which is the flow's setting, and its four-lane design
has two update units.

.. list-table:: Cells
   :header-rows: 1

   * - LANES
     - no adder map, ``-noabc`` (RTL of efeb963)
     - kit adders, ABC area script (RTL of 81ad402)
   * - 2
     - 154,087
     - 114,532 (18,496 µm²)
   * - 3
     - 185,570
     - 140,234 (21,135 µm²)
   * - 4
     - 206,904
     - 186,647 (26,197 µm², two update units)

After the multiplier rewrite (RTL of 2120694, run r05) the two-lane design
synthesizes to 103,074 cells, of which about 12,600 are registers.

The workload run of the top-level testbench (N = 24, M = 16, cap 6) gave
these solve times, against the specification's limit of 72,000 / LANES
cycles. The registered warm-start bank pick, added after these runs, makes a
warm solve about 14 cycles longer.

.. list-table:: Solve cycles
   :header-rows: 1

   * - LANES
     - update units
     - cycles a solve
     - limit
     - margin
   * - 2
     - 1
     - 20,450
     - 36,000
     - 43%
   * - 3
     - 1
     - 20,702
     - 24,000
     - 14%
   * - 4
     - 2
     - 12,442
     - 18,000
     - 31%

The design uses LANES = 2, the default of the top and of the flow. Two lanes
come nearest the plan's estimate of 50,000 cells, and they meet the
throughput limit with the largest margin. Because the update unit sets the
solve time, a third lane buys nothing: it adds 25,702 cells, and the workload
takes 252 cycles longer. A second update unit at two or three lanes would
bring the solve near the lane time, but at about 20,000 more cells it is not
needed for throughput.

The plan called for three lanes and accepted two to four once trial
synthesis gave the area. The synthesized design exceeds the plan's estimate
by about a factor of two even at two lanes (103,074 cells after synthesis
and 101,177 after placement in run r05, against 50,000). The locked size of
100,000 cells is twice the estimate, and the sign-off size check allows the
synthesized netlist 1.5 times that, buffers and ties aside, so the two-lane
design passes it with room. Fewer registers are the main lever left, because
flops are about an eighth of the cells and a quarter of the area.

Test cases
==========

The solver's cases are written by ``model/make_cases.py`` from the assembly
and solver models, and both the files and the generator are in the
repository. ``make cases`` rewrites them, and ``make model-test`` fails when
a committed file differs from a fresh run. Top-level cases are
``tests/cases/solve_*.hex``. Unit cases for the solver core alone are
``tests/solver/cases/*.hex``.

File format
-----------

A file is read with ``$readmemh`` into an array of 128-bit words. Its first
line is a comment that names the generator. Every record is four words: kind,
a, b and c. A record of kind 0 ends the file.

.. list-table::
   :header-rows: 1

   * - kind
     - record
     - fields
   * - 1
     - ring write
     - a = register address (``CONFIG_c`` is 0x10 + c), b = 32-bit data
   * - 2
     - covariance beat
     - a = ``cov_last``, b = ``cov_data``
   * - 3
     - expected tap beat
     - a = sidebands, b = ``tap_data``, c = beat index in the output
   * - 4
     - solve end
     - a = 1 makes the testbench wait for every expected beat of the solve
       before it goes on, a = 0 lets it go on at once
   * - 10
     - unit solve
     - a = configuration c, b = ``CONFIG_c``, c = lag exponent
   * - 11
     - unit lag
     - a = lag index, b = lag table entry (32 bits)
   * - 12
     - unit xcorr word
     - a = ``xcorr_ram`` address, b = word
   * - 13
     - unit start
     - the unit testbench pulses ``solve_start``

The sidebands of a tap beat are packed as bit 0 ``tap_last``, bits 8:1
``tap_exponent``, bits 11:9 ``tap_config``, bits 15:12 ``tap_output`` and
bits 17:16 ``tap_status``. Kinds 10 to 13 occur only in unit cases, and kinds
1 and 2 only in top-level cases.

A top-level case starts with a kernel load message. Each solve then has its
``CONFIG_c`` write, the beats of its solve message, its expected tap beats
and a solve end. The testbench sends the records in order, and the ring write
of a solve goes out before its first covariance beat. A solve end has a = 1
when the next solve rewrites the same ``CONFIG_c`` with other fields,
because the running solve copies its fields only at its start. Otherwise the
next message may follow at once, which keeps the solves back to back in the
workload. The expected beats of one solve are listed by output, and a
testbench matches them as the interface document describes for the tap link.

Cases
-----

.. list-table::
   :header-rows: 1

   * - case
     - contents
   * - workload
     - six back-to-back solves, N = 24, M = 16, cap 6, threshold off,
       configurations 0 to 3 then 0 and 1 again from their stored taps, blend
       weights 16 and 12, all lanes busy
   * - warm
     - one message solved twice on configuration 5, the second time from the
       first solve's taps
   * - threshold_one
     - flat channel, output 0 stops on the threshold after one iteration,
       outputs 1 to 3 run to the cap
   * - threshold_pairs
     - outputs 1 and 3 stop on the threshold while 0 and 2 run on, then
       (configuration 5) outputs 0 and 2 stop while 1 and 3 run on
   * - sizes
     - N = 1 with M = 1, N = 12 with M = 3, N = 18 with M = 15, and N = 13
       with M = 5 at cap 15
   * - high_snr
     - flat channel at 30 dB, N = 24
   * - n_change
     - configuration 6 at N = 24, 12, 18 and 24 with warm start (elements N
       to 23 of a warm start are ignored and written back as zero)
   * - warm_threshold
     - configuration 3 solved to cap 15, then again with t = 12, where every
       output's warm start already meets the threshold and stops before its
       first iteration
   * - breakdown
     - N = 8 with a zero b (pᴴq = 0 at once) and an indefinite matrix
       (pᴴq < 0 after some iterations)
   * - exponents
     - an 8-pilot solve whose taps fall below 2^−128 (written as zero with
       exponent −128) and one whose taps exceed 2^127 (saturated, exponent
       127)
   * - random
     - twelve solves on configurations 1, 5 and 7 with random N, M, cap,
       threshold, blend weight, tables and warm-start enable

The unit testbench (``tests/solver/solver_tb.sv``) runs each unit case
against ``solver_core`` with RAM models that start filled with noise,
optionally with ``tap_ready`` low at random (``+ready=40``), and prints the
solve time of each solve. ``make solver-unit`` runs every case at full and at
40% ``tap_ready``.
