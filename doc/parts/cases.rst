Test cases
==========

The solver's cases are written by ``model/make_cases.py`` from the assembly
and solver models, and both the files and the generator are in the
repository (``make cases`` rewrites them, and ``make model-test`` fails when
a committed file differs from a fresh run). Top-level cases are
``tests/cases/solve_*.hex``. Unit cases for the solver core alone are
``tests/solver/cases/*.hex``.

File format
-----------

A file is read with ``$readmemh`` into an array of 128-bit words. Its first
line is a comment that names the generator. Every record is four words:
kind, a, b and c. A record of kind 0 ends the file.

====  ===================  ===============================================================
kind  record               fields
====  ===================  ===============================================================
1     ring write           a = register address (``CONFIG_c`` is 0x10 + c), b = 32-bit data
2     covariance beat      a = ``cov_last``, b = ``cov_data``
3     expected tap beat    a = sidebands, b = ``tap_data``, c = beat index in the output
4     solve end            a = 1 makes the bench wait for every expected beat of the
                           solve before it goes on, a = 0 lets it go on at once
10    unit solve           a = configuration c, b = ``CONFIG_c``, c = lag exponent
11    unit lag             a = lag index, b = lag table entry (32 bits)
12    unit xcorr word      a = ``xcorr_ram`` address, b = word
13    unit start           the unit bench pulses ``solve_start``
====  ===================  ===============================================================

The sidebands of a tap beat are packed as bit 0 ``tap_last``, bits 8:1
``tap_exponent``, bits 11:9 ``tap_config``, bits 15:12 ``tap_output`` and
bits 17:16 ``tap_status``. Kinds 10 to 13 occur only in unit cases, and
kinds 1 and 2 only in top-level cases.

A top-level case starts with a kernel load message. Each solve then has its
``CONFIG_c`` write, the beats of its solve message, its expected tap beats
and a solve end. The bench sends the records in order, and the ring write
of a solve goes out before its first covariance beat. A solve end has a = 1
when the next solve rewrites the same ``CONFIG_c`` with other fields,
because the running solve copies N, M, the cap, the threshold and the
warm-start enable only at its start. Otherwise the next message may follow
at once, which keeps the solves back to back in the workload.

Matching taps
-------------

The order between outputs is free, so a bench matches each received beat
by (``tap_config``, ``tap_output``) to that output's expected beats, in
order of the beat index, and compares data and all sidebands. A solve passes
when every expected beat has been received exactly once and no other beat
came. The expected beats of one solve are listed by output, which is not the
order in which they arrive.

Cases
-----

==================  ==========================================================
case                contents
==================  ==========================================================
workload            six back-to-back solves, N = 24, M = 16, cap 6, threshold
                    off, configurations 0 to 3 then 0 and 1 again from their
                    stored taps, blend weights 16 and 12, all lanes busy
warm                one message solved twice on configuration 5, the second
                    time from the first solve's taps
threshold_one       flat channel, output 0 stops on the threshold after one
                    iteration, outputs 1 to 3 run to the cap
threshold_pairs     outputs 1 and 3 stop on the threshold while 0 and 2 run
                    on, then (configuration 5) outputs 0 and 2 stop while 1
                    and 3 run on
sizes               N = 1 with M = 1, N = 12 with M = 3, N = 18 with M = 15,
                    and N = 13 with M = 5 at cap 15
high_snr            flat channel at 30 dB, N = 24
n_change            configuration 6 at N = 24, 12, 18 and 24 with warm start
                    (elements N to 23 of a warm start are ignored and
                    written back as zero)
warm_threshold      configuration 3 solved to cap 15, then again with t = 12:
                    every output's warm start already meets the threshold and
                    stops before its first iteration
breakdown           N = 8 with a zero b (pᴴq = 0 at once) and an indefinite
                    matrix (pᴴq < 0 after some iterations)
exponents           an 8-pilot solve whose taps fall below 2^−128 (written as
                    zero with exponent −128) and one whose taps exceed 2^127
                    (saturated, exponent 127)
random              twelve solves on configurations 1, 5 and 7 with random
                    N, M, cap, threshold, blend weight, tables and
                    warm-start enable
==================  ==========================================================

The unit bench (``tests/solver/solver_tb.sv``) runs each unit case against
``solver_core`` with RAM models that start filled with noise, optionally
with ``tap_ready`` low at random (``+ready=40``), and prints the solve time
of each solve. ``make solver-unit`` runs every case at full and at 40%
``tap_ready``.
