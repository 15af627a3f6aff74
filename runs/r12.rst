r12: the release 1.3 base with the ring reset and MBIST status repaired
=======================================================================

r12 is a new base layout from synthesis, on r11's flow unchanged. Its RTL
differs from release 1.2's in the ring stage, the MBIST sequencer and the
revision (commit ``15e5132``).

The faults
----------

Three faults at reset sat in the clock-domain crossings of release 1.2.

* A ring reset cleared the request FIFO's read pointer and the request at
  once, while the request could already be inside the core's synchronizer.
  The core then carried out whatever slot 0 held. With CONFIG_2 written to
  A and then B and CONFIG_6 written to C in slot 3, a ring reset 0.15 to
  3.15 ns after the request rose left CONFIG_2 at A, and a burst of four
  writes came out of claim order.
* The ring reset also cleared the acknowledge synchronizer, while the core
  kept its acknowledge high until it saw the request fall. With ``clk``
  slower than ``ring_clk`` a request claimed after the reset met the old
  acknowledge, so the core carried out nothing and the ring stage still
  popped the entry, or the request still crossing took the new head.
* A core reset cleared done, pass, refused and the fail map of the MBIST
  status on one ``clk`` edge, and the 13 bits cross to ``jtag_tck`` through
  independent synchronizers, so a capture could pair done = 1 with a
  cleared pass (0x0001, a false failure).

The repair
----------

The queue pointers now take the ring reset on ``ring_clk`` edges and keep
the entry whose request is up. Only the core reset clears the request and
the acknowledge synchronizer, so a raised request finishes its four-phase
handshake whatever the ratio of the clocks, and the next one waits for the
acknowledge to fall. A read raised before a ring reset is still carried
out, but a flag that the ring reset sets drops its response. In a core
reset the MBIST sequencer clears pass, refused and the fail map only once
done is 0, one ``clk`` edge after done, as after an accepted request. The
revision moves to 3.

The bench's new sweeps (doc/verification.rst, runs ring, resets and mbist)
fail on release 1.2's RTL run with ``+revision=2`` and pass on r12's RTL:

.. list-table::
   :header-rows: 1

   * - sweep
     - release 1.2 RTL
     - r12 RTL
   * - ring reset 0.05 to 8.05 ns after the request of slot 3, 0.1 ns steps,
       write and read
     - CONFIG_2 stale at 21 of 81 and 22 of 81 moments
     - pass
   * - ring reset in a burst of four writes, 26 moments
     - out of claim order at 5
     - pass
   * - ring reset after a claim, ``clk`` at 16 ns, 64 write and 16 read
       moments
     - write after the reset lost at 32 and 8
     - pass
   * - the same with ``clk`` at 40 ns
     - lost at 24 and 6
     - pass
   * - core reset 0 to 1.7 ns before the status sample, 0.1 ns steps
     - no capture shows done = 0 with pass still set (3 read 0x0003, 15
       read 0x0000)
     - 11 of 18 read 0x0002, none reads 0x0001

The run
-------

r12 ran from synthesis on the RTL and flow of ``15e5132``, eight threads to
global route and eleven for detailed routing, on an idle machine apart
from the bench's work beside the first stages.

.. code-block:: text

   [INFO FLW-0917] Scan: 12329 registers swapped, 367 not scanned
   [INFO FLW-0925] Scan: 12329 flops in 16 chains of 770 or 771, groups 3083 3082 3082 3082
   [INFO FLW-0942] Spares: 105 grid clusters at a 20 um pitch, 10 pin-edge clusters, 2265 cells
   [INFO FLW-0945] Revision: 8 tie cells fixed side by side beside the TAP
   [INFO RSZ-0032] Inserted 7516 hold buffers.
   func setup at slow: 1.8 ps after the tree, 1.8 ps after the hold steps

The one register more that is not scanned is the ring stage's
``discard_response``, an asynchronous-set flop of the ring domain.

.. list-table::
   :header-rows: 1

   * - step
     - setup (ps)
     - hold (ps)
     - hold buffers
     - r11
   * - synthesis
     -
     -
     -
     - 98,734 cells (r11: 98,294)
   * - placement (func, both corners)
     - +11.8
     -
     -
     - +28.4
   * - tree, func at SS
     - +1.8
     - +32.3
     - 7,516
     - +15.4, +33.5, 7,246
   * - shift at FF
     - +474.4
     - -7.7 to +15.0
     - 26
     - +475.9, 41
   * - capture at FF
     - +429.2
     - -5.5 to +15.0
     - 13
     - +424.6, 12
   * - shift and capture at SS
     - +338.3, +64.6
     - +32.3, +21.2
     - 0
     - +351.9, +69.2, 0
   * - global route and its repair (func, both corners)
     - +0.1
     - +12.1
     - 41
     - +1.1, +12.1, 14

Placement left 51.6% of the L (``make check-floorplan`` on
``3_place.odb``, r11 51.5%). Global route had no overflow (M2 39.3%, M3
33.5%, M4 27.2% of their resources, 765,593 µm). Setup after the tree is
13.6 ps below r11's, on the same flow, so the routed database and the ECO
must make up more of the +21.5 ps that the ECO keeps.

Detailed routing took 59.7 min at eleven threads with 36.6 GB at its peak
(r11: 2 h 01 min with other work beside it), and finished clean:

.. code-block:: text

   violations after each pass: 31807, 5373, 3750, 95, 5, 5, 0
   Total wire length = 593423 um.
   Total number of vias = 1027001.

Timing on the routed database
-----------------------------

The first step of ``make signoff``, ``signoff run signoff/ce_solver.toml
-D stage=base --only slack``, here at eleven threads beside the function
checks, on the flow's final database with extracted parasitics, failed 2
of 72 items in 472 s (r11 passed all 72). Each miss is one endpoint, and
the ECO, which repairs against these parasitics, goes on from it as in
``make signoff``.

.. code-block:: text

   fail setup/func/SS: -9.7e-05 ns (at least 0), u_solver_core.u_sequencer.state[2][2]$_SDFFCE_PP0P_/QN to u_solver_core.u_sequencer.warm_valid[32]$_SDFF_PP0_/D; 1 of 25761 endpoints miss
   fail hold/capture/FF: -0.001341 ns (at least 0), scan_in[11] to u_solver_core.u_mv_engine.g_lane[0].u_lane.g_mul[0].u_k2.carry_row[15]$_DFF_P_/SI; 1 of 38102 endpoints miss

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS / TT / FF (ps)
     - hold SS / TT / FF (ps)
   * - func
     - -0.1 / +177.7 / +263.7
     - +26.3 / +14.9 / +5.2
   * - shift
     - +349.5 / +465.3 / +475.0
     - +28.0 / +19.0 / +9.3
   * - capture
     - +77.0 / +310.2 / +439.4
     - +3.3 / +0.4 / -1.3

r11's routed database read +10.1 ps of functional setup at SS and +4.1 ps
of hold at FF in capture, so r12 starts the ECO 10.2 ps and 5.4 ps lower.
The ECO's hold sessions repair to 12 ps, and functional setup at SS must
reach +21.5 ps in the ECO and its setup touch-up.

ECO on the routed database
--------------------------

The repair sessions against the routed parasitics, one mode and one corner
a session:

.. code-block:: text

   func at slow before: setup -0.1 ps, hold 26.3 ps off the link ports, 26.3 ps with them, 77 pins over the slew limit on routed nets, worst slew output603/A 368.2/280.0 ps
   func at slow: 18 buffers or stronger drivers on nets over the slew limit
   func at slow after: setup 23.4 ps, hold 26.3 ps off the link ports, 0 pins over the slew limit on routed nets
   func at fast after: setup 269.0 ps, hold 12.0 ps off the link ports, 0 pins over the slew limit on routed nets
   capture at slow after: setup 77.0 ps, hold 20.5 ps off the link ports, 0 pins over the slew limit on routed nets
   capture at fast after: setup 439.4 ps, hold 12.0 ps off the link ports, 0 pins over the slew limit on routed nets
   shift at slow after: setup 349.5 ps, hold 28.0 ps off the link ports, 0 pins over the slew limit on routed nets

They added 34 cells and resized 23 (30 of the new ones hold buffers at FF
in func).

The ECO's route ran at eleven threads and finished clean in one attempt of
33.5 min (no DRT-1231), with 593,337 µm of wire and 1,026,932 vias. The
setup touch-up swapped two cells to SLVT, and every supply pin, the 2,273
dont_touch cells' among them, is on its net:

.. code-block:: text

   func at slow on the routed ECO: setup 21.1 ps, hold 34.2 ps
   func at slow after the touch-up: setup 24.4 ps, hold 34.2 ps, 2 cells swapped to SLVT
   func at slow after the slew touch-up: 0 pins over 288 ps, worst slew tap_data[92] 287.3/288.0 ps, setup 24.4 ps, hold 34.2 ps, 0 drivers swapped to SLVT
   after the ECO: func setup at slow 24.4 ps, worst hold off the link ports 11.9 ps, 0 pins over the slew limit

The timing run on the ECO's final database (``make signoff-eco-timing``)
passed 72 of 72 items in 399 s:

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS / TT / FF (ps)
     - hold SS / TT / FF (ps)
   * - func
     - +24.4 / +188.7 / +271.0
     - +34.2 / +20.6 / +9.0
   * - shift
     - +349.2 / +465.2 / +474.9
     - +28.3 / +20.6 / +11.9
   * - capture
     - +78.4 / +309.6 / +438.7
     - +21.4 / +18.6 / +7.0

Hold at FF fell below the 12 ps that the ECO repaired to once the ECO's
nets were routed and extracted: +9.0 ps in func and +7.0 ps in capture,
against the +10 ps at FF in every mode that the specification keeps for
metal fixes (section "Margin for metal fixes"; release 1.2 kept +10.36 ps).
Sign-off's limit is 0, so this was a miss of our own margin. The paths
were the covariance inputs (``cov_data[23]``, ``[12]``, ``[5]``, ``[18]``
and ``[6]`` into the input buffer's skid and output registers), which the
ECO's sessions had set false for hold together with the tap link. The
whole sign-off on this first ECO result ended in SIGNOFF PASS with
``--record`` (29 checks), and is superseded by the run below.

ECO with the covariance inputs
------------------------------

Each covariance input reaches only the input buffer's registers, so a
delay there costs only its own functional budget of 500 ps. The ECO's
sessions (flow/ce_solver/eco.tcl) now set false for hold only
``tap_ready``, which reaches every tap output register, and the link
outputs. ``make eco-final`` ran the whole ECO again from r12's routed
database and the same parasitics:

.. code-block:: text

   func at fast: 34 new or changed cells (34 new, 3.24 um2, 0.024% of 13763 um2 of cells), 101 neighbours, 321 nets to route again
   func at fast after: setup 269.0 ps, hold 12.0 ps off tap_ready and the link outputs
   capture at fast before: setup 439.4 ps, hold 9.9 ps off tap_ready and the link outputs, 9.9 ps with them
   capture at fast: 5 new or changed cells (5 new, 0.36 um2, 0.003% of 13763 um2 of cells), 11 neighbours, 26 nets to route again
   ECO route: 596 nets without wires.
   ECO route: detailed_route attempt 1 took 28.9 min.
   setup touch-up: _114935_ AND3x1_ASAP7_75t_R -> AND3x1_ASAP7_75t_SL (107.9 ps on the worst path), setup now 24.4 ps
   supply pins: every cell's VDD and VSS are on their nets, 2273 dont_touch cells among them
   after the ECO: func setup at slow 24.4 ps, worst hold off tap_ready and the link outputs 11.9 ps, 11.9 ps with them, 0 pins over the slew limit

The func and capture sessions at FF added four cells each more than the
first run; the other sessions did the same as before. The route finished
clean in one attempt (1,762 s at eleven threads, 36.6 GB peak), with
593,338 µm of wire and 1,026,988 vias. The timing run on the result
(``make signoff-eco-timing``) passed 72 of 72 items in 409 s:

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS / TT / FF (ps)
     - hold SS / TT / FF (ps)
   * - func
     - +24.4 / +189.2 / +271.4
     - +34.2 / +20.6 / +11.9
   * - shift
     - +349.2 / +465.2 / +474.9
     - +28.2 / +20.6 / +11.9
   * - capture
     - +77.8 / +309.8 / +438.8
     - +20.8 / +19.2 / +11.9

Hold at FF is +11.9 ps in every mode, above the specification's +10 ps
for metal fixes, and functional setup at SS keeps +24.4 ps.

Whole sign-off and own checks
-----------------------------

On the ECO's final database (``f49ed353…9a3b``), after ``make views`` and
``make release-views`` from the ECO timing run's parasitics, ``make
signoff-whole SIGNOFF_ARGS=--record`` ran in 41 min (04:28 to 05:09) and
renewed runs/signoff.csv:

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed, 1 s
   PASS  slack        72 of 72 items passed, 784 s
   PASS  crossings    21 of 21 items passed, 799 s
   PASS  bench        17 of 17 items passed, 1475 s
   PASS  gatesim      24 of 24 items passed, 2037 s
   PASS  equiv        6 of 6 items passed, 2123 s
   PASS  mutants      2 of 2 items passed, 2248 s
   SIGNOFF PASS ce_solver-func: 29 passed; not applicable: frozen, antenna, levels, faults, record

Its figures: 98,724 cells synthesized, 108,004 placed, cell area
13,763 µm², 593,338 µm of wire and 1,026,988 vias, power 90.63 mW, IR
1.54% (10.78 mV), worst slew 0.2782 ns at SS and 0.2628 ns at FF, worst
capacitance 15.81 fF, mean ``clk`` arrival at the registers in func 350,
258 and 208 ps at SS, TT and FF. Beside it ran:

.. code-block:: text

   signoff-shift:   PASS power 5 of 5, PASS ir 2 of 2 (6.68 mW, 0.11%)
   own-checks:      core 47.1 ps at SS, 41.8 ps at FF; shift groups 30.3 / 42.8 / 33.0 / 43.3 ps at SS;
                    hold_buffer_area 556.4 of 13504.1 um2, 4.12%; slvt_share 5449 of 105739 cells, 5.15%; own checks: pass
   scan-check:      scan: PASS, 12329 flops, c = 770, chain lengths [770, 771], groups [3083, 3082, 3082, 3082]
                    scan: the unbalanced description is refused, as it must be
   scan-sim:        SCAN SHIFT PASS
   check-floorplan: FAIL utilization 54.2% is more than 2 points from 52% (cells 13907 um2, macros 5839 um2, core 36424 um2)
   ir-maps:         func 1.49% VDD, 1.54% VSS; shift 0.11% VDD, 0.11% VSS
   em-density:      worst 5.39 mA/um on an SRAM's M4 supply pin (VSS), 5.12 mA/um on M7, 5.217 mA/um at a bump feed point
   spare-reach:     cell 21.68 um, memory pin 16.31 um (limit 25 um): pass; the copy without the short arm's clusters is refused

The floorplan check is the one miss (signoff/pending). r12 has no release
run with the release bars.
