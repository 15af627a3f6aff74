Rehearsal of a metal-only change on release 1.2's base layers
==============================================================

The rehearsal moves the revision from 2 to 3 on release 1.2's final
database (``eco/6_final.odb``) with the metal-only ECO stage, as a later
functional fix would go in: ``make rehearsal`` applies
``eco/rehearsal/netlist.eco``, and ``make rehearsal-signoff`` judges the
result with its own sign-off configuration
(``signoff/ce_solver_rehearsal.toml``), whose design file names the RTL
with the new revision (``eco/rehearsal/rtl.patch``) and the bench that
expects it (``eco/rehearsal/bench.patch``, ``+revision=3`` on every
plusarg). The rehearsal is not a release; 1.2 ships revision 2.

The patch
---------

Eighteen lines, two new nets and no new cell:

* bit 0 goes from 0 to 1: its TIEHI and TIELO swap nets, so the TIEHI
  drives the net that IDCODE and INFO read;
* bit 1 stays 1, now through ``spare_4_1_inv2_2``, the nearest grid
  cluster's spare inverter (about 13 µm from the ties), fed by the pair's
  TIELO; the inverter's input leaves its cluster's tie net;
* the carry-save row bit
  ``u_solver_core.u_reduce_scalar.u_quotient.g_level[4].g_group[0].x[9]``
  of the scalar reduction's quotient multiplier, which toggles with its
  operands on every solve, goes through the two BUFx2 of cluster
  ``spare_5_0``: its driver (``_094910_``, INVx1) and its one load
  (``_171277_``, pin B) lie within 1.9 µm of the cluster.

The first results below sent another net through a pair:
``u_cov_assembly.u_lag_blend.u_multiplier.g_level[1].g_group[0].z[18]``,
a partial-product net of the lag blend's multiplier, through cluster
``spare_1_8`` (driver ``_141685_``, load ``_168274_`` pin A). It was chosen
with ``scripts/spare_slack.tcl CANDIDATES=1`` on r11's routed database with
the routed timing run's parasitics: 9,297 nets with one driver and one
load, both logic cells, lie within 6 µm of a spare BUFx2, and this one had
+251.8 ps of setup at SS and +150.1 ps of hold at FF in func, with a name
that says what it is. Its route left corner spacings against held wires
in the dense block around that cluster after five attempts (section "The
rehearsal with keep-outs"), so the net was chosen again, on release 1.2's
final database and with the wiring around the buffers counted as well
(section "A switching net in sparser wiring").

Trials on the routed database
-----------------------------

Before the ECO's result existed, the patch was applied to r11's routed
database (``base/6_final.odb``) as the variant ``rehearsal_trial``. The
first trial routed the 8 patched nets and 21 held nets released near the
new pins clean, but the splice session was killed when it passed 25 GB: the
router's check ran on one box around every spliced wire, from the ties near
the TAP to the cluster at the far end of the L (98 × 185 µm). The check now
runs on the wires' boxes, merged where they overlap (two boxes here, about
10 GB). The second trial finished:

.. code-block:: text

   cells: 243623 in the base, 243623 in the result
     added           0
     removed         0
     moved           0
     master changed  0
   signal wires: 27 of 112691 routed nets differ (54.7 s)
     layer     added  removed
     V1           76       73
     M2          306      339
     V2          365      416
     M3          359      337
     V3          204      112
     M4          131       65
     V4           22        4
     M5           20        2
     V5           10        0
     M6            5        0
     unchanged: V0 M1 V6 M7 V7 M8 V8 M9 V9 Pad

Five new vias to M6 would have changed the masks of V5 and M6, which
carry the lower supply straps. ``signoff run --only frozen`` on that trial,
with the first choice of held layers and the routed database as its start,
failed as it should:

.. code-block:: text

   FAIL  frozen       11 of 14 items passed, 289 s
           fail layer/M1: 22 changes: _011177_ (VIA12 new at 24.003 161.343), ...
           fail layer/V5: 5 changes: _010752_ (VIA56 new at 84.492 40.272), ...
           fail layer/M6: 5 changes: _010752_ (VIA56 new at 84.492 40.272), ...

The check counts a new V1 via's enclosure as an M1 change, so M1 cannot be
held by a change that connects a pin. The splice route's top layer is now
M5 (``METAL_ECO_TOP_LAYER``), set after the route stage's hook, which puts
it back to M7, and the configuration holds V5, M6, V6, M7, V7, M8, V8 and
M9.

The rehearsal on the final database
-----------------------------------

``make rehearsal`` on release 1.2's final database (``409c9f6b…770b``),
commit ``f9e6593``'s stage, four threads, 27 min 13 s from the patch to
the GDS:

.. list-table::
   :header-rows: 1

   * - step
     - time
     - memory
   * - apply the 18 patch lines (9 nets touched, 8 to route)
     - 15 s
     - 0.8 GB
   * - route in the scratch session (113,002 nets held, 21 released near
       the new pins, 95,491 cells outside the 98 × 185 µm area removed)
     - 608 s
     - 5.5 GB
   * - splice, and the router's check on two boxes
     - 116 s
     - 10.3 GB
   * - the flow's final report
     - about 17 min
     - 4.1 GB
   * - check against the base
     - 55 s
     - 2.5 GB
   * - GDS
     - 31 s
     - 0.9 GB

.. code-block:: text

   [INFO FLW-1123] Metal ECO: 29 nets routed, 21 of them released from the hold
   cells: 243644 in the base, 243644 in the result
     added           0
     removed         0
     moved           0
     master changed  0
   signal wires: 27 of 112715 routed nets differ (34.5 s)
     layer     added  removed
     V1           88       85
     M2          328      350
     V2          406      431
     M3          376      342
     V3          208      114
     M4          127       66
     V4           12        4
     M5            6        2
     unchanged: V0 M1 V5 M6 V6 M7 V7 M8 V8 M9 V9 Pad
   supply shapes: 229275 in the base, 229275 in the result, equal

The layers that changed are V1 to M5 (M1 counts as unchanged in the
stage's own check, which compares wire shapes; sign-off's ``frozen`` counts
a V1 via's enclosure on M1). No cell was added, removed, moved or resized.

The 27 nets rerouted are 8 of the 9 that the patch touched and 19 of the
21 held nets that the route released because their low-metal shapes lie
at the new pins. The patched ones are bit 0's read net
``u_revision.g_bit[0].low`` (now on the TIEHI), bit 1's nets
``u_revision.g_bit[1].high`` and ``.low``, the switching net ``z[18]``, the
two new nets and the two clusters' tie nets ``spare_4_1_low`` and
``spare_1_8_low``, which lost the pins that the patch took. The ninth,
``u_revision.g_bit[0].high``, keeps only the TIELO's pin and has no wire.
The released ones include ``u_revision.g_bit[3].low``,
``scan_en_branch_1_net``, the clusters' flop tie nets
``spare_4_1_flop_low`` and ``spare_1_8_flop_low``, the switching net's two
neighbours in the same adder column (``x[18]``, ``y[18]``) and 13 logic
nets; the other 2 routed as before.

The router's checker flags 110 spots around the spliced wires, 11 of them
between a spliced wire and a held net, all corner spacing (FLW-1128): the
scratch router does not enforce corner spacing against held special wires.
Sign-off's DRC judges them.

Slack before and after, on the first result
-------------------------------------------

``make rehearsal-slack`` on the first result, with the switching net of
cluster ``spare_1_8``: setup at SS and hold at FF in func, before on the
base's final database with the ECO timing run's parasitics, after on the
rehearsal's with its sign-off run's, for the switching net, the two new
nets and every net of a cell within 3 µm of the driver, the load and the
two spare buffers (335 nets, 3.6 min):

.. code-block:: text

   net                                                                  setup SS before  after   hold FF before  after   worst change
   u_cov_assembly.u_lag_blend.u_multiplier.g_level[1].g_group[0].z[18]  +251.4           +208.9  +150.1          +170.6  -42.5
   rehearsal_pair_a                                                     -                +208.9  -               +170.6  -
   rehearsal_pair_b                                                     -                +208.9  -               +170.6  -
   _019982_                                                             +258.6           +212.4  +124.4          +124.3  -46.2
   u_cov_assembly.u_lag_blend.u_multiplier.g_level[2].g_group[0].y[19]  +270.4           +226.6  +124.4          +124.3  -43.8
   _071180_                                                             +317.1           +273.8  +137.1          +136.9  -43.3
   rehearsal slack: 335 nets, worst after: setup +139.9 ps at SS, hold +14.3 ps at FF (func)

The pair costs the switching path 42.5 ps at SS (two BUFx2 and their
wires to the cluster) and gives its hold 20.5 ps. The
nets whose setup moved by as much lie on the same paths, downstream in the
multiplier's adder tree. Off those paths, the neighbours' slack moved by
at most 3.2 ps of setup and 1.2 ps of hold; the worst hold among them,
+14.3 ps at FF on ``_011190_``, was +14.5 ps before.

Sign-off of the rehearsal
-------------------------

The first whole run of the rehearsal's configuration stopped in power and
IR: the power run names its workload by the bench run's plusargs
(``test=workload``), and the rehearsal's bench runs all carry
``+revision=3``, since seven of them read IDCODE or INFO. The workload is
now named through a variable, ``bench_revision``, empty in the base's
configuration and ``,revision=3`` in the rehearsal's.

The second whole run, ``make rehearsal-signoff REHEARSAL_ARGS="--record -j
4"``, was stopped with the session after ``frozen``, ``lvs``, ``crossings``
and ``grid`` had passed.

The third, ``make rehearsal-signoff REHEARSAL_ARGS="--record -j 10"`` at
commit ``7669cc9`` on the same result, ran in full in 70 min and ended in
**SIGNOFF FAIL**: 27 checks passed and two failed, on the same spots.

.. code-block:: text

   PASS  frozen       13 of 13 items passed, 584 s
   PASS  slack        72 of 72 items passed, 1438 s
   PASS  bench        17 of 17 items passed, 1750 s
   PASS  gatesim      24 of 24 items passed, 3135 s
   FAIL  drc          3 of 4 items passed, 3497 s
           fail rule/M3.S.6: 2 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (84.52, 37.05) in ce_solver, (74.44, 25.29) in ce_solver; stock blocks have none
   PASS  equiv        6 of 6 items passed, 3548 s
   FAIL  routing      5 of 7 items passed, 4190 s
           fail rules/Corner_Spacing/M2: 6 in .../routing/violations.txt: _071031_ and _071142_ at 24.793 162.945 um, ...
           fail rules/Corner_Spacing/M3: 5 in .../routing/violations.txt: _000530_ and _010752_ at 84.519 37.051 um, ...
   SIGNOFF FAIL ce_solver_rehearsal-func (not signed off): 27 passed; failed: routing, drc

The eleven corner spacings that ``routing`` lists are the eleven spots of
FLW-1128 above, each between a spliced wire and a held one; the deck's
window draw found two of them. Every other check passed, among them
``frozen`` (13 of 13), the bench (17 of 17) and the gate-level simulations
(24 of 24), which read the new IDCODE and INFO on the patched netlist,
and ``equiv`` (6 of 6) against the patched RTL. The row that the run wrote
into runs/signoff.csv was not kept, since its layout failed.

Holding the corner spacing
--------------------------

The held nets of ten of the eleven spots were first released, so that the
router would route them as nets of its own (``net7738``, the eleventh, has a
wire on M6, which a route at or below M5 would change). That trial routed
38 nets, 30 of them released, and its splice check found 14 spots, most of
them new ones between the released nets' new wires and other held nets, so
releasing does not converge; it was stopped before its final report.

The stage now keeps the spots out instead. When the splice's check finds a
spot between a spliced wire and a held net and an attempt is left
(``METAL_ECO_ROUTE_ATTEMPTS``, three), the splice ends with FLW-1135 and
writes the spot's box, grown by ``METAL_ECO_KEEPOUT_GROW`` (10 nm), as a
keep-out on its layer; the next attempt's scratch session puts a blockage
there, which the router keeps its spacing from, and routes the patched and
released nets again. The last attempt lists what is left (FLW-1128), for
sign-off's DRC to judge. A net named in ``METAL_ECO_RELEASE`` must have a
wire (FLW-1134), and a released net with a wire above the route's top
layer stops the stage (FLW-1133). Both were seen to stop it, on the
rehearsal's patch with ``METAL_ECO_RELEASE=net7738`` and with
``METAL_ECO_RELEASE=no_such_net``:

.. code-block:: text

   [ERROR FLW-1133] Metal ECO: held net net7738 has wires above M5; routing it again would change them
   [ERROR FLW-1134] Metal ECO: net no_such_net, named to be routed again, has no wire in the database

The rehearsal with keep-outs
----------------------------

``make rehearsal`` with the keep-outs, with the stage of commit ``b55dfee``
(which also drops a keep-out lying at a routed pin), five attempts
(``METAL_ECO_ROUTE_ATTEMPTS=5`` in the rehearsal's target), four threads:

.. list-table::
   :header-rows: 1

   * - attempt
     - keep-outs
     - nets routed (released)
     - route (s)
     - result
   * - 1
     - 0
     - 29 (21)
     - 720
     - 11 spots, each kept out in the next attempt
   * - 2
     - 11
     - 29 (21)
     - 657
     - 2 router violations, a short and an end-of-line keep-out between
       ``_071036_``'s pin and the keep-out at it; that keep-out dropped,
       its held net ``_071115_`` released
   * - 3
     - 10
     - 30 (22)
     - 661
     - 5 spots, four of them around the released ``_071115_``
   * - 4
     - 15
     - 30 (22)
     - 641
     - 1 router violation at a keep-out on ``net7686``'s pin; dropped,
       ``net7686`` released
   * - 5, the last
     - 14
     - 31 (23)
     - 541
     - 2 spots left (FLW-1128)

.. code-block:: text

   [WARNING FLW-1128] Metal ECO: 2 of 101 spots that the router's checker flags around the spliced wires lie between a spliced wire and a held net: Corner Spacing (_071051_, _071142_); Corner Spacing (_071115_, net7687)

The spots fell from 11 to 5 to 2, but five attempts did not bring them to
none. Every spot left after the first attempt lies in the block of
multiplier cells at x = 21 to 27 µm, y = 162 to 169 µm, where the
switching net's two spare buffers sit; each held net released there puts
new wires next to other held ones. The splices took 110 to 130 s each at
10.3 GB (the first one's 3,189 s include 51 min during which it was held
while another job's route needed the memory). The whole stage took about
75 min of route and splice time, against 27 min for the single attempt.

The stage's check on the result, against the base's final database:

.. code-block:: text

   cells: 243644 in the base, 243644 in the result
     added           0
     removed         0
     moved           0
     master changed  0
   signal wires: 29 of 112715 routed nets differ (59.1 s)
     layer     added  removed
     V1           95       90
     M2          377      398
     V2          464      487
     M3          433      400
     V3          239      137
     M4          141       79
     V4           12        4
     M5            6        2
     unchanged: V0 M1 V5 M6 V6 M7 V7 M8 V8 M9 V9 Pad
   supply shapes: 229275 in the base, 229275 in the result, equal

The 29 nets rerouted are the 8 patched ones, 19 of the 21 held nets
released at the new pins, and ``_071115_`` and ``net7686``, which two
dropped keep-outs released. V1 to M5 changed, and V5 to M9 did not. No
cell was added, removed, moved or resized. ``make rehearsal`` took
2 h 07 min from the patch to the GDS, 51 min of which the first splice was
held (about 1 h 16 min without it).

``make rehearsal-signoff REHEARSAL_ARGS="--record -j 11"`` on this result,
71 min, ends in **SIGNOFF FAIL** on ``routing`` alone, with the two spots
that the stage listed; 28 checks pass, among them ``frozen`` (13 of 13),
``drc`` (3 of 3 on the 107 windows drawn), ``slack`` (72 of 72), the bench
(17 of 17), ``gatesim`` (24 of 24, the new IDCODE and INFO read on the
patched netlist) and ``equiv`` (6 of 6). Its row in runs/signoff.csv was
not kept.

.. code-block:: text

   FAIL  routing      5 of 7 items passed, 4274 s
           fail rules/Corner_Spacing/M2: 1 in .../routing/violations.txt: _071051_ and _071142_ at 15.900 163.557 um
           fail rules/Corner_Spacing/M3: 1 in .../routing/violations.txt: _071115_ and net7687 at 20.583 162.942 um

The rehearsal therefore did not pass with that net.

A switching net in sparser wiring
---------------------------------

Every spot that the keep-outs could not clear lay around cluster
``spare_1_8``. ``scripts/spare_wiring.py`` on the base's final DEF
(``eco/6_final.def``) gives, for every cluster, the M2 and M3 signal wire
within 4 µm of its two BUFx2, averaged over the two: 996 µm at
``spare_1_8``, against a median of 964 µm and a range of 8 to 1,608 µm over
the 105 clusters (the least at the die's edges, where no logic lies to
route to). ``scripts/spare_slack.tcl CANDIDATES=1 CANDIDATE_REACH=4`` on
the final database with the ECO timing run's parasitics lists 3,934 nets
with one driver and one load, both logic cells, within 4 µm of a cluster's
first BUFx2 (184 s and 2.2 GB at SS, 207 s at FF, two threads each).
Among those with at least +230 ps of setup at SS and wires no higher than
M5, the net of the patch above lies at ``spare_5_0`` (x = 105.3 µm,
y = 1.4 µm), where the wire count is 485 µm: a carry-save bit of the
quotient multiplier with +285.7 ps of setup at SS and +133.3 ps of hold at
FF in func, a driver and a load 1.9 µm from the cluster, and a wire on M1
to M3.

``make rehearsal`` with that patch, the stage of commit ``b55dfee``
unchanged, five attempts allowed, four threads, 28 min from the patch to
the GDS (02:15 to 02:43 on 2026-12-28, beside the release run's touch-up
and final stage):

.. list-table::
   :header-rows: 1

   * - step
     - keep-outs
     - nets routed (released)
     - time (s)
     - memory
     - result
   * - apply the 18 lines (9 nets touched, 8 to route)
     -
     -
     - 13
     - 0.8 GB
     -
   * - route, attempt 1 (113,015 nets held, scratch area 38.2 to 118.8 µm by
       −8.6 to 50.5 µm, 205,416 cells outside removed)
     - 0
     - 16 (8)
     - 284
     - 4.1 GB
     - 0 router violations
   * - splice, attempt 1
     -
     -
     - 99
     - 10.3 GB
     - 2 spots (FLW-1135): corner spacing between ``scan_en_branch_1_net``
       and ``net8887``, and between ``_000530_`` and ``_010752_``, near the
       revision ties, the two that the keep-outs also cleared above
   * - route, attempt 2
     - 2
     - 16 (8)
     - 300
     - 4.0 GB
     - 0 router violations
   * - splice, attempt 2
     -
     -
     - 122
     - 10.3 GB
     - 91 spots flagged around the spliced wires, none between a spliced
       wire and a held net (FLW-1129)
   * - the flow's final report
     -
     -
     - 769
     - 4.1 GB
     -
   * - check against the base
     -
     -
     - 50
     - 2.5 GB
     -
   * - GDS
     -
     -
     - 23
     - 0.9 GB
     -

.. code-block:: text

   cells: 243644 in the base, 243644 in the result
     added           0
     removed         0
     moved           0
     master changed  0
   signal wires: 15 of 112715 routed nets differ (35.9 s)
     layer     added  removed
     V1           52       51
     M2          149      156
     V2          180      180
     M3          172      149
     V3          108       55
     M4           68       33
     V4           12        4
     M5            6        2
     unchanged: V0 M1 V5 M6 V6 M7 V7 M8 V8 M9 V9 Pad
   supply shapes: 229275 in the base, 229275 in the result, equal

The 15 nets rerouted are the 8 patched ones (bit 0's read net
``u_revision.g_bit[0].low``, bit 1's ``u_revision.g_bit[1].high`` and
``.low``, the switching net ``x[9]``, the two new nets, and the tie nets
``spare_4_1_low`` and ``spare_5_0_low``, which lost the pins that the
patch took) and 7 of the 8 held nets released because their low-metal
shapes lie at the new pins (``_000528_``, ``_010752_``, ``_072429_``,
``net384``, ``scan_en_branch_1_net``, ``spare_4_1_flop_low`` and
``u_revision.g_bit[3].low``; ``_046093_`` routed as before). V1 to M5
changed, and V5 to M9 did not. No cell was added, removed, moved or
resized. The result's database is ``d980baa0…e490``.

``make rehearsal-slack`` on this result, as above: setup at SS and hold
at FF in func, before on the base's final database with the ECO timing
run's parasitics, after on the rehearsal's with its sign-off run's, for the
switching net, the two new nets and every net of a cell within 3 µm of the
driver, the load and the two spare buffers (167 nets, 2.5 min, eight
threads in four sessions):

.. code-block:: text

   net                                                                  setup SS before  after   hold FF before  after   worst change
   u_solver_core.u_reduce_scalar.u_quotient.g_level[4].g_group[0].x[9]  +285.7           +243.6  +133.3          +152.6  -42.1
   rehearsal_pair_a                                                     -                +243.6  -               +152.6  -
   rehearsal_pair_b                                                     -                +243.6  -               +152.6  -
   _026584_                                                             +296.3           +254.2  +151.3          +151.3  -42.1
   u_solver_core.u_reduce_scalar.u_quotient.g_level[3].g_group[0].y[9]  +335.5           +293.4  +148.4          +150.9  -42.1
   rehearsal slack: 167 nets, worst after: setup +223.3 ps at SS, hold +25.8 ps at FF (func)

The pair costs the switching net 42.1 ps of setup at SS and gives its hold
19.3 ps at FF. Of the other nets, 41 lost 20.5 to 42.1 ps of setup; the
named ones among them lie in bit columns 8 and 9 of the quotient
multiplier's carry-save tree, upstream of the pair, whose worst paths now
run through it. The 98
others with a timed path moved by at most 1.1 ps of setup and 2.5 ps of
hold, and 25 have no timed path in func (scan and spare tie nets). The
worst setup among all of them after the change is +223.3 ps at SS
(``net7219``, +223.4 ps before), and the worst hold +25.8 ps at FF
(``_010738_``, unchanged).

Sign-off of this result
-----------------------

``make rehearsal-signoff REHEARSAL_ARGS="--record -j 5"``, started at 02:53
beside the release run's views, whole run and own checks (up to 19
threads on 15 cores), took 114 min and ended in **SIGNOFF FAIL** on
``equiv`` alone; 28 checks passed, among them ``routing`` (6 of 6, no
corner spacing left), ``drc`` (3 of 3), ``frozen`` (13 of 13), ``slack``
(72 of 72), the bench (17 of 17) and ``gatesim`` (24 of 24):

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 4283 s
           fail macros: 12 of 891 macro inputs differ from the synthesised netlist: u_xcorr_ram.u_macro/clk, u_kernel_ram.u_macro/clk, g_ws[5].u_ws_bank.u_macro/clk, g_ws[4].u_ws_bank.u_macro/clk, g_ws[3].u_ws_bank.u_macro/clk and 7 more
   SIGNOFF FAIL ce_solver_rehearsal-func (not signed off): 28 passed; failed: equiv; not applicable: antenna, rebuilt, levels, faults, record

The twelve points are the macros' clock pins, which the first comparison
that equiv tries (every register paired by name) always finds different
on these netlists; the second comparison, which leaves six numbered flops
to a search by behaviour, proves them when its search ends within its
30-minute wall-clock budget (runs/equiv-count.rst). The same check passed
6 of 6 on the rehearsal's two earlier results and in the release run, and
here it took 4,283 s, while the release run's whole run held twelve cores,
against about 100 s alone. The budget, spent waiting for cores, is the
likely cause; it was not traced further. The row that the run wrote into
runs/signoff.csv was not kept, and the same command ran again at ``-j 14``
on an idle machine.

``make rehearsal-signoff REHEARSAL_ARGS="--record -j 14"`` on the same
result, 04:54 to 05:44 on 2026-12-28 with nothing else running, ends in
**SIGNOFF PASS**:

.. code-block:: text

   PASS  frozen       13 of 13 items passed, 418 s
   PASS  slack        72 of 72 items passed, 1131 s
   PASS  bench        17 of 17 items passed, 1464 s
   PASS  gatesim      24 of 24 items passed, 2544 s
   PASS  drc          3 of 3 items passed, 2591 s
   PASS  mutants      2 of 2 items passed, 2746 s
   PASS  equiv        6 of 6 items passed, 2752 s
   PASS  power        5 of 5 items passed, 2761 s
   PASS  routing      6 of 6 items passed, 2945 s
   PASS  ir           2 of 2 items passed, 2968 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ce_solver_rehearsal-func: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

(The lines of the other 19 checks that passed are left out here.)
``frozen`` passes on the base layers, the pins and their order, the
outline, the ports and the held layers V5 to M9; ``routing`` finds no
violation; the bench and the gate-level simulations read IDCODE
0x3CE5_0001 and INFO revision 3 on the patched netlist; ``equiv`` proves
the patched netlist equal to the patched RTL synthesized. Its figures are
the base's but for the wiring: functional setup +23.7 ps at SS, hold
+10.36 ps at FF, power 90.55 mW, 589,760 µm of wire. Its row
(``ce_solver_rehearsal-func``) is in runs/signoff.csv.

The rehearsal therefore passes: a metal-only change on release 1.2's base
layers, with a tie swap, a spare inverter and a spare buffer pair on a
switching net, routes in 28 min with no cell changed and V5 to M9 held,
and signs off.
