Covariance input and assembly
=============================

Covariance reaches the block as messages on the 64-bit input link. The
input unit (``cov_in``) registers every beat and passes it to the assembly
unit (``cov_assembly``). The assembly reads the message header, fills the lag
table with the measured lags, blends them with the delay-spread and Doppler
kernel terms from ``kernel_ram``, and writes the cross-correlation vectors
b_k and their exponents into ``xcorr_ram``. When the last beat has arrived
and the blend is done, it pulses ``solve_start`` and the solver core takes
over. A second kind of message loads the kernel tables into ``kernel_ram``.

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
``cov_ready`` is low from the cycle after any of these begins until the
cycle after it ends, and a beat taken in the first cycle waits in the
buffer. Beats are never lost or reordered.

Messages
--------

Bits 1:0 of the first beat (the header) give the message kind.

======  ====================  ==============================================
Kind    Message               Beats after the header
======  ====================  ==============================================
0       Solve                 ceil(N/2) lag beats, then per output k: one
                              exponent beat and ceil(N/2) beats of b_k
1       Kernel load           128 beats, ``kernel_ram`` words 0 to 127
2, 3    Reserved              any number, dropped up to ``cov_last``
======  ====================  ==============================================

The header of a solve message carries these fields. Bits that are not
listed are ignored.

======  =============  ======================================================
Bits    Field          Meaning
======  =============  ======================================================
1:0     kind           0
4:2     c              configuration, selects ``CONFIG_c``
15:8    lag exponent   signed exponent of the lag table, passed to the solver
31:16   sigma2         noise variance, unsigned, in lag mantissa units
======  =============  ======================================================

N (pilots), M (outputs), the blend weight w and the table selects d and f
are read from ``CONFIG_c`` when the header is taken. A solve message is
1 + ceil(N/2) + M (1 + ceil(N/2)) beats long, with ``cov_last`` on the
final beat. For example, with N = 5 and M = 2 it has 12 beats: the header,
three lag beats, then an exponent beat and three b beats for each output.
Lag k and element k of b are in bits 31:0 of beat k/2 of their group for
even k and in bits 63:32 for odd k. An exponent beat carries the signed
exponent of b_k in bits 7:0, and its other bits are ignored.

When N is odd, the upper element of the last lag beat and of the last beat
of every b vector should be zero. The assembly does not rely on it. It
writes zero there into ``xcorr_ram``, and lags N to 23 come out of the blend
as zero.

Blend
-----

The lag table entry k (k = 0 to 23) is formed from the measured lag
meas[k], the delay-spread term ds[k] of table d and the Doppler term dop[k]
of table f. Every quantity is a Q1.15 complex pair, and every step works on
the two's complement integers.

1. The model term is the complex product m = ds[k] · dop[k]. Each component
   is the sum of its two 32-bit products plus 2^14, shifted right by 15
   (arithmetic), then saturated to 16 bits. The sum is formed at 33 bits,
   so (−1 − 1j) · (−1 − 1j) gives Q = 32767 and not a wrapped value.
2. Each component of the blend is (w · meas + (16 − w) · m + 8) shifted
   right by 4 (arithmetic). A weight above 16 is taken as 16. The result
   always lies between meas and m, so it fits in 16 bits.
3. Entry 0 then gets I = sat16(I + sigma2) and Q = 0.
4. Entries from N to 23 are zero.

For example, for an entry k > 0 with w = 4, meas[k] = (1000, −200), ds[k] = (16384, 0) and
dop[k] = (16384, 16384), the model term is m = (8192, 8192) and the entry is
((4 · 1000 + 12 · 8192 + 8) >> 4, (4 · (−200) + 12 · 8192 + 8) >> 4) =
(6394, 6094).

The bit-accurate reference is ``assemble()`` in ``model/assembly.py``.

The lag table is a shift register of 24 entries that moves towards entry 0.
The assembly shifts the measured lags in at entry 23, one entry a cycle. The
low element of a lag beat goes in with the beat and the high element in the
next cycle, in which the assembly's ready is low, so lag beats are taken at
most every second cycle. When the last lag beat is in, lag 0 sits in entry
24 − 2 ceil(N/2), and the blend first shifts the table on until lag 0 reaches
entry 0.

The blend then runs on one 16x16 multiplier, the two-stage ``mult_pipe`` that
the solver also uses, to meet the 1.111 ns cycle. It steps through 28 slots of
eight cycles. In slot t it reads the two kernel words of lag t, forms the four
products of the model term of lag t−1, and weights lag t−2. From slot 2 on the
table shifts by one entry per slot: lag t−2 leaves entry 0 for the multiplier,
and the finished entry of lag t−4 enters at entry 23. After 26 shifts every
lag is back in its own entry. The blend starts in the cycle after the last lag
beat and takes 242 − 2 ceil(N/2) cycles (218 cycles for N = 24). It runs while
the b vectors arrive, so it adds no time to a message whose b beats take at
least that long.

Lag table and exponent
^^^^^^^^^^^^^^^^^^^^^^

The lag table (``lag_table``, entry k in bits 32k+31:32k) and
``lag_exponent`` are registers. They hold their values from ``solve_start``
until the lag beats of the next solve message, which the assembly cannot
take before the solver has dropped ``solver_busy``. They change while a
message is assembled, and during the blend the entries are shifted, so the
solver must read them only while it is busy.

Memory maps
-----------

``kernel_ram`` (128 x 64) holds four delay-spread and four Doppler tables,
two lags per word, lag 2j in bits 31:0 of word j of the table.

================  ================================
Words             Contents
================  ================================
12d to 12d+11     delay-spread table d (0 to 3)
48+12f to 59+12f  Doppler table f (0 to 3)
96 to 127         unused
================  ================================

The assembly writes ``xcorr_ram`` (256 x 64) between solves. The solver
reads it, and owns the port, while ``solver_busy`` is high.

==========  ==============================================================
Words       Contents
==========  ==============================================================
12k+j       b_k elements 2j and 2j+1 (k = 0 to 15, j = 0 to ceil(N/2)−1)
192 to 207  warm-start exponents, written by the solver
208, 209    b exponents, byte k mod 8 of word 208 + k/8 (signed)
==========  ==============================================================

A solve message writes only words 12k to 12k + ceil(N/2) − 1 for k < M, and
exponent word 209 only when M > 8. Every other word keeps its old contents.
In each exponent word that is written, the bytes of outputs M and above are
zero.

Handing over to the solver
--------------------------

``solve_start`` is a one-cycle pulse, two cycles after the assembly takes
the last beat, or later if the blend is still running. ``solve_config``
holds c from the header of the message. The solver raises ``solver_busy``
in the next cycle and keeps it high until the last tap beat of the solve has
been taken. The assembly holds its ready low from the last beat until it
sees ``solver_busy`` high, and then while ``solver_busy`` stays high, so the
next message of either kind waits in the input buffer.

Errors
------

A malformed message is dropped up to and including the beat with
``cov_last``, and the matching counter in ``error_count`` is incremented.
The header checks are made in the order of the table, and only the first
that fails is counted.

=============================================  ==========================
Condition                                      Counter
=============================================  ==========================
Reserved kind (2 or 3)                         ``error_count[7:0]``
Solve, N outside 1..24 or M outside 1..16      ``error_count[7:0]``
Solve, kernel-valid bit clear                  ``error_count[15:8]``
``cov_last`` before the expected last beat     ``error_count[7:0]``
No ``cov_last`` on the expected last beat      ``error_count[7:0]``
=============================================  ==========================

A message with ``cov_last`` on its header counts as early, unless one of the
header checks above has already failed. When ``cov_last`` is missing, the
assembly keeps dropping beats until it sees ``cov_last``. No solve starts
for a dropped message, but lag table entries, kernel words and ``xcorr_ram``
words written before the fault was seen keep their new values.

Both counters saturate at 255. A write to ERROR_COUNT pulses
``error_clear``, which sets both to zero. An error in the same cycle as the
clear leaves its counter at 1.

The kernel-valid bit (``kernel_valid``, status bit 1) tells whether
``kernel_ram`` holds a complete kernel load.

=================================================  =============
Event                                              Kernel-valid
=================================================  =============
Reset                                              cleared
``mbist_clear`` at the start of an MBIST run       cleared
Header of a kernel load                            cleared
Kernel load ends with ``cov_last`` on word 127      set
=================================================  =============

Messages against a solve or an MBIST run
-----------------------------------------

A message that arrives during a solve waits until ``solver_busy`` falls,
whatever its kind. At most one of its beats enters the input buffer, in the
cycle after the last beat of the previous message.

An MBIST start is accepted only while the core is idle. The front end is
idle (``idle`` high) when it is between messages, its buffer is empty and no
blend is running. The MBIST controller raises ``mbist_active`` in the cycle
after it sees the core idle, and ``mbist_active`` holds the assembly's ready
low at once, so no message is ever cut by the test. ``cov_ready`` falls one
cycle later, and a beat taken in between waits in the buffer until the test
ends. The test overwrites ``kernel_ram`` and ``xcorr_ram`` and
clears the kernel-valid bit, so every solve message after it is dropped and
counted in ``error_count[15:8]`` until a kernel load completes. The lag
table registers keep their values.

The assembly reads N, M, w, d and f of ``CONFIG_c`` at the header, while the
solver copies N, M and its other fields at ``solve_start``. A ring write to
``CONFIG_c`` between the two makes them disagree, so the host must not write
the configuration of a message that is in flight.

Ports
-----

===============  ===  =====  ===================================================
``cov_in``       Dir  Width  Description
===============  ===  =====  ===================================================
``cov_valid``    in   1      beat valid on the link
``cov_ready``    out  1      registered, follows ``out_ready`` a cycle late
``cov_data``     in   64     beat
``cov_last``     in   1      last beat of a message
``out_valid``    out  1      beat valid towards the assembly
``out_ready``    in   1      assembly takes the beat
``out_data``     out  64     beat
``out_last``     out  1      last beat of a message
===============  ===  =====  ===================================================

==================  ===  =====  ==============================================
``cov_assembly``    Dir  Width  Description
==================  ===  =====  ==============================================
``in_valid``        in   1      beat from ``cov_in``
``in_ready``        out  1      low during a solve, an MBIST run or the handover
``in_data``         in   64     beat
``in_last``         in   1      last beat of a message
``cfg_solve``       in   256    ``CONFIG_0`` to ``CONFIG_7``
``solver_busy``     in   1      solver owns ``xcorr_ram`` and the lag table
``mbist_active``    in   1      MBIST run in progress
``mbist_clear``     in   1      clears the kernel-valid bit
``idle``            out  1      between messages, buffer empty, no blend
``solve_start``     out  1      one-cycle start pulse
``solve_config``    out  3      c of the solve message
``lag_table``       out  768    24 lag entries
``lag_exponent``    out  8      signed lag exponent
``error_count``     out  16     [7:0] format errors, [15:8] kernel-not-valid drops
``error_clear``     in   1      clears ``error_count``
``kernel_valid``    out  1      kernel-valid bit
``xcorr_*``         out         ``xcorr_ram`` write port, registered
``kernel_*``        out         ``kernel_ram`` port, registered
``kernel_rdata``    in   64     read data, the cycle after the access
==================  ===  =====  ==============================================

Verification
------------

``make assembly-test`` checks the model against hand-worked vectors, then
runs ``cov_in`` and ``cov_assembly`` with behavioural memories and a solver
stand-in on message streams from ``tests/assembly/gen_cases.py``. The
streams cover every error of the table above, the counters' saturation,
MBIST runs between messages, odd N with junk in the unused elements, kernel
products that sit exactly on a rounding half, random gaps in ``cov_valid``
and random solve lengths. At every ``solve_start`` the testbench compares
the lag table, the lag exponent, the configuration and the written
``xcorr_ram`` words with the model, and it checks that the lag table does
not change and ready stays low while the solver is busy.
