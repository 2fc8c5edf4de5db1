Clock tree trial on the four-slot placement
===========================================

The four-slot RTL was placed through the front of the flow on a private build
folder, stitched (four clk chains of 847 flops, 104 on spi_sclk with one lockup
latch, 1,004 on rx_clk) and given three clock trees by ``flow/backend/cts.tcl``,
all from the same stitched database. The figures are OpenROAD's at the slow
corner with placement parasitics, after the SDC was read again with the tree
built. The output window comes from ``report_tx_window.tcl``, one corner a
session.

The first tree was built with the tree builder's buffers 100 um apart and the
plan's 1.5 ns of delay cells after ``u_tx_clk_inv``. The core clock took 11 to
12 levels, because the clk pad sits at the middle of the north edge and the
tree's average sink wire was 2,068 um, and its registers came out 3.0 ns after
the pin. The output bus then had 0.33 ns of setup and 1.63 ns of hold at the
slow corner, so the window was not centred.

.. code-block:: text

   [INFO CTS-0098] Clock net "clk_core_regs"
   [INFO CTS-0099]  Sinks 581
   [INFO CTS-0100]  Leaf buffers 108
   [INFO CTS-0102]  Path depth 11 - 12
   clk register latency at slow 3.002 ns
   tx window slow: setup 0.333 ns, hold 1.627 ns

At 200 um the tree lost four levels, and 2.1 ns of delay cells (three
``sg13g2_dlygate4sd3_1``, 2.06 ns at the slow corner) moved the tx_clk edge to
the middle of the window. The critical path then showed the clk pad driving
the long net to the tree's root directly, with 0.85 ns of slew at the pad's
output and 0.9 ns in the root buffer. A ``sg13g2_buf_16`` beside each clock pad
cut that to 0.17 ns and 0.65 ns.

.. list-table::
   :header-rows: 1

   * - Tree
     - clk levels
     - clk registers, mean (range)
     - rx_clk registers, median
     - Window slow (setup, hold)
     - Window fast (setup, hold)
   * - 100 um, 1.5 ns to tx_clk
     - 11 to 12
     - 3.00 ns (2.57 to 3.40)
     - 2.11 ns
     - 0.33, 1.63 ns
     - 0.35, 2.68 ns
   * - 200 um, 2.1 ns to tx_clk
     - 7 to 8
     - 2.75 ns (2.32 to 3.07)
     - 1.96 ns
     - 0.66, 1.06 ns
     - 0.48, 2.42 ns
   * - 200 um, 2.1 ns, pad buffers
     - 7 to 8
     - 2.57 ns (2.14 to 3.04)
     - 2.25 ns
     - 0.58, 1.02 ns
     - 0.56, 2.41 ns

The third tree is the one in the scripts. The macros hang on their own branch
from the clk pad buffer, eight behind one trunk and the two angle macros behind
another, at 2.10 to 2.15 and 2.06 ns, which is 0.45 to 0.5 ns ahead of the
registers as the plan asks. Hold repair after the tree inserted 740 buffers
(1,421 endpoints, most of them macro inputs and shift paths), and left hold at
+0.03 ns (slow) and -0.02 ns (fast, 0.04 ns in all) before routing. Setup in
the core was met at this point except ``irq``, whose 2 ns output delay counts
from the ideal clock edge in the current SDC, so the 2.6 ns of tree latency
falls on it (-1.5 ns). With port budgets taken from the mean clock arrival, as
sign-off counts them, it has about 1 ns to spare.

Two settings of the tree builder were also tried on the third tree and changed
no figure: ``-balance_levels`` and a 0.3 ns ``set_max_transition -clock_path``
ahead of ``clock_tree_synthesis``. The 0.9 ns spread of the clk registers comes
from the gated branches, whose gates are the sinks of the top tree and sit
apart, and from leaf buffers at the end of long branch wires (0.95 ns in one
leaf). It was left to timing repair here. Hold and setup after routing, and how
far the port registers sit from the mean, are in the routed run's record.

.. image:: clock_tree_trial.png
   :width: 350
