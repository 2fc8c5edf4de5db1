make signoff from a clean checkout
==================================

``make signoff`` was run three times on a fresh clone of main, each time with
an empty ``build/`` and an empty ``HOME``, as
``make signoff SIGNOFF_FLAGS=--record BACKEND_THREADS=0-5 SIGNOFF_CORES=8``.
The first run, at commit c38a60f, shows that every result is rebuilt from the
committed files. It carries the back end of the five-slot record
(``route_five_slots.rst``). The second run, at commit d13259b, carries the
closure work described below, and the third, at commit 8ef8d7d (threads 4-9),
the crossing channels through the macro spine. Each reaches a GDS and a whole
sign-off run in the three modes, followed by the own checks.

First clean run (c38a60f)
-------------------------

The run took 117 minutes: synthesis to the placed database 4, clock trees 9,
global route 15, detailed route 16, ECO 13, fill cells and final views under 1,
GDS with fill 16, sign-off 44 (DRC 41 of them, beside the other checks) and the
own checks under 1. Sign-off's verdict was SIGNOFF FAIL, with 22 checks passed.

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.35156 ns, u_core.u_reg_bank.out_shift[0]$_DFF_PN0_/Q to u_core.u_lane_sum.sum_q[31]$_DFF_PN0_/D; 14 of 10717 endpoints miss
   fail output_setup/func/slow_1p08V_125C: -1.9472 ns, u_core.u_reg_bank.irq$_DFF_PN0_/Q to irq
   fail recovery/shift/slow_1p08V_125C: -2.0369 ns, rst_n to u_core.g_lane[2].u_lane.acc_i[0]$_DFFE_PN0P_/RESET_B; 2555 of 4825 endpoints miss
   fail hold/shift/slow_1p08V_125C: -3.7545 ns, spi_cs_n to u_core.u_spi_slave.u_sync_cs.stage1$_DFF_PN0_/D; 1710 of 10715 endpoints miss
   fail slew/func/slow_1p08V_125C: 65 pins over; worst fanout17280/A 3.55 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 35 pins over; worst u_core.u_weight_store.din[13]$_DFF_PN0_/Q 791.1 fF (at most 600)
   fail shorts: 1 shorts: VDD to VSS on TopMetal1 at 2053.980 345.380 um
   fail top_layer: 44 nets above Metal5
   fail drop/VSS: 1.6428 % (at most 1.6), 19.7 mV at clkbuf_5_30__f_clk_pad_buffered_regs (1779.6, 922.709)
   fail rule/M2Fil.a1: 198030 of 'Min. Metal2:filler width = 1.00'
   fail rule/TV2.b: 50 of '5.24. TV2.b : Min. TopVia2 space: 1.06 µm'

The own checks passed but one: TopMetal2 spacing, scan shift (six chains at
932, 933, 932, 933, 104 and 1,004 flops), the four-state reset check and the
outline (58.7%) passed, while the supply check read 2.05% of VSS drop at 1.25
times the workload. The drop misses had a cause that no earlier record
noticed. Global routing trimmed every port to one pin, supply ports too, so
sign-off fed each rail from a single pad ("VSS over its 1 pin shapes") instead
of six. On a copy of that layout with the pins restored, sign-off read 0.59%
(VSS) and 0.51% (VDD).

Closure work between the two runs
---------------------------------

Each change answers one line above.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Miss
     - Change
   * - Shift hold, 1,710 endpoints
     - ``shift.sdc`` keeps the functional crossing bounds, and ``spi_cs_n`` is an
       asynchronous input there as in func. The flow repairs hold with the
       receive inputs at the tester's zero minimum delay.
   * - Shift recovery
     - Reset nets are rebuilt before the clock trees, as trees of eight loads a
       buffer per band, with a subtree fed through the spine's channel.
   * - ``irq`` output
     - Its register is clocked from the clk pad buffer and listed under
       ``[[timing.offset]]``.
   * - Lane-sum setup
     - The clk tree is split into a north and a south tree, balanced to 0.1 ns,
       because the single tree crossed the spine twice on the way to the north
       band (over 6 mm of wire).
   * - Slew and capacitance
     - The timing ECO runs a second round on its own extraction.
   * - Port pins on TopMetal2
     - Each signal port gets one pin on Metal5 at its pad cell. Supply ports
       keep all six pins.
   * - Supply short, TopVia2
     - Pad entries are split around the other net's stripes and keep a cut space
       from pdngen's via arrays.
   * - Fill width, GatPoly fill
     - Our metal fill is 1.0 um wide, and the active fill keeps its margin from
       the seal ring.

Two ideas were tried and dropped. Routing obstructions in the 2 um gaps between
the macros left global routing unchanged (384,084 against 384,119 units of
demand), so it had not been routing through the gaps. Repeaters at the channel
for every routed net across the spine (212 nets on the test layout) held the
incremental global route of the ECO for over 30 minutes without finishing, and
the run was stopped.

Second clean run (d13259b)
--------------------------

Stage times on six cores: synthesis to the placed database 3 minutes, clock
trees 14, global route 48 (hold repair alone took most of it, 250 iterations
for 316 endpoints), detailed route 16, the two ECO rounds 10 and 9, fill cells
and final views 1, GDS with fill 23, sign-off 52 (DRC all of it, beside the
other checks), 180 minutes in all. Sign-off's verdict was SIGNOFF FAIL: 26
checks passed, slack and electrical were open, and DRC failed on the slit rule
of the widened pad entries, which had not been listed yet. Every fill, density
and TopVia2 rule passed, and so did LVS, routing, the grid, IR drop, clocks and
the own checks (TopMetal2 spacing, supply current and drop at 1.25 times the
workload, scan shift, four-state reset, outline). A second sign-off run on the
same files without the decks (``--only`` on every layout, logic and timing check) gave the same
timing figures and was used to write ``signoff/pending`` (commit 503a9be), which
was copied into the clone before its sign-off started. ``runs/signoff.csv`` is
this run's record.

The tree stage reported:

.. code-block:: text

   reset_tree rst_n_core loads 54 gates 3 removed_buffers 8 levels 3
   reset_tree u_core.chip_rst_n loads 955 gates 0 removed_buffers 159 levels 5
   reset_tree u_core.core_rst_n loads 2744 gates 0 removed_buffers 455 levels 6
   reset_tree u_core.rx_rst_n loads 1002 gates 0 removed_buffers 165 levels 4
   clk bands: north 304 sinks, south 492 sinks, south fed at x 395.8 um
   clk_bands early north stages 9 north_slow_ns 3.392 south_slow_ns 3.397
   macro_branch_0 macros 5 stages 12 latency_slow_ns 3.200 3.067 3.260
   tx_clk: 3 delay cells, 2.026 ns from u_core.u_tx_serializer.u_tx_clk_inv to the pad at slow

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (sign-off, slow corner unless noted)
     - First clean run
     - Second clean run
   * - Setup WNS func (TNS)
     - -0.352 ns (-2.52), lane sum
     - -0.586 ns (-1.39), weight store to SPI
   * - Output setup func
     - -1.947 ns at ``irq``
     - -0.584 ns at ``tx_data[0]`` (typ -0.055)
   * - Shift recovery, setup, hold (slow)
     - -2.037, -, -3.755 ns
     - +0.556, +0.556, +0.065 ns
   * - Hold func slow, typ, fast
     - +0.106, +0.134, +0.077 ns
     - +0.065, +0.042, +0.020 ns
   * - Slew and capacitance pins over (slow)
     - 65 and 35
     - 32 and 33
   * - Port skew clk, rx_clk (limit 0.5)
     - passed
     - 0.476, 0.333 ns
   * - Clock-pin slew at typ (limit 150)
     - passed
     - 99 ps
   * - Routing shorts, pins above Metal5
     - 1, 44
     - 0, 0
   * - Static drop VDD, VSS (limit 1.6%)
     - 1.39%, 1.64% (one pad a rail)
     - 0.45%, 0.48% (six pads a rail)
   * - Power at typ
     - 97.4 mW
     - 95.3 mW
   * - Utilization
     - 58.7%
     - 58.9%
   * - DRC markers (outside the kit's cells)
     - 1,023,701 (fill 1,023,620; TV2 80; GFil.d 1)
     - 12 (Slt.c.TM1 3, Slt.c.TM2 9)
   * - LVS
     - one VDD-VSS short
     - clean
   * - Own supply check at 1.25 x: drop VDD, VSS; worst density
     - 1.74%, 2.05% (fail); VSS Metal1 57.2%
     - 0.57%, 0.60%; VDD Metal1 31.3%

The setup miss is a path from ``tbl_rvalid`` in the weight store, south of the
spine, to the SPI read-return register in the north band. Detailed routing takes
it round the spine's end, as it does every net across the spine, at about three
times the length that placement and the repair planned for. The tx bus misses
its window because the tx_clk delay string is sized to 2.1 ns from its inverter
on its own, while the band trees moved the data registers' clock: the string
should be sized against those registers' mean arrival. Most slew misses are on
the gates that ``rst_n``'s pad net drives, whose output reaches the roots of four
reset trees across the core unbuffered (825 fF), and the rest on nets across the
spine.

Weaknesses seen in this run: the band balance puts nine ``buf_4`` stages ahead of
the north tree, the macro branches need 12 to 16 stages to come within 0.5 ns of
the registers, the tree stage inserts 1,259 hold buffers, and global routing's
hold repair runs 250 iterations. A shorter south feed (through both ends of the
spine) would remove much of that delay.

Third clean run (8ef8d7d)
-------------------------

This run carries the crossing channels through the macro spine, the tx_clk leaf
shared with the output registers, the pad entries drawn as strips and the
hand-off views (commits 1ccd7ae to 8ef8d7d). It ran in two steps on one fresh
clone with an empty ``build/`` and ``HOME``: ``make gds BACKEND_THREADS=4-9``
at 8ef8d7d, then, after a sign-off run without the decks on the same files had
shown what was still open, a pull of commit 99da1d1 (open items, and the tx
output registers listed under ``[[timing.offset]]``; no build input changed,
so make redid no stage) and ``make signoff SIGNOFF_FLAGS=--record
BACKEND_THREADS=4-9 SIGNOFF_CORES=8``. ``runs/signoff.csv`` is this run's
record.

Stage times on six cores: synthesis to the placed database 3 minutes, clock
trees 6, global route 33, detailed route 18, the two ECO rounds 9 and 16, fill
cells and final views under 1, GDS with fill 25, sign-off 45 (DRC all of it, beside the other checks), own checks
and views 5; 165 minutes in all.

Sign-off's verdict was SIGNOFF OPEN: 26 checks passed, and slack, clocks and
electrical are open, each item under a row of ``signoff/pending``. DRC passed
with 0 markers outside the kit's cells (851 markers where a bond pad meets its
I/O cell are inside black boxes and not counted), LVS compared 153,983
instances, 42,146 nets and 48 ports with no fault, and routing, the grid, IR
drop, power, gatesim on the final netlist and the outline goal passed. Every own
check passed: TopMetal2 spacing, drop (0.55% and 0.57%) and current density at
1.25 times the workload (worst VSS Metal1 31.5%), scan shift through every
chain, four-state reset, outline, the pad map against the layout, and the BIST
and BIST fault runs on the final netlist. The hand-off views were written and
read back.

The tree stage reported:

.. code-block:: text

   spine channels at x 381.6 1250.7 1697.5 2566.6 um
   reset_tree u_core.core_rst_n loads 2744 gates 0 removed_buffers 450 levels 6
   clk bands: north 324 sinks, south 470 sinks, south fed at x 1250.7 um
   tx clock leaf: 3 clock pins of the tx registers and u_tx_clk_inv in the south band
   clk_bands early north stages 4 north_slow_ns 2.675 south_slow_ns 2.689
   macro_branch_0 macros 5 stages 6 latency_slow_ns 2.443 2.300 2.506
   macro_branch_1 macros 4 stages 11 latency_slow_ns 2.547 2.516 2.575
   macro_branch_2 macros 2 stages 11 latency_slow_ns 2.436 2.436 2.437
   tx_clk: 5 delay cells, 2.286 ns from the output registers' clock to the pad at slow
   Inserted 1327 hold buffers.

Clock trees at the slow corner in sign-off's timing (func), register clock pins
only, in ns:

.. code-block:: text

   tree              sinks   earliest   mean    latest   buffer stages to a register
   clk, north band     870     0.708*   2.940    3.329   14 (4 of them band balance)
   clk, south band    2860     3.055    3.662    4.712** 10 (entry and root in channel 1)
   rx_clk             1004     1.994    2.386    2.850
   spi_sclk            105     1.194    1.481    1.899
   *  the irq register on the clk pad buffer
   ** the tx output registers behind the shared leaf and the shift register's gate

The band balance on placement estimates aimed at 0.1 ns, but after extraction
the south band's mean is 0.72 ns after the north band's: the channel trunk from
the south tree's entry to its root takes about 0.8 ns in sign-off's timing. The
band balance stages fell from 9 to 4 and the macro branches from 12 to 16
stages to 6 to 11. Hold buffers: 1,327 at the tree stage, 1 at global route,
101 and 38 in the two ECO rounds.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (sign-off, slow corner unless noted)
     - Second clean run
     - Third clean run
   * - Setup WNS func (TNS)
     - -0.586 ns (-1.39), weight store to SPI
     - -0.325 ns (-0.50), angle store to geometry
   * - Output bus setup, hold (worst corner)
     - -0.584 ns (slow), passing
     - +1.179 ns (fast), +0.170 ns (slow)
   * - Hold func slow, typ, fast
     - +0.065, +0.042, +0.020 ns
     - +0.170, +0.116, +0.080 ns
   * - Hold bist typ, fast
     - +0.042, +0.020 ns
     - -0.049, -0.157 ns
   * - Shift recovery, setup (slow)
     - +0.556, +0.556 ns
     - +4.724, +5.252 ns
   * - Slew and capacitance pins over (slow)
     - 32 and 33
     - 3 and 21
   * - Port skew clk (limit 0.5)
     - 0.476 ns
     - 0.54 ns (tx registers listed apart)
   * - Clock-pin slew at typ (limit 150)
     - 99 ps
     - 81 ps
   * - Crossing nets routed against HPWL
     - 2.42
     - 1.49
   * - Static drop VDD, VSS (limit 1.6%)
     - 0.45%, 0.48%
     - 0.44%, 0.46%
   * - Power at typ
     - 95.3 mW
     - 96.5 mW
   * - Utilization
     - 58.9%
     - 59.0%
   * - DRC markers (outside the kit's cells)
     - 12 (Slt.c.TM1 3, Slt.c.TM2 9)
     - 0
   * - LVS
     - clean
     - clean

What is left, and why. Every remaining miss is one that the routed ECO should
have repaired and did not. The ECO reads its own nominal extraction for both
corners, while sign-off's slow corner has 1.12 times that capacitance and its
fast corner 0.88 times, so the ECO sees every slow-corner load 12% lighter and
every fast-corner path slower than sign-off does.
With the ECO's extraction scaled as sign-off scales it (``*C_UNIT`` 1.12 and
0.88), a session on the same database reproduced sign-off's figures to the
picosecond (next_bin -0.325 ns, hold -0.157 ns, ``_52776_/A2`` 3.15 ns,
``din[3]`` 357 fF). A trial round on a copy of the ECO database with those
corners, setup repair under ``test_mode`` and ``scan_en`` held at 0 (so that
the scan-out path to ``irq``, which only shift mode uses, stops taking the
repair's effort) and the electrical repair first, brought setup and hold to
passing and the capacitance pins to none (the output pads' board-load pins
aside) on its own extraction, but left
``_52776_/A2`` and put 11 macro ``A_DIN`` pins over the macros' 0.6 ns slew limit.
Its setup repair also reported no setup violation once the electrical repair
had changed nets (OpenROAD warns that it falls back to wire-load estimates
there), which is probably why the flow's own rounds left the next_bin path. That trial is not in the flow; it is the next step.

Fourth clean run (47c2a30 and b30c926)
--------------------------------------

This run carries the changes of ``runs/eco_modes.rst``: timing repairs in every
mode, delay cells barred from the electrical repair, load buffers on the
extraction in the ECO, the south clk trunk through the west end channel and
the scan chain heads in the port balance. It ran on one fresh clone with an
empty ``build/`` and ``HOME`` (build folder ``clean_d``): ``make gds
BACKEND_THREADS=6-11`` at 47c2a30 stopped in the first ECO round
(``RSZ-3009``, see ``runs/eco_modes.rst``); after a pull of b30c926, which
changed only ``flow/backend/eco.tcl``, the same command went on from the ECO
stage. A sign-off run without the decks then showed what was open; a pull of
cf8821d (open items) followed, with ``flow/backend/lib.tcl`` kept at b30c926
in the checkout, so that make redid no stage, and ``make signoff
SIGNOFF_FLAGS=--record BACKEND_THREADS=6-11 SIGNOFF_CORES=8``.
``runs/signoff.csv`` is this run's record.

Stage times on six cores: synthesis to the placed database 4 minutes, clock
trees 9, global route 31, detailed route 16, the two ECO rounds 12 and 8 (and
3 for the stopped first attempt), fill cells and final views 1, GDS with fill
19, sign-off 37, own checks and views 6; about 146 minutes of runs.

Sign-off's verdict was **SIGNOFF OPEN: 28 checks passed; electrical open**,
with one pin over its limit: a weight macro's ``A_DOUT[28]`` drives 70.1 fF
against the macro's 64 fF at slow, in every mode. Slack, clocks, DRC (0
markers outside the kit's cells; 851 inside black boxes where a bond pad meets
its I/O cell, not counted), LVS, gatesim, equivalence, crossings, IR, power
and the outline goal passed. Every own check passed: TopMetal2 spacing, drop
and current density at 1.25 times the workload, scan shift through every
chain, four-state reset, outline, the pad map against the layout, the BIST and
BIST fault runs on the final netlist; the views were written and read back.

The tree stage reported:

.. code-block:: text

   clk bands: north 324 sinks, south 470 sinks, south root at x 1250.7 um, trunk through the channel at x 381.6 um
   clk_bands early north stages 8 north_slow_ns 3.535 south_slow_ns 3.625
   macro_branch_0 macros 5 stages 13 latency_slow_ns 3.342 3.198 3.405
   macro_branch_1 macros 4 stages 16 latency_slow_ns 3.190 3.159 3.219
   macro_branch_2 macros 2 stages 16 latency_slow_ns 3.080 3.079 3.080
   port_clock clk clknet_leaf_26_clk_south_regs registers 1 stages 2 arrival_slow_ns 3.881 mean_ns 3.934
   port_clock clk clknet_leaf_39_clk_north_regs registers 1 stages 1 arrival_slow_ns 3.842 mean_ns 3.934
   Inserted 1287 hold buffers.

Clock trees at the slow corner in sign-off's timing (func), register clock pins
only, bands split at the spine's middle, in ns:

.. code-block:: text

   tree              sinks   earliest   mean    latest
   clk, north band     870     0.683*   3.795    4.172
   clk, south band    2860     3.389    4.003    5.111**
   rx_clk             1004     2.010    2.385    2.952
   spi_sclk            105     1.223    1.508    1.932
   *  the irq register on the clk pad buffer
   ** the tx output registers behind the shared leaf and the shift register's gate

With the trunk placed where it is routed, the bands come out 0.21 ns apart
after extraction (0.72 ns in the third run). The price is latency: the clk mean
is 3.95 ns at slow (3.49 ns in the third run), with eight band-balance stages
ahead of the north root and 13 to 16 stages on the macro branches. Hold
buffers: 1,287 at the tree stage, 57 at global route, 129 and 10 in the ECO
rounds; load buffers 58 and 10.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (sign-off, slow corner unless noted)
     - Third clean run
     - Fourth clean run
   * - Setup WNS func and bist, slow, typ, fast (TNS)
     - -0.325 (-0.50), +1.370, +1.179 ns
     - +0.240, +1.360, +1.178 ns (0)
   * - Setup shift, slow, typ, fast
     - +2.433, +5.212, +6.620 ns
     - +2.388, +5.185, +6.603 ns
   * - Hold func, slow, typ, fast
     - +0.170, +0.116, +0.080 ns
     - +0.079, +0.071, +0.028 ns
   * - Hold bist, slow, typ, fast
     - +0.170, -0.049, -0.157 ns
     - +0.079, +0.071, +0.028 ns
   * - Hold shift, slow, typ, fast
     - +0.173, +0.116, +0.080 ns
     - +0.119, +0.071, +0.028 ns
   * - Output bus setup, hold (worst corner)
     - +1.179 ns (fast), +0.170 ns (slow)
     - +1.178 ns (fast), +0.079 ns (slow, tx_frame)
   * - Slew and capacitance pins over (slow)
     - 3 and 21
     - 0 and 1
   * - Port skew clk (limit 0.5)
     - 0.54 ns
     - 0.425 ns
   * - Clock-pin slew at typ (limit 150)
     - 81 ps
     - 85 ps
   * - Static drop VDD, VSS (limit 1.6%)
     - 0.44%, 0.46%
     - 0.46% (5.5 mV) worst rail
   * - Own check at 1.25 x: drop VDD, VSS; worst current density
     - 0.55%, 0.57%; VSS Metal1 31.5%
     - 0.55%, 0.58%; VSS Metal1 31.5%
   * - Power at typ
     - 96.5 mW
     - 96.7 mW
   * - Utilization
     - 59.0%
     - 59.0%
   * - DRC markers (outside the kit's cells), LVS
     - 0, clean
     - 0, clean

Weaknesses seen in this run: the hold margin at fast is 28 ps, and the
output bus's hold at slow is 79 ps (``tx_frame``); the clk tree is 0.46 ns
longer than in the third run. The one load over its limit is the one that the
ECO's load buffering passed over (fixed in 6121c52, not yet in a clean run).

Fifth clean run (111141b): SIGNOFF PASS
---------------------------------------

This run carries the load lookup through the timer (6121c52) and the third
routed ECO round (111141b); ``runs/eco_modes.rst`` has both. It ran in steps on
one fresh clone with an empty ``build/`` and ``HOME`` (build folder
``clean_f``): ``make gds BACKEND_THREADS=0-5`` at 6121c52 to the second ECO
round; a sign-off run without the decks on that layout showed two slew misses
and one load on nets of the second round, so the third round went in and, after
a pull of 111141b (``flow/backend.mk`` and ``flow/backend/fill_cells.tcl``;
no input of an earlier stage changed), the same command went on from the third
round. A sign-off run without the decks on the new layout showed no item open,
so ``signoff/pending`` was emptied (2117794, pulled), and ``make signoff
SIGNOFF_FLAGS=--record BACKEND_THREADS=0-5 SIGNOFF_CORES=8`` ran. Beside it,
on the same build, ran the release run, ``signoff run signoff/dbf_chip.toml
-j 6 --release`` with its own output folder. ``runs/signoff.csv`` is this run's
record. After the run only comments and documents changed.

Stage times on six cores: synthesis to the placed database 3 minutes, clock
trees 9, global route 25, detailed route 16, the three ECO rounds 15, 14 and 8,
fill cells and final views 1, GDS with fill 19, sign-off 36 (the release run
beside it took as long), own checks and views 8; about 154 minutes of runs, and
8 minutes of a GDS stage that was stopped when the third round went in.

Sign-off's verdict was **SIGNOFF PASS: 29 checks passed** (frozen, rebuilt,
levels, faults and record not applicable in a recording run), and the release
run's **SIGNOFF PASS: 30 checks passed**, its record check comparing the 19
figures of ``runs/signoff.csv``. DRC ran 863 rules with density in the
recording run (591 in the release run) and gave 0 markers outside the kit's
cells (851 inside black boxes where a bond pad meets its I/O cell, not
counted); LVS compared 153,810 instances, 42,225 nets and 48 ports with no
fault. Every own check passed: TopMetal2 spacing, drop and current density at
1.25 times the workload, scan shift through every chain, four-state reset,
outline, the pad map against the layout, and the BIST and BIST fault runs on
the final netlist; the views were written and read back.

The tree stage reported the same as in the fourth run (same inputs):

.. code-block:: text

   clk_bands early north stages 8 north_slow_ns 3.535 south_slow_ns 3.625
   macro_branch_0 macros 5 stages 13 latency_slow_ns 3.342 3.198 3.405
   macro_branch_1 macros 4 stages 16 latency_slow_ns 3.190 3.159 3.219
   macro_branch_2 macros 2 stages 16 latency_slow_ns 3.080 3.079 3.080
   tx_clk: 5 delay cells, 2.286 ns from the output registers' clock to the pad at slow
   Inserted 1287 hold buffers.

Clock trees at the slow corner in sign-off's timing (func), register clock pins
only, bands split at the spine's middle, in ns:

.. code-block:: text

   tree              sinks   earliest   mean    latest
   clk, north band     870     0.680*   3.804    4.182
   clk, south band    2860     3.390    4.004    5.129**
   rx_clk             1004     2.012    2.386    2.917
   spi_sclk            105     1.218    1.503    1.928
   *  the irq register on the clk pad buffer
   ** the tx output registers behind the shared leaf and the shift register's gate

Buffers: hold 1,287 at the tree stage, 57 at global route, 129, 10 and 2 in the
ECO rounds; electrical repair 57, 19 and 5 in the ECO rounds; load buffers 83,
13 and 5.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (sign-off, slow corner unless noted)
     - Fourth clean run
     - Fifth clean run
   * - Setup WNS func and bist, slow, typ, fast (TNS)
     - +0.240, +1.360, +1.178 ns (0)
     - +0.110, +1.346, +1.170 ns (0)
   * - Setup shift, slow, typ, fast
     - +2.388, +5.185, +6.603 ns
     - +2.392, +5.188, +6.605 ns
   * - Hold func and bist, slow, typ, fast (TNS)
     - +0.079, +0.071, +0.028 ns
     - +0.058, +0.104, +0.073 ns (0)
   * - Hold shift, slow, typ, fast
     - +0.119, +0.071, +0.028 ns
     - +0.152, +0.104, +0.073 ns
   * - Recovery shift (slow)
     - 
     - +4.734 ns (``rst_n``)
   * - Output bus setup, hold (worst corner)
     - +1.178 ns (fast), +0.079 ns (slow)
     - +1.170 ns (fast), +0.058 ns (slow, ``tx_frame``)
   * - Slew and capacitance pins over
     - 0 and 1
     - 0 and 0
   * - Port skew clk, rx_clk, spi_sclk (limits 0.5, 0.5, 3)
     - 0.425 ns (spi_sclk) worst
     - 0.330, 0.268, 0.425 ns
   * - Clock-pin slew at typ (limit 150)
     - 85 ps
     - 80 ps
   * - Static drop VDD, VSS (limit 1.6%)
     - 0.44%, 0.46%
     - 0.44% (5.25 mV), 0.46% (5.53 mV)
   * - Own check at 1.25 x: drop VDD, VSS; worst current density
     - 0.55%, 0.58%; VSS Metal1 31.5%
     - 0.55% (6.6 mV), 0.58% (6.9 mV); VSS Metal1 31.5%
   * - Power at typ
     - 96.7 mW
     - 96.7 mW
   * - Utilization
     - 59.0%
     - 59.1%
   * - DRC markers (outside the kit's cells), LVS
     - 0, clean
     - 0, clean

Weaknesses seen in this run: the smallest margins are the output bus's hold at
slow (``tx_frame``, +0.058 ns), hold at fast (+0.073 ns) and setup at slow
(+0.110 ns, the geometry's ``next_bin``). The clk tree's mean is 3.96 ns at
slow, with eight band-balance stages ahead of the north root.

Sixth clean run (b7bb4cb): SIGNOFF FAIL on shift hold at ``spi_mosi``
---------------------------------------------------------------------

This run carries the SPI edge fix of release 1.0.1 (``spi_mosi`` timed from the
falling ``spi_sclk`` edge) and the new hand-off views (``runs/hand_off_views.rst``).
It ran uninterrupted on a fresh clone with an empty ``build/`` and ``HOME``:
``make signoff SIGNOFF_FLAGS=--record BACKEND_THREADS=0-5 SIGNOFF_CORES=8``,
152 minutes in all. Synthesis to the scan-stitched database was identical to
the fifth run (same MD5), and the tree stage put in 1,285 hold buffers
against 1,287, so the layouts parted there.

Stage times on six cores: synthesis to the placed database 3 minutes, clock
trees 8, global route 26, detailed route 16, the three ECO rounds 13, 9 and 10,
fill cells and final views 1, GDS with fill 20, sign-off 39, own checks and
views 9.

Sign-off's verdict was **SIGNOFF FAIL: 28 checks passed; slack failed**. Shift
mode missed hold from ``spi_mosi`` into the SPI registers:

.. code-block:: text

   fail hold/shift/slow_1p08V_125C: -0.88916 ns (at least 0), spi_mosi to u_core.u_spi_slave.req_wdata[0]$_DFF_PN0_/D; 7 of 10603 endpoints miss, by 3.7 ns in all
   fail hold/shift/typ_1p20V_25C: -0.59587 ns (at least 0), spi_mosi to u_core.u_spi_slave.req_wdata[0]$_DFF_PN0_/D; 7 of 10603 endpoints miss, by 2.573 ns in all
   fail hold/shift/fast_1p32V_m40C: -0.42053 ns (at least 0), spi_mosi to u_core.u_spi_slave.req_wdata[0]$_DFF_PN0_/D; 7 of 10603 endpoints miss, by 1.925 ns in all

The shift mode times the tester inputs from ``clk`` with a 0 ns minimum. The
flow repairs hold with the functional SDC, whose 0 ns minimum on ``spi_mosi``
against the rising edge had covered this in 1.0 and is now counted from the
falling edge. The flow's timing sessions now add the shift mode's minimum for
``spi_mosi`` (2da2771). Everything else passed: setup func and bist +0.309,
+1.356, +1.177 ns (slow, typ, fast), hold +0.028, +0.104, +0.041 ns; shift
setup +2.406 ns at slow; DRC 0 markers, LVS clean, drop 0.44% and 0.46%,
utilization 59.1%, and every own check and view, the new arc table included.

Seventh clean run (2da2771): release 1.0.1, SIGNOFF PASS
--------------------------------------------------------

This run carries the flow's hold repair of the shift mode's ``spi_mosi``
minimum (2da2771) on top of the sixth run's inputs. It ran uninterrupted on a
fresh clone with an empty ``build/`` and ``HOME`` (build folder ``clean_h``):
``make signoff SIGNOFF_FLAGS=--record BACKEND_THREADS=0-5 SIGNOFF_CORES=8``.
The release run, ``signoff run signoff/dbf_chip.toml -j 8 --release`` with
its own output folder, followed on the same build once the recording run's
sign-off had ended. ``runs/signoff.csv`` is this run's record.

The tree stage wrote the same database as the fifth run (1,287 hold buffers),
every later stage report matched the fifth run's, and the final database
``6_final.odb`` is the fifth run's to the byte (same MD5), so every layout
figure of release 1.0 stands. Only the timing of the ``spi_mosi`` paths moved
(``runs/hand_off_views.rst``).

Stage times on six cores: synthesis to the placed database 3 minutes, clock
trees 8, global route 28, detailed route 17, the three ECO rounds 17, 15 and 8,
fill cells and final views 1, GDS with fill 20, sign-off 39, own checks and
views 7; 164 minutes in all. The release run took 19 minutes (DRC ran the kit's 591 base rules there, as in
the fifth run's release run).

Sign-off's verdict was **SIGNOFF PASS: 29 checks passed** (frozen, rebuilt,
levels, faults and record not applicable in a recording run), and the release
run's was **SIGNOFF PASS: 30 checks passed**, its record check comparing the
19 figures of ``runs/signoff.csv``. Every figure that the
recording run wrote to ``runs/signoff.csv`` equals the fifth run's, so the file
did not change. DRC ran 863 rules with density and gave 0 markers outside the
kit's cells (851 inside black boxes where a bond pad meets its I/O cell, not
counted); LVS compared 153,810 instances, 42,225 nets and 48 ports with no
fault. Every own check passed, and the views were written and read back with
the new arc table and SPI slack (``runs/hand_off_views.rst``).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (sign-off, slow corner unless noted)
     - Sixth clean run (b7bb4cb)
     - Seventh clean run (2da2771)
   * - Setup WNS func and bist, slow, typ, fast (TNS)
     - +0.309, +1.356, +1.177 ns (0)
     - +0.110, +1.346, +1.170 ns (0)
   * - Setup shift, slow, typ, fast (TNS)
     - +2.406, +5.194, +6.607 ns (0)
     - +2.392, +5.188, +6.605 ns (0)
   * - Hold func and bist, slow, typ, fast (TNS)
     - +0.028, +0.104, +0.041 ns (0)
     - +0.058, +0.104, +0.073 ns (0)
   * - Hold shift, slow, typ, fast (TNS)
     - -0.889, -0.596, -0.421 ns (-3.7, -2.6, -1.9)
     - +0.152, +0.104, +0.073 ns (0)
   * - Recovery shift (slow)
     - passed
     - +4.734 ns (``rst_n``)
   * - ``spi_mosi`` setup, hold (func and bist, slow)
     - +6.566, +49.111 ns
     - +4.668, +50.930 ns
   * - Port skew clk, rx_clk, spi_sclk (limits 0.5, 0.5, 3)
     - 0.412 ns worst
     - 0.330, 0.268, 0.425 ns
   * - Clock-pin slew at typ (limit 150)
     - 89 ps
     - 80 ps
   * - Static drop VDD, VSS (limit 1.6%)
     - 0.44%, 0.46%
     - 0.44% (5.25 mV), 0.46% (5.53 mV)
   * - Own check at 1.25 x: drop VDD, VSS; worst current density
     - passed
     - 0.55% (6.56 mV), 0.58% (6.91 mV); VDD Metal1 29.1%, VSS Metal1 31.5%
   * - Power at typ
     - 96.8 mW
     - 96.7 mW
   * - Utilization, die area
     - 59.1%, 6,842,444 um2
     - 59.1%, 6,842,444 um2
   * - DRC markers (outside the kit's cells), LVS
     - 0, clean
     - 0, clean

Weaknesses of release 1.0 that this run leaves as they were: the smallest
margins are the output bus's hold at slow (``tx_frame``, +0.058 ns), hold at
fast (+0.073 ns) and setup at slow (+0.110 ns, the geometry's ``next_bin``),
and the clk tree's mean is 3.96 ns at slow, with eight band-balance stages
ahead of the north root.

Eighth clean run (6276bef): the new clock trees, SIGNOFF FAIL on hold
--------------------------------------------------------------------

The first whole run of release 1.1's changes: the clk split at the crossing
channel with the macros on the trunk and no delay stages, the matched tx leaf,
the scan chains stitched one clock net at a time, repair to +0.3 ns of setup
and +0.12 ns of hold, and the 1.0 ns data transition limit
(``runs/clock_tree_1_1.rst``). It ran uninterrupted on a fresh clone with an
empty ``build/`` and ``HOME`` (build folder ``clean_i``):
``make signoff SIGNOFF_FLAGS=--record BACKEND_THREADS=0-5 SIGNOFF_CORES=8``.
Stage times on six cores: synthesis to the placed database 3 minutes, stitch
1, clock trees 4, global route 5, detailed route 17, the three ECO rounds 10,
9 and 17, fill cells and final views 1, GDS with fill 22, sign-off 41 (DRC
alone 41 of them, run beside the rest); 129 minutes to the verdict.

Sign-off's verdict was **SIGNOFF FAIL: 27 passed; failed: slack, goals**. Hold
missed at the fast corner in every mode by 0.031 ns on two paths, from the
weight store's write-data register ``din[0]`` to ``A_DIN[0]`` of the weight
macros in slots 3 and 4, and the hold goal (+0.10 ns) failed with it.
Everything else passed: setup +0.462, +1.316, +1.117 ns in func and bist
(slow, typ, fast), shift setup +2.376 ns at slow, clocks (port skew 0.456 ns,
clock-pin slew 68 ps), electrical, DRC 0, LVS, drop 0.46%, and power
96.37 mW. The own checks passed but for the data transition check (below).

.. code-block:: text

   fail hold/func/fast_1p32V_m40C: -0.030515 ns (at least 0),
        u_core.u_weight_store.din[0]$_DFF_PN0_/Q to u_core.u_weight_store.g_slot[3].u_wgt.u_macro/A_DIN[0];
        2 of 10603 endpoints miss, by 0.04215 ns in all
   fail hold_slack_ns: -0.030523 (at least 0.1)

The third ECO round had repaired hold to +0.12 ns on its estimate, but its own
extraction gave -0.031 ns. The round's legalization had moved ``wire16786``
7 um, a buffer at the channel's north mouth whose net runs through the channel
to the buffer that drives both macros' ``A_DIN[0]``. That net was routed
again, and the path's hold slack fell by 0.15 ns. The flow's extraction of the third round shows
the same figure as sign-off. Each round's extraction had fallen below the
margin: +0.070, +0.013 and -0.031 ns at fast after rounds one to three.

The same round buffered seven nets at their drivers that the extraction showed
near their slew limit. Four of them cross the spine and were rerouted round
its ends, up to 3 mm, and ended at 1.08 to 1.53 ns of slew at slow
(``place14406/A`` 1.529 ns), over the 1.0 ns data transition target
(``scripts/check_data_slew.tcl`` on the round's extraction).

Fixes (commit 7981457, kept in 76b9dee): unchanged cells are locked around
each ECO round's legalization, so that only new and resized cells move; an
overloaded net whose global route runs over 500 um from both its ends gets its
buffer half-way along the route; and a fourth round follows. On this run's
databases, the third round redone with the first two fixes ended at +0.098 ns
of hold at fast with its four long nets cut half-way, and a fourth round on
this run's third round ended at +0.111 ns; both passed the data transition
check (worst 0.951 ns, at the weight row's clock branch buffer). A hub buffer at
the channel's south mouth was tried in the same commit and taken out again
(76b9dee), because global routing then took the clk trunk round the west end of
the spine.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (sign-off, slow corner unless noted)
     - Seventh clean run (2da2771, release 1.0.1)
     - Eighth clean run (6276bef)
   * - Setup WNS func and bist, slow, typ, fast
     - +0.110, +1.346, +1.170 ns
     - +0.462, +1.316, +1.117 ns
   * - Hold func and bist, slow, typ, fast
     - +0.058, +0.104, +0.073 ns
     - +0.309, +0.105, -0.031 ns
   * - Mean clk register arrival (sign-off), slow
     - 3.957 ns
     - 3.012 ns
   * - Port skew, clock-pin slew at typ
     - 0.425 ns, 80 ps
     - 0.456 ns, 68 ps
   * - Power at typ (clock share)
     - 96.72 mW (13.14)
     - 96.37 mW (12.44)
   * - Hold buffers
     - 1,510
     - 692
   * - Utilization, wire length
     - 59.1%, 2.65 m
     - 58.9%, 2.77 m

Ninth clean run (76b9dee): release 1.1, SIGNOFF PASS, data transition missed
----------------------------------------------------------------------------

This run carries the eighth run's inputs with the ECO changes of 7981457 and
76b9dee: unchanged cells locked around each round's legalization, overloaded
nets that run round the spine buffered half-way along their global route, and
a fourth round. The tree stage wrote the eighth run's database again (same
MD5), and global and detailed routing matched it. It ran uninterrupted on a
fresh clone with an empty ``build/`` and ``HOME`` (build folder ``clean_j``):
``make signoff SIGNOFF_FLAGS=--record BACKEND_THREADS=0-5 SIGNOFF_CORES=8``.
A first attempt at 7981457, with a hub buffer at the channel's south mouth,
was stopped at global route (``runs/clock_tree_1_1.rst``). The release run,
``signoff run signoff/dbf_chip.toml -j 8 --release`` with its own output
folder, followed on the same build once the recording run's sign-off had
ended, with the data transition row in ``signoff/pending``, and ended
**SIGNOFF PASS: 30 checks passed** in 23 minutes (DRC ran the kit's base
rules), its record check comparing the 19 figures of the ``runs/signoff.csv``
that the recording run wrote. ``runs/signoff.csv`` is this run's record.

Stage times on six cores: synthesis to the placed database 3 minutes, stitch
1, clock trees 5, global route 6, detailed route 18, the four ECO rounds 10,
17, 14 and 10, fill cells and final views 1, GDS with fill 23, sign-off
46, own checks and views 8; 160 minutes in all. ``make signoff`` itself
exited with an error, because the data transition check failed.

The ECO rounds' own extraction at fast now rose to the margin and stayed
there:

.. code-block:: text

   5_3_eco   load_buffers 90  changed_instances 416  extracted fast hold_wns_ns 0.074
   5_3_eco2  load_buffers 38  changed_instances 93   extracted fast hold_wns_ns 0.066
   5_3_eco3  load_buffers 7   changed_instances 40   extracted fast hold_wns_ns 0.114
   5_3_eco4  load_buffers 4   changed_instances 9    extracted fast hold_wns_ns 0.115

Sign-off's verdict was **SIGNOFF PASS: 29 checks passed** (frozen, rebuilt,
levels, faults and record not applicable in a recording run), the goals of
release 1.1 among them: setup +0.483 ns (at least +0.25), hold +0.115 ns (at
least +0.10) and power 96.49 mW (at most 96.7). DRC ran 863 rules with
density and gave 0 markers outside the kit's cells; LVS passed its 25 items.
The own checks passed but for the data transition check, which found six
core pins over 1.0 ns at slow on sign-off's extraction:

.. code-block:: text

   data_slew func slow worst_ns 1.289 pin eco4_load_218964/A over_limit 6
   over_limit func slow eco4_load_218964/A 1.289
   over_limit func slow eco4_load_018962/A 1.268
   over_limit func slow u_core.u_weight_store.addr[1]$_DFF_PN0_/Q 1.192
   over_limit func slow u_core.u_weight_store.addr[4]$_DFFE_PN0P_/Q 1.189
   over_limit func slow macro_clock_trunk_0/A 1.069
   over_limit func slow clk_south_root/A 1.060

The first four are two weight address nets from registers in the north band to
the weight row, which go round the spine's west end (about 2.8 mm). The fourth
round put one repeater half-way along each, at the spine's west end, which
leaves about 1.4 mm on either side of it, too long for the register on one
side and for the repeater on the other. The last two are the clk trunk's loads
at the channel's south mouth, behind 0.7 mm of channel wire that carries both.
The miss stands in ``signoff/pending`` as the own check's row.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (sign-off, slow corner unless noted)
     - Seventh clean run (2da2771, release 1.0.1)
     - Ninth clean run (76b9dee, release 1.1)
   * - Setup WNS func and bist, slow, typ, fast
     - +0.110, +1.346, +1.170 ns
     - +0.483, +1.318, +1.117 ns
   * - Hold func and bist, slow, typ, fast
     - +0.058, +0.104, +0.073 ns
     - +0.318, +0.194, +0.115 ns (bist; func +0.121 at fast)
   * - Setup and hold shift, slow
     - +2.392, +0.152 ns
     - +2.376, +0.318 ns
   * - Mean clk register arrival (sign-off), slow, typ, fast
     - 3.957, 2.476, 1.643 ns
     - 3.096, 2.056, 1.440 ns
   * - Port skew, clock-pin slew at typ
     - 0.425 ns, 80 ps
     - 0.457 ns, 68 ps
   * - Output bus at the pins: smallest setup, smallest hold
     - +1.170 (fast), +0.058 ns (slow, ``tx_frame``)
     - +1.117 (fast), +1.217 ns (slow, ``tx_frame``)
   * - Power at typ (clock share)
     - 96.72 mW (13.14)
     - 96.49 mW (12.46)
   * - Hold buffers
     - 1,510
     - 696
   * - Data transition at slow, pins over 1.0 ns (worst)
     - 1,151 (1.959 ns)
     - 6 (1.289 ns)
   * - Static drop VDD, VSS (limit 1.6%)
     - 0.44%, 0.46%
     - 0.43%, 0.46%
   * - Utilization, wire length
     - 59.1%, 2.65 m
     - 59.0%, 2.86 m
   * - DRC markers (outside the kit's cells), LVS
     - 0, clean
     - 0, clean

clk arrival by group of sinks on sign-off's parasitics (``make
clock-tree-report``), mean and spread in ns, against the seventh run:

.. list-table::
   :header-rows: 1

   * - Group (sinks)
     - Slow, 1.0.1
     - Slow, 1.1
     - Typ, 1.1
     - Fast, 1.1
   * - North band registers (869)
     - 4.025 (0.705)
     - 2.361 (0.683)
     - 1.486 (0.422)
     - 0.987 (0.279)
   * - South band registers (2,855)
     - 4.229 (1.676)
     - 3.557 (0.943)
     - 2.384 (0.602)
     - 1.685 (0.403)
   * - Spine macros (9)
     - 3.454 (0.232)
     - 1.868 (0.883)
     - 1.246 (0.716)
     - 0.871 (0.589)
   * - Angle store macros (2)
     - 3.626
     - 1.067
     - 0.670
     - 0.436
   * - tx output registers (5)
     - 5.136 (1.212)
     - 3.592 (0.056)
     - 2.404 (0.020)
     - 1.697 (0.004)
   * - ``irq`` register
     - 0.742
     - 0.900
     - 0.570
     - 0.372

On the extraction the south band comes 1.20 ns after the north band at slow
(0.70 ns at fast), where the tree stage's estimate had 0.75 ns: the channel
wire is slower than estimated, and the weight row behind it comes 0.9 ns after
the DEM row. The tx registers now share their clock to within 0.056 ns at slow.

Power at typ by share (``make power-shares``), seventh and ninth runs: clock
13.14 and 12.46 mW, registers 14.52 and 14.60, combinational without hold
buffers 14.34 and 14.83, hold buffers 0.72 and 0.61, SRAM 25.93 and 25.94, pads
28.07 and 28.07; 96.72 and 96.49 mW in all.

Hold buffers by class on the final layout (``make check-hold-buffers``):

.. list-table::
   :header-rows: 1

   * - Class
     - Seventh clean run
     - Ninth clean run
   * - scan
     - 809
     - 78
   * - ports
     - 94
     - 97
   * - macros
     - 330
     - 72
   * - crossings
     - 23
     - 0
   * - band to band
     - 3
     - 17
   * - within a band
     - 251
     - 432
   * - total
     - 1,510
     - 696

Tenth clean run (d54703a): release 1.2, SIGNOFF PASS
-----------------------------------------------------

This run rebuilds release 1.1's final database from its own top and
constraints (``rtl/release_1_1/``, ``constraints/release_1_1/``) and applies the
release 1.2 ECO to it (Releases, Where each release's story is; trials in ``runs/eco_1_2.rst``).
It ran uninterrupted on a fresh clone with an empty ``build/`` and ``HOME``
(build folder ``clean_k``): ``make signoff SIGNOFF_FLAGS=--record
BACKEND_THREADS=0-5 SIGNOFF_CORES=8``. A first start at 4563d5f was stopped
after two minutes to give the ECO's goal on rerouted nets a margin over the
trial's 25 (d54703a). The release run, ``signoff run signoff/dbf_chip.toml -j 8
--release`` with its own output folder, followed on the same build once the
recording run's sign-off had ended, with ``signoff/pending`` empty, and ended
**SIGNOFF PASS: 32 passed** in 36 minutes (rebuilt and levels not applicable),
its record check comparing the 19 figures of the ``runs/signoff.csv`` that the
recording run wrote. ``runs/signoff.csv`` is this run's record.

Every database up to release 1.1's final one equals the ninth run's, and the
ECO's output equals the trial's:

.. code-block:: text

   3_detail.odb     74741e10e05d0eade2490ee83db462c2  (ninth run: the same)
   4_1_cts.odb      4a550e58c8bf370f02490005fcf66c30  (the same)
   5_2_route.odb    5111ed6141f2b3aefe26ac2e8a3f9122  (the same)
   6_final_1_1.odb  f3aeddf2bbd689e46f06ff4ee66e5b0e  (ninth run's 6_final.odb: the same)
   7_1_eco.odb      f431ed4e22cea2e83e88affd1c9b1ba9  (trial 3: the same)

Only the global route database differs (81bd69a8 against 27ba2c7e), while the
detailed route from it is identical, as in earlier runs.

Stage times on six cores: synthesis to the placed database 3 minutes, stitch
and clock trees 5, global route 5, detailed route 18, the four ECO rounds of
release 1.1 9, 16, 11 and 9, fill cells and release 1.1's final files 1, the
release 1.2 ECO 8, its final files 1, GDS with fill 24, synthesis of the
current RTL 1, sign-off 45, own checks and views 11; 167 minutes in all.

The ECO's own report:

.. code-block:: text

   driver_buffers 2
   cells_added 10 ANTENNA_108 ... ANTENNA_113 eco_driver_018967 eco_driver_118968 u_scan_enable u_spi_miso_enable
   fill_added 174, fill_removed 178
   start_cells_changed 1 u_pad_spi_miso
   nets_routed 13 scan_out_pad_4 net16359 spi_cs_n_core spi_miso_enable scan_en_pin scan_en_core test_mode_core clk_trunk spi_miso ...
   router_violations 0
   antenna_rounds 1

Sign-off's verdict was **SIGNOFF PASS: 31 passed** (rebuilt, levels and record
not applicable in a recording run), with the release goals (setup +0.438 ns,
hold +0.121 ns, power 96.46 mW) and the ECO's goals (``frozen``: 4 cells
added, 0 removed, 1 resized, 0 moved, 25 nets rerouted) among them. The
equivalence check proved the final netlist against the synthesis of the
current RTL with ``test_mode`` alone held low, the three faults on the new
logic each failed the bench, DRC ran 863 rules with density and gave 0
markers outside the kit's cells, and LVS passed its 26 items. Every own check
passed, the data transition at slow among them (worst 0.842 ns, none over
1.0 ns). ``make signoff`` exited with an error from its last step, the clk tree
picture: its dump script stopped at an antenna diode on a clock net
(``[FAIL] unknown clock load macro_diode_238/A``), which no earlier picture of
a tree stage had met. Commit 026df5f counts such diodes as other loads, and
``make clock-tree-image`` drew the picture from this build.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (sign-off, slow corner unless noted)
     - Ninth clean run (76b9dee, release 1.1)
     - Tenth clean run (d54703a, release 1.2)
   * - Setup WNS func and bist, slow, typ, fast
     - +0.483, +1.318, +1.117 ns
     - +0.438, +1.325, +1.126 ns
   * - Hold func and bist, slow, typ, fast
     - +0.318, +0.194, +0.115 ns (bist; func +0.121 at fast)
     - +0.340, +0.210, +0.121 ns
   * - Setup and hold shift, slow
     - +2.376, +0.318 ns
     - +2.120, +0.340 ns
   * - Mean clk register arrival (sign-off), slow, typ, fast
     - 3.096, 2.056, 1.440 ns
     - 2.938, 1.942, 1.354 ns (bist; func 2.928 at slow)
   * - South band after north band, slow, fast
     - 1.20, 0.70 ns
     - 1.00, 0.59 ns
   * - Port skew, clock-pin slew at typ
     - 0.457 ns, 68 ps
     - 0.457 ns, 68 ps
   * - Output bus at the pins: smallest setup, smallest hold
     - +1.117 (fast), +1.217 ns (slow, ``tx_frame``)
     - +1.126 (fast), +1.207 ns (slow, ``tx_frame``)
   * - ``spi_miso`` enable and release at slow (at most 10 ns)
     - never released
     - 6.33, 4.42 ns
   * - Power at typ (clock share)
     - 96.49 mW (12.46)
     - 96.46 mW (12.42)
   * - Hold buffers
     - 696
     - 696
   * - Data transition at slow, pins over 1.0 ns (worst)
     - 6 (1.289 ns)
     - 0 (0.842 ns)
   * - Static drop VDD, VSS (limit 1.6%)
     - 0.43%, 0.46%
     - 0.43%, 0.46%
   * - Utilization, wire length
     - 59.0%, 2.86 m
     - 59.0%, 2.87 m
   * - DRC markers (outside the kit's cells), LVS
     - 0, clean
     - 0, clean
