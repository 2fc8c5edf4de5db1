Floorplan at five slots
=======================

The RTL moved to five slots after its trial synthesis, and ``make`` on the
published file list rebuilt every stage. The fifth weight macro widens the
lower row to 2091.20 um, which now sets the core width; the DEM row is centred
above it, and the ends of the weight row beyond it get halos.

The first run at five slots failed the floorplan check:

.. code-block:: text

   FAIL end channels 64.96 um
   120 passed, 1 failed

Snapping the weight row to the 0.48 um sites had taken 0.16 um from the west
channel. The core now has one site of slack at each end, and the rerun passed
all 121 checks.

.. list-table::
   :header-rows: 1

   * - Figure
     - Four slots
     - Five slots
   * - Logic cells (buffers and ties aside)
     - 28,017
     - 33,836
   * - Logic area after synthesis
     - 0.452 mm2
     - 0.511 mm2
   * - Macros
     - 10, 1.220 mm2
     - 11, 1.361 mm2
   * - Scan flops
     - 4,496
     - 4,664
   * - Core
     - 1802.88 x 1757.70 um
     - 2222.40 x 1595.16 um
   * - Die
     - 2528.64 x 2483.46 um
     - 2948.16 x 2320.92 um
   * - Placed cells, cell area
     - 32,679, 0.551 mm2
     - 38,878, 0.614 mm2
   * - Utilization after placement
     - 55.9%
     - 55.7%
   * - South band, north band cell density
     - 36%, 17%
     - 39%, 17%

Timing at placement, slow corner, ideal clocks and placement parasitics:

.. code-block:: text

   func   setup_wns_ns -4.572  setup_tns_ns -21.501  hold_wns_ns -0.483
   shift  setup_wns_ns  2.375  setup_tns_ns   0.000  hold_wns_ns -0.483
   bist   setup_wns_ns -6.794  setup_tns_ns -12.692  hold_wns_ns -0.483

   clk     u_core.g_lane[4].u_lane.product_q[23]/D   slack  0.55
   rx_clk  u_core.u_rx_capture.data_q[0]/D           slack  3.37
   spi     spi_miso                                  slack  3.31
   tx_clk  tx_data[0]                                slack -4.57

As at four slots, the func and bist misses are only the output bus against the
ideal tx_clk, which has none of the delay that the clock tree stage puts ahead
of its pad, and hold is not repaired before the tree. The early sign-off run on
the placed database passed lock, sdc, constrained and exceptions in all three
modes.

The die is now 2.95 mm wide against the 2.5 mm first assumed, all of it from the
fifth weight macro. Not checked here: routing congestion (no global route), and
the drop and current density of the grid.
