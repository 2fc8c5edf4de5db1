Placement at five slots
=======================

``make place`` at commit 190f00b, from synthesis to the legalized database
``3_detail.odb``, with scan flops, clock gates, 5% derate and 0.3 ns setup
uncertainty in. Clocks are ideal, parasitics are placement estimates, and hold
is not repaired before the tree. The layout picture is ``place_layout.png``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Logic cells after synthesis (buffers and ties aside)
     - 33,307 (4,725 sequential)
   * - Placed cells
     - 39,188
   * - Placed cell area
     - 0.616 mm2
   * - Macro area
     - 1.361 mm2 (11 macros)
   * - Core
     - 2222.40 x 1595.16 um, 3.553 mm2
   * - Utilization after placement
     - 55.6%

Setup and hold at the slow and fast corners, in ns:

.. list-table::
   :header-rows: 1

   * - Mode
     - Slow WNS
     - Slow TNS
     - Slow hold WNS
     - Fast setup WNS
     - Fast hold WNS
   * - func
     - +0.393
     - 0
     - -0.531
     - +3.627
     - -0.227
   * - shift
     - +1.278
     - 0
     - -0.531
     - +6.197
     - -0.227
   * - bist
     - +0.393
     - 0
     - -0.531
     - +3.627
     - -0.227

Two RTL changes came from the run before this one, which had func and bist at
-0.254 ns and bist at -6.79 ns before that:

* BIST done and fail went from the sequencer through a mux to the tx pads and
  missed ``tx_clk`` by 6.8 ns. The serializer's pin flops now load them in
  BIST mode, so every tx pin is driven by a flop.
* ``tx_frame`` passed a test-mode gate (``sg13g2_nor2b_1``) whose 2 ns output
  slew into the pad cost 0.65 ns. It is not a scan output, so the gate went.

Before the tree, the ``tx_clk`` edge is given the planned inverter, delay cells
and pad as source latency (5.5 ns), since its ideal edge would leave them out
while the data count their own pad. The tree stage builds them for real.

Worst paths at the slow corner (func):

.. code-block:: text

   clk     u_core.g_lane[0].u_lane.product_i[21]/D   9.36  8.80   0.56
   clk     u_core.g_lane[4].u_lane.product_q[24]/D   9.34  8.57   0.77
   rx_clk  u_core.u_rx_capture.data_q[0]/D           9.22  5.84   3.38
   tx_clk  tx_data[0]                                6.20  5.81   0.39
   tx_clk  tx_frame                                  6.20  4.94   1.26
   spi     spi_miso                                 59.70 55.65   4.05

The lane product path is the weight register at the macro pins (fanout 8
into the Booth recoder), then the partial-product tree and the adder, 8.8 ns in
all. It leaves 0.56 ns, which the tree's latency and the routed parasitics
will move. The floorplan check passed all 121 items, and the early sign-off
run passed in all three modes.

Not checked here: routing congestion, hold after repair, and the supply drop.

After the RTL freeze (commit 706a5da, which keeps no register that synthesis
merges into another) the placed setup WNS at the slow corner is +0.363 ns in
func and bist and +0.320 ns in shift, with 32,721 logic cells and a placed
utilization of 55.7%.
