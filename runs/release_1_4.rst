Release 1.4: capture timing, spare cells and the band spread
=============================================================

Release 1.4 takes release 1.3's RTL to a new layout in the same die, core and
pad ring. This record holds the capture mode and the ``scan_en`` window judged on
release 1.3's layout, the clock tree's spread by group and the tree-stage
trials that led to the tree of the fourteenth clean run, the spare cells
through a full back end, and that clean run, which passed sign-off but missed
two of the release's own targets, the trial that fixed them, and the fifteenth
clean run, release 1.4's release run, which met every target (SIGNOFF PASS 30,
``--release`` SIGNOFF PASS 31, exit status 0).

Capture mode on release 1.3's layout
------------------------------------

Before any layout change we ran sign-off's timing, clocks, constraints,
electrical and crossing checks with the new ``[[mode]] capture`` on release
1.3's final database (a copy of the thirteenth clean run's build). Slack,
clocks, sdc, constrained, exceptions and electrical passed in every mode.
Crossings failed in capture alone:

.. code-block:: text

   FAIL  crossings    12 of 13 items passed, 146 s
           fail unlisted/capture: 5694 crossings with no [[crossing]] entry: rst_n (asynchronous)
           to u_core.u_rx_fifo.wr_ptr[2] (rx_clk), rst_n (asynchronous) to u_core.u_weight_store.wen (clk).

Under ``test_mode`` the reset synchronizers are bypassed, so ``rst_n`` reaches
every flop. The ``[[crossing]]`` entry of scheme ``other`` for ``rst_n`` with
``modes = ["capture"]`` takes those crossings first in capture, with the
tester's rule as its reason, and crossings then passed (14 of 14). Every other
capture crossing was already listed: the FIFO words and SPI holding registers
as qualified, the Gray pointers and toggles as synchronizers.

.. list-table:: Capture on release 1.3's layout, sign-off's figures
   :header-rows: 1

   * - Corner
     - Setup (ns)
     - Hold (ns)
   * - slow
     - +2.567 (``spi_miso``)
     - +0.344 (a weight macro's BIST address)
   * - typical
     - +5.293
     - +0.224
   * - fast
     - +6.655
     - +0.141 (a weight macro's address)

The flow's hold repair runs with every mode pin free, so capture's paths were
already repaired as part of it: capture has the functional paths and the
``rst_n`` bypass, which the repair sees with ``test_mode`` free.

``scan_en`` window
------------------

No sign-off mode times ``scan_en``'s own edges, since it is constant in each.
``scripts/report_scan_enable.tcl`` reads the capture SDC with ``scan_en`` free
and an input window on each tester clock. With the window 5 to 10 ns after the
rising edge, the design review (R49) showed that the falling-edge register
behind ``spi_miso`` sees the change in the same cycle, so the window moved to
5 to 10 ns after the falling edge.

.. list-table:: ``scan_en`` on release 1.3's layout at slow
   :header-rows: 1

   * - Window
     - Setup (ns)
     - Hold (ns)
   * - 0 to 10 ns after the rising edge
     - +7.424
     - -0.337 (DEM store BIST registers)
   * - 5 to 10 ns after the rising edge
     - +7.424
     - +4.663
   * - 5 to 10 ns after the falling edge
     - +5.135
     - +6.212
   * - 5 to 18 ns after the falling edge
     - -2.865
     - +6.212

The first and last rows are the report's failing cases.

Functional paths
----------------

Sign-off's functional setup figure of release 1.3 (+0.313 ns at slow) is a
path from ``rx_data[1]`` into a weight cache register's scan-data pin, which
carries no data with ``test_mode`` low. The scan-data pins stay timed in func
and capture, and ``scripts/report_functional_paths.tcl`` cuts them (with the
macros' BIST inputs and the lockup latches) in a session of its own and gives
the worst remaining path beside sign-off's.

.. list-table:: Worst paths on release 1.3's layout, func
   :header-rows: 1

   * - Corner
     - Sign-off's figure (ns)
     - Function alone (ns)
   * - slow, setup
     - +0.313 (``rx_data[1]`` to a cache register's ``SCD``)
     - +0.324 (a weight macro's ``A_DOUT[1]`` to ``macro_data[1]``)
   * - slow, hold
     - +0.344 (a BIST address into its macro)
     - +0.430 (``scaled_q[2]`` to the tx shift register)
   * - fast, hold
     - +0.141 (a weight address into its macro)
     - +0.141 (the same path)

Spread of the bands by group
----------------------------

``scripts/report_clock_groups.tcl`` splits each register's clock arrival into
the trunk, the tree above the first gate, the gate, its subtree, the leaf
driver and the leaf wire. On release 1.3's final layout at slow
(``runs/release_1_4/clock_spread_1_3.txt``) the spread is almost all
insertion difference ahead of the leaf drivers (0.663 of 0.650 ns north,
0.779 of 0.818 ns south):

- the ungated registers come first. Their tree and the gates' tree both have
  five buffers, and the gated registers have the gate (0.27 ns) and its
  subtree on top, 0.31 ns later in the north band;
- the 28 tx shift bits that are not tx registers come last (3.06 ns), behind
  the tx leaf on a leaf of the south register tree;
- the north gate tree's leaves were ``buf_4`` through a name pattern meant for
  the register tree's leaves;
- the lane sum's two gates, with 64 registers each three levels below the
  gate, and the address-row gates, whose subtrees gave them 0.36 to 0.40 ns;
- one register alone on a level net, 0.13 ns before the rest of the north band.

The tree builder's own balancing inserted no delay buffer in any tree
(1,001 CTS-0179 warnings), and ``-balance_levels`` gave a tree identical to the
one without it.

Tree-stage trials
-----------------

Each trial ran the tree stage on a placed database and judged the bands at
slow on the placement estimate, the spare flops, the irq and tx registers left
out. On release 1.3's tree the tree stage read 0.517 and 0.806 ns for the north
and south bands against 0.650 and 0.818 ns on the final layout, so it predicts
the south well and the north 0.13 ns short. Trials T1 to T5 used release 1.3's
placement, the others the new placement with the spare cells.

.. list-table::
   :header-rows: 1
   :widths: 10 54 18 18

   * - Trial
     - Tree
     - North (ns)
     - South (ns)
   * - 1.3
     - release 1.3's
     - 0.517
     - 0.806
   * - T1
     - register trees one level down, tx leaf on a gate-tree leaf, ``buf_8``
       at the north gate leaves
     - 0.282
     - 0.478
   * - T3
     - T1, lone registers moved to sibling leaves, tx leaf on the south gates'
       level net
     - 0.251
     - 0.500
   * - T4
     - T3, lane-sum gates cloned
     - 0.251
     - 0.401
   * - T5
     - T4, address-row gates without a tree (global route 0.274 and 0.319)
     - 0.251
     - 0.372
   * - k2
     - T5 with the spare cells, spare flops left to the tree builder (the
       spare flops counted in, since they came last)
     - 0.532
     - 0.529
   * - k3a
     - spare flops hung on the nearest register leaf after the tree
     - failed: no leaf with room in the north band
     -
   * - k3b
     - spare flops on leaf buffers of their own, fed from the net ahead of the
       nearest leaf
     - 0.374
     - 0.679
   * - k3c
     - spare flops left to the tree builder, slow clock nets split by a twin
     - 0.502
     - 0.492
   * - k3e
     - spare flops on trees of their own from the band nets
     - 0.213
     - 0.633
   * - k3f
     - spare flops on trees of their own from the trunk
     - 0.251
     - 0.519
   * - k3g
     - k3f, the south register tree two levels down
     - 0.251
     - 0.589

In k2 the spare flops came through eight or nine buffers, 0.3 ns after their
band's mean, and the address rows' BIST registers with them. In k3b the spare
leaves loaded level nets with long wires, and the first weight macro's BIST
address row came behind a wire buffer that drove eight leaves over 1.4 mm:

.. code-block:: text

     8    0.285    0.210    2.617 ^ wire17010/X (sg13g2_buf_16)
     8    0.050    0.561    3.178 ^ clkbuf_leaf_3_clk_south_regs/X (sg13g2_buf_8)
                   0.003    3.181 ^ u_core.u_weight_store.g_slot[0].u_collar.bist_addr[5]$_DFF_PN0_/CLK

The leaf's input saw 0.51 ns of slew. The twins of k3c take half of such a
net's loads on the driver's input net. In k3e the spare tree's root on the
band net became a sink of the gates' tree and moved 507 gated registers a
level down. From the trunk (k3f) the spare trees leave the bands' trees as
they were. A second level for the south register tree (k3g) overshot: its
ungated registers came 0.18 ns after the gated mean, where one level left them
0.18 ns ahead. The clean run takes k3f's tree. Its south band is set by the
lane registers on the register tree (2.37 ns) and by the 1,172 gated
registers whose gates sit a level deeper in the gates' tree (2.89 ns).

Spare cells through a back end
------------------------------

A build of release 1.3's inputs with the first form of the spare cells (flops
held in reset by a tie, on the clk tree through the tree builder) ran to the
final database at four threads in 76 minutes. No spare was lost or left
unfixed at any stage. Setup was +0.092 ns and hold +0.346 / +0.140 ns in the
flow's own figures, and sign-off's structure, electrical, slack, clocks,
constrained, size, equiv, rtl and crossing checks passed on its final
database (setup +0.359 ns, hold +0.140 ns). DRC and LVS were not run on it.
The design review then moved each group's flops onto the chip and core
resets (R53), and the spare check was made to hold every input to its level
(R52).

Spare groups of the clean run
-----------------------------

Placement put the 54 groups of the clean run's database at the centres below
(um in the die, from ``3_detail.odb``), each group of 18 cells. The rows at
912 to 917 and 1650 to 1653 um are the spine's south and north faces, the
four groups at x 375 and 2573 stand in the end channels, and the groups
between 1810 and 1845 um lie below the angle macros' halo or in the rows
beside it.

.. list-table::
   :header-rows: 1
   :widths: 14 62 24

   * - Groups
     - Centre x
     - Centre y
   * - 0 to 9
     - 474, 696, 916, 1140, 1364, 1588, 1810, 2030, 2251, 2474
     - 475 to 478
   * - 10 to 19
     - 477, 700, 918, 1142, 1363, 1587, 1807, 2026, 2251, 2475
     - 702 to 709
   * - 20 to 29
     - 471, 696, 915, 1144, 1358, 1589, 1802, 2030, 2250, 2480
     - 912 to 917
   * - 30, 31
     - 375, 2573
     - 1158
   * - 32, 33
     - 375, 2573
     - 1389
   * - 34 to 43
     - 471, 694, 916, 1142, 1361, 1586, 1805, 2029, 2252, 2474
     - 1650 to 1653
   * - 44 to 53
     - 474, 696, 919, 1139, 1361, 1585, 1808, 2030, 2252, 2474
     - 1810 to 1845

Fourteenth clean run
--------------------

The fourteenth clean run was one ``make signoff SIGNOFF_FLAGS=--record
FLOW_THREADS=12 BACKEND_THREADS=0-11 SIGNOFF_CORES=12`` on a fresh clone of
69e3c67 inside the project's folder, with an empty ``build/`` and ``HOME``. It
took 118 minutes: synthesis to placement 4, stitch 1, tree 5, global route 11,
detailed route 8, four ECO rounds 18, final 1, GDS 20, sign-off 40, own checks,
views and pictures 14. Sign-off gave SIGNOFF PASS (30 checks), capture
included, and ``make signoff`` exited with status 2, because two own checks
failed:

.. code-block:: text

   [FAIL] 779 hold buffers, more than 764
   [FAIL] band_south registers arrive over 0.531 ns at slow_1p08V_125C, more than 0.50 ns

Release 1.4 is therefore not signed off, and both misses stand in
``signoff/pending``. Every other figure met its target:

.. list-table:: Fourteenth clean run (69e3c67) against release 1.3
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Fourteenth clean run
   * - Setup, every mode, slow (goal at least +0.25 ns)
     - +0.313 (a scan-data pin)
     - +0.485 (a weight macro's read into ``macro_data[1]``, a functional
       path)
   * - Hold, every mode and corner (goal at least +0.10 ns)
     - +0.141
     - +0.140 (a weight address into its macro, fast)
   * - Capture, setup at slow and hold at fast
     - not a mode
     - +2.548 and +0.140 ns
   * - ``scan_en`` window, setup and hold at slow
     - none
     - +5.234 and +6.144 ns
   * - Band spread at slow, north and south (at most 0.50 ns)
     - 0.650 and 0.818 ns
     - 0.304 and **0.531** ns
   * - Band offset at slow (at most 0.25 ns)
     - +0.148 ns
     - +0.204 ns
   * - Hold buffers (at most 764)
     - 764
     - **779**
   * - Spare groups, worst distance from a logic cell (at most 250 um)
     - none
     - 54 groups, 223.5 um
   * - Power at typ on the workload (goal at most 90 mW)
     - 72.88 mW
     - 74.54 mW
   * - Weight address nets, routed over distance (at most 1.5)
     - 1.19
     - 1.18
   * - Data transition at slow (at most 1.0 ns)
     - 0.836 ns
     - 0.838 ns
   * - Early and late models against the layout
     - late only
     - within 0.40 ps on all 36 clk and 12 ``spi_cs_n`` arcs, both sides

.. list-table:: Clock arrival by group at slow on sign-off's extraction, ns
   (``clock_spread_1_3.txt`` and ``clock_spread_clean14.txt`` in ``runs/release_1_4``)
   :header-rows: 1

   * - Band and group
     - Registers
     - Release 1.3 (min, mean, max)
     - Fourteenth clean run (min, mean, max)
   * - north, ungated
     - 280
     - 2.070, 2.269, 2.325
     - 2.296, 2.363, 2.422
   * - north, gated
     - 559
     - 2.389, 2.576, 2.719
     - 2.268, 2.434, 2.572
   * - south, ungated
     - 476
     - 2.250, 2.343, 2.647
     - 2.303, 2.394, 2.671
   * - south, weight cache gates
     - 960
     - 2.493, 2.597, 2.687
     - 2.470, 2.626, 2.784
   * - south, cloned gates
     - 1,303 and 1,335
     - 2.561, 2.685, 2.832
     - 2.546, 2.646, 2.793
   * - south, other gates (the 28 tx shift bits among them)
     - 1,163 and 1,131
     - 2.436, 2.686, 3.069
     - 2.489, 2.659, 2.834

At slow the south band ran from the lane registers on the register tree
(2.303 ns, six buffers) to the registers behind the clock gates that the tree
builder had put a level deeper in the gates' tree (2.834 ns, 1,172 registers);
the ungated registers' mean was 0.25 ns ahead of the gated ones'. The tree
stage had read 0.519 ns on the same placement, so the final layout added
0.012 ns. The north band (0.304 ns) and the band offset (+0.204 ns) passed.

The hold buffers fell inside the bands (336, from 378) and rose at the macros
(122, from 89) and at the crossings (44, from 26). The new macro buffers sit on
address pins: ten on ``u_dem_a1``'s ``A_ADDR`` and three each on ``u_dem_b0``
and ``u_dem_b1`` (none in release 1.3), eight and ten on the first two weight
macros' ``A_ADDR`` (two and three). The weight address registers behind the
address-row gates, which lost their subtree, and the north band's gated
registers now come earlier against the macros' clock on the trunk.

Power rose by 1.66 mW: the clock network by 1.10 mW (the 108 spare flops'
clock pins and their two trees, and the tree's twins), the registers by 0.61
mW (the spare flops, 0.57 mW), with logic, macros and pads unchanged within
0.05 mW.

Trial after the clean run
-------------------------

On the fourteenth clean run's own placement (``3_6_scan_stitch.odb``), three
tree-stage trials looked for the south band's missing 0.03 ns and more:

.. list-table::
   :header-rows: 1
   :widths: 14 56 15 15

   * - Trial
     - Tree
     - North (ns)
     - South (ns)
   * - run
     - the fourteenth clean run's tree
     - 0.251
     - 0.519
   * - k4a
     - gates deeper than their band's most common depth raised a level (6
       of 40 raised, the rest had no room)
     - 0.251
     - 0.547
   * - k4b
     - every level of the south register tree at ``buf_4``
     - 0.251
     - 0.719
   * - k4c
     - the south register tree's two first-level buffers at ``buf_4``, the
       twins after the sizing
     - 0.251
     - 0.404

k4c is in the main line (8cc8b87). We took it on through global route,
detailed route and the four ECO rounds, with the stage scripts run by hand on
a copy of the run's stitched database (not a clean run, and without fill, GDS
or sign-off). On the fourth round's own extraction at slow its bands spread
0.296 ns (north) and 0.413 ns (south), with the offset at +0.203 ns, and it
held 689 hold buffers. On the same extraction the fourteenth clean run's
final layout reads 0.304 and 0.531 ns, as on sign-off's.

.. list-table:: Hold buffers by round
   :header-rows: 1

   * - Database
     - Fourteenth clean run
     - k4c
   * - tree stage
     - 424
     - 424
   * - global route
     - 661
     - 616
   * - second ECO round
     - 776
     - 688
   * - fourth ECO round
     - 779
     - 689

Hold at fast on the fourth round's extraction was +0.140 ns in both.

Fifteenth clean run: the release run
------------------------------------

The fifteenth clean run was one ``make signoff SIGNOFF_FLAGS=--record
FLOW_THREADS=12 BACKEND_THREADS=0-11 SIGNOFF_CORES=12`` on a fresh clone of
fa21099 (the tree of 8cc8b87 and the documents after it) inside the project's
folder, with an empty ``build/`` and ``HOME``. It took 114 minutes: synthesis
to placement 3, stitch 1, tree 4, global route 4, detailed route 8, four ECO
rounds 22, final 1, GDS 18, sign-off 41, own checks, views and pictures 13.
Sign-off gave SIGNOFF PASS (30 checks), every own check passed, and ``make
signoff`` exited with status 0. ``signoff run signoff/dbf_chip.toml -j 8
--release --out <folder>`` on the same build, started once sign-off's verdict
was printed, gave SIGNOFF PASS (31 checks, lock 3 of 3 and record 19 of 19
compared) in 20 minutes. This is release 1.4's release run, and
``signoff/pending`` is empty.

The tree stage read 0.251 ns (north) and 0.404 ns (south) on the run's own
placement, as trial k4c had on the fourteenth run's placement, since placement
repeats exactly. The final figures equal k4c's after its four ECO rounds.

.. list-table:: Fifteenth clean run (fa21099) against the fourteenth (69e3c67) and release 1.3
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Fourteenth clean run
     - Fifteenth clean run
   * - Setup, every mode, slow (goal at least +0.25 ns)
     - +0.313
     - +0.485
     - +0.481 (the first weight macro's read data into its read register, a
       functional path)
   * - Hold, every mode and corner (goal at least +0.10 ns)
     - +0.141
     - +0.140
     - +0.140 at fast (a DEM macro's BIST address; the worst functional path,
       a receive word into the FIFO, +0.140 ns as well)
   * - Capture, setup at slow and hold at fast
     - not a mode
     - +2.548 and +0.140 ns
     - +2.559 and +0.140 ns
   * - ``scan_en`` window, setup and hold at slow
     - none
     - +5.234 and +6.144 ns
     - +5.384 and +6.054 ns
   * - Band spread at slow, north and south (at most 0.50 ns)
     - 0.650 and 0.818 ns
     - 0.304 and 0.531 ns
     - 0.296 and 0.413 ns
   * - Band offset at slow (at most 0.25 ns)
     - +0.148 ns
     - +0.204 ns
     - +0.203 ns
   * - Hold buffers (at most 764)
     - 764
     - 779
     - 689
   * - Spare groups, worst distance from a logic cell (at most 250 um)
     - none
     - 54 groups, 223.5 um
     - 54 groups, 225.1 um
   * - Power at typ on the workload (goal at most 90 mW)
     - 72.88 mW
     - 74.54 mW
     - 74.53 mW
   * - Weight address nets, routed over distance (at most 1.5)
     - 1.19
     - 1.18
     - 1.41
   * - Data transition at slow (at most 1.0 ns)
     - 0.836 ns
     - 0.838 ns
     - 0.835 ns
   * - Early and late models against the layout
     - late only
     - within 0.40 ps
     - within 0.40 ps on all 36 ``clk`` and 12 ``spi_cs_n`` arcs, both sides

.. list-table:: Clock arrival by group at slow on sign-off's extraction, ns
   (``clock_spread_clean14.txt`` and ``clock_spread_clean15.txt`` in ``runs/release_1_4``)
   :header-rows: 1

   * - Band and group
     - Registers
     - Fourteenth clean run (min, mean, max)
     - Fifteenth clean run (min, mean, max)
   * - north, ungated
     - 280
     - 2.296, 2.363, 2.422
     - 2.335, 2.417, 2.483
   * - north, gated
     - 559
     - 2.268, 2.434, 2.572
     - 2.303, 2.477, 2.599
   * - south, ungated
     - 476
     - 2.303, 2.394, 2.671
     - 2.465, 2.589, 2.878
   * - south, weight cache gates
     - 960
     - 2.470, 2.626, 2.784
     - 2.488, 2.654, 2.833
   * - south, cloned gates
     - 1,335
     - 2.546, 2.646, 2.793
     - 2.568, 2.670, 2.827
   * - south, other gates
     - 1,131
     - 2.489, 2.659, 2.834
     - 2.510, 2.682, 2.862

The buf_4 first level of the south register tree moved the ungated registers'
mean 0.195 ns later, to within 0.09 ns of the gated ones', and the south band's
earliest register from 2.303 to 2.465 ns. Its latest register is now ungated:
the receive history's registers on the register tree's deepest branch (2.878
ns, seven buffers). The gated groups came 0.02 to 0.03 ns later with the
trunk.

Hold buffers fell from 779 to 689 (``hold_buffers_clean15.txt``): within the
bands 293 (336), at the macros 94 (122), at the crossings 32 (44), band to band
0 (3), scan 173 (177), ports 97 (97). With the ungated south registers later,
fewer paths from them into the gated registers and the macros needed a delay.

Power is 1.65 mW above release 1.3's: the clock network +1.12 mW (11.32 mW;
the spare flops' clock pins and trees, and the twins) and the registers +0.62
mW (15.46 mW; the spare flops), with the combinational cells 0.09 mW lower
(0.59 mW in hold buffers, from 0.69) and the pads and macros unchanged
(``6_power_shares.txt`` of the run).

The weight address nets' worst ratio rose from 1.18 to 1.41, inside the 1.5
limit. The worst net is short: a hold cell 28.3 um from the second weight
macro's ``A_ADDR[3]``, routed over 39.8 um. The next is 1.20, and the other 98
nets lie at 1.18 or less (``build/dbf_chip/reports/6_address_nets.txt`` of the
run).

Excerpts of the run are in ``runs/release_1_4``: ``clock_tree_clean15.txt``
(band figures at the three corners), ``clock_spread_clean15.txt`` (arrival by
group at slow), ``hold_buffers_clean15.txt``, ``functional_paths_clean15.txt``
(sign-off's worst path beside the worst functional path, func and capture at
each corner), ``scan_enable_clean15.txt``, and the pictures
``clean15_layout.png`` and ``clean15_clock_tree.png``.
