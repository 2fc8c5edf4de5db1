Routing the five-slot placement, and what sign-off found in it
==============================================================

The five-slot placement (11 macros, core 2222.40 x 1595.16 um) went through
every back-end stage twice. The first layout, from the scripts at commit
f36527a, was given to ``signoff run`` in a separate folder. Its faults that
the back end can reach were fixed in the scripts, and the second layout was
built from them. Both used the placed database of the front of the flow as it
stood (4,838 scan flops in the second).

The first layout routed cleanly (no global-route overflow at 15% usage, no
router or antenna violation, density passed with the metal fill) and its own
checks passed, but sign-off failed it on the following, among others.

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 159 pins over; worst _52863_/B 6.279 ns (at most 2.507)
   fail fanout/func/slow_1p08V_125C: 2 pins over; worst clkbuf_0_u_core.u_lane_sum.round_clk/X 16 (at most 8)
   fail setup/func/slow_1p08V_125C: -0.26535 ns (at least 0), u_core.u_reg_bank.out_shift[2]$_DFF_PN0_/Q to u_core.u_lane_sum.sum_q[30]$_DFF_PN0_/D
   fail recovery/shift/slow_1p08V_125C: -5.1892 ns (at least 0), rst_n to u_core.g_lane[4].u_lane.product_q[4]$_DFF_PN0_/RESET_B
   fail port_skew/func/slow_1p08V_125C/rx_clk: 0.63129 ns (at most 0.5), u_core.u_rx_capture.frame_q$_DFF_PN0_/CLK at 1.432, mean 2.063
   fail slew/func/typ_1p20V_25C: 924.49 ps (at most 150), u_core.u_weight_store.din[19]$_DFF_PN0_/CLK

The slew misses, the BIST enables at 3.6 ns and the shift-mode reset tree had
one cause. The functional SDC holds ``test_mode`` and ``bist_mode`` at 0, so the
nets they drive (an ``inv_1`` on 0.94 pF with 39 loads, a ``nand2_1`` on
0.65 pF in the reset path) are constant there, and the resizer left them alone.
The flow's timing sessions now leave all three mode pins free, and the
electrical repair keeps 20% of margin for sign-off's extraction, which puts
12% more capacitance on the slow corner than the nominal rules. The clock tree
had two gated roots with 16 loads and leaf wires of over a millimetre to weight
registers on both sides of the spine; the tree stage now buffers clock wires
over 300 um and splits every tree buffer of more than eight loads. The receive
capture registers sat 0.6 ns ahead of rx_clk's mean, because the FIFO behind its
gates sets the mean, and now get their own delay stages. The ECO repairs setup
with 0.3 ns of margin for the same extraction difference, and the chain heads
get five delay cells for the tester's zero minimum input delay.

.. list-table::
   :header-rows: 1

   * - Figure (OpenROAD, extracted, slow corner unless noted)
     - First layout
     - Second layout
   * - Setup WNS, all mode pins free
     - not measured
     - -2.20 ns (rst_n to lane reset pins)
   * - Setup WNS, functional constraints
     - -0.85 ns (irq)
     - -1.66 ns (irq)
   * - Hold WNS slow / fast
     - +0.14 / +0.07 ns
     - +0.14 / +0.03 ns
   * - Port registers, largest distance from the mean
     - clk 0.49, rx_clk 0.62 ns
     - clk 0.41, rx_clk 0.30 ns
   * - Output window slow (setup, hold)
     - 1.07, 1.03 ns
     - 0.90, 1.09 ns
   * - Output window fast (setup, hold)
     - 0.80, 2.46 ns
     - 0.76, 2.48 ns
   * - Router violations, antenna violations
     - 0, 0
     - 0, 0
   * - Utilization
     - 58.4%
     - 58.7%

In the second layout the only functional miss is ``irq``: its 2 ns output
delay counts from the ideal clock edge in the SDC, so the tree's latency of
about 3 ns falls on it, while sign-off counts port budgets from the mean
clock arrival. The reset tree that rst_n drives under test_mode still misses
its 10 ns bound by 2.2 ns; it is made of the placement's ``buf_1`` fanout trees.
The scan shift simulation passed all six chains at their listed lengths (932,
933, 932, 933, 104 and 1,004 flops), and the four-state reset check passed.

Sign-off was run on the second layout too (layout and timing groups). Port
skew and clock-pin slew now pass at every corner, and no clock buffer drives
more than eight loads. What is left:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 67 pins over; worst _52795_/B1 3.995 ns (at most 2.507)
   fail slew/func/fast_1p32V_m40C: 2 pins over; worst u_core.u_weight_store.g_slot[1].u_wgt.u_macro/A_DIN[13] 0.5313 ns (at most 0.38)
   fail setup/func/slow_1p08V_125C: -0.23064 ns (at least 0), u_core.u_weight_store.tbl_rvalid$_DFF_PN0_/Q to u_core.u_spi_slave.read_return[0]$_DFF_PN0_/D
   fail recovery/shift/slow_1p08V_125C: -3.0933 ns (at least 0), rst_n to u_core.g_lane[2].u_lane.acc_i[0]$_DFFE_PN0P_/RESET_B
   fail drop/VSS: 1.6306 % (at most 1.6), 19.6 mV at clkbuf_5_30__f_clk_pad_buffered_regs (1779.6, 922.709)

The slew and setup misses are on nets rerouted by the ECO itself: the repair
sees the routed wires, but the nets it changes are routed again afterwards,
and a few of the spine crossings come out longer than before. The VSS drop
misses by 0.03 points at a leaf buffer of the clk tree in the south band.
``check_supply_current.py`` read the same report and failed it (2.04% at 1.25
times the workload), with every grid, ring and via segment under 58% of its
DC limit.

Sign-off's shift mode also failed hold on 1,684 D inputs of clk registers: the
shift SDC times the functional crossings from rx_clk and spi_sclk into clk as
synchronous, which no layout can meet. That is for the constraints, not the
layout. Stage times of the second layout on six cores: stitching 0.5 minutes,
tree 11, global route 16, detailed route 19, ECO 17, fill and final views 1,
GDS with fill about 20.

The layout now in the build folder was made by ``make gds`` from commit
758eab5, which also leaves every mode pin free in the tree and global-route
stages. Its figures, as OpenROAD saw them with extraction: setup -1.73 ns at
the slow corner with every mode pin free (TNS -805 ns, all on the rst_n reset
tree but ``irq``), -1.73 ns in func (``irq`` alone, once the output bus is judged
one corner a session), hold +0.13 ns (slow) and +0.04 ns (fast), output window
0.88 and 1.10 ns (slow), 0.75 and 2.48 ns (fast), port registers within 0.40 ns
(clk) and 0.30 ns (rx_clk) of their means, no global-route overflow (15.0%),
no router or antenna violation, utilization 58.7%. Stage times on six cores:
tree 10 minutes, global route 17, detailed route 15, ECO 14, final views 1,
GDS 16. A second ECO round on the second layout changed 240 instances and
left the reset tree where it was (-2.29 ns), so it is not part of the flow.

.. image:: route_five_slots.png
   :width: 350
