Nets across the SRAM spine
==========================

The nine 1024x32 macros form a spine across the core (2222.40 x 1595.16 um):
the five weight macros in the lower row (R0, pins south), the four DEM macros
in the upper row (MX, pins north), 2 um apart and 2 um between the rows. The
macros obstruct Metal1 to Metal4 and Metal5 is horizontal, so every net
between the control band in the north and the datapath band in the south has
to go round an end of the spine. This record measures those nets on the
layout of the second clean ``make signoff`` run (commit d13259b), to explain the remaining setup miss (weight
store ``tbl_rvalid`` to the SPI read-return register) and the slew and
capacitance misses on nets across the spine.

The figures come from ``scripts/measure_spine.tcl``, which reads one database
and writes plain tables, so that a later layout can be measured the same way
and set beside these:

.. code-block:: text

   SPINE_ODB=build/dbf_chip/6_final.odb SPINE_REPORT=spine_6_final.txt \
       openroad -no_init -exit scripts/measure_spine.tcl

It finds the spine from the boxes of the ``RM_IHPSG13_1P_1024x32*`` macros
(macros that overlap in y form a row) and counts as crossing every signal or
clock net with a pin that reaches the spine's top edge or above and one that
reaches its bottom edge or below. A macro pin counts by its own box, so a
weight macro pin is south and a DEM macro pin is north. Routed length is the
centre-line length of the net's ``dbWire`` (summed over all nets it gives
2,819,214 um, the detailed router's own total). Guide length merges each
net's guides on a layer and counts from the centre of the first routing cell
to the centre of the last. Classes follow the driver and the sinks through
buffers and through the unnamed glue logic (up to six levels) to the
registers, macros and pads behind them. A net crosses in a zone of a row (end
channel, gap, macro, or beyond the core) where its vertical runs cover at
least half the row's height. The script takes about 10 s on ``6_final.odb``
and 9 s on ``5_1_grt.odb`` (2 threads).

Crossing nets in the final layout
---------------------------------

.. code-block:: text

   crossing nets                       147  (clock 6, reset 4, other 137)
   hpwl total, mean                    156886 um    1067 um
   routed total, mean, ratio           379638 um    2583 um  2.42
   guide total, mean, ratio            380297 um    2587 um  2.42
   north band to a pin in the spine     53  hpwl 57786 um, route 57825 um, guides 57845 um
   south band to a pin in the spine     69  hpwl 73302 um, route 74210 um, guides 74102 um

The classes with more than one net, from the script's table on
``6_final.odb`` (its mean HPWL and guide columns are left out here):

.. code-block:: text

   class                                                                                   nets  hpwl_um  route_um   mean  ratio
   u_core.u_weight_store -> u_core.u_spi_slave                                               26    23394     73325   2820   3.13
   u_core.u_weight_store -> u_core.u_weight_store                                            19    22179     43169   2272   1.95
   u_core.u_angle_store -> u_core.u_spi_slave                                                13    13463     38930   2995   2.89
   u_core.u_reg_bank -> u_core.u_weight_store                                                13    15268     30510   2347   2.00
   u_core.u_mbist_ctrl -> u_core.u_weight_store                                               8    11386     15804   1976   1.39
   u_core.u_angle_store, u_core.u_weight_store -> u_core.u_spi_slave                          7     6095     21012   3002   3.45
   clock                                                                                      6     4936     17034   2839   3.45
   u_core.u_weight_store -> u_core.u_dem_store, u_core.u_weight_store                         6     5004     17385   2898   3.47
   u_core.u_reg_bank -> u_core.u_lane_sum, u_core.u_spi_slave                                 5     5755     14529   2906   2.52
   reset                                                                                      4     3146      7285   1821   2.32
   u_core.u_mbist_ctrl -> u_core.u_dem_store, u_core.u_weight_store                           4     5945     10467   2617   1.76
   u_core.u_dem_store -> u_core.u_spi_slave                                                   3     2544      9116   3039   3.58
   u_core.u_mbist_ctrl, u_core.u_weight_store -> u_core.u_weight_store                        3     3169      9164   3055   2.89
   u_core.u_angle_store, u_core.u_dem_store, u_core.u_weight_store -> u_core.u_spi_slave      2     1724      5899   2949   3.42
   u_core.u_history -> u_core.u_history                                                       2     2611      4116   2058   1.58
   u_core.u_mbist_ctrl -> 4 blocks                                                            2     2281      4441   2220   1.95
   all crossing nets                                                                        147   156886    379638   2583   2.42

The other 24 nets are one to a class, eight of them from input pads
(``bist_mode``, ``scan_en`` and ``test_mode`` among them) to many blocks. Together they have 27,986 um of HPWL and 57,452 um of route (2.05).

By bus name at the driver, the largest named groups are
``u_core.u_weight_store.din`` (15 nets, ratio 1.92), ``u_core.pat_addr`` (11,
1.61), ``u_core.u_weight_store.addr`` (11, 2.90), ``u_core.tbl_wdata`` (9,
1.88) and ``u_core.out_shift`` (6, 2.56). 61 nets are driven from unnamed glue.

Where they cross
----------------

.. list-table::
   :header-rows: 1

   * - Place (both rows)
     - Final route (``6_final.odb``)
     - Guides after repair (``5_1_grt.odb``)
   * - West end channel
     - 58
     - 59
   * - East end channel
     - 77
     - 74
   * - East of the core, beside the pad ring
     - 12
     - 14
   * - A gap between macros, or over a macro
     - 0
     - 0

Vertical tracks at the spine, with the wires of all nets that cross the middle
of each row in the final route:

.. code-block:: text

    row  zone          x_um  width_um  Metal2  used  Metal4  used  total  used  share
      1  west end    362.88     65.76     137    21     137    73    274    94    34%
      1  gap 1       845.28      2.00       3     0       3     0      6     0     0%
      1  gap 2      1263.92      2.00       3     0       3     0      6     0     0%
      1  gap 3      1682.56      2.00       3     0       3     0      6     0     0%
      1  gap 4      2101.20      2.00       3     0       3     0      6     0     0%
      1  east end   2519.84     65.44     136    30     136    74    272   104    38%
      2  west end    362.88    275.04     573    13     573    74   1146    87     8%
      2  gap 1      1054.56      2.00       3     0       3     0      6     0     0%
      2  gap 2      1473.20      2.00       3     0       3     0      6     0     0%
      2  gap 3      1891.84      2.00       3     0       3     0      6     0     0%
      2  east end   2310.48    274.80     572    20     572    83   1144   103     9%

Over each weight macro lie 802 Metal5 tracks and over each DEM macro 801, of
which the supply straps (2 um at 25 um pitch) take 177.
That leaves 625 and 624 free (78%), 5,621 of 7,214 over the nine macros.
Metal5 is horizontal, so these tracks carry runs along the spine towards its
ends but no net from north to south.

Congestion
----------

Global routing was run on a copy of ``4_1_cts.odb`` with the flow's settings
(the port pins moved to Metal5, ``set_routing_layers`` Metal2 to Metal5, the
layer adjustments 0.65, 0.5, 0.15, 0.15, ``pin_access``) on 4 threads, first
with ``-congestion_iterations 0 -allow_congestion`` to see the first routing,
then as the flow does with 50 iterations and a congestion report after each.
The macro diodes (1,367 in the flow) and every repair step were left out. Pin
access took 2 min 19 s, the routes 2 s and 23 s.

.. code-block:: text

   first routing
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          309346         68747           22.22%             1 /  3 / 3072
   Metal4          757104         54275            7.17%             1 /  3 / 15057
   Total          2573398        334428           13.00%             5 /  8 / 18184
   [INFO GRT-0018] Total wirelength: 3215577 um

   with 50 iterations (14 used)
   Metal2          309346         71965           23.26%             0 /  0 /  0
   Metal4          757104         55618            7.35%             0 /  0 /  0
   Total          2573398        382013           14.84%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 3579242 um

The first routing's report lists 10,051 routing cells with 14,543 units of
overflow. Sorted by place, 14,490 units are vertical, and 13,787 of them lie
in cells over the two macro rows, nearly all of which (13,714) have no vertical
capacity. The rest lies on the spine's edges, in the gap between the rows and
at the angle macros in the north band (y 1800 to 1958 um). No end-channel cell
overflows in the first routing or in any of the 14 iterations that follow. The
last report before the route came clean still had 474 cells (568 units), all
but one over the macros. The flow's own run of this stage used 16 iterations
and reached 384,119 units of demand (14.93%).
On this route, before any repair, the script counts 196
crossing nets with 529,394 um of guides, 2.87 times their HPWL.

What the figures show
---------------------

Every net across the spine goes round an end. None uses a 2 um gap, although
each has three Metal2 and three Metal4 tracks, and none crosses over a macro.
The ends are far from full. At the middle of the weight row we use about a
third of the vertical tracks of each end channel, and under a tenth in the
wider ends of the DEM row. So the extra length does not come from crowding in the
channels but from the geometry. A net whose ends lie near the middle of the
spine in x has to run about 1 mm to an end and back, which is where the ratios
of about 3 come from, while other classes, such as the BIST controller to the
weight macros (1.39), lose less. The first global routing draws these nets
straight over the macros, and the extra iterations move them to the ends.
Twelve of them go round the east end outside the core, beside the pad ring.

The detour is in the global route already. The guides of ``5_1_grt.odb`` hold
the same length as the final wires (ratio 2.42 for both), so timing repair on
global-route parasitics worked on routes that already had the detour, and
detailed routing changes them by under 1%. After repair the script counts 147 crossing nets and 122
nets from a band to a core pin inside the spine's extent (buffers in the end
channels), against 196 and 18 on our unrepaired route.

The setup miss is a path that crosses the spine twice. ``report_checks`` on
``6_final.spef`` (slow corner, the flow's constraints, without sign-off's
derating, which gives -0.586 ns) shows it:

.. code-block:: text

     1    0.174    1.097    0.962    5.710 ^ wire19135/X (sg13g2_buf_1)
     3    0.312    0.248    0.554    6.263 ^ wire18699/X (sg13g2_buf_8)
     8    0.079    1.020    1.165    7.429 ^ _51748_/Y (sg13g2_nor2b_1)
     7    0.522    1.643    1.216    8.645 ^ place13005/X (sg13g2_buf_2)
     1    0.638    2.002    1.238   11.875 ^ place12529/X (sg13g2_buf_2)
                                     0.252   slack (MET)

``tbl_rvalid`` is in the north band (x 1528, y 1697 um). It reaches the
select of the read-data multiplexer south of the weight row (x 1532, y 900 um)
through a buffer in the DEM row's east end (x 2548 um), on 967 and 1,745 um of
route, the second round the east end outside the core. The select's buffered
net (2,784 um) crosses back at the west end to sinks in both bands, and the
multiplexer's output returns north through the weight row's east end in
3,022 um (HPWL 797 um) to ``read_return``. The buffers that drive these four
nets take 4.0 ns of the path's 9.3 ns.

Not run or not checked: the script's crossing places come from routed vertical
runs, and on a database with guides only from global-routing cells of 7.2 um,
which are too coarse to place a net in a 2 um gap. The congestion run left out
the macro diodes. A ``find_timing_paths`` query after the path report above
stopped the OpenROAD session with a segmentation fault, so the places of the
path's cells were read from the database instead.

Crossing channels, judged at global route
-----------------------------------------

The fix opens channels through both rows of the spine, paid for by the end
channels, since the outline is fixed. Two variants were built side by side from
the same netlist, each with 4 threads, through placement, scan stitching and
the clock trees to global route, with the scripts of commit 0ede359 before its
tx_clk leaf (the pad entries were still the unslit ones, which does not touch
these figures). The d13259b layout's global route is the reference. Timing is
the flow's own before any repair at global route, slow corner, in ns.

.. code-block:: text

   layout                                   setup    TNS     hold    TNS    wire      crossing nets  guide/HPWL
   d13259b, no channel                      -0.896  -16.21  -0.578  -14.64  3.60 m    196            2.87
   one 50 um channel (weights 2|3, DEM 2|2) -1.591  -29.40  -0.263   -2.13  -         -              -
   two 30 um channels (2|1|2, DEM 2|1|1)    -0.803   -6.02  -0.194   -1.72  3.45 m    191            1.79

The single channel sits 230 um west of the centre, where the north band's
logic is not, and made timing worse; it was stopped at global route. The two
channels lie 223 um either side of the centre line. On that layout the
crossing nets pass the spine as follows (script on the global-route database,
without repair):

.. code-block:: text

   place                       nets    share      tracks used at the row's middle
   gap (either channel)         110    57.6%      channel 1: 54 of 124, channel 2: 57 of 124
   east end channel              33    17.3%      52 of 156
   beyond the core's east edge   24    12.6%
   west end channel              15     7.9%      23 of 156
   other (two zones, or coarse)   9     4.7%

Global routing overflowed nowhere. The -0.803 ns path is the shift-mode
scan-out path from the FIFO's last word to ``irq``, which the flow's sessions
time with the mode pins free; the functional paths left were lane multiplier
and lane sum paths (-0.37 ns at worst), inside the south band. After the
stage's repair the same run gave setup +0.026 ns and hold +0.117 ns, against
-0.297 ns and +0.091 ns on the d13259b layout, and the stage took 22 minutes
instead of 48. The two-channel variant went into commit 0ede359.

Not measured here: detailed-route lengths of the crossing nets on the channel
layout, and sign-off timing; those come from the third clean run.

Crossing nets in the third clean run's final layout
---------------------------------------------------

The same script on the final database of the third clean ``make signoff`` run
(commit 8ef8d7d, two 30 um channels), against the second clean run's final
layout at the top of this record:

.. code-block:: text

                                       d13259b (no channel)   8ef8d7d (two channels)
   crossing nets                       147                    173
   hpwl total                          156,886 um             169,041 um
   routed total, ratio to HPWL         379,638 um  2.42       252,579 um  1.49
   through a channel                   0                      117 (67.6%)
   west end, east end, east of core    58, 77, 12             10, 36, 8 (two zones: 2)

   zone (weight row)   tracks   used at the row's middle
   west end            156      19
   channel 1           124      54
   channel 2           124      65
   east end            156      51

Detailed routing follows the global route here too (guides 1.50, route 1.49).
The nets left at the east end run between the east half of the north band and
the lane sum and tx serializer in the south-east corner.
