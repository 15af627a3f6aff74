release-1.2: the release run from an empty build folder
========================================================

Release 1.2 is judged by ``make signoff SIGNOFF_ARGS="--release -j 12"``
from a clean checkout and an empty build folder, on the final layout that
the whole run with ``--record`` judged (r11 with its ECO, database
``409c9f6b…770b``, runs/r11-eco.rst). The target rebuilds every flow stage
and the ECO, then runs the timing runs, the views, the whole run with the
release bars, the shift variant and the own checks, and writes each step's
start and end to ``build/signoff/schedule.tsv``.

The run is not complete. Its first sitting rebuilt synthesis to the ECO's
repair sessions and was then stopped, before the ECO's full-die route, so
that the rehearsal's sign-off could have the memory (the ECO route peaks
at 37.9 GB and the machine has 47 GB). The next sitting runs the same
command in the same clone and build folder, which goes on from the ECO's
route.

First sitting: commit ``7669cc9``, from an empty build folder
--------------------------------------------------------------

The run was started at 18:12 on 2026-12-27 on a clean clone of ``7669cc9``
with ``build`` linked to a new, empty folder. ``make deps`` installed
NumPy and matplotlib from requirements.txt. Other work ran beside it: the
rehearsal's whole sign-off at ``-j 10`` and ``make edge-power`` at two
threads during synthesis and placement, and the rehearsal's route sessions
(four threads) and ``make edge-power-signoff`` (``-j 4``) during the
detailed route and after it.

Each database equals the one in the working build folder, from which r11
and its ECO were judged, byte for byte (sha256):

.. list-table::
   :header-rows: 1

   * - step
     - time (min)
     - result
   * - synthesis
     - 9.5
     - ``1_2_yosys.v`` ``2f6a7f25``, equal
   * - floorplan, macros, taps, power grid
     - 4.8
     - ``2_floorplan.odb`` ``323a6852``, equal
   * - global placement with the spares, resizing, detailed placement
     - 27.2
     - ``3_place.odb`` ``e90a8a1e``, equal
   * - clock tree and the hold steps in the test modes
     - 31.3
     - ``4_1_cts.odb`` ``c8da25f2``, ``4_cts.odb`` ``ba51ffd9``, equal
   * - global route
     - 25.3
     - ``5_1_grt.odb`` ``84e83516``, equal
   * - detailed route, eleven threads
     - 121.6 (37.2 GB peak)
     - 0 violations, 589,741 µm, 1,016,071 vias, as in r11;
       ``5_2_route.odb`` ``671c1500``, equal
   * - fill, final report, GDS
     - 14.0
     - ``6_final.odb`` ``591e09e8``, equal
   * - timing run on the routed database (``--only slack``, ``-j 14``)
     - 12.3
     - 72 of 72 items passed
   * - ECO repair sessions (func SS and FF, capture SS and FF, shift SS),
       four threads each
     - 13.6 (2.5, 2.4, 2.5, 2.4, 3.6; under 3 GB each)
     - ``5_eco_repaired.odb`` ``a97aa53e``, equal

The sitting was stopped at 22:33, 4 h 20 min after the start, 20 s into
the ECO's route. From the empty folder to the ECO's repaired database it
took 4 h 20 min, against 3 h 29 min for the same steps in release 1.1's first sitting.

What is still to run
--------------------

In the same clone and build folder, ``make signoff SIGNOFF_ARGS="--release
-j 12"`` goes on with the timing run on the routed database (which every
``make signoff`` runs), the ECO's route, its touch-up and final stage, the
timing run on the ECO's result, the views, the whole run with the release
bars, the shift variant and the own checks. From release 1.1's and r11's
times this is about 3 h. Its result, the databases of the ECO and after,
and the verdict are not yet had, so release 1.2 is not yet signed off.
