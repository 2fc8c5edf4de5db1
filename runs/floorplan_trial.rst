Trial placement of the RTL at four slots
========================================

The RTL as it stood before its file list was published was synthesized and
placed through the whole flow (``make place`` on a private file list), to size
the core and to see whether the spine floorplan holds. The RTL changed between
two runs, and the second one is the one that set the figures below.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
   * - Logic cells (buffers and ties aside)
     - 36,317
     - 28,017
   * - Logic area after synthesis
     - 0.526 mm2
     - 0.452 mm2
   * - Sequential cells after synthesis
     - 4,554
     - 4,554
   * - Core
     - 1823.04 x 1825.74 um
     - 1802.88 x 1757.70 um
   * - Die
     - 2548.80 x 2551.50 um
     - 2528.64 x 2483.46 um
   * - Placed cell area
     - 0.622 mm2
     - 0.551 mm2
   * - Utilization after placement
     - 55.4%
     - 55.9%

The placed cell area came out 1.19 and 1.22 times the synthesized logic area, so
the growth factor of 1.22 in the floorplan settings stays. In the second run the
core width is set by the spine and its 65 um end channels, not by the area.

Density. The south band (680 um high) holds 0.446 mm2 of cells in 1.227 mm2,
36%, and the north band (402 um high, less the angle macros) 0.105 mm2 in
0.626 mm2, 17%. Four fifths of the logic is datapath, as planned, and the
picture shows the lanes packed under the weight row, the receive logic against
the south-west pads and the lane sum at the east end. Moving the spine north of
58% would buy the south band little, so it stays.

Timing at placement, slow corner, ideal clocks and placement parasitics:

.. code-block:: text

   func   setup_wns_ns -4.606  hold_wns_ns -0.504
   shift  setup_wns_ns  2.843  hold_wns_ns -0.504
   bist   setup_wns_ns -6.901  hold_wns_ns -0.504

   clk     u_core.g_lane[0].u_lane.product_i[24]/D       slack  0.29
   rx_clk  u_core.u_rx_capture.data_q[0]/D               slack  3.39
   spi     spi_miso                                      slack  3.34
   tx_clk  tx_data[0]                                    slack -4.61

The func and bist misses are the output bus against tx_clk, whose ideal edge
has none of the inverter and delay cells that the clock tree stage puts in
front of its pad; the first real path is a lane product at +0.29 ns. In the
first run the BIST collars' fail flags, fed from the SRAM read data through
compare logic, missed by 0.88 ns. Hold is not repaired before the tree.

Not checked here: routing congestion (no global route was run), and the drop
and current density of the grid.
