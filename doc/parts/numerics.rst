Solver numerics
===============

The solver runs conjugate gradients on (R + σ²I) w = b with every vector in
block floating point. The reference model (``model/solver.py``) and the RTL
agree bit for bit, and this section gives every rule that the agreement
rests on. Inside the solver an exponent E is the weight of a mantissa's LSB,
so a Q1.15 vector with interface exponent e has E = e − 15. Exponents are
held in 12-bit two's complement registers and wrap there. Shift amounts and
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

In every rule below, "top" is the larger of two bound exponents, except
that a zero operand does not count: with one operand zero the other's
bound is used, and with both zero the first one's.

Matrix-vector product
---------------------

The lanes form q_i = Σ_j A_ij v_j exactly over the N columns, where A_ij is
lag[i − j] for i ≥ j and conj(lag[j − i]) otherwise, and v is the direction
(x for the initial residual, p afterwards) after its normalized read. Each
component is rounded to 32 bits as (sum + 32) >> 6, so the exponent of q
is E_lag + E_v + 6. No saturation is needed, since the sum stays below
2^36 in magnitude for N ≤ 24. Each lane then forms Re(conj(v_i) q_i) from the rounded q, and the
exact sum over the rows is pᴴq, with exponent E_v + E_q.

Division
--------

α = rᴴr / pᴴq and β = rᴴr(new) / rᴴr(old) use one divider. A raw operand is
normalized to a 16-bit mantissa m with bit 15 set by truncation (pᴴq taken as
a 53-bit unsigned number, rᴴr and bᴴb as 36-bit), so that for a value v of
width W with k leading zeros, m = (v << k) >> (W − 16) and its exponent grows
by W − 16 − k. A zero operand gives m = 0 and keeps its exponent.

With numerator n and denominator d (both normalized), the quotient is

====================  =====================================================
step                  value
====================  =====================================================
seed                  T = floor(2^16 / (128 + i + 0.5) + 0.5), i = d[14:8]
scale                 D1 = d·T, N1 = n·T
correction            F = (2^25 − D1) >> 8
quotient              Q = N1·F
mantissa              Q[40:25] if Q[40] is set, else Q[39:24]
exponent              E_n − E_d − 40 + 25 (or + 24)
====================  =====================================================

The seed is accurate to about 2^−8, and the one Goldschmidt step brings the
quotient to within 2^−13.9 of n/d over every d. A zero numerator gives a
zero step size, which the updates treat as a zero operand.

Pass A: residual at 32 bits
---------------------------

r_wide = r − α q is formed at 32 bits in the q slots. With r read
normalized (exponent E_r), q normalized at 32 bits and cut to its upper 24
bits (q'' = (q << s_q) >> 8), and the bound of the α q term
B = E_α + E_q + 32 − s_q, the pass uses top = max(E_r, B) and writes::

    r_wide = ((r << 15) >> (top − E_r)) − ((α_m · q'' + 2^(k−1)) >> k),
    k = top − B + 9,

with exponent top − 15. Shifts are arithmetic, and shifts of 31 or more
(41 or more for the product) give the sign. The result always fits 32 bits.
Elements N and above are zero. For the initial residual the pass runs with
r = b and α = 1 (mantissa 2^15, exponent −15), and it also sums the squares
of the normalized b, which gives bᴴb.

Pass B: normalized residual
---------------------------

Each element of r_wide is shifted left by its vector's s and rounded to 16
bits as min((c + 2^15) >> 16, 32767). The exponent is E_wide − s + 16.
rᴴr is the exact sum of the squares of the stored 16-bit components.

Pass C: solution and direction
------------------------------

x + α p and r + β p are formed alike. For base u (x or r) and term t·p, with
bounds E_u and B = E_t + E_p + 16, the new exponent is E = top + 1 when both
operands are nonzero and E = top otherwise, and each component is::

    round16( ((u << 16) >> (E − E_u)) + ((t_m · p) >> (E − B)) ),

with floor shifts and the same rounding as in pass B. After the initial
residual, pass C runs with α = β = 0, so x is rewritten normalized and p = r.

Stopping
--------

====================  =====================================================
cause                 rule
====================  =====================================================
iteration cap         after pass C of iteration cap (cap 0 is taken as 1)
residual threshold    t > 0 and rᴴr ≤ bᴴb · 2^−t, checked after the initial
                      residual and after each pass B (tap_status bit 0)
breakdown             pᴴq ≤ 0, and the side stops with its current x
                      (tap_status bit 1, counted in BREAKDOWN)
====================  =====================================================

The threshold compare uses the normalized 16-bit mantissas and exponents:
the residual is below when its mantissa is zero, or when bᴴb is nonzero and
(E_rr, m_rr) ≤ (E_bb − t, m_bb) in that order. t = 0 disables the check.
When the threshold stops a side after an iteration, pass C still updates x
before the write-back. A residual that reaches exactly zero with t = 0 makes
the next pᴴq zero, so that side ends as a breakdown with its exact x.

Write-back
----------

The taps are x after its normalized read, with exponent e = E_x − s_x + 15.
If e < −128 the taps are written as zero with exponent −128. If e > 127
each nonzero component is saturated to its sign's limit and the exponent is
127. Elements N to 23 are zero.

Accuracy
--------

For a flat channel at 30 dB SNR (N = 24, cap 6) the model's taps stay within
2^−12 of the double-precision solution of the same quantized system,
relative to the largest tap (2^−14.1 measured over eight right-hand sides).
On well-conditioned random systems it follows double-precision conjugate
gradients with the same iteration count to within 2^−9. ``make model-test``
checks both bounds, the divider, and that the RTL seed table holds the
formula above.
