Release 1.3 power
=================

Release 1.2.1 draws 96.46 mW at the typical corner over the peak workload's
window, 28.07 mW of it in the pads, whose share the 8 pF board load sets
(``tx_clk`` alone takes 13.89 mW). The 68.39 mW inside the core is what
release 1.3 works on. ``make power-breakdown`` splits a sign-off run's power
table by clock tree level and gate, register unit, macro access and unit
(``scripts/power_breakdown.py``). It fails unless its five classes add up to
sign-off's shares within 2% or 0.2 mW, and it was seen to fail on a copy of
the power table with one clock buffer's row multiplied by ten.

Breakdown of release 1.2.1
--------------------------

From the eleventh clean run's final database and sign-off run (build inputs of
9e9f866). The whole report is ``runs/release_1_3/breakdown_1_2_1.txt``.

.. list-table::
   :header-rows: 1

   * - Share
     - mW
     - Where it goes
   * - SRAM macros
     - 25.94
     - the five weight macros 24.20 (4.84 each, enabled in 99.8% of the
       cycles, 48.5 pJ a read); DEM 1.35 and angle 0.38, each read in 6.2% of
       the cycles
   * - Combinational
     - 15.45
     - lanes 11.07 (multipliers and accumulators), history 1.61, lane sum
       1.03, hold buffers 0.61 (696 cells); 4.15 of the total in repair
       buffers
   * - Registers
     - 14.59
     - lanes 5.02 (2.18 of it in 320 ungated accumulator bits), history 2.48,
       weight store 1.98, receive FIFO 1.76, receive capture 1.63 (222
       ungated bits on ``rx_clk``)
   * - Clock network
     - 12.42
     - ``clk`` 9.74 in 1,160 cells, ``rx_clk`` 2.64 in 362 cells; 1,311 of
       the 1,567 tree cells are ``buf_16``, and levels 10 to 12 of the ``clk``
       tree, where most leaf buffers sit, take 6.01
   * - Pads
     - 28.07
     - ``tx_clk`` 13.89, ``tx_data`` 12.39, the other 61 pads 1.80

The weight macros are the one large waste. Every slot reads eight taps from
each of them, while the bin that sets the address changes in only 6% of the
slots of the peak workload.

Changes and their expected gains
--------------------------------

.. list-table::
   :header-rows: 1

   * - Change
     - Share it attacks
     - Expected gain
   * - Weight cache (plan, Weight cache): a slot whose bin repeats takes its
       eight weights from registers beside its macro and leaves the macro
       idle
     - SRAM, 24.2 mW in the weight macros
     - In the peak window the RTL reads the weight macros in 2,032 of 33,300
       cycles and 3,903 of 4,157 slot starts hit (probe on the workload run),
       so the weight macros drop to about 1.5 mW: about 22.7 mW less, less
       the cache's own 960 flops behind 40 clock gates and its muxes
   * - Clock buffers: ``buf_8`` at the leaves and inside the tree, in place
       of the tree builder's ``buf_16``
     - Clock network, 12.4 mW
     - At the tree stage on a trial placement (default activity, typical
       corner), the clock group fell from 13.40 to 10.77 mW with ``buf_4``
       leaves and to 9.93 mW with ``buf_8`` inside as well; ``buf_4``
       leaves then broke the 0.16 ns clock slew limit on the final outline,
       so the leaves are ``buf_8``
   * - One address register beside each weight macro, holding still through
       a cached slot
     - Combinational and registers of the weight store (long address nets)
     - Small; it removes the buffer strings across the spine
   * - Split of the clk tree at the crossing channel's south mouth
     - Hold buffers and the band-to-band skew
     - The south band's extra depth and the channel wire cancel

Tree-stage trials
-----------------

Each trial ran the flow from synthesis to the clock tree stage on release
1.3's RTL at the commit named, six threads, placement parasitics, slow corner.
The first trial's floorplan still sized the core from the logic area, and the
cache's 67,000 um2 made it 68 um taller; the outline has been held at release
1.1's since (``flow/settings/floorplan.tcl``), and that trial's clock
power comparisons are relative only.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - North / south mean (ns)
     - Hold buffers
     - Result
   * - eleventh clean run
     - release 1.2.1, split at the north mouth
     - 2.166 / 2.911
     - 
     - 1.00 ns apart on the final extraction
   * - first (taller core)
     - split at the south mouth
     - 2.790 / 3.007
     - 
     - bands 0.22 ns apart; the outline error found
   * - first, ``buf_4`` leaves
     - 
     - 2.854 / 3.062
     - 1,146
     - clock group 13.40 to 10.77 mW
   * - first, ``buf_4`` leaves, ``buf_8`` tree
     - 
     - 2.880 / 3.109
     - 1,142
     - clock group 9.93 mW
   * - second (20b23f4)
     - outline held, ``buf_4`` leaves
     - 
     - 
     - stage stopped: 0.176 ns clock slew at a lane register at slow
   * - third
     - ``buf_8`` leaves and tree, cache filled from the read-data register
     - 3.060 / 3.122
     - 287
     - taken on to global route, then stopped for the next change
   * - fourth (55edad9)
     - cache filled from the macro's output
     - 2.916 / 3.096
     - 505
     - global route failed: 5,319 gcells of overflow, most of it on 160
       nets pushed round the spine's ends into the pad ring; 213 nets crossed
       the spine against 179 in release 1.2.1, among them the address nets of
       three copies that the placer had put north of the spine. Routing again
       with 30% more Metal2 and 20% more Metal3 (adjustments 0.5 and 0.4)
       still left 3,756
   * - fifth
     - as the fourth, the stretch of the DEM row over ``W4`` blocked to
       placement
     - 2.823 / 3.119
     - 803
     - dropped: the lane sum's registers moved to just north of the DEM row
       and were still clocked 1.3 ns late through their gate south of the
       spine, and hold buffers rose

The sixth trial fixes each address copy and its gate under its macro through
global placement (``flow/place.tcl``): 182 nets cross the spine, the placed
wire falls from 2.71 to 2.48 m, and the placer's routability figure from 1.155
to 1.137 (release 1.2.1: 1.135). Held fixed through the tree stage, one of them
overlapped a leaf buffer and legalization stopped, so they are released after
global placement.

Global route on the sixth trial's placement still failed with 6,082 gcells of
overflow, 5,400 of them in the pad ring beside the spine's ends. About 100 of
the overflowing nets join the south band to logic placed over ``W4``, where
the DEM row leaves a stretch free (the lane sum, the tx serializer and lane
registers, 3,136 cells), which the router can reach from the south only round
the spine's east end. The lanes, the lane sum and the tx serializer are all
pulled east towards the tx pads, which sit on the east edge level with the
spine's south face (y 910 to 994 um).

.. list-table::
   :header-rows: 1

   * - Trial
     - Change on the sixth
     - Nets crossing the spine
     - Global route
   * - seventh, eighth
     - the stretch over ``W4`` blocked to placement, hard or soft
     - 291
     - not routed: the logic moved north of the spine instead, and the tx
       leaf's clock slew reached 0.197 ns
   * - ninth
     - the lane sum's and tx serializer's registers held in the south band's
       east end through global placement
     - 191
     - 0 overflow after 37 extra iterations, but with long detours:
       4.49 m of wire, and setup -9.1 ns and hold -5.5 ns at slow on the
       global route's parasitics, so it was stopped
   * - tenth
     - as the ninth with the stretch over ``W4`` blocked
     - 187
     - 0 overflow after 17 extra iterations (16.5% of the capacity used,
       4.02 m of wire); setup -1.170 ns (the ``irq`` scan path that only the
       flow's sessions time at 10 ns) and hold +0.195 / +0.049 ns at slow and
       fast on the global route's parasitics; taken on to GDS
   * - eleventh
     - global-route reserves of 0.5 on Metal2 and 0.35 on Metal3 in place
       of 0.65 and 0.5
     - 182
     - failed with overflow

The tenth trial's tree stage puts the bands 0.65 ns apart at slow (north
2.503 ns over 859 registers, south 3.153 ns over 3,855): with the stretch over
``W4`` blocked and the output datapath held south, the north band lost a sixth
of its registers and its tree a level, so the split at the south mouth no
longer evens them out. The 0.25 ns target is open, and 562 hold buffers went
in at the tree stage.

In every trial the lane sum's registers, behind clock gates on both sides of
the spine's east end, arrive 1.2 to 1.5 ns after the band means, which the
setup and hold repair absorbs. They are listed as a weakness.

The tenth trial to its final database
-------------------------------------

The tenth trial (flow of commit 605409a, weight store of 55edad9, build
folder ``s25j``, six threads) ran on from global route through detailed route
(0 router violations), the four routed ECO rounds, fill and the final
database, and sign-off ran its parasitics, slack, clocks, power and ir checks
on it (``signoff run --only parasitics,power,ir,slack,clocks``): all five
passed. It is a trial, not a clean run, and the rest of sign-off, the GDS
checks and the hand-off views were not run on it. Its breakdown is
``runs/release_1_3/breakdown_trial10.txt`` and its picture
``runs/release_1_3/trial10_layout.png``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2.1 (eleventh clean run)
     - Tenth trial
   * - Power at typ on the workload
     - 96.46 mW
     - 72.78 mW (goal at most 90.0)
   * - SRAM macros
     - 25.94 mW (weight macros 24.20)
     - 3.39 mW (weight macros 1.66, enabled in 6.1% of the cycles)
   * - Clock network
     - 12.42 mW, 1,311 ``buf_16``
     - 10.39 mW, 892 ``buf_16`` and 734 ``buf_8``, 105 clock gates
   * - Registers
     - 14.59 mW
     - 14.79 mW (5,856 registers; the weight store 2.03 mW with the cache)
   * - Combinational
     - 15.45 mW, 696 hold buffers
     - 16.15 mW, 597 hold buffers
   * - Pads
     - 28.07 mW
     - 28.07 mW
   * - Power outside the pads
     - 68.39 mW
     - 44.71 mW
   * - Setup, hold (worst mode and corner)
     - +0.438, +0.121 ns
     - +0.389, +0.121 ns
   * - Static drop at the workload (sign-off)
     - 0.43 / 0.46%
     - 0.33%
   * - Drop at 1.25 times the peak (own check, peak 98.12 mW with every
       weight macro read)
     - 0.54 / 0.58% at 1.25 x the workload
     - 0.51 / 0.56%, Metal1 23.3% of its DC limit; the check then failed:
       8 of 323,912 VSS segments matched no supply shape (open)
   * - Band offset at slow (own check, at most 0.25 ns)
     - 1.004 ns
     - 0.812 ns: missed (north 2.391, south 3.202 ns)
   * - Weight address nets, worst routed length over distance (at most 1.5)
     - 2.27 (21 of 88 nets over), strings up to 20 times the distance
     - 3.59 (51 of 100 over): the copies sit 30 to 70 um from their pins,
       but each net also fed its own next-state logic; the copies were then
       split so that each net feeds its pin alone (4cbad8b, not yet laid out)

The power goal is met with 17.2 mW to spare, almost all of it from the
weight macros, and the clock network gave up 2.0 mW to the smaller buffers
despite 44 more clock gates and 1,017 more registers. The band offset and the
address nets are open, as is the unmatched VSS segment of the own supply
check.

Trial of the split address copies
---------------------------------

A trial of 4cbad8b (build folder ``s25k``, six threads) stopped at the tree
stage on 0.272 ns of clock slew at slow at ``u_reg_bank.out_shift[2]``: a clock
gate drove its three registers over 0.3 mm with no buffer, which the ``buf_16``
leaves of earlier trials had hidden elsewhere. The stage now strengthens each
driver of a register clock pin over 0.13 ns at slow (8f0506b), which put one
``buf_16`` behind that gate, and the worst register clock slew came to
0.124 ns. Tree-stage bands at slow: north 2.401 ns, south 3.023 ns.

The same trial ran on through global route (0 overflow after 15 extra
iterations) and detailed route (0 router violations). On its routed
database the address check still fails: 25 of the 50 ``A_ADDR`` nets and 17 of
the 50 ``A_BIST_ADDR`` nets are over 1.5, the worst at 2.56 (102 um routed for
a pin 40 um away). Each address register's output now has two sinks, its
macro pin and the scan input of the next flop in its chain, and the chain
order does not yet keep that flop beside it. This is open.

Address nets: the scan branch and the diodes
--------------------------------------------

Each address register now shifts out from its ``Q_N`` (626d510): the stitch
stage gives the 100 registers that drive the weight macros' ``A_ADDR`` and
``A_BIST_ADDR`` pins the kit's ``sg13g2_sdfrbp_1``, whose inverted output
carries the chain, so the macro pin is the address net's only load. Chains 1,
2 and 3 pass 13, 47 and 40 such links; the chain file counts them and the scan
shift check expects each chain's data inverted when the count is odd. The
check passed on the stitched netlist of the trial below (build folder
``s26a``, Verilator, 6 chains) and failed on the same netlist with chain 1's
count changed from 13 to 14. The ten registers of each copy also sit in the
order of their pins now, so no two address nets cross under the macro.

On that trial's routed database (tree stage of ca50dd5, the stitch of
626d510 without its diode rule) the check still failed: 25 of 100 nets over
1.5, worst 2.62 (``g_slot[4].addr[3]``: 70.1 um routed for a pin 26.7 um
away). The net's one other pin was its antenna diode, placed at the macro pin
and moved 28 um along the crowded row under the halo by legalization; the
branch to it was 43 um of the 70. A macro input net whose driver lies within
100 um of the pin now gets its diode beside the driver (626d510).

Clock bands at the tree stage
-----------------------------

The landing flow's tree put the south band 0.62 ns after the north band at
the tree stage (build ``s25k``: north 2.401 ns, south 3.023 ns at slow), and
the tenth trial's final layout 0.81 ns. Walking the clock paths of that
stage showed where the south band's time went, against a north register's
path of seven stages from the split:

- a wire buffer between the south root at the channel mouth and the tree's
  first buffer at the registers' centre, 525 um away (0.15 ns), which the
  clock-net repair puts on any clock wire over 300 um;
- wire buffers of one load on the tree builder's long level nets, every
  200 um (0.14 ns each);
- one more level of the tree, for 526 sinks against 334;
- below the clock gates, 0.60 ns on average against 0.37 ns in the north
  band: the history rows' gates clock 192 registers each, 0.84 ns below the
  gate.

Each idea was tried as a tree stage of its own on the same stitched database
(``s25k``, four threads), and judged by the bands' mean arrival at slow
right after the tree builder and its repairs (``clk bands at slow`` in the
stage log) and at the end of the stage (``clk_bands`` in its report):

.. list-table::
   :header-rows: 1

   * - Trial
     - Change against the landing flow
     - After the tree, north / south (ns)
     - Offset
     - End of the stage
   * - e1
     - 500 um between the tree builder's wire buffers
     - 2.378 / 2.927
     - 0.549
     -
   * - e2
     - south root at its registers' centre instead of the mouth
     - 2.452 / 3.270
     - 0.818
     - dropped
   * - e4
     - clock gates over 64 registers cloned, 48 a clone (40 clones)
     - 2.401 / 2.910
     - 0.509
     -
   * - e5
     - e1, e4 and a clock wire limit of 600 um
     - 2.296 / 2.614
     - 0.318
     - 2.413 / 2.704; stopped on 0.170 ns of register clock slew
   * - e6
     - e5 with clones of 24 over 32 (110 clones)
     - 2.308 / 2.608
     - 0.300
     - stopped on clock slew; dropped for 0.02 ns
   * - e7
     - e1, e4, the band roots' nets kept free of wire buffers, limit 300 um
     - 2.378 / 2.789
     - 0.411
     -
   * - e8
     - e7 with a limit of 450 um
     - 2.323 / 2.744
     - 0.421
     -
   * - e10
     - e5 and the north band's ``buf_8`` tree buffers as ``buf_4`` (67)
     - 2.396 / 2.614
     - 0.218
     - stopped on clock slew
   * - e11
     - e5, every north tree buffer a ``buf_4`` (234), a gate with registers
       on both sides of the spine cloned for each side
     - 2.656 / 2.586
     - -0.070
     - 2.775 / 2.678; stopped on 0.166 ns of clock slew
   * - e12
     - e11 and the south band's inner levels as ``buf_16`` (22)
     - 2.656 / 2.546
     - -0.110
     - dropped: no need, and more clock power
   * - e14
     - e11, the leaf drive buffering the slow registers at their own centre
     - 2.656 / 2.586
     - -0.070
     - 2.775 / 2.676, register clock slew 0.132 ns; setup -0.778 ns (the
       irq scan path, which the flow times at 10 ns), hold +0.274 / +0.120 ns

e14 is commit 626d510's tree stage. The register that stopped e5, e10 and
e11 on clock slew (``u_weight_store.men[0]``) hung on a tree level's net
beside six leaf buffers, 600 um clock wires allowed, and the leaf drive's
buffer at the centre of all seven loads left it at 0.166 ns; the buffer now
goes to the slow registers' own centre. In every trial with the 600 um limit
the tree builder's own gate cloning appeared too: it cloned the output
shift's gate, whose five registers sit beside the lane sum south of the
spine while its other two stay north, and left the clone's clock pin
unconnected. Sign-off's equivalence check, run on that tree-stage database,
failed on exactly those five registers. Such a gate is now cloned for each
side before the tree is built, and the tree stage fails on any register or
gate left without a clock (seen failing on that database).

A ``buf_4`` tree in the north band is balancing by size: it drives a fifth of
the registers over a narrower area, saves clock power, and puts no delay cell
or extra stage on the north band's path. The stage-end figures put the north
band 0.10 ns after the south band; on the tenth trial the final extraction
moved the two bands 0.16 ns further towards the south band than the stage's
estimate did.

Supply check
------------

The 8 VSS segments of the tenth trial that matched no supply shape were the
TopMetal1 to TopMetal2 vias of the two east supply straps: sign-off's drop
analysis put each via's two nodes on neighbouring grid points of the two
layers, 3.3 to 4.5 um apart, and neither node lay inside the via. The check now
takes the one via of that layer pair that overlaps the box between the two
nodes (626d510) and prints the first unmatched segments when it fails. On the
tenth trial's final database it then passed: drop at 1.685 times the
workload 0.51% (VDD) and 0.56% (VSS).

Twelfth clean run (626d510)
---------------------------

One uninterrupted ``make signoff SIGNOFF_FLAGS=--record BACKEND_THREADS=0-5
SIGNOFF_CORES=8`` on a fresh clone of 626d510 inside the project's folder, with
an empty ``build/`` and ``HOME`` (build folder ``clean_n``), started at 05:08.
By the stage databases' times: start to placement 4 minutes, scan stitching 1,
tree stage 8, global route 16 (0 overflow), detailed route 26 (0 violations,
two antenna rounds), the four ECO rounds 57, fill and final database 1, GDS 31
(most of it the metal fill), sign-off 63 (its DRC alone 63, alongside the
other checks). Sign-off: **SIGNOFF FAIL, 26 passed; failed: drc, slack,
exceptions, goals** (frozen, rebuilt, levels and record not applicable).

- ``slack``: setup at func and bist slow -0.187 ns on one path, from
  ``u_angle_store.table_bank`` to ``u_spi_slave.read_return[29]`` (1 of
  12,842 endpoints). On the routed database the same path had +3.6 ns; each
  of the four ECO rounds buffered its long net once more at the driver (a
  ``buf_8`` at 90% of a limit or more, then wire buffers), and the data path
  grew to 9.1 ns. The ``buf_4`` north tree adds 0.55 ns of skew against it:
  the launch register's clock came through four ``buf_4`` levels of the
  register tree, two of them driving 0.16 and 0.22 pF at 0.26 to 0.36 ns of
  slew (0.37 to 0.51 ns a stage at slow), the capture register's through the
  lighter clock gate tree.
- ``goals``: setup -0.187 ns against +0.25; hold +0.082 ns at fast against
  +0.10, at a weight macro's ``A_BIST_ADDR[0]``: the fourth ECO round's own
  edits (3 load buffers, 7 changed cells, 11 nets routed again) took the
  fast hold from +0.121 to +0.082 ns on its extraction, which no later round
  repairs. The south band now clocks earlier than before, against the
  macros' early clock.
- ``exceptions``: the false path from ``spi_cs_n`` to ``spi_miso`` matches
  no path, since ``spi_miso``'s data no longer passes a ``spi_cs_n`` gate.
  Removed from the func and bist constraints on main.
- ``drc``: GFil.g, the die's GatPoly density 14.96% against 15% (1,023,815
  um2). The own active fill's GatPoly bars are 1.6 um wide now (1.4 before),
  which adds 32,500 um2 over the same 16,263 tiles (15.44% by count); not yet
  through the deck.

Figures of that run, sign-off unless named:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2.1 (eleventh clean run)
     - Twelfth clean run
   * - Power at typ on the workload
     - 96.46 mW
     - 72.56 mW (goal at most 90.0)
   * - Outside the pads (clock, registers, logic, SRAM)
     - 68.39 mW (12.42, 14.59, 15.45, 25.94)
     - 44.48 mW (9.93, 14.78, 16.38, 3.39)
   * - Pads
     - 28.07 mW
     - 28.08 mW
   * - Setup, func and bist, slow / typ / fast
     - +0.438 / +1.325 / +1.126 ns
     - -0.187 / +1.310 / +1.126 ns
   * - Setup, shift, slow
     - +2.120 ns
     - +2.695 ns
   * - Hold, every mode, slow / typ / fast
     - +0.340 / +0.210 / +0.121 ns
     - +0.279 / +0.159 / +0.082 ns
   * - Static drop at the workload (sign-off)
     - 0.43% / 0.46%
     - 0.346% (4.15 mV)
   * - Placed cells, logic cells, utilization
     - 42,997, 33,440, 59.0%
     - 46,995, 35,719, 61.3%

The band offset, the address nets and the other own checks of this run are
in the next section.

Own checks of the twelfth clean run
-----------------------------------

``make -k backend-checks`` after sign-off (records in ``runs/release_1_3/``):

- Supply drop and current density at 1.25 times the peak: passed (the
  supply check's via match of 626d510 found every segment). Peak 97.90 mW,
  1.349 times the workload; at 1.25 times it the drop is 0.55% (VDD) and
  0.58% (VSS), Metal1 at 24.3% and 27.3% of its DC limit, TopMetal1 at 5.1%
  and 8.3%.
- Scan shift through all six chains of the final netlist, with chains 1 to 3
  passing 13, 47 and 40 inverting links: passed. Four-state reset, outline and
  utilization, BIST and BIST fault runs on the final netlist, TopMetal2
  spacing: passed. ``make pad-map`` leaves ``doc/pad_map.rst`` unchanged.
- Clock arrival at slow (``clock_tree_clean12.txt``): north band 2.867 ns
  (846 registers, skew 0.477), south band 2.684 ns (3,895, skew 0.907); band
  offset **-0.183 ns**, within the 0.25 ns target (1.2.1: +1.004 ns); typ
  -0.087, fast -0.034 ns. The ``buf_4`` north tree that gives it also gives the
  setup miss above.
- Weight address nets (``address_nets_clean12.txt``): **failed**, 12 of 100
  nets over 1.5, worst 2.49 (``g_slot[4].addr[3]``: 66.6 um routed for a pin
  26.7 um away). Every net now has the macro pin as its only load, but a
  macro input's antenna diode, placed beside the driver and moved by
  legalization, lands up to 23 um away in the crowded rows under the macro
  (1,480 diodes at macro pins, 586 of them at a driver within 100 um). The
  buffer strings of release 1.2.1 are gone: no address path has a repeater.
- Data transition at slow: **failed** on 2 of 157,814 pins, 1.283 and 1.156
  ns, both on the long net of the setup miss (``_61295_`` and the fourth
  round's load buffer behind it).
- Hold buffers by class (``hold_buffers_clean12.txt``):

  .. list-table::
     :header-rows: 1

     * - Class
       - Release 1.2.1
       - Twelfth clean run
     * - scan
       - 78
       - 133
     * - ports
       - 97
       - 87
     * - macros
       - 72
       - 20
     * - crossings
       - 0
       - 30
     * - band to band
       - 17
       - 1
     * - within a band
       - 432
       - 377
     * - total
       - 696
       - 648

- Power breakdown (``breakdown_clean12.txt``): clock network 9.93 mW in 1,707
  cells (953 ``buf_16``, 236 ``buf_4``, 211 ``buf_8``, 151 clock gates of which
  41 are clones), registers 14.78 mW, logic 15.75 mW and hold buffers 0.62 mW,
  SRAM 3.39 mW, pads 28.08 mW.
- Hand-off views: the timing models equal the layout within 2 ps on all 36
  clk arcs and all 12 ``spi_cs_n`` arcs; the ``spi_miso`` enable view of
  626d510 stopped on the data path that release 1.3 removed, as on the tenth
  trial (corrected in a97d35a, which passes on the tenth trial's final
  database: enable 5.621 ns, release 4.454 ns at slow).

Trials after the clean run
--------------------------

On the twelfth run's placement (build folders ``t1`` and ``t2``, tree stage
to detailed route, clock arrival on the routed extraction at slow, nominal
capacitance):

.. list-table::
   :header-rows: 1

   * - Tree
     - North / south (ns)
     - Band offset
   * - ``buf_4`` throughout the north tree (the clean run)
     - 2.765 / 2.614
     - -0.151
   * - no band resized (t1)
     - 2.572 / 2.898
     - +0.325
   * - ``buf_4`` at the north leaves alone (t2, 47 leaves)
     - 2.749 / 2.618
     - -0.131

On the routed database the setup path of the clean run had +3.617 ns with
the ``buf_4`` tree (launch clock 0.47 ns after capture), +4.061 ns in t1 and
+4.542 ns in t2 (0.16 ns); it failed only after the ECO rounds. The stage's
``clk_bands`` line at the tree stage had read 2.775 / 2.676, 2.506 / 2.741
and 2.585 / 2.741 ns for the three trees: the placement estimate misjudges
the ``buf_4`` levels that drive long wires, and so the trees are now judged
on the routed extraction (``scripts/report_clock_tree.tcl`` with ``ODB``
naming the routed database and ``SPEF`` its extraction; 0.01 ns from the
final figure on the tenth trial, 0.824 against 0.812 ns). t2 is what main now builds. Its run through the ECO rounds was started
late and had not finished at this record; after the first round its own
extraction gave +0.084 ns of fast hold, so the rounds' hold loss is not the
``buf_4`` tree's.

A trial of the address diodes in the held address row (build folder ``d1``:
each diode created at the placement stage beside its register, the global
route stage adding none to a net that has one) found the diodes 38 um off
their registers after the later stages, and 25 of 100 nets over 1.5 (worst
3.03). Followed through the stage databases, a diode stayed beside its
register through placement; the stitch stage's wider ``sdfrbp_1`` pushed it
to the row below, and the legalizations of the tree stage and of global
route took it 23 and 11 um further. The trial was dropped. What it suggests,
not yet tried: give the address registers their ``sdfrbp_1`` at placement,
and keep the address row and its diodes fixed through the later stages.

Trial t2 to the final layout
----------------------------

t2 (main at 9e503d7: ``buf_4`` at the north leaves; the twelfth run's
placement) was taken through the four ECO rounds, fill, final and GDS with
the GatPoly fill of 8da6525, and sign-off was run on it for antenna,
electrical, slack, clocks, drc and goals (build folder ``t2``; not a clean
run). Fast hold
on each round's own extraction: +0.084, +0.108, +0.121, +0.121 ns; the
flow's worst setup at slow, -0.148 ns in every round, is a path that exists
only with the mode pins free (an ``rx_fifo`` register through the scan-out
mux to ``irq``, launched by rx_clk and timed against clk), which sign-off's
shift mode times at +2.70 ns. Sign-off on the final database: antenna,
electrical, slack, clocks and drc passed (the deck with density, 53 min: the
1.6 um GatPoly bars clear GFil.g); goals failed only on the figures that a
partial run does not measure (power, die area, bench); setup +0.415 ns in func and bist at slow (the
path of the twelfth run's miss, ``table_bank`` to ``read_return``, at
+3.59 ns), +2.703 ns in shift; hold +0.121 ns at fast in every mode (+0.205
typ, +0.351 slow). The own data transition check at slow (func): 0.839 ns
worst, passed. The weight address check on its third round: 16 of 100 nets
over 1.5 (worst 2.44), each the diode placed beside the driver and moved off
by legalization, as in the clean run.

Address rows (trial a1)
-----------------------

a1 (build folder ``a1``) placed each slot's address register and its two
clock gates in the row under the macro's halo and the BIST collar's address
register in the row below, both in pin order, each register with its pin's
diode in the slot beside it and the slot as wide as ``sdfrbp_1``; both rows
stay ``FIRM`` to the end. Findings, each fixed on main before the clean run:

- At the tree stage the timing repair sized two slot-0 registers up to
  ``sdfrbp_2``, which overlapped their diodes, and legalization failed
  (DPL-0033). Held with ``set_dont_touch``, a register's input could take no
  hold buffer (RSZ-3006). The repairs' sizes of row cells are now put back
  after each repair (one or two per stage since).
- Global route gave one diode to a net into several macros, since a net with
  any diode was skipped (1,009 diodes against 1,480). Only the placement
  stage's own diodes now stand for a pin's.
- Global route's antenna repair left one row register ``PLACED`` where it
  stood; each stage now sets the rows ``FIRM`` again by name and counts them
  (110).
- On the routed database, 3 of 100 nets over 1.5 (worst 1.88). Every A_ADDR
  net and every BIST net without a repeater was within 1.08; the three were
  BIST address nets whose hold repair (the registers now sit 30 um under
  their pins, and the macro's BIST address hold time is 0.29 ns at fast) had
  put a ``dlygate4sd3_1`` on 21 of the 50, legalized below the rows up to
  38 um off the line to the pin. Each row slot now keeps 4.32 um after the
  diode, and each repair's repeater on a row register's output is seated
  there ``FIRM``.

Starts before the thirteenth clean run
--------------------------------------

Each start was a fresh clone with an empty ``build/`` and ``HOME``; each was
stopped or failed before its end, and the next commit fixed what it showed:

.. list-table::
   :header-rows: 1

   * - Commit
     - Stopped at
     - Cause, fix
   * - a69105f
     - placement (stopped)
     - global route skipped every net with a diode, so a net into several
       macros kept one diode (1,009 against 1,480); 6ac43b4 skips only the
       placement stage's own
   * - 6ac43b4
     - detailed route (failed)
     - global route's antenna repair left one row register ``PLACED``; the
       route stage's count found 109 of 110; 1c93378 sets the rows ``FIRM``
       again by name in each stage
   * - 1c93378
     - global route (stopped)
     - trial a1's hold cells off the line to the pin; 1b946c0 keeps room
       for them and seats them
   * - 1b946c0
     - first ECO round (failed)
     - 32 cells that earlier legalizations had put into the rooms were
       locked under the newly seated hold cells (DPL-0033); 7b4cdb1 leaves
       them free to move
   * - 7b4cdb1
     - first ECO round (stopped)
     - on its routed database 2 of 100 address nets over 1.5 (worst 2.06):
       the net from a seated hold cell to the pin had no address diode, and
       global route gave it one beside the driver that legalization put
       32 um off; ef73914 moves the address diode onto the seated cell's
       output

Thirteenth clean run (release 1.3)
----------------------------------

One uninterrupted ``make signoff SIGNOFF_FLAGS=--record FLOW_THREADS=12
BACKEND_THREADS=0-11 SIGNOFF_CORES=12`` on a fresh clone of ef73914 inside
the project's folder, with an empty ``build/`` and ``HOME`` (build folder
``clean_p``), 150 min, exit status 0. Sign-off: **SIGNOFF PASS
dbf_chip: 30 passed** (frozen, rebuilt and levels not applicable, record
written). Release run on the same build from the same clone, with the
recorded ``runs/signoff.csv``, ``signoff run signoff/dbf_chip.toml -j 12
--release``: SIGNOFF PASS (31 checks: lock and record compared; frozen, rebuilt and levels not applicable), 22 min. It was started once sign-off had given its verdict,
while the own checks and the views still ran; neither writes what sign-off
reads.

Stage times, twelve threads: synthesis to placement 4 min, stitch 1, tree 7,
global route 6, detailed route 11, four ECO rounds 30, final 1, GDS 30,
sign-off 54, own checks, views and pictures 6.

Figures:

- Power at typ on the workload **72.88 mW** (goal 90.0; 1.2.1 96.46): pads
  28.08, clock network 10.20, registers 14.84, combinational 16.38 (hold
  buffers 0.69 of it), SRAM 3.39 mW (``breakdown_clean13.txt``).
- Setup at slow **+0.313 ns** in func and bist (``setup_worst_clean13.txt``:
  ``rx_data[1]`` into a cache register's scan input, through the receive
  bus's hold cells and the scan input's delay string), +2.567 ns in shift;
  typ +1.248, fast +1.094 ns. Hold **+0.141 ns** at fast (a slot-0 address
  register into its macro pin), +0.224 typ, +0.344 slow. TNS 0 everywhere.
  The ECO rounds' own extractions gave fast hold +0.066, +0.101, +0.141,
  +0.141 ns: the 0.14 ns margin let the third round end above the goal.
- Bands' clk offset at slow **+0.148 ns** (north 2.474, south 2.622 ns; typ
  +0.086, fast +0.050; ``clock_tree_clean13.txt``).
- Weight address nets **within 1.19**, all 100 (``address_nets_clean13.txt``;
  1.2.1: 2.27). 43 of them run through a hold cell seated beside its
  register; the net from it to the pin is the one judged.
- Data transition at slow 0.836 ns worst (func, shift, bist).
- Hold buffers 764 (``hold_buffers_clean13.txt``): scan 178, ports 93,
  macros 89, crossings 26, band to band 0, within a band 378 (twelfth run
  648: 133, 87, 20, 30, 1, 377). The macro class grew by the address and BIST
  address nets, whose registers now sit 30 um under their pins. The hold
  margin is 0.14 ns (0.12 in the twelfth run).
- DRC 0 with fill and seal ring, LVS, antenna, equivalence, RTL check,
  gate-level simulation, crossings, mutants (96.7%) and faults passed. IR
  drop 0.354% at the workload; own check at 1.25 times the peak of 98.22 mW:
  0.56% (VDD) and 0.60% (VSS), Metal1 at 26.9% and 25.4% of its DC limit.
- Own checks: scan shift through all six chains (inverting links 0, 13, 45,
  42, 0, 0), four-state reset, outline and utilization (61.5%), TopMetal2
  spacing, BIST and BIST fault runs on the final netlist, pad map unchanged,
  power shares: passed. Views: written and read back; the timing models equal the layout within 2 ps on the 36 clk and 12 spi_cs_n arcs; spi_miso enable 5.668 ns and release 4.420 ns at slow (at most 10; ``runs/hand_off_views.rst``).
