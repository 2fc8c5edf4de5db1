Clock trees of release 1.1: tree-stage trials
==============================================

Release 1.0.1 balanced its two clk band trees with eight ``buf_4`` stages ahead
of the north root and brought the macros to 0.7 ns before the registers with
13 to 16 stages a macro row, which put the registers' mean clock arrival at
3.96 ns at slow. Setup and hold were repaired to +0.05 and +0.08 ns. These
trials built the new clock structure (plan, Clocks and resets) on the seventh
clean run's placement and judged it at the tree stage, and two of them at
global route. Each ran ``flow/backend/cts.tcl`` (and the stitch or global
route where named) from the working tree of the time, six threads, placement
parasitics. The last trial is the tree stage of commit 6276bef.

.. list-table::
   :header-rows: 1
   :widths: 8 40 12 12 14 14

   * - Trial
     - Change
     - North / south mean, slow (ns)
     - Band stages
     - Hold buffers (scan)
     - Setup after repair, slow
   * - 1.0.1
     - seventh clean run's tree stage (band registers on the roots only)
     - 3.54 / 3.63
     - 8
     - 1,287
     - -1.166 (``irq``, flow only)
   * - 1
     - split at the channel's north mouth, roots at both mouths, macros on the
       trunk, matched tx leaf, margins 0.3 / 0.15 ns
     - 2.82 / 2.82
     - 5
     - 2,287 (1,910)
     - -1.188 (``irq``)
   * - A
     - split and roots fixed in place, hold margin 0.12 ns
     - 2.64 / 2.74
     - 4
     - 1,314
     - -1.188 (``irq``)
   * - B
     - as A without band stages
     - 2.11 / 2.74
     - 0
     - 1,324 (978)
     - -1.188 (``irq``), next +0.36
   * - C
     - as B, chains stitched one clock net at a time
     - 2.11 / 2.74
     - 0
     - 524 (50)
     - -1.186 (``irq``)
   * - E
     - as C with the review's fixes (commit 6276bef)
     - 2.17 / 2.91
     - 0
     - 555 (52)
     - -1.186 (``irq``)
   * - H
     - as E with a hub buffer at the channel's south mouth for the south root
       and the weight row (commit 7981457, taken out in 76b9dee)
     - 2.16 / 2.81
     - 0
     - 443
     - -1.186 (``irq``)

Band means of trials A to C were taken before the macro branches, ``irq`` and
the tx leaf were hung on the trunk, those of trial E after (review finding
R29). The ``irq`` figure is the scan-out path from an ``rx_clk`` register through
``scan_out_mux_5``, which the flow's sessions time at 10 ns with the mode pins
free. Sign-off times it in shift at 40 ns, and in ``func`` it has +0.95 ns.

Split and roots. In trial 1 the legalizer after the tree moved the south root
0.25 mm off the channel's south mouth (to x 1457, y 762 um), and the trunk net
grew from 0.73 mm to 0.95 mm. The split and the roots are placed ``FIRM`` since
trial A, and stay at x 1256.9 um, y 1650.0, 1653.8 and 920.4 um. The
clock-net repair put wire buffers on the trunk, which could stand only outside
the channel; the stage now takes them off again (two in trials A to E).

Band stages. Trial A kept the old balance (stages ahead of the earlier root
until the means agree within 0.1 ns) and trial B dropped it. The repair after
the tree reached the same setup slack in both (+0.36 ns at a lane product
register, after the ``irq`` path), and the hold buffers differed by 10 of 1,314. The 0.63 ns between the bands comes from the south band's tree
(2,827 clk registers against 870) and the channel wire. At global route
(trial B) the trunk's guides stayed in the channel (x 1253 to 1483 um, the
east end being the weight row's branch), the bands came out at 2.34 and 3.06 ns
at slow, and the only setup miss after repair was the ``irq`` scan path
(-0.788), with no overflow.

Hub. Trial H ended the channel wire in one buffer at the south mouth, which
sharpened the weight row's clock (0.95 ns of slew at its branch buffer on the
eighth clean run's extraction) and made the south band earlier. At global
route of the ninth clean run's first attempt, though, the router took the
wire round the west end of the spine (guides x 389 to 1267 um), the south root
came 0.22 ns later at slow than in trial B, and hold before repair was
-0.52 ns at fast (TNS -40.4). The hub was taken out again and that attempt
stopped.

Scan hold buffers. In trial 1, 1,877 of 4,832 scan links carried hold
buffers, 98% of them links between registers on different clock gates. The
location-only stitch crossed from one gate's registers to another's 3,113 times,
because the history rows' gates interleave in placement. The median fast-corner
skew on the buffered links was 0.18 ns against 0.15 ns of hold margin. Stitched
one clock net at a time (trial C), the chains grew from about 100 mm to 256 mm
and the scan hold buffers fell from 978 to 50. Global route of trial C used
14.67% of the resources against 14.11% (trial B), with no overflow.

Hold buffers by class (``scripts/hold_buffer_classes.tcl``), at the tree stage
of trial E and on the final layout of release 1.0.1:

.. list-table::
   :header-rows: 1

   * - Class
     - 1.0.1 final
     - Trial E, tree stage
   * - scan
     - 809
     - 52
   * - ports
     - 94
     - 96
   * - macros
     - 330
     - 30
   * - crossings
     - 23
     - 0
   * - band to band
     - 3
     - 5
   * - within a band
     - 251
     - 372
   * - total
     - 1,510
     - 555

The 1.0.1 count is 1,510 by this script, where its run record says 1,485: the
global route log counted 57 of the stage's 82 hold buffers, its table having
restarted partway through.

Macros. On the trunk without stages the DEM row's clock arrives at 1.25 ns,
the weight row's at 1.61 ns (through the channel) and the angle store row's at
1.00 ns at slow (0.57, 0.86 and 0.46 ns at fast), against band means of 2.17
and 2.91 ns. Hold buffers at macro inputs fell from 330 to 30.

Forwarded clock. Trials 1 to C put the tx bits' ``buf_8`` at the clock gate,
1 mm from the bit registers, with the rest of the shift register on it (0.23 ns
of clock slew at typ, review finding R27). With the gate moved to the bit
registers but the rest buffer at the other 28 registers, the gate drove a long
wire and ``tx_frame`` came 0.11 ns ahead of the bits at slow. With the rest
buffer beside the gate (trial E) the four match candidates gave:

.. code-block:: text

   tx_match sg13g2_buf_1 frame_minus_bits_slow_ns 0.269 fast_ns 0.112
   tx_match sg13g2_buf_2 frame_minus_bits_slow_ns 0.081 fast_ns 0.039
   tx_match sg13g2_dlygate4sd1_1 frame_minus_bits_slow_ns 0.384 fast_ns 0.158
   tx_match sg13g2_dlygate4sd2_1 frame_minus_bits_slow_ns 0.468 fast_ns 0.199
   tx_clk: 3 delay cells, 2.077 ns from the output registers' clock to the pad at slow
   register_clock_slew_slow_ns 0.124 at u_core.u_history.g_row\[7\].row\[82\]$_DFF_PN0_/CLK

The worst register clock slew is at the history register that heads a scan
chain and was moved three tree levels up, since it came 0.41 ns after the mean.

Not tried: the stock tree builder without ``-clk_nets`` on the new trunk (it
rebuilds the trunk nets with its own buffers), and repair in all three modes at
once through the timer's modes. A session with six scenes timed the trial, but
its own ``tx_clk`` latency mixes corners and showed misses of 2.5 to 3.2 ns on
the output bus, and the resizer crashed when a scene lacked the pad and SRAM
views. The flow keeps one session with the mode pins free.

The ninth clean run (release 1.1) wrote this tree stage again to the byte,
and the picture below, drawn by ``make clock-tree-image``, is of it.

.. image:: clock_tree_1_1.png
   :width: 500
