=============
Design review
=============

The plan was reviewed twice before the RTL was written, and the plan for
release 1.2 once more before it was built. Each finding below
gives the case that fails, how serious it is, what we changed, and the test or
run that now shows the case handled. Tests named ``bench:NAME`` are runs of the
top-level testbench (``tb/ce_solver_tb.sv``, run as ``+test=NAME``); the others
are the project's own targets in the Makefile.

The run that covers each finding: the ``bench:NAME`` items, gatesim and
the sign-off checks named below ran in the whole sign-off run on the final
layout, ``make signoff`` from a clean checkout of commit ``688d094`` (r10
with its ECO, runs/signoff-r10-eco.rst), which ended in SIGNOFF PASS;
``make scan-check``, ``make scan-sim`` and ``make check-floorplan`` passed
on the same database (the same record). ``make
model-test``, ``make loop-latency`` and ``signoff run --early`` run in CI on
every landing.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - The planned scalar loop left out the lane's conj(p)·q product and add
       and the normalization ahead of the reciprocal seed, so a lane's last
       partial product reached α at the update unit after 18 to 19 cycles
       against the limit of 16.
     - high
     - Each lane latches conj(p_i) and forms its own pᴴq terms. The numerator
       rides along the Newton-Raphson steps, so the last step gives α.
     - ``make loop-latency`` (fails above 16 cycles)
   * - DR-2
     - A product read one direction word a cycle, so at four lanes, at small
       N or with three live right-hand sides the update and the next product
       met on one work RAM read port.
     - high
     - The lanes keep a 12-word register copy of the direction. The
       sequencer starts a product only when its right-hand side's loop is done
       and the RAM's read port is free.
     - bench:solves, cases sizes (N = 12, N = 18, M = 3, M = 15) and
       threshold_pairs (RHS 1 and 3 stop on the threshold while 0 and 2 run
       on, and the reverse)
   * - DR-3
     - q stored at 16 bits before its exponent was known lost about all of
       its precision at N = 24, flat channel, 30 dB.
     - medium
     - q is kept at 32-bit I and Q and scaled on read. r is renormalized in
       the p pass.
     - ``make model-test`` (error bound against a double-precision solve),
       bench:solves, case high_snr (RTL against the model)
   * - DR-4
     - After reset or MBIST the warm-start banks hold fill or March data, so
       the first solve of a configuration was unpredictable. A reset between
       an output's words and its exponent mixed two solves.
     - medium
     - 128 valid bits, cleared by reset, by MBIST and at the start of each
       write-back, set after the last word and exponent.
     - bench:mbist, bench:resets (core reset during a write-back), gate-level
       simulation from random and all-ones fill (signoff gatesim, passed on
       both netlists of the sign-off on the final layout)
   * - DR-5
     - cov_ready was a register with a synchronous reset, so a beat offered
       with valid and ready high as rst_n fell was counted by the sender and
       dropped by the block.
     - medium
     - cov_ready, tap_valid and ring_out_valid are gated by their domain's
       reset synchronizer output, which falls with the reset.
     - bench:resets
   * - DR-6
     - The ring has no ready, and a request/acknowledge crossing is busy for
       two to four ring cycles, so a second access 8 ns after the first was
       lost.
     - medium
     - A four-entry request FIFO in the ring domain. Read data returns in the
       first empty slot of a later frame.
     - bench:ring (four back-to-back accesses land, a fifth is refused)
   * - DR-7
     - A tolerance of four flops between groups allowed chains two flops apart.
     - medium
     - With T scan flops and c = ⌊T/16⌋, each group holds 4c to 4c + 4 flops.
     - ``make scan-check`` (final layout: groups of 3,082, chains of 770 or 771)
   * - DR-8
     - The outline was sized from the synthesized flops, and the scan swap
       adds about 600 µm², so utilization came out near 54%.
     - medium
     - Utilization is read at placement, after the scan swap, with tap cells.
     - ``make check-floorplan`` (r10's placement: 50.8% of the L)
   * - DR-9
     - One feed point per bump reads about 3.7% of drop at the estimated
       power density, against 2.4%.
     - medium
     - Each bump is a set of feed points on the M9 straps under its pad. The
       mesh is to be sized for 1.8% from an IR run at placement.
     - ``make ir-estimate`` on r10's globally routed database (1.49% VDD,
       1.60% VSS at r09's load, against the 1.8% it was sized for), and
       signoff ir in the func and shift variants on r10 (runs/r10.rst)
   * - DR-10
     - Holding scan_en at 1 in shift holds every clock gate's test pin at 1,
       so OpenSTA passes no edge and the registers go untimed.
     - medium
     - scan_en is left free in shift and capture. Case analysis goes only on
       the root mux select, on scan_en in func and on the scan port gates.
     - ``signoff run --early`` in CI (every register timed in every mode),
       passed on r10's global placement
   * - DR-11
     - scan_out is a clk-domain output that no locked budget covers in func.
     - medium
     - scan_in and scan_out are gated by the test-mode bit, so they are
       constant in func.
     - ``signoff run --early`` in CI
   * - DR-12
     - The cell limit of 100,000 passes up to 150,000 synthesized cells.
     - high as reported
     - No change to the limit. LANES is chosen nearest 50,000 cells, and the
       counts tried are in the specification.
     - the cell count table in the specification, ``runs/``

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R2-1
     - With RHS 1 and 3 stopped, RHS 0 and 2 alternate in work_ram0. The q
       words of one product meet the r, p and x writes of the other's update
       on the single write port.
     - high
     - The sequencer arbitrates the write port as well as the read port. q
       words have priority and the update stalls for those cycles.
     - bench:solves, case threshold_pairs
   * - R2-2
     - A BIST start accepted while the assembly is halfway through a message
       overwrites the cross-correlation vectors and the kernel tables, and
       the message then completes with March data.
     - high
     - A start is accepted only when the input, the assembly, the sequencer
       and the tap output are all idle. MBIST clears the kernel-valid bit,
       and a solve message is discarded until the kernels are reloaded.
     - bench:mbist
   * - R2-3
     - The switch between staggered shift and aligned capture was undefined,
       so an unload could come out one bit out of step.
     - medium
     - The phase counter starts at 0 on scan-mode entry. scan_en is taken
       once per four-pulse frame, at the frame boundary.
     - ``make scan-sim`` (load, capture and unload)
   * - R2-4
     - When N grows on a configuration, the warm start reads tap words that
       the last write-back never wrote.
     - medium
     - Every write-back stores all 12 words, with elements N to 23 at zero.
     - bench:solves, case n_change (N grows and shrinks on one
       configuration)
   * - R2-5
     - A synchronized release of jtag_trst_n keeps this TAP in
       Test-Logic-Reset for two more edges, so it falls out of step with
       its neighbours on the daisy chain.
     - medium
     - The TAP controller is reset by jtag_trst_n directly.
     - bench:tap (TMS = 0 on the first edge after release)
   * - R2-6
     - With rst_n low and ring_rst_n high, the ring takes writes that the
       core registers can never apply, and a second burst is lost.
     - medium
     - The core reset is synchronized into the ring domain. While it is
       asserted the FIFO is emptied and frames for the block pass unclaimed.
     - bench:ring, bench:resets

Review of the release 1.2 plan
==============================

The plan for spare cells, the metal-programmable revision and the
metal-only ECO was read against release 1.1's figures and the sign-off
command's notes on ECOs and its frozen check, before any of it was built.
The runs named in the last column are those of release 1.2 and its
rehearsal. Until they have run, these findings are met by the design and
scripts only, and the README says which runs are still to come.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-13
     - The plan had the ECO's ``[frozen]`` table name the metal layers that
       may change. The frozen check holds every layer it names unchanged, so
       the rewired revision net's new M1 and M2 shapes would fail it by
       construction, and the incremental router also moves neighbouring
       wires and clock trunks on every signal layer.
     - high
     - ``layers`` names the layers that must stay unchanged: the supply
       mesh's layers and vias and every signal layer that the ECO's route
       leaves alone. The layers that changed go in the run record. The
       changed nets are routed in a scratch session from the DEF and their
       wiring is spliced in, so every other net keeps its wires.
     - the rehearsal's sign-off run (``frozen`` on base_layers and on the
       layers held), ``make metal-eco`` layer report
   * - DR-14
     - With only ``files.synth`` pointing at the patched netlist, ``rtl``,
       ``bench`` and ``gatesim`` still read the base RTL and bench, which
       expect revision 2, so ``rtl`` fails on the IDCODE and INFO bits and
       gatesim fails on the new value. A configuration of its own also has
       no row in runs/signoff.csv, so ``record`` fails.
     - high
     - The ECO's configuration has its own design file naming the patched
       RTL copy and the patched bench (the expected revision as the
       plusarg ``+revision``). It is run once with ``--record`` and its row
       is committed before any run with the release bars.
     - the rehearsal's sign-off run (rtl, bench, gatesim, record)
   * - DR-15
     - From empty, 1.1 took 4 h 59 min to the ECO's database. The views
       need the ECO timing run's parasitics, ``rebuilt`` needs the views and
       the own checks need the whole run's parasitics, so running those side
       by side saves about 10 minutes and the floor stays near 6 h 10 min. A
       rehearsal inside ``make signoff`` would add about two hours more.
     - medium
     - The schedule is measured by its real dependencies. The slew ECO's
       whole-die route (59 min for 554 nets) is the step to shorten. The
       rehearsal has its own target, which starts from the base's final
       database. Where six hours is not reached, the measured schedule and
       its limit are recorded.
     - the release 1.2 run's schedule in its run record
   * - DR-16
     - A revision change that only moves a bit between its two tie cells
       never unties a spare, drives logic from a spare output, routes to a
       cluster or times a switching net, since constant nets are skipped by
       the slew and path checks. The spare half of the ECO script would
       first run on a real fix.
     - medium
     - The rehearsal also drives one revision bit through a spare inverter
       of the nearest cluster, and sends one switching net with slack to
       spare through a spare buffer pair, which changes no function, so
       that setup, hold, slew and equivalence are judged on a toggling net
       through spares.
     - the rehearsal patch and its sign-off run
   * - DR-17
     - 1.1 closed with hold at +4.3 ps (capture at FF) and +5.0 ps (func at
       FF), and setup 2.2 ps above the floor after five SLVT swaps. A
       metal-only fix cannot resize, swap a threshold voltage or add a
       buffer, and it adds load and reroutes neighbours.
     - medium
     - The base closes with hold at least +10 ps at FF in every mode, setup
       at or above +21.5 ps from the flow's repair, and small spare buffers
       at the memories' pins, where hold is tightest. The ECO stage
       resizes, swaps and adds nothing.
     - the release 1.2 sign-off run (hold and setup per mode and corner),
       ``make spare-reach`` (memory pins)
