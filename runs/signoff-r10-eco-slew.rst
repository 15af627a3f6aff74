signoff-r10-eco-slew: the whole sign-off on the slew ECO's result
=================================================================

This run judges ``eco/6_final.odb`` (sha256 ``e726c9bf…ee5c``, GDS
``9e83f735…d4ad``), the result of the ECO that keeps a tenth of the slew
limit in hand (runs/r10-eco-slew.rst). It is a working run on the build
folder that held r10's databases, not the release run: every flow stage up
to r10's routed database was taken from its content stamps, and the ECO
was rebuilt from that database. The parts of ``make signoff`` were run one
by one, in this order, on commits ``b7cef26`` to ``22afeea``:

.. list-table::
   :header-rows: 1

   * - step
     - command
     - time
   * - timing run on the ECO's result
     - ``signoff run signoff/ce_solver.toml --only slack -j 6 --out build/signoff/eco``
     - 13 min
   * - hand-off views from its parasitics
     - ``make views VIEW_RESULTS=…/eco VIEW_SPEF_DIR=build/signoff/eco/parasitics``
     - 31 min (beside the runs below)
   * - whole run, recorded
     - ``signoff run signoff/ce_solver.toml --record -j 8`` in a clean
       worktree of ``9ab5ec7``, so with release 1.0's bench
     - 71 min
   * - shift variant
     - ``-D variant=shift --only power,ir -j 3``
     - 26 min
   * - own checks, chains, shift simulation, floorplan, pictures
     - the loop of ``make signoff`` with the timing run's parasitics
     - 25 min
   * - rebuilt, once the new views were committed
     - ``signoff run signoff/ce_solver.toml --only rebuilt``
     - 1 s

Results
-------

The whole run passed 28 checks and failed ``rebuilt`` alone: it started
before the views of this layout existed. Once they were built and copied to
``views/`` (commit ``5c01a32``), ``--only rebuilt`` passed 6 of 6, with
the two early models among them. ``record`` wrote 20 figures and compared
none, as ``--record`` does.

.. code-block:: text

   PASS  slack        72 of 72 items passed
   PASS  electrical   19 of 19 items passed
   PASS  lvs          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  lock, size, placement, structure, design, grid, parasitics, corners,
         crossings, coverage, bench, power, macros, ir, constrained, clocks,
         exceptions, sdc, routing, equiv, drc, rtl, goals
   FAIL  rebuilt      2 of 3 items passed (no Liberty models built yet)
   N/A   frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
     - release 1.0 (SS / TT / FF)
   * - setup, func (ps)
     - +23.7
     - +185.9
     - +251.8
     - +21.5 / +189.1 / +256.5
   * - hold, func (ps)
     - +22.3
     - +12.6
     - +5.0
     - +22.3 / +12.5 / +5.0
   * - setup / hold, shift (ps)
     - +348.3 / +22.3
     - +466.9 / +12.6
     - +475.7 / +5.0
     - +348.8 / +22.3, +466.9 / +12.5, +475.8 / +5.0
   * - setup / hold, capture (ps)
     - +80.0 / +6.3
     - +307.3 / +9.5
     - +432.9 / +4.3
     - +80.7 / +6.3, +307.5 / +8.8, +432.7 / +4.3
   * - worst slew (limit 0.32 ns)
     - 0.2799 ns
     - 0.2634 ns
     - 0.2758 ns
     - 0.3177 / 0.2782 / 0.2851 ns

Every pin now keeps more than a tenth of the slew limit in hand at every
corner, worst ``_088795_/C`` at SS and ``_133542_/A1`` at TT and FF.
Functional setup at SS gained 2.2 ps over release 1.0, and hold lost
nothing. The worst capacitance is 13.65 fF at FF against 23.04 fF.

Power and drop did not move: 90.3 mW in func with 1.49% on VDD and 1.54%
on VSS, 6.61 mW in shift with 0.20% and 0.21%. The cell area rose by
2.7 µm² to 13,037 µm², the wire length fell by 57 µm to 585,197 µm and
the vias rose to 982,289. The own checks passed with the same figures as
1.0: core skew 42.9 ps at SS and 37.7 ps at FF, groups 24.5 to 42.9 ps,
hold buffers 1.03% of the cell area, SLVT 5.82% of the cells. The chain
check, the shift simulation through all 16 chains (SCAN SHIFT PASS) and
the floorplan check passed, and the views passed with every boundary arc
of the new models within 0.001 ps of the block's own timing.

What this run did not do
------------------------

* It is not the release run: it did not start from an empty build folder
  or a clean checkout of one commit, and the whole run used release 1.0's
  bench. The bench of ``22afeea`` was judged by ``--only
  bench,coverage,mutants`` (bench 17 of 17, mutants 29 of 30 and 20 of 20,
  coverage 98.5% of lines and 97.6% of branches) on the RTL, and by
  ``--only gatesim -j 10`` on the synthesized and the final netlist of
  ``e726c9bf`` (24 of 24, 19 minutes).
* ``rebuilt`` failed in the whole run for the reason above and passed on
  its own afterwards.
