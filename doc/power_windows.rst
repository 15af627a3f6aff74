Power by clock edge
===================

ce_solver shifts its 16 scan chains in four groups of about 3,080 flops. The
frame sequencer passes each ``jtag_tck`` pulse to one group only, so in a
shift frame group g pulses at phase g and the four groups switch 10 ns apart
(ce_solver specification, "Scan modes and clocking"). Sign-off gives the shift load as
one average over 1,000 frames of random fill, 6.68 mW on release 1.2's final
layout, and that average is the same whether the edges are staggered or
aligned. What the stagger changes is the charge drawn in the short time after
an edge. This document gives that charge edge by edge on the final layout of
release 1.2, the charge of the same frames with the four groups on one edge,
the static drop at the mean power of the worst core period, and the same
worst-period figure in func.

Every charge, current and arrival below was made on the final layout of
release 1.2 (r11 with its ECO, runs/r11-eco.rst, database sha256
``409c9f6b…770b``) with the parasitics of the whole sign-off run on that
database, by ``make edge-power`` with its defaults (``EDGE_POWER_THREADS=2``)
on commit ``7669cc9``. The whole-window figures that they are checked against
are those of that sign-off run and its shift variant, 6.68 mW in shift and
90.55 mW in func. The static drop in the worst windows comes from ``make
edge-power-signoff`` on the same database.

How the charge is counted
-------------------------

The final netlist is simulated with the project's testbench, without cell
delays, as sign-off simulates it for power: Verilator with the same options,
random initial values and seed 1, cells from the kit's Liberty views at the
typical corner, and the scan flops and group gates from small models of our
own. Each net's toggles are counted in the bench's own window (``+test=shift_power``
from ``shift_start_ns`` to ``shift_end_ns``, 1,000 frames, and ``+test=workload``
from ``workload_start_ns`` to ``workload_end_ns``). The timer then gives the
power of every cell with that activity at TT, with sign-off's parasitics, the
mode's port drivers and loads and no clocks, as sign-off's power run does.
Each pin's share of its cell's power, divided by its toggle rate, is its
energy per toggle: the inputs come from runs with one input position of every
cell toggling, the second output of a full or half adder from a run of its
own, and a memory's clock pins and its other inputs from one run each. The
energy of a net is the sum over its pins, and the table of net energies gives
back the timer's dynamic power to within 1e-6. On ``409c9f6b`` the timer
gives 2.22 mW of internal power, 0.99 mW of switching power and 1.40 mW of
leakage over the shift window, and 51.07, 11.05 and 1.41 mW over the workload.

The same run is then repeated with the energy table loaded, and every toggle
adds its net's energy to the bin in which it falls. In shift the bins are
anchored on each rising edge of ``jtag_tck`` at the port: nine core periods
of 1.111 ns, the last running to the next edge (1.112 ns). In func there is
one bin per ``clk`` period. Leakage and the memories' power on top of their
Liberty views (0.2 mW each in shift, 3.0 or 2.0 mW each in func, as the
sign-off variants give it) are spread evenly in time. The charge drawn from
the supply in a bin is its energy divided by the supply, 0.7 V at TT, and the
mean current of a core period is that charge over 1.111 ns. For example, the
core period after an edge of group 0 draws on average 29.0 pC, which is
26.1 mA, or 18.3 mW over that period.

Spread after an edge
--------------------

Without cell delays every toggle falls on its clock edge, so the window
length is taken from timing. The table gives, for each group's edge, the
clock arrival at the group's registers and the data arrival at every
endpoint that the group's registers launch, both counted from the
``jtag_tck`` edge at the port, from ``constraints/shift.sdc`` with propagated
clocks and sign-off's parasitics.

.. list-table:: Arrivals after a group's edge (ns)
   :header-rows: 1

   * - clock
     - corner
     - clock at the registers
     - endpoints
     - data, median
     - data, 99%
     - data, latest
   * - ``shift_clk0``
     - TT
     - 0.216 to 0.287
     - 9,405
     - 0.576
     - 0.927
     - 0.955
   * - ``shift_clk1``
     - TT
     - 0.221 to 0.299
     - 7,883
     - 0.564
     - 0.945
     - 0.975
   * - ``shift_clk2``
     - TT
     - 0.227 to 0.295
     - 10,968
     - 0.627
     - 0.927
     - 0.967
   * - ``shift_clk3``
     - TT
     - 0.221 to 0.307
     - 8,895
     - 0.655
     - 0.954
     - 1.070
   * - ``shift_clk0``
     - SS
     - 0.296 to 0.388
     - 9,405
     - 0.808
     - 1.309
     - 1.358
   * - ``shift_clk1``
     - SS
     - 0.301 to 0.403
     - 7,883
     - 0.781
     - 1.335
     - 1.388
   * - ``shift_clk2``
     - SS
     - 0.308 to 0.399
     - 10,968
     - 0.871
     - 1.282
     - 1.381
   * - ``shift_clk3``
     - SS
     - 0.303 to 0.415
     - 8,895
     - 0.913
     - 1.300
     - 1.380
   * - ``clk``
     - TT
     - 0.211 to 0.304
     - 25,591
     - 0.379
     - 0.938
     - 1.065

.. figure:: power_windows_spread.png

   Data arrival at the endpoints after each group's edge at TT, the power
   corner. The dashed line is one core period. From ``make edge-power`` on
   database ``409c9f6b``, as the other plots.

At TT, the corner that the power is computed at, every endpoint settles
within 1.070 ns of the edge, so the core period after the edge holds all of
its switching, and the window is one core period of 1.111 ns. At SS the
latest endpoints settle 1.36 to 1.39 ns after the edge. There, about 0.3 ns
of the tail would fall into the next core period, and because the whole
charge of an edge is counted in its first core period, the first-period
figures below are then on the high side. In func the ``clk`` arrivals at TT
span 0.211 to 0.304 ns and the latest endpoint settles at 1.065 ns, so the
switching of one ``clk`` edge also ends inside its own period.

Shift, edge by edge
-------------------

Every rising edge of ``jtag_tck`` in the window fired exactly one group gate,
groups 0 to 3 in turn, as the simulation's record of the four gate outputs
shows. The bench loads the chains straight after reset, so for the first 771
frames (the longest chain) part of every chain still holds the state that
reset left, which is mostly constant. With the chain's inversions, a stage
fed from a neighbour of the same value toggles on every shift, so these
frames draw more than the later ones, where every flop holds random fill.
The table gives both, and the worst edges of the run are all in the first
load.

.. list-table:: Charge in the core period after each rising edge, shift, 1,000 frames
   :header-rows: 1

   * - group fired
     - memory clock pins on its gate
     - mean (pC)
     - worst (pC)
     - worst, fill only (pC)
     - mean current (mA)
     - worst current (mA)
     - worst power in the period (mW)
     - falling edge, mean (pC)
   * - 0
     - none
     - 29.0
     - 33.6
     - 28.7
     - 26.1
     - 30.2
     - 21.2
     - 10.6
   * - 1
     - 1
     - 35.7
     - 40.5
     - 35.2
     - 32.1
     - 36.5
     - 25.5
     - 12.1
   * - 2
     - 5
     - 42.3
     - 48.3
     - 42.3
     - 38.1
     - 43.5
     - 30.5
     - 20.2
   * - 3
     - 6
     - 45.3
     - 53.6
     - 45.0
     - 40.8
     - 48.3
     - 33.8
     - 21.8

A core period with no edge in it draws 5.7 pC (5.1 mA): leakage, the
memories' added power, and ``clk`` and ``ring_clk``, which keep running in
scan mode. Of the 29 to 45 pC after a rising edge, the rest is the group's
clock tree, its flops and the logic that they drive. The falling edge 5 ns
later closes the group gate, and its core period draws 10.6 to 21.8 pC, the
group's clock tree falling. The memories' clock pins sit on the gates of
groups 1 to 3 and take 1.345 pJ (1.9 pC) on each edge, which is most of the
difference between the groups' falling edges and part of that between their
rising edges. The groups hold nearly the same number of registers (3,083
to 3,088), so the rest of the difference is the logic that each group's
flops drive.

The worst staggered edge is group 3's in the 41st frame (at 3,325 ns):
53.6 pC, or 48.3 mA over the core period, 5.1 times the shift window's mean
current of 9.5 mA (6.68 mW at 0.7 V).

.. figure:: power_windows_shift.png

   Left: charge per core period through the 40 ns shift frame, mean and worst
   over the frames; the last pair of bars is the aligned stand-in of the
   next section. Right: the spread of the charge after each group's edge.

Aligned edges
-------------

The block has no mode in which all four groups shift on one edge, so the
aligned case is built in two ways.

The first adds the four groups' edges of one shift frame. The charge that a
group's edge draws above an idle core period is that group's own (its clock
tree, its flops and the logic they drive), and the four are added to one idle
period. The tree from the port to the four group gates switches once on any
edge and is counted once (0.08 pC). This stands for aligned shift because
the groups' trees and flops are disjoint and each frame shifts the same fill
in either case. It is on the high side for the logic that flops of several
groups drive, which without delays may toggle once, or not at all, where the
sum counts each group's change, and it leaves out the glitches that aligned
arrivals would add.

The second uses capture frames, in which every group pulses on the phase-0
edge by design. The ``+test=shift`` run has four capture frames after 100
shift frames of random fill, and later ones from a functional state. Its
flops take their functional data instead of the fill, and after only 100
frames most of each chain still holds the state after reset, so fewer flops
change than in a shift, and it gives the lower figure.

.. list-table:: Charge in the core period after an aligned edge
   :header-rows: 1

   * - stand-in
     - edges
     - mean (pC)
     - worst (pC)
     - worst current (mA)
     - worst power in the period (mW)
   * - four groups' edges of one shift frame, added
     - 1,000 frames
     - 135.0
     - 155.2
     - 139.7
     - 97.8
   * - the same, frames of fill only
     - 229 frames
     - 123.2
     - 127.5
     - 114.8
     - 80.4
   * - capture edges after 100 frames of fill (``+test=shift``)
     - 4
     - 78.2
     - 89.8
     - 80.8
     - 56.6
   * - capture edges from a functional state (``+test=shift``)
     - 346
     - 47.7
     - 78.3
     - 70.5
     - 49.4

The stagger therefore buys a factor of 2.89 on the worst core period of
shift, 53.6 pC for the worst staggered edge against 155.2 pC for the worst
aligned frame (the frame from 2,535 ns).

Func
----

The workload (back-to-back solves with every lane busy) spans 123,907
``clk`` periods. A period draws 143.8 pC on average (129.5 mA) and 157.8 pC
in the worst one (at 125,355.2 ns, 142.0 mA or 99.4 mW over a core period),
1.10 times the mean. The memories' clocks and their added power draw the same charge in
every period, and the logic of the two lanes is busy in nearly every cycle,
so the functional load changes little from one period to the next.

.. figure:: power_windows_func.png

   Charge per ``clk`` period over the workload, and its distribution.

Against release 1.1
-------------------

On release 1.1's final layout (database ``e726c9bf``, commit ``3dd968a``)
the same target gave the figures below. The worst staggered edge is group 3's
on both layouts, but on release 1.2's it falls in the 41st frame instead of
the eighth, still in the first load. Groups 2 and 3 draw about 1.5 pC more
per edge on average, and the latest data after a group 3 edge at TT comes
25 ps later, still inside the core period.

.. list-table:: Release 1.2 against release 1.1
   :header-rows: 1

   * - figure
     - 1.2 (``409c9f6b``)
     - 1.1 (``e726c9bf``)
   * - mean charge after a rising edge, groups 0 to 3 (pC)
     - 29.0, 35.7, 42.3, 45.3
     - 29.3, 35.6, 40.8, 43.8
   * - worst staggered edge, group 3 (pC)
     - 53.6 at 3,325 ns
     - 51.9 at 2,005 ns
   * - aligned stand-in, mean and worst (pC)
     - 135.0, 155.2
     - 132.2, 153.1
   * - capture edges after 100 frames of fill, mean and worst (pC)
     - 78.2, 89.8
     - 79.0, 92.1
   * - worst aligned frame over worst staggered edge
     - 2.89
     - 2.95
   * - latest data after a shift edge at TT (ns)
     - 1.070
     - 1.045
   * - func period, mean and worst (pC)
     - 143.8, 157.8 at 125,355.2 ns
     - 143.4, 157.1 at 124,980.5 ns
   * - whole windows against sign-off, shift and func
     - 0.990, 0.9998
     - 0.991, 0.9998

Static drop in the worst core periods
-------------------------------------

For the drop, sign-off's own power and IR are run on window variants
(``signoff/ce_solver.shift_peak.toml``, ``capture_peak`` and ``func_peak``),
each starting 0.5 ps before the worst edge of its kind. Sign-off takes a
window only if it holds a whole period of the run's fastest clock, the
bench's ``clk`` at 1.112 ns in its 1 ps steps, and it subtracts the
window's ends in floating point, so each window is 1.1124 ns long. On the
bench's 1 ps grid it holds the toggles of 1.112 ns: in func exactly one
``clk`` period, and in shift a core period and one picosecond, which can take
in one more ``clk`` edge that reaches only the root multiplexer's ``clk``
side. ``make edge-power`` writes the variants with the edge times that it
finds, because these follow the database. Sign-off counts the toggles of the
window in its own simulation, computes the power at TT and solves the grid,
and the figures are its ``power_mw`` and drop items.

The committed variants hold the windows of ``409c9f6b``, after the group 3
edge at 3,325 ns, the capture edge at 5,415 ns and the func period at
125,355.2 ns, and the drops below come from ``make edge-power-signoff
EDGE_POWER_THREADS=4`` on that database (commit ``ee1ca9c``, each window
run on its own at ``-j 4``). Release 1.1's figures, on database
``e726c9bf``, are given beside them.

Each figure is a static solution of the grid at the window's mean power,
fed at the 18 bumps as ideal sources, without on-die decoupling or the
package. It is an estimate of the drop in the first core period after the
edge. Within that period the current peaks above its mean, the decoupling
cells and the grid's own capacitance supply part of a pulse this short, and
the package adds its own drop.

.. list-table:: Static drop at the mean power of the worst core period
   :header-rows: 1

   * - window
     - sign-off's power in the window (mW)
     - ours, same window (mW)
     - VDD drop
     - VSS drop
     - 1.1 (``e726c9bf``), VDD and VSS
   * - worst staggered edge, group 3 at 3,325 ns (``shift_peak``)
     - 32.14
     - 33.74
     - 1.20% (8.39 mV)
     - 1.00% (6.99 mV)
     - 1.23%, 1.01% (2,005 ns)
   * - worst capture edge, all groups at 5,415 ns of ``+test=shift`` (``capture_peak``)
     - 38.94
     - 56.50
     - 0.62% (4.32 mV)
     - 0.58% (4.09 mV)
     - 0.63%, 0.61%
   * - aligned stand-in, worst frame (not solved)
     - -
     - 97.8
     - 1.20% or more
     - 1.00% or more
     - 1.23%, 1.01% or more
   * - worst func period at 125,355.2 ns (``func_peak``)
     - 99.72
     - 99.28
     - 1.56% (10.90 mV)
     - 1.56% (10.91 mV)
     - 1.55%, 1.57%
   * - whole shift window (whole run's shift variant)
     - 6.68
     - 6.61
     - 0.11%
     - 0.12%
     - 0.20%, 0.21%
   * - whole func window (whole run)
     - 90.55
     - 90.54
     - 1.49%
     - 1.54%
     - 1.49%, 1.54%

On release 1.2's layout the worst staggered edge's VDD drop peaks at the
tap output buffer ``output608`` near (206.8, 89.9) µm on the notch's inner
edge, as on 1.1's, and the capture and func windows peak at the work
memory ``g_work[0]`` near (108.1, 91.4) µm (VSS in func at warm-start bank
3 on the south edge). Our figure for a window is its charge over the
window's 1.1124 ns at 0.7 V. Sign-off's power against ours is 0.952 on the
staggered edge, 0.69 on the capture edge and 1.004 on the func period.

On release 1.1's layout the worst staggered edge drew a third of the
functional average and yet gave 1.23% on VDD, most of the func figure (1.22%
on release 1.0's layout, ``c0f403b4``). The groups are placement groups, so
one group's edge loads one part of the block. On that layout group 3's 3,082
scan flops lay in the east of the long arm (x from 129 µm on), between the
six warm-start banks on the south edge, which its gate also clocks, and the
notch. The drop of its edge spread over that part and peaked at the tap
output buffers on the notch's inner edge (``tap_data[112]`` and
``tap_data[125]``, near (205, 90) µm), the farthest point from the bumps,
since none lies over the notch. The tap link registers are group 3 flops and
145 of the 147 tap outputs come straight from them, so the same edge also
switches those outputs and their buffers. The capture edge drew more in all
but spread it over the whole core, and gave half that drop, worst at the
work memories. The worst func period gave 1.55% on VDD and 1.57% on VSS, a
little above the workload's average.

Sign-off's simulation starts the registers outside reset from other random
values than ours, and the capture edge after only 100 frames of fill
depends on them. On release 1.2's capture edge sign-off's run drew 38.9 mW
against our 56.5 mW (1.1: 41.1 against 58.0 mW), so the two runs agree
closely on the staggered edge and the func period but not on this capture
edge.

The sum of the four groups' edges, the aligned stand-in of up to 97.8 mW on
release 1.2's layout (96.5 mW on 1.1's), is not solved, since sign-off
simulates only the bench's own frames. A static solution adds up over
loads, and each group's edge adds a load that is nowhere negative over an
idle period, so an aligned frame drops at least as much as its own group 3
edge. On release 1.2's layout the frame of the worst staggered edge
(3,325 ns) would therefore give at least 1.20% on VDD and 1.00% on VSS
aligned, at the same tap buffers, and the worst aligned frame may give
more. How much more was not measured.

.. figure:: ir_shift_peak_VDD.png

   VDD drop in the core period after the worst staggered edge (group 3),
   from ``make edge-power-signoff`` on database ``409c9f6b``.

.. figure:: ir_shift_peak_VSS.png

   VSS drop in the same period and run.

The maps of the capture and func windows are ``ir_capture_peak_VDD.png``,
``ir_capture_peak_VSS.png``, ``ir_func_peak_VDD.png`` and
``ir_func_peak_VSS.png`` beside this document, from the same run on
``409c9f6b``.

Checks
------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - whole shift window against sign-off (fails beyond 2%)
     - 6.607 mW against 6.676 mW, 0.990
   * - whole func window against sign-off (fails beyond 2%)
     - 90.536 mW against 90.551 mW, 0.9998
   * - energy tables give back the timer's dynamic power (fails beyond 1e-4)
     - 1.000000 in shift and in func
   * - the binned run repeats the counted one (fails beyond 1e-4)
     - it does, in shift and in func
   * - pins with activity
     - 363,643, as many as sign-off annotates
   * - each shift edge fires one group, in turn
     - 4,000 of 4,000 edges
   * - capture edges fire all four groups
     - 350 edges, none within 5 ns of another gate edge
   * - sign-off's power in each window against ours
     - staggered edge 0.952, capture edge 0.69 (see above), func period 1.004 (1.1: 0.985, 0.71, 1.006)

``make edge-power-refuses`` feeds the report a sign-off figure 5% high and a
shift edge that fires two groups, and each must fail it.

What is not covered
-------------------

* The simulation has no cell delays, as sign-off's, so glitch power is left
  out. Aligned arrivals would add glitches that neither stand-in counts.
* The bins give charge per core period. Within a period the current peaks
  higher, about where the clock reaches the registers (0.22 to 0.31 ns after
  the edge at TT) and the median endpoint settles (0.56 to 0.65 ns).
* The memories have typical Liberty views only, so every figure that rests on
  them is an estimate.
* The energy per toggle of each pin uses the weights of the whole window's
  activity. A period's own mix of input activity weighs a cell's arcs a little
  differently, which is one reason why our window powers and sign-off's
  differ.
* Our simulation draws the same fill as sign-off's, but the registers outside
  reset start from other random values, so the first load differs a little
  between the two runs, and a capture from that state differs a lot. Over
  the whole window ours gives 0.990 of sign-off's power.
* The drop of the aligned stand-in was not solved, only bounded from below.
* Only the typical corner is simulated for power, as in sign-off.

Running it again
----------------

``make edge-power`` builds the simulation, counts, computes the energy tables,
times the spread and writes the tables (``build/edge_power/``), the plots and
the window variants. ``make edge-power-signoff`` then runs sign-off on each
window variant, each run a target of its own that is made again when its
variant or the judged database changes, and draws the maps. Both take the layout from
``EDGE_POWER_RESULTS`` (by default the ECO's final results, whose chain
description gives the longest chain), or from ``EDGE_POWER_ODB`` and
``EDGE_POWER_NETLIST``, the parasitics from
``EDGE_POWER_SPEF_DIR`` (by default the func sign-off's folder, whose
``SS.spef`` stands in where there is no ``TT.spef``, since sign-off writes
one extraction for each corner), sign-off's whole-window figures from the
reports named by ``EDGE_POWER_SIGNOFF_SHIFT`` and ``EDGE_POWER_SIGNOFF_FUNC``,
and
the stage that sign-off reads from ``EDGE_POWER_STAGE`` (``eco``). The
stage's database must be the one the windows were found on, and the drop
table refuses a run on another.

.. list-table::
   :header-rows: 1

   * - target
     - time on this machine
   * - ``make edge-power-sim``
     - 17 minutes (Verilator, two jobs)
   * - ``make edge-power``
     - 63 minutes in one job on ``409c9f6b``: the simulation build
       (17 minutes), two energy tables of 12 and 13 minutes, seven bench
       runs (about 20 s in shift, 2.5 to 3.5 minutes in func) and three
       timing sessions of 2 to 4 minutes. On release 1.1's layout
       ``make -j 2`` from an empty folder beside a flow run of eight
       threads took 36 minutes
   * - ``make edge-power-signoff``
     - 22 to 25 minutes for each of the three windows at four threads;
       ``make -j 3`` runs them side by side
   * - ``make edge-power-refuses``
     - 25 s once ``make edge-power`` has run
