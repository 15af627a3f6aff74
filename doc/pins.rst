Pins
====

Every pin lies on the die edge that faces the logic or the neighbour it
serves. Pins on horizontal edges are on M5 and pins on vertical edges on M4,
each centred on a routing track.

.. list-table:: Pin edges
   :header-rows: 1

   * - Interface
     - Ports
     - Edge
   * - Covariance
     - ``cov_valid``, ``cov_ready``, ``cov_last``, ``cov_data[0:63]``
     - West, along the short arm, from the notch's height upwards
   * - Taps
     - ``tap_*``
     - The notch's two inner edges, in the order below
   * - Ring
     - ``ring_*``
     - South, from the west corner
   * - JTAG
     - ``jtag_*``
     - South, after the ring
   * - Scan
     - ``scan_en``, ``scan_in[0:15]``, ``scan_out[0:15]``
     - South, after JTAG and west of the warm-start banks
   * - Core clock and reset
     - ``clk``, ``rst_n``
     - South, below the notch's inner corner, or just west of the warm-start banks where they reach under it

Tap order
---------

The interpolator abuts the notch and reads the taps in this order. Slot 0 of
each edge is the one nearest the notch's inner corner, and the slots run
outwards at an even pitch, so the south edge of the notch runs east and its
west edge runs north. The handshake and the sidebands come first on the south
edge, followed by taps 0 and 1 of a beat (``tap_data[63:0]``). Taps 2 and 3
(``tap_data[127:64]``) run up the west edge. A bus written as ``[a:b]`` takes
the slots from bit a to bit b.

The floorplan script places the tap pins from this table.

===========  ======  ===================================
Edge         Slots   Pins
===========  ======  ===================================
notch_south  0-2     tap_valid tap_ready tap_last
notch_south  3-10    tap_exponent[0:7]
notch_south  11-13   tap_config[0:2]
notch_south  14-17   tap_output[0:3]
notch_south  18-19   tap_status[0:1]
notch_south  20-83   tap_data[0:63]
notch_west   0-63    tap_data[64:127]
===========  ======  ===================================
