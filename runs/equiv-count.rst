equiv-count: why equiv counts 12,707 registers in one run and 12,769 in another
===============================================================================

Release 1.1's whole run (2026-12-27, ``--release -j 12``) reports
``12707 of 12707 registers' next states proved``. The working run
signoff-r10-eco-slew (2026-12-26, ``--record -j 8``) reports 12,769 of
12,769 on the same two netlists. This record says where the difference
comes from. In short, no register is missing from the smaller count. The
two runs used two different comparisons, and the register figure counts
compare points, not registers. The sign-off command picks the comparison
through a wall-clock limit, so the choice depends on how busy the machine is.

Same inputs
-----------

Both runs' equiv read the synthesized netlist ``1_2_yosys.v``
``f028964a…`` and ``eco/6_final.odb`` ``e726c9bf…ee5c``. The folders
compared are ``/var/cache/rel11_build/signoff/ce_solver`` and
``/var/cache/ce_solver_build/signoff/ce_solver``, the latter dated
14:46 to 15:57 on 2026-12-26, which matches ``logs/whole11.log``. The
following were the same in both runs:

* the netlist that the export wrote (``layout/final.v`` ``2704f2a9…``,
  ``final.pg.v`` ``396f83fd…``). The export script and log differ only in
  the folder paths.
* the Liberty folder, ``design.json``, and ``signoff/ce_solver.toml``
  (the same at ``9ab5ec7`` and ``3dd968a``, with the same
  ``[[inserted]]`` hold).
* signoff 1.6d, the ABC command line, ``abc.cases`` (``# DONE``), an empty
  ``points.txt``, and equiv's two notes.

``report.json``'s inputs differ only in files that equiv does not read:
the bench, the Liberty views, and the GDS, whose dates differ. The
``rtl`` check gives the same figures in both runs (12,851 registers).

The only equiv file that differs is the last question put to ABC,
``equiv/abc.aig``:

.. code-block:: text

   release  a517307f…  aig 250274 13195 0 12310 237079
   working  62d620cf…  aig 249752 13122 0 12367 236630

Cause
-----

equiv (``checks/equivalence.py``, ``induction.py`` in /opt/signoff; read,
not edited) tries up to three comparisons in order and keeps the first one
that proves everything:

#. Pair every register by name. On these netlists this finds 12 macro
   inputs different. This happens in every run here and was not traced.
#. Pair by name, except the six numbered flops ``_172157_`` to
   ``_172162_``, which are left to a search by behaviour.
#. Pair nothing. Every register is matched by behaviour.

The search in (2) and (3) has a 30-minute wall-clock budget
(``SEARCH_MINUTES``). That time includes each ABC run's wait for a free
core (``Cores.take``). When the budget runs out, the search drops all of
its guesses, (2) fails, and the command falls back to (3).

Reruns here, each ``signoff run signoff/ce_solver.toml --only equiv -j 4``
in a clone of ``3dd968a`` whose ``base`` and ``eco`` results are links to
the release databases (a scratch folder, ``/var/cache/r11_build/h_equiv``,
called ``h_equiv/`` below and not kept with the repository). Each ran through ``h_equiv/trace_signoff.py``, which
calls signoff's own ``main`` with hooks that log and, where said below,
cut the search's budget or delay its ABC runs:

* Plain, twice. Both runs used
  comparison (2) and gave 12,707, 12,697 and 12,697 in 102 s and 134 s,
  with the same points. Their last ABC question is byte for byte the
  release run's ``a517307f…``.
* The same command with (2)'s search given no time, as if the budget had
  run out. It failed (2), used (3) and reported 12,769, 12,761 and 12,761.
  Its last ABC question is byte for byte the working run's ``62d620cf…``.
* The same command again, with (2)'s search left its budget, but with each
  of its ABC runs made to wait 150 s first, like a wait for a core. The
  search reached the limit after 12 of its 14 ABC runs:

  .. code-block:: text

     attempt 2 search end after 1816.7s (AT THE TIME LIMIT): constant=0 classes=0
     attempt 3 prove end after 196.9s -> True; ... "registers": {"proved": 12769},
       "clocks": {"proved": 12761}, "resets": {"proved": 12761}
     PASS  equiv        6 of 6 items passed, 2111 s

  Its last ABC question is again ``62d620cf…``, and its points are those
  of the zero-budget run.

So the working run's equiv used comparison (3). The command does not say
why, but every other step is deterministic (seed 0, same inputs), so a
time limit must have run out. The working run's equiv took 3,992 s inside
a whole run at ``-j 8``, and the release run's took 2,540 s at ``-j 12``.
On its own, equiv takes about 100 s. That makes the 30-minute search
budget, spent waiting for cores, the likely cause: an average wait of
about 130 s for each of the search's 14 ABC runs is enough. An ABC
time-out of 10 min in (2)'s final proof would give the same result, but
that ABC run takes 2.3 s on its own.

Which registers
---------------

All these figures are from the traced runs. The wrapper
``h_equiv/trace_signoff.py`` calls signoff's own ``main`` and writes every
point, pair, class and constant to ``trace*/equiv_points.tsv``.

.. list-table::
   :header-rows: 1

   * - registers item
     - release, comparison (2)
     - working, comparison (3)
   * - final-netlist registers compared, one point each
     - 12,698 (all: 12,694 flops and 4 group clock gates)
     - 12,689
   * - extra points, a register against a copy of it
     - 3 (``_172157_`` to ``_172159_`` against ``side[0]``, ``side[1]``
       and ``next_output[3]``)
     - 77 (the same 3, plus 74 below)
   * - extra constant points
     - 6 (4 group gates, ``shift_frame``, ``queue_count[2]``)
     - 3 (the synthesized netlist's group gate 0, ``re_rows_s5[36]``,
       ``queue_count[2]``)
   * - total (clocks and resets: flops only)
     - 12,707 (12,697)
     - 12,769 (12,761)

The net difference is 62 = 74 − 9 − 3, and it is made up of three parts:

* +74: comparison (3) groups registers that hold the same value in every
  state reached from reset (with the holds), and compares every further member of a group,
  from either netlist, with the group's first register. So two copies
  present in both netlists give three points, where pairing by name gives
  two. Names below are under ``u_solver_core``, the lane ones under
  ``u_solver_core.u_mv_engine``. The copies are
  ``g_lane[1].u_lane.lag1_s3[0..31]`` with ``g_lane[0].u_lane.lag0_s3``
  (32), ``mix1_s3[0..16]`` with ``mix0_s3`` (17),
  ``pick1_s2[0,2,…,22]`` with ``pick0_s2`` (12),
  ``u_mv_engine.queue_addr[1][1..6]`` with ``queue_addr[0]`` (6),
  ``g_update[0].g_unit.u_vec_update.q_bias[13]`` with ``q_bias[12]`` (1),
  and ``g_lane[1].u_lane.conj0_sN`` and ``conj1_sN`` with
  ``g_lane[0].u_lane.conj0_sN`` for N = 2, 3 and 4 (6).
  ``h_equiv/equiv_count_names.txt`` lists them. Comparison (2) also proves
  each of these registers, against its namesake only.
* −9: comparison (3) does not compare nine registers of the final netlist
  at all, because nothing it compares reads them once ``scan_en`` = 0 and
  the group gates' enables are held at 1. They are
  ``u_clock_control.g_group[0].u_group_gate.u_icg``,
  ``gate_enable[0..3]``, ``phase[0..1]``, ``running`` and
  ``shift_frame``. Comparison (2) pairs and proves them by name.
* −3: the difference in constant points (6 in (2), 3 in (3)).

The clock and reset difference is 64 = 74 − 8 − 2: the eight flops among
the nine, and the two that are constants in (3).

What it means for the release
-----------------------------

The release run's count is the one that ``--only equiv`` gives every time
on these netlists. It proves every one of the final netlist's 12,698
registers: 12,692 paired by name, and the six numbered ones matched by
behaviour. The working run's larger count comes from a
fallback that depends on load. That proof is also sound, but it covers
nine fewer registers, all of them test-mode clock control. Both runs prove
199 of 199 outputs and 891 of 891 macro inputs. Whether the register count
matches between runs therefore depends on how busy the machine was.
Reading these counts as a measure of scope is not safe; the items and
their pass or fail are.

What was not checked
--------------------

* Which limit ran out in the working run. The command keeps only the last
  ABC question and log, and the whole run was not run again (71 min at
  ``-j 8``). The wait-for-core
  explanation rests on the reruns above, which reproduce the working
  run's last ABC question byte for byte through that path. No core
  waits were logged in the working run.
* Whether the release run came close to the budget.
* Why comparison (1) finds 12 macro inputs different when numbered names
  are paired.
* Whether the lane copies above are meant to be in the RTL.
* The ``rtl`` check's own search. It has the same budget, but its figures
  were equal in both runs.
