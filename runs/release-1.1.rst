release-1.1: the release run from an empty build folder (in progress)
======================================================================

Release 1.1 is to be judged by ``make signoff`` from a clean checkout and
an empty build folder, with the release bars:

.. code-block:: text

   git clone <repository> release && cd release
   mkdir <empty folder> && ln -s <empty folder> build
   make deps
   make signoff SIGNOFF_ARGS="--release -j 12"

This record is not finished: the whole sign-off run has not been made yet,
and release 1.1 is not signed off.

First sitting: commit ``3dd968a``, from an empty build folder
--------------------------------------------------------------

The run was started at 17:45 on a clean clone of ``3dd968a`` with ``build``
linked to a new, empty folder. ``make deps`` installed NumPy and
matplotlib from requirements.txt, and ``make signoff`` then rebuilt every
stage. Each database so far equals the one in the working build folder,
from which r10 and the slew ECO were judged, byte for byte (sha256 of the
netlist and of each stage's database):

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - synthesis
     - 6.5 min
     - 98,293 cells, ``1_2_yosys.v`` ``f028964a``, equal
   * - floorplan, macros, taps, power grid
     - 3.6 min
     - ``2_floorplan.odb`` ``9751b59d``, equal
   * - global placement, resizing, detailed placement
     - 21 min
     - ``3_place.odb`` ``c16b1410``, equal
   * - clock tree and the hold steps in the test modes
     - 23 min
     - ``4_1_cts.odb`` ``b8190192``, ``4_2_hold.odb`` ``1dbec7d6``, equal
   * - global route
     - 21 min
     - ``5_1_grt.odb`` ``7d38f4a9``, equal
   * - detailed route, eleven threads
     - 1 h 37 min, 36.9 GB peak
     - 32,233, 5,436, 4,107, 138, 4 and 0 violations, as in r10;
       ``5_2_route.odb`` ``a005ac64``, equal
   * - fill, final report, GDS
     - 14 min
     - ``6_final.odb`` ``94277809`` and ``6_final.v`` ``8491bc66``, equal
       (the GDS differs only in KLayout's date stamps)
   * - timing run on the routed database (``--only slack``)
     - 9.6 min
     - 72 of 72 items passed
   * - ECO repair sessions (func SS and FF, capture SS and FF, shift SS),
       four threads each
     - 13.5 min
     - the same changes as in runs/r10-eco-slew.rst, line for line
       (45 nets repaired at func SS, a split and 14 hold buffers at func
       FF, nothing in the test modes)
   * - ECO route, eleven threads
     - 59.4 min, one attempt
     - 554 nets without wires; 2,489, 191, 135, 4 and 0 violations;
       ``5_eco_route.odb`` ``b3992b2a``, equal
   * - setup touch-up, fill, final report, checks, GDS
     - 27 min
     - the same five SLVT swaps (setup +20.9 to +23.7 ps at func SS);
       ``eco/6_final.odb`` ``e726c9bf…ee5c``, the database that the
       working sign-off judged; the check after the final stage gives the
       figures of that record (func SS setup +23.7 ps, hold +24.0 ps; func
       FF hold +5.0 ps; worst slew 279.9 ps at SS and 275.8 ps at FF,
       limit 288 ps)

Both GDS files (``base/6_final.gds`` and ``eco/6_final.gds``) differ from
the working ones only in the dates that KLayout writes into the library
and structure headers: ``scripts/gds_compare.py``, which blanks those
dates and compares every other record, finds them equal (14,857,111 and
14,864,807 records), and it fails on the routed against the ECO's stream
and on a stream cut short.

From the empty folder to the ECO's database and GDS took 4 h 59 min
(17:45 to 22:44), with other work on the machine beside it. Then:

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - timing run on the ECO's result (``--only slack``)
     - 8.5 min
     - 72 of 72 items passed
   * - hand-off views from its parasitics
     - 21 min
     - views: PASS; scan views, LEF check and both mode SDC checks pass;
       every boundary arc of the late and early models within 0.001 ps
       of the block's own timing (arcs: PASS). The LEF, the four Liberty
       models and the chain description are byte for byte the ones
       committed in ``views/``, which the working run's ``rebuilt`` had
       compared.
   * - whole sign-off run
     - 0 s
     - did not run: ``SIGNOFF ERROR: CI and releases compare figures with
       the record; write it in a run of your own``

The sign-off command refuses ``--record`` together with ``--release``: a
release run compares its figures with the record, and the record is
written in a run of its own. That run is the working sign-off on the same
database (runs/signoff-r10-eco-slew.rst), which wrote runs/signoff.csv.
The release run is therefore ``SIGNOFF_ARGS="--release -j 12"``, whose
``record`` check compares the release figures with that record.

The first sitting was stopped in the shift variant, when the session's
time ran out; the own checks after it would have read the whole run's
parasitics, which did not exist. Every stage up to the ECO's final stage
has a content stamp, so ``make signoff SIGNOFF_ARGS="--release -j 12"`` in
the same clone and build folder goes on from the timing run on the routed
database and rebuilds no flow or ECO stage. Each sign-off run, the views
and the checks after them run again in full: about 10 min of routed
timing, 9 of ECO timing, 21 of views, about an hour of the whole run, 24
min of the shift variant and about 40 of own checks, chain checks, shift
simulation, pictures and current densities, about 2 h 45 min in all. From
an empty folder the whole target therefore takes about seven and a half
hours on this machine, more than a working session leaves once the run
has been started.

Still to run
------------

* ``make signoff SIGNOFF_ARGS="--release -j 12"`` in the same clone of
  ``3dd968a`` and build folder, to its end, and its record here: the
  verdict, every check, the figures against the record of the working
  run, the shift variant, the own checks and the views built in it.
* If the build folder is lost, the run starts again from an empty one, and
  then needs about seven and a half hours.
