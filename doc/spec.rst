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
right-hand sides so that the scalar loop of one is hidden behind the
matrix-vector products of the others. The modem carries two copies of the
block, one per carrier group, told apart by their ring address strap.

The block is one flat level on ASAP7 with about 50,000 cells and ten SRAM
macros, clocked at 900 MHz at the slow corner (SS, 0.63 V, 100 °C).

Data flow
=========

A solve starts with a covariance message on the 64-bit input link. The
input unit (``cov_in``) passes its beats through a skid buffer to the
assembly unit (``cov_assembly``), which blends the measured lags with the
kernel terms into the lag table registers and writes the cross-correlation
vectors b_k and their exponents into ``xcorr_ram``. When the last beat has
been taken, the assembly hands the configuration to the solver core.

The sequencer loads each output's warm start from the weight banks, forms
r0 = b − R x0 and runs conjugate gradients until the iteration cap or the
residual threshold stops it. The matrix-vector engine (``mv_engine``) forms
q = R p in LANES lanes, each lane doing two complex MACs a cycle. The
reduction and scalar unit (``reduce_scalar``) forms pᴴq and rᴴr and the step
sizes α and β. The vector update unit (``vec_update``) advances x, r and p in
the work RAMs. When an output stops, its taps are written back to the weight
banks and sent on the 128-bit output link by ``tap_out``.

Configuration and status pass through the register ring (``ring_if``), and
test access goes through the JTAG TAP (``jtag_tap``), which also starts the
memory BIST (``mbist``) and selects scan mode.

.. list-table:: Units
   :header-rows: 1

   * - unit
     - job
   * - ``cov_in``
     - 64-bit valid/ready input with a skid buffer
   * - ``cov_assembly``
     - message parser, kernel blend, lag table, xcorr and kernel RAM writes
   * - ``mv_engine``
     - LANES lanes of two complex MACs each, with the direction copy and the
       per-lane lag selection
   * - ``reduce_scalar``
     - cross-lane sums, rᴴr, α and β by table seed and Newton-Raphson
   * - ``vec_update``
     - x, r and p updates, exponent alignment, residual compare
   * - ``sequencer``
     - four interleaved right-hand sides, warm start, stopping, write-back,
       work RAM arbitration
   * - ``tap_out``
     - 128-bit valid/ready output, four taps a beat
   * - ``ring_if``
     - ring stage, request FIFO, crossing to the core, configuration registers
   * - ``jtag_tap``
     - IEEE 1149.1 TAP with IDCODE, BYPASS and the private test instructions
   * - ``mbist``
     - March test of all ten macros
   * - ``clock_control``
     - glitch-free root clock mux, four scan group clock gates, shift phase
       counter

Main sizes
==========

The weight banks hold 8 configurations × 16 outputs × 24 taps × 32 bits =
98,304 bits, exactly six 256x64 macros. Each work RAM holds two right-hand
sides of x, r and p at 16 bits (12 words each) and q at 32 bits (24 words),
120 of its 128 words.

A matrix-vector product at N pilots takes N² / (2 × LANES) cycles, 96 cycles
at N = 24 and three lanes. A full solve (N = 24, 16 outputs, six iterations)
is 16 × (1 initial residual + 6 iterations) = 112 products, or 10,752 cycles
of lane time at three lanes, against the specification's 24,000 cycles
(72,000 / LANES in general). The rest of the budget covers assembly, the
scalar loop bubbles, write-back and the output.
