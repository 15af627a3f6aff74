schedule-1.2: the sign-off steps side by side after the ECO timing run
=======================================================================

From an empty build folder, ``make signoff`` took about seven hours in
release 1.1, and a working session can end at eight. Every step ran after
the one before it, although after the ECO timing run only the views and the
whole run depend on each other. ``make signoff`` now runs two branches
side by side from there, and writes each step's start and end to
``build/signoff/schedule.tsv`` (``make signoff-schedule`` prints it), so
that the next release run records its schedule from empty instead of adding
up two sittings.

This record gave the expected schedule before any run was made with it.
The release run of 1.2 has since measured every step from an empty build
folder, in two sittings of the same command (section "Measured"): 7 h 44
min, over six hours.

What needs what
---------------

.. list-table::
   :header-rows: 1

   * - step
     - needs
   * - ECO (``make eco-final``)
     - the routed timing run's parasitics
   * - views
     - the ECO timing run's parasitics
   * - whole run
     - the views, which its ``rebuilt`` check compares with the committed
       ones
   * - shift variant (``--only power,ir``)
     - the final database
   * - chain check, shift simulation, floorplan check, both pictures
     - the final database and netlist
   * - own checks
     - the final database and parasitics of it
   * - IR maps, current densities
     - the IR runs of the whole run and of the shift variant

The own checks read the ECO timing run's parasitics now. That run extracts
the same database with the same tool as the whole run, and release 1.1
found their SPEF files equal but for the date line. The own checks take
them only if the ECO timing run judged the same database as the one they
read, by the sha256 that its report keeps of each input, and fail
otherwise. On the working build folder that judged ``e726c9bf…ee5c``, we
found the two runs' SPEF files equal without the date line, the check
passes there, and it fails when given the routed timing run's report
instead.

The new order
-------------

Up to the ECO timing run nothing changes. Then the views and the whole run
go on one branch, and the shift variant, the own checks, the chain checks,
the shift simulation, the floorplan check and the two pictures go on the
other. The IR maps and the current densities run once both branches have
ended. Every part after GDS still runs, and the target fails listing each
part that failed. A flow stage that fails stops the target at once, as
before.

We keep the whole run at twelve cores, as in release 1.1, because it is on
the critical path, and give the other branch two (``-j 2`` for the shift
variant, two threads for the own checks and the simulation's build). With
the views at four before the whole run, at most 14 threads run at a time.
A ``-j`` in ``SIGNOFF_ARGS`` still sets the whole run's cores, and the
release command's ``-j 12`` fits. No record gives the peak memory of a
sign-off run, the views or the own checks. The routes, which peaked at
36.9 GB in release 1.1, end before both branches start.

Expected schedule
-----------------

Times of release 1.1 are from its record (release-1.1, sections First
sitting and Second sitting). After the ECO we take the second sitting's
times, since that sitting ran those steps in one go; the first sitting's
ECO timing run took 8.5 min and its views 21 min. We count the ECO route
at its 59 minutes, since ``make eco`` still routes over the whole die. The
splice route of the metal-only ECO stage did not finish on the ECO's nets
within the memory that was free (section "The splice route for the ECO").

.. list-table::
   :header-rows: 1

   * - step
     - 1.1 (min)
     - 1.2 runs
     - expected saving (min)
   * - synthesis to GDS, seven stages
     - 186
     - alone
     - 0
   * - timing run on the routed database
     - 9.6
     - alone, ``-j 14``
     - 0
   * - ECO repair sessions
     - 13.5
     - alone
     - 0
   * - ECO route
     - 59.4
     - alone
     - 0
   * - setup touch-up, final stage, GDS
     - 27
     - alone
     - 0
   * - timing run on the ECO's result
     - 8
     - alone, ``-j 14``
     - 0
   * - views
     - 16
     - first branch, four threads
     - 0
   * - whole run
     - 47
     - first branch, ``-j 12``
     - 0
   * - shift variant
     - 23
     - second branch, ``-j 2``
     - 23
   * - own checks, chain check, shift simulation, floorplan check, pictures
     - 20 with the two below
     - second branch, two threads
     - 20 less the two below
   * - IR maps, current densities
     - in the 20 above
     - after both branches
     - 0
   * - total
     - 414 (6 h 54 min)
     - expected 370 to 390 (6 h 10 min to 6 h 30 min)
     - expected 24 to 44

Release 1.1's two sittings took 4 h 59 min and 2 h 05 min. Its record
gives about 7 h 05 min for one sitting, which counts the routed timing run
of both sittings; without the second one (10 min) it is 6 h 54 min.

The first branch is expected to take 63 minutes after the ECO timing run.
No record times the second at two cores. The shift variant took 23 min at
the default cores in release 1.1 and 26 min at ``-j 3`` in the slew ECO's
sign-off (signoff-r10-eco-slew), and the checks after it took 20 and 25
min. We expect it to end some minutes before the first branch. If it takes
longer than 63 minutes, it becomes the critical path. The IR maps and the
current densities were never timed apart. We expect them to take a few
minutes, and 20 min (all the checks of release 1.1) bounds them. That
bound sets the range of the total above.

The splice route for the ECO
----------------------------

We tried the metal-only stage's splice route on release 1.1's repaired ECO
database (``eco/5_eco_repaired.odb``), at two threads and under 6 GB, since
a full-die detailed route was running beside it. The ECO leaves 553 nets
without wires, and its 39 new and 23 resized cells put 138 signal pins
under the M1 to M3 shapes of 187 held nets, which must be routed again, so
740 nets in all. They spread over the whole L: a crop of 10 µm around their
pins keeps 88% of the die's box, and one built from their global route
still keeps 56%.

.. list-table::
   :header-rows: 1

   * - attempt
     - kept
     - result
   * - whole die held
     - 104,223 cells, 1.85 million held shapes
     - pin access alone on course for about 35 min, stopped at 15.8 min
   * - cells on the routed nets and their neighbours
     - 17,635 cells
     - pin access 6.2 min, then over 6 GB in the first routing pass
   * - the same, area from the global route
     - 56% of the box, 1.52 million shapes
     - pin access 6.6 min, then 6.0 GB after 100 s of the first pass
   * - one region, the west 90 µm
     - 448 nets, 9,322 cells
     - pin access 3.2 min, then 6.0 GB after 2 min of the first pass

No attempt finished, so we have no violation count, wirelength or timing
to set against the full-die route's 59.4 minutes. The router's memory grew
at about the same rate whatever was held. One untested cause is the 1,300
to 1,900 routing blockages placed around the kept area, which the trial on
a small patch did not have. The ECO's route therefore stays the full-die
incremental route, and its 59 minutes stay in the schedule.

Test
----

We ran the recipe in a scratch clone with ``make`` replaced by a stub that
sleeps a second for every target except the sign-off runs, and the
``signoff`` command by a stub that sleeps two seconds (four for the whole
run). The views and the shift variant start together, and the own checks
run beside the whole run:

.. code-block:: text

   eco-timing       2026-12-27 04:07:57  2026-12-27 04:07:59  0.0
   views            2026-12-27 04:07:59  2026-12-27 04:08:00  0.0
   signoff-shift    2026-12-27 04:07:59  2026-12-27 04:08:01  0.0
   own-checks       2026-12-27 04:08:01  2026-12-27 04:08:02  0.0
   scan-check       2026-12-27 04:08:02  2026-12-27 04:08:03  0.0
   signoff          2026-12-27 04:08:00  2026-12-27 04:08:04  0.1
   scan-sim         2026-12-27 04:08:03  2026-12-27 04:08:04  0.0

With the views, the shift variant and the shift simulation made to fail,
every step still ran, and the target failed with
``make signoff: failed: views signoff-shift scan-sim``. With global
routing made to fail, it stopped there with ``make signoff: failed:
grt``. ``make -n signoff`` printed the four sign-off runs
(``-j 14``, ``-j 14``, ``-j 12 --release -j 12``, ``-j 2``) and ran none
of them. Four makes run side by side on the same content stamps left the
stamps equal and no temporary file behind.

What was not checked
--------------------

* No real run when this was written; section "Measured" gives the release
  run of 1.2.
* How much memory both branches take together; the release run did not
  record it.
* The ECO is one step in the schedule, so the new schedule will not give
  its repair sessions, route and touch-up apart as release 1.1's record
  did.

Measured
--------

The release run of 1.2 (runs/release-1.2.rst) started from an empty build
folder at 18:12 on 2026-12-27 and rebuilt every database byte for byte.
Its schedule, from ``build/signoff/schedule.tsv`` and the flow's logs, with
the same steps of release 1.1 for comparison:

.. list-table::
   :header-rows: 1

   * - step
     - 1.1 (min)
     - 1.2 (min)
   * - synthesis
     - 6.5
     - 9.5
   * - floorplan, macros, taps, power grid
     - 3.6
     - 4.8
   * - placement
     - 21
     - 27.2
   * - clock tree and hold steps
     - 23
     - 31.3
   * - global route
     - 21
     - 25.3
   * - detailed route, eleven threads
     - 97
     - 121.6
   * - fill, final report, GDS
     - 14
     - 14.0
   * - synthesis to GDS
     - 186
     - 233.7

Synthesis to GDS took 48 minutes more than in release 1.1. r11 has 2,265
spare cells and four times the hold buffers after the tree (7,246 against
1,795), which the tree step and the route pay for. The route's first two
passes took 35 and 37 min, and its time equals that of r11's own run
(2 h 01 min), which also had other work beside it. The detailed route is
52% of the time to GDS. It runs at eleven threads, pinned so that it
repeats exactly, and at more threads it would not be known to give the
signed-off database.

The timing run on the routed database took 12.3 min (release 1.1: 9.6) and
the ECO's repair sessions 13.6 min (13.5), and the
sitting was then stopped before the ECO's route (runs/release-1.2.rst).

The second sitting (runs/release-1.2.rst) ran the rest on 2026-12-28, with
the rehearsal's route, splice and whole sign-off beside the two branches:

.. list-table::
   :header-rows: 1

   * - step
     - 1.1 (min)
     - expected (min)
     - 1.2 (min)
   * - synthesis to GDS
     - 186
     - 186
     - 233.7
   * - timing run on the routed database
     - 9.6
     - 9.6
     - 12.3 (10.2 in the second sitting)
   * - ECO repair sessions
     - 13.5
     - 13.5
     - 13.6
   * - ECO route, eleven threads
     - 59.4
     - 59.4
     - 81.3 (16.1 of it the attempt that DRT-1231 stopped)
   * - setup touch-up, final stage, checks, GDS
     - 27
     - 27
     - 27.7
   * - timing run on the ECO's result
     - 8
     - 8
     - 10.7
   * - views, four threads (first branch)
     - 16
     - 16
     - 20.2
   * - whole run, ``-j 12`` (first branch)
     - 47
     - 47
     - 61.9
   * - shift variant, ``-j 2`` (second branch)
     - 23
     - beside
     - 26.7, beside
   * - own checks, chain check, shift simulation, floorplan check,
       pictures (second branch)
     - 20
     - beside
     - 22.9, beside
   * - IR maps, current densities
     - in the 20 above
     - a few
     - 2.2
   * - total
     - 414 (6 h 54 min)
     - 370 to 390
     - 463.6 (7 h 44 min)

The branches worked as planned: the second (shift variant and own checks,
49.6 min) ended 32 min before the first (views and whole run, 82.1 min),
so the first is the critical path after the ECO timing run, and the
branches saved the 49.6 min that the second branch's steps would have
taken after the whole run. The whole run took 61.9 min against 47 in
release 1.1, with the rehearsal's whole sign-off at ``-j 5`` beside it
(up to 19 threads on 15 cores).

The run from empty is 7 h 44 min, 1 h 44 min over the six hours that the
release asks for. What limits it:

* the two detailed routes, 121.6 and 81.3 min, 3 h 23 min together, run at
  eleven threads, pinned so that they repeat exactly; at another thread
  count they would not be known to give the signed-off database, and the
  machine's 47 GB leave no room to run anything heavy beside them (37.2 and
  37.5 GB peak);
* the ECO's route passes over the whole die for 482 nets; the splice
  route of the metal-only stage did not finish on the ECO's 740 nets
  within the memory free beside a full-die route (section "The splice
  route for the ECO"), and the DRT-1231 retry inside that route costs its
  first attempt (16.1 min);
* synthesis to GDS on r11 takes 48 min more than on r10, for the spares
  and the hold buffers of the larger hold margin that release 1.2 asks
  for.

Without the two routes the run takes 4 h 21 min. Bringing the whole under
six hours needs the ECO's route shortened by the splice method, or the
base route made faster at the same thread count; neither is done, and the
release run stays two sittings or one sitting that starts at the start of
a session and ends after six hours.
