Floorplan
=========

The block is an L: a 3:2 rectangle, 283.608 um wide and 189.0 um high, whose
north-east quarter (141.804 x 94.5 um) is left to the interpolator's memory.
The die is that polygon itself, so rows, taps, the power grid and the pins
all follow the notch. The core is inset by 1.08 um on every edge, four rows
and twenty sites, so that every core corner lies on the site grid. The flow
computes both polygons from ``OUTLINE_WIDTH`` and ``OUTLINE_HEIGHT``
(``flow/lib/outline.tcl``).

Size
----

Utilization is 52% of the L's core, counting standard cells after the scan
swap, tap cells and macros, read on the placed database. The outline was
sized from the synthesis at two lanes, and the width and height are
multiples of 0.216 um and 0.54 um so that the notch's corner also lies on the
site grid.

.. list-table::
   :header-rows: 1

   * - Item
     - Area
   * - Standard cells after synthesis (114,951 cells, LANES = 2)
     - 12,840 um2
   * - Scan swap, up to 12,343 flops from DFFHQNx1 to SDFHx1
     - +900 um2
   * - Ten macros (7 x 702.2, 361.2, 2 x 280.9)
     - 5,837 um2
   * - L core, (283.608 - 2.16) x (189.0 - 2.16) - 141.804 x 94.5
     - 39,185 um2

That is 50.0% before placement, and the timing repair and tap cells were to
bring it to the target. Placed, the two-lane netlist filled 50.6% of the L.
The RTL has shrunk since (13,069 um2 of cells and taps, 48.3% placed), so
the outline is to be sized again at RTL freeze. The plan's estimate of
8,600 um2 of cells gave a box of about 240 x 160 um; the synthesized design
is half as large again.

Macros
------

The scripts find each macro by its instance name and master and place it
relative to the core edges, so that they follow the outline when it is
resized. fakeram pins all lie on one vertical edge on M4, so every macro is
R0, MY, MX or R180, which keeps that edge vertical. A macro sits flush with a
core edge or at least 14 um from it, because shorter rows beside a macro get
no tap cell. Each macro has a 3 um halo, and rows stop 1 um short of it.

.. list-table::
   :header-rows: 1

   * - Instances
     - Place
     - Orientation
   * - ``ws_bank0`` to ``ws_bank5`` (``g_ws[*]``)
     - South edge of the long arm, flush with the south and east core edges,
       in three pairs with a 14 um channel inside each pair
     - even banks MY, odd banks R0, so both pin edges of a pair face its
       channel
   * - ``kernel_ram``
     - North edge of the short arm, 30% of the way from the west core edge
       to the notch
     - R0, pins facing the covariance logic on the west
   * - ``xcorr_ram``
     - North edge of the short arm, 62% of the way to the notch
     - MY, pins facing the centre
   * - ``work_ram0``, ``work_ram1``
     - Back to back, centred on the notch's height, 16 um west of the notch
     - R0 and MY, pins facing the lanes and the update respectively

The channels inside the bank pairs carry the banks' pin buffers and hold
buffers, so a soft blockage (40% density) keeps the global placer from filling
them.

Power grid
----------

M1 and M2 carry the rails. M5 (0.12 um straps at 2.16 um) and M6 (0.288 um at
4.32 um) are the lower straps, as in the platform's own grid. Over each macro,
M5 straps at 2.16 um join the M4 supply bars to the M6 straps. M7, M8 and M9
carry pairs of VDD and VSS straps every 12.5 um: 0.544 um wide on M7 and
1.6 um wide on M8 and M9, 4 um apart within a pair. V6 arrays use a cut pitch
of 0.34 x 0.08 um and V8 arrays 0.114 um, because pdngen's default arrays break
the deck's cut spacing.

VDD and VSS bumps alternate in a checkerboard on a 50 um grid, the first at
(30, 20) um from the die's origin, with 16 um pads. Only sites whose pad lies
wholly over the L are used, which gives 8 VDD and 8 VSS bumps, none over the
notch. A pair of M9
straps is centred under every bump column and a pair of M8 straps under every
bump row, so each pad covers a strap of its own net. The sign-off
configuration feeds each bump at eight points 2 um apart on that M9 strap
(``scripts/power_sources.tcl``).

Routing layers
--------------

Signals are routed on M2 to M7 and clock nets on M4 to M7. M8 and M9 carry
only the supply mesh.
