signoff-r10-eco: the whole sign-off on r10's ECO, from a clean checkout
=========================================================================

``make signoff`` ran from a clean checkout of commit ``688d094``, with the
build folder holding r10's databases and its ECO's (runs/r10.rst,
runs/r10-eco.rst):

.. code-block:: text

   git clone <repository> release && cd release
   ln -s <build folder> build
   make signoff SIGNOFF_ARGS="--record -j 12"

Every stage's content stamp matched the checkout, so no stage of the flow
and no ECO step ran again. The target ran the timing run on the routed
database (``--only slack``, 10 minutes, 72 of 72 items; its parasitics
equal the ECO's input but for the header's date), the ECO's final stage
(up to date), and the whole sign-off run, recorded into runs/signoff.csv
(54 minutes). A first start from a checkout outside the project's folder
was stopped after six minutes, because the lock could not be compared
there (``lock`` read N/A); the run below is the second, from inside it.

The whole run
-------------

.. code-block:: text

   PASS  slack        72 of 72 items passed
   PASS  electrical   19 of 19 items passed
   PASS  clocks       39 of 39 items passed
   PASS  ir           2 of 2 items passed
   PASS  lock, size, placement, structure, design, grid, lvs, crossings, parasitics,
         corners, coverage, bench, macros, power, gatesim, drc, equiv, routing,
         mutants, rtl, constrained, exceptions, sdc, goals
   N/A   frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ce_solver-func: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

It judged ``eco/6_final.odb`` (sha256 ``c0f403b4…a16d``) and
``eco/6_final.gds`` (``88a1b625…30e8``), as its report lists them.

.. list-table::
   :header-rows: 1

   * - Figure
     - r10 (before the ECO)
     - r10 with the ECO
   * - setup, func at SS / TT / FF
     - +21.3 / +187.1 / +255.3 ps
     - +21.5 / +189.1 / +256.5 ps
   * - hold, func at SS / TT / FF
     - +22.2 / +10.4 / +2.1 ps
     - +22.3 / +12.5 / +5.0 ps
   * - shift setup / hold at SS, FF
     - +348.8 / +22.2, +475.8 / +3.4 ps
     - +348.8 / +22.3, +475.8 / +5.0 ps
   * - capture setup / hold at SS, FF
     - +81.0 / +7.1, +433.3 / +2.1 ps
     - +80.7 / +6.3, +432.7 / +4.3 ps
   * - pins over the slew limit (SS / TT / FF)
     - 108 / 104 / 155
     - 0 / 0 / 0; worst 0.3177 / 0.2782 / 0.2851 ns
   * - worst capacitance
     - 13.64 fF (limit 23.04)
     - 13.64 fF
   * - clock pin slew at TT
     - 24.9 ps
     - 24.9 ps
   * - static IR in func, VDD / VSS
     - 1.49% / 1.54% at 90.3 mW
     - 1.49% / 1.54% at 90.3 mW
   * - cell area, wire, vias
     - 13,028 µm², 585,156 µm, 981,874
     - 13,034 µm², 585,254 µm, 982,181

The worst slew after the ECO, 0.3177 ns at SS on ``_088820_/C``, is on a
net the ECO did not touch, 2.3 ps inside the limit.

What did not run, and why
-------------------------

After the whole run, while the shift variant was starting, a floorplan
check started by hand in the working tree on the ECO's final database
(``make check-floorplan CHECK_ODB=build/flow/results/asap7/ce_solver/eco/6_final.odb``)
reran the ECO target: that database is the target of the ECO's rule, whose
stamp the working tree computed with the default parasitics folder
(``build/signoff/ce_solver/parasitics``) where ``make signoff`` gives the
timing run's (``build/signoff/routed/parasitics``). The rule's first step
empties the ECO's folder, so the signed-off ECO databases and GDS were
deleted before they could be copied. The same would have happened inside
``make signoff``, whose floorplan check and views name that database as a
prerequisite. The ECO's default parasitics folder is now the timing run's.

So on the ECO's layout these have not run yet:

* the shift variant's power and IR (r10 before the ECO: 0.20% / 0.21% at
  6.61 mW),
* the project's own checks: skew per domain and group, hold-buffer area,
  SLVT share (r10 before the ECO: core 43.0 ps, groups 24.5 to 42.9 ps,
  1.03%, 5.81%), the floorplan check, the chain check and the shift
  simulation on the final netlist,
* the hand-off views (``make views``), the IR maps and the layout picture.

The ECO reruns from r10's final database with ``make eco-final`` (about 90
minutes: four repair sessions, the route, the final stage and its check).
Its sessions and route run at fixed thread counts, so the rebuilt
``6_final.odb`` should equal the one that this run judged; its hash is to be
compared with ``c0f403b4…a16d`` before the rest runs on it.
