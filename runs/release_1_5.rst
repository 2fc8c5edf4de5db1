Release 1.5: timing under the crosstalk bound
=============================================

Release 1.5 keeps release 1.4.1's floorplan, macro placement, pad ring and
placement flow, and its RTL mends three defects of release 1.4.1 (Nineteenth
clean run: the RTL mends). It closes timing against the crosstalk bound, which
release 1.4.1 failed by 1.311 ns of setup and 0.076 ns of hold: the clock nets
above the leaf level are routed on a spacing rule, the longest of them also
twice as wide, and the routed ECO rounds repair setup with the coupling
counted as the bound counts it. The bound is now a check of ``make signoff``,
and so is the rule (``make clock-rule-report``).

Causes on release 1.4.1's layout
--------------------------------

The bound counts each coupling capacitor twice on late paths and leaves it out
on early ones. Its setup misses were the lanes' multiplier paths. The five lanes
share the south band's east half, since the tap bus and the lane sum pull every
lane there, and placement mixes them: the 139 registers of lane 2 spread from
x 1181 to 2387 um, and its multiplier from ``sample[0]`` to ``product_q[23]``
spans 560 um, through nets of 100 to 300 um behind ``buf_1``, ``buf_2`` and
``xnor2_1`` cells (``sample[0]`` itself drives 162 fF from an
``sdfrbpq_1``, 1.03 ns at slow). Its hold misses were at the DEM and weight
macros' inputs, whose capture clock comes through the macro row trunks. Those
carried 50 and 60% of their capacitance in coupling, the trunk from the split
38%, an rx_clk net through the east crossing channel 64%, and the clock nets
above the leaf level 23% on average (``make clock-rule-report`` on release 1.4.1's layout,
``clock_rule_clean16.txt``).

Trials
------

Each trial ran from release 1.4.1's placement or from its own, on six threads,
and was judged by the bound on the flow's own extraction, which gives release
1.4.1's sign-off figures to the picosecond (-1.311 / -0.076 / -0.075 ns).

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Trial
     - Result
     - Decision
   * - Lanes held below their weight macros: each lane's registers anchored
       through global placement in a box under its macro, as the floorplan
       first drew it
     - Global route overflowed by 379 (310 on Metal3), almost all in the pad
       ring west and east of the core, where nets from the lanes ran round
       the spine; demand +12%
     - dropped
   * - The five lanes held side by side in the east half, 250 um each
     - No overflow, but 5.2% more wire at global route (4.30 against
       4.09 m) and setup TNS -3.43 ns against -2.06 on the estimate
     - dropped
   * - Routed ECO rounds on release 1.4.1's database, setup repaired on the
       bound's late parasitics by sizing and pin swaps
     - bound setup -1.311, then -0.788 and -0.422 ns after two rounds (TNS
       -54.5, -4.5, -1.3 ns), 290 and 33 cells upsized, no cell added. That
       repair still counted the capture clock's coupling once (review R55).
     - kept, with the capture clock at the bound's count
   * - The same rounds repairing hold on the bound's early parasitics
     - 845 hold buffers in the first round
     - dropped: hold stays on the extraction as it is
   * - Spacing rule from the database's clock nets, default width
     - The four trunks were still signal nets at the tree stage and took no
       rule (review R57). Bound before the ECO rounds: setup -1.251, hold
       -0.130 / -0.133 ns
     - query taken from the timer's clock network
   * - Seventeenth clean run (build inputs 71faa22): the rule on the 458
       nets above the leaf level, the six nets of 1 mm or more also twice as
       wide
     - Global route without overflow, demand 450,217 against 430,853
       (+4.5%). Bound after routing: setup -1.130, hold +0.154 at slow and
       +0.040 ns at fast; after the first ECO round -0.413, +0.083 and
       -0.013 ns. In the second round, after the antenna repair put a diode
       on the clk pad buffer's net, the detailed router left that net and the
       trunk unconnected (DRT-0206) and the run stopped
     - default width on every rule net; the bound's hold repaired to zero in
       the ECO rounds

Clock spacing rule
------------------

At the end of the tree stage every clock net that drives another clock cell
goes on a non-default rule with 0.42 um spacing on Metal2 to Metal5, twice the
kit's minimum, at the default width: 458 nets, found from the timer's clock
network, and 1,079 leaf nets on the default rule. The rule is applied after the
tree is built and balanced, so the tree stage's figures are release 1.4.1's
(bands 2.636 and 2.704 ns at slow, register latency 2.527 ns).

Global routing took 4.5% more of the routing resources than on release 1.4.1's
tree (demand 450,217 against 430,853, 17.52% against 16.77%) and overflowed
nowhere. Three nets on the rule cross the spine: the clk pad buffer's net and
the trunk from the split through the west crossing channel, and an rx_clk net
through the east one. At the global route the channels carried 53 and 59 nets
against 57 and 58 (``scripts/measure_spine.tcl``), and no clock net above the
leaf level runs on Metal5 over a macro, before or after. The two nets in the
west channel came out 37% heavier than on the default rule (325 and 376 fF
against 237 and 276 fF routed), because the rule pushed them off the
channel's straight tracks, and on the global route's estimate the trunk was
2.9 times as heavy (541 against 187 fF). That estimate put the north band's
clock late at the global route (hold -1.087 ns at fast before the repair), and
the repair put six hold cells on a scan input into the north band, whose setup
then read -1.224 ns after routing until the first ECO round sized its drivers.
The two macro row trunks, which run along the rows beside the spine, came out
lighter (211 and 163 fF against 297 and 289 fF).

ECO rounds on the bound
-----------------------

Each round repairs setup on the bound's parasitics (coupling twice on late
paths, none on early ones) by sizing alone, then the bound's hold to zero on
the same parasitics, then hold on the extraction with the flow's 0.14 ns
margin. Each round reports the bound before its edits (``routed_bound``) and
on its own extraction (``extracted_bound``). In the eighteenth clean run:

.. list-table:: Bound at slow (setup, hold) and fast (hold) on the flow's extraction, ns
   :header-rows: 1

   * - Stage
     - Setup, slow (TNS)
     - Hold, slow
     - Hold, fast
     - Hold buffers added
   * - after routing
     - -1.505 (-49.9)
     - +0.161
     - +0.045
     - 19 at global route
   * - first round
     - -0.430 (-2.2)
     - +0.287
     - +0.088
     - 151
   * - second round
     - -0.166 (-0.21)
     - +0.287
     - +0.091
     - 8
   * - third round
     - -0.165 (-0.17)
     - +0.257
     - +0.090
     - 1
   * - fourth round
     - -0.165 (-0.17)
     - +0.287
     - +0.091
     - 0

The setup repair's own count ran ahead of the extraction in every round: the
third round reported +0.277 ns for the endpoint that its extraction then put
at -0.165 ns. Part of the gap (0.08 ns at the start of that round) came from
the nets that the electrical repair had just buffered, which keep no
parasitics until the next extraction. The rest comes with the reroute of the
resized cells' nets and the legalization of the larger cells. Two orders that
repair setup ahead of the electrical repair were tried on this run's routed
database and both stopped in the first round: inside the incremental global
route the electrical repair could not rebuild a resized cell's net from the
global route (RSZ-0074), and ahead of it the resizer crashed in the global
router's callback. The patch is kept out of the main line.

Eighteenth clean run
--------------------

One uninterrupted ``make signoff SIGNOFF_FLAGS=--record FLOW_THREADS=12
BACKEND_THREADS=0-11 SIGNOFF_CORES=12`` on a fresh clone of cacea65 inside the
project's folder, with an empty ``build/`` and ``HOME``. Synthesis and
placement gave release 1.4.1's databases to the byte. Sign-off gave SIGNOFF
PASS (30 checks). No release run was made, since two of the release's own
targets were missed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4.1 (sixteenth run)
     - Eighteenth run
   * - Crosstalk bound, setup at slow, sign-off's parasitics (flow's extraction)
     - -1.311 ns, 102 endpoints
     - -0.005 ns (-0.165 ns), 1 endpoint (missed)
   * - Crosstalk bound, hold at slow / fast (flow's extraction)
     - -0.076 / -0.075 ns
     - +0.287 / +0.091 ns
   * - Clock nets above the leaf level on the spacing rule
     - 0 of 458
     - 458 of 458
   * - Setup / hold (sign-off)
     - +0.500 / +0.141 ns
     - +0.494 / +0.140 ns
   * - Bands at slow, spread north / south, offset
     - 0.276 / 0.455, +0.197 ns
     - 0.218 / 0.335, -0.060 ns
   * - Hold buffers (at most 764)
     - 692
     - 797 (missed)
   * - Power at typical, workload
     - 74.57 mW
     - 74.27 mW (clock network 10.89 mW)
   * - Capture simulation
     - seed 1, 0 wrong
     - seeds 1 and 2, 34,650 and 34,626 bits compared, 0 wrong
   * - Data transition at slow, address nets, spares
     - pass
     - pass (every core pin at most 1.0 ns, 100 nets within 1.5)

The spacing rule brought the bound's hold into the macros from -0.076 ns to
+0.287 ns at slow without a hold cell for it. The band offset turned from
+0.197 to -0.060 ns, the north band now the later, since the trunk from the
split to the north root came out heavier on the rule (above).
The hold buffers grew by 105: 151 in the first ECO round, after its setup
repair had upsized 289 cells on the bound, and 19 at the global route on scan
inputs into the north band behind the trunk's estimate.

On sign-off's parasitics ``make crosstalk-report`` gave setup -0.005 ns in
func and bist at slow on one endpoint and hold +0.287 / +0.091 ns
(``crosstalk_clean18.txt``), and ``make clock-rule-report`` passed with 458
nets on the rule (``clock_rule_clean18.txt``). That report reads 0.39 fF of
coupling on all 458 nets together (9,856 fF on release 1.4.1's layout): at
twice the spacing sign-off's extraction keeps almost no coupling capacitor on
them, which was not looked into further.

Nineteenth clean run: the RTL mends
-----------------------------------

The main line's RTL gained three mends after the eighteenth run (plan, RTL
freeze): the strobes' synchronizers without reset and their history flops
cleared by the chip reset, ``OUT_SHIFT`` registered with the lane sum, and the
FIFO's shown read pointer following the read pointer one Gray step at a time.
On the new RTL the locked bench, coverage and mutants pass (one survivor,
``rtl/rx_fifo.sv:83``, as before), as do the three new checks of ``make ci``
(Notes on the checks), and ``.ci/run`` passed on a fresh clone of 1a31565 in
1,703 s on three cores.

``make signoff SIGNOFF_FLAGS=--record FLOW_THREADS=12 BACKEND_THREADS=0-11
SIGNOFF_CORES=12`` on a fresh clone of f9814bf, with an empty ``build/`` and
``HOME``, was started at the session's 69th minute. Two earlier starts on
ba54a48 and 19e2a7b were stopped within the first hour, when the FIFO mend and
then the strobe history's set flops (review R59) changed. Synthesis gave 36,593
logic and 5,972 sequential cells, placement 58.75% utilization, and the tree
stage bands of 2.584 and 2.713 ns at slow (spread 0.374 and 0.455 ns). Global
routing overflowed nowhere (demand 451,936, 17.59%). On the route's estimate
setup read -0.866 ns at slow and hold -0.999 ns at fast on 489 endpoints (TNS
-27.6 ns), and the stage's hold repair, which legalizes and routes again after
each iteration, took about five minutes an iteration: after 20 iterations,
1 h 40 min, it had inserted 68 buffers and held hold at -0.395 ns. The run had
not left the global route stage when this record was written, so it gave no
routed layout, no sign-off and no figure against the release's targets.

A timing session on the run's tree-stage database, routed globally in the same
way, showed the two causes. Of the 496 endpoints under the 0.14 ns margin at
fast, 288 are FIFO word bits on ``rx_clk``, whose gated clocks arrive about
0.3 ns after the capture registers that feed them (``stored[169]`` at +0.039
ns), so each takes a delay cell. The worst are the north band's registers
behind the angle macros: on the estimate their clock arrives at 3.294 ns at
fast, against 1.368 ns on the tree stage's own figure, which is the trunk's
estimate on the spacing rule (Clock spacing rule, above), and
``macro_data[10]`` of angle bank A reads -0.893 ns. The eighteenth run met the
same estimate with 19 cells. A next run would take the three spine-crossing
nets off the rule, as the trial above did, or leave the repair of such hold
misses to the routed ECO rounds, and balance the FIFO words' gated clocks
against the capture registers at the tree stage.

Twentieth clean run: the RTL mends laid out
-------------------------------------------

The global route stage now repairs slews, loads and setup only (46affad):
hold stays with the tree stage, on placement parasitics, and with the routed
ECO rounds, on the extraction. ``make signoff SIGNOFF_FLAGS=--record
FLOW_THREADS=12 BACKEND_THREADS=0-11 SIGNOFF_CORES=12`` ran on a fresh clone
of 46affad with an empty ``HOME``. Its ``build/`` began as a copy of the
nineteenth run's, whose stages up to the tree stage have the same inputs: the
stage hashes matched, so the run began at the global route and took the
nineteenth run's synthesis, placement and tree stage databases as they were.

The global route stage took nine minutes. On the route's estimate setup read
-0.866 ns at slow and hold -0.999 ns at fast, as in the nineteenth run; after
the setup repair (17 buffers, 21 cells upsized) setup read -0.772 ns, the
``irq`` output in the flow's constraints. After detailed routing (0
violations, 3.18 m of wire) the extraction gave setup -0.102 ns at slow and
hold +0.048 ns at fast: the estimate's hold misses behind the trunk were not
there. The first ECO round took an hour, most of it in the setup repair on
the crosstalk bound.

.. list-table:: On the flow's extraction, ns
   :header-rows: 1

   * - Stage
     - Setup, slow
     - Hold, fast
     - Bound setup, slow (TNS)
     - Bound hold, slow / fast
     - Hold buffers added
   * - after routing
     - -0.102
     - +0.048
     - -1.939 (-45.9)
     - +0.152 / +0.037
     - 645 at the tree stage
   * - first round
     - -0.081
     - +0.130
     - -0.376 (-2.77)
     - +0.238 / +0.091
     - 158
   * - second round
     - -0.076
     - +0.137
     - -0.255 (-0.28)
     - +0.265 / +0.091
     - 9
   * - third round
     - -0.075
     - +0.108
     - -0.254 (-0.25)
     - +0.207 / +0.072
     - 2
   * - fourth round
     - -0.075
     - +0.141
     - -0.254 (-0.25)
     - +0.266 / +0.091
     - 1

The final layout has 815 hold buffers against 764 (scan 173, ports 93,
macros 86, within a band 463, none on a crossing), 48,944 cells and 62.1%
utilization. Of the first ECO round's 336 hold inputs under the 0.14 ns
margin, 30 of the 32 that its log names are receive FIFO word bits, with
slack from +0.048 ns up: their gated clocks come after the capture registers
that feed them (trial below). The bound's setup misses by 0.254 ns on the
flow's extraction after the fourth round, more than the eighteenth run's
0.165 ns.

Sign-off passed 27 checks in the order it ran them: lock, design, size,
structure, bench, coverage, placement, antenna, grid, equiv, parasitics,
electrical, macros, corners, slack, clocks, constrained, sdc, exceptions,
routing, gatesim, power, mutants (survivor ``rtl/rx_fifo.sv:83``), rtl, ir,
crossings and lvs (1,641 s into the run). The worst hold on sign-off's
parasitics is +0.141 ns at fast, into ``A_ADDR[1]`` of DEM macro A0. DRC was
still running 35 minutes later, when this record was written, and the own
checks and reports of ``make signoff`` (crosstalk bound on sign-off's
parasitics, bands, power by corner, capture simulation) come after it, so
this run has no verdict and none of those figures.

Trial: the receive register tree one level down
-----------------------------------------------

The receive FIFO's 768 word bits are clocked through four clock gates and
their clones, and the capture registers that feed them hang on the rx_clk
register tree, which the tree builder roots beside the gates' tree on the pad
buffer's net. On the twentieth run's tree stage (placement estimate) the word
bits' clock came at 2.302 ns at slow against 2.159 ns for the capture word
registers (means, 1.013 against 0.964 ns at fast). On the extraction after
routing the first ECO round's hold repair found 336 inputs under the 0.14 ns
margin and inserted 158 buffers; 30 of the 32 endpoints that its log names are
word bits, with slack from +0.048 ns up. The bands' register
trees already move one level down their gates' tree (Register trees further
down in the tree stage's script); the trial gave the rx_clk tree the same step,
from the twentieth run's placement, on three threads, to the global route. It
is ``rx_register_tree.patch`` beside this record (against 46affad) and not in
the main line, since no run has routed it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Twentieth run
     - One level down
     - Two levels down
   * - Mean clock, slow: word bits / capture words / capture data
     - 2.302 / 2.159 / 2.125 ns
     - 2.323 / 2.425 / 2.319 ns
     - 2.309 / 2.591 / 2.420 ns
   * - Tree stage hold buffers
     - 645
     - 488
     - 504
   * - Tree stage setup / hold (slow, fast)
     - -0.861 / +0.140 ns
     - -0.890 / +0.140 ns
     - -0.875 / +0.140 ns
   * - Inputs under the 0.14 ns hold margin on a global route of the
       stage's database: word bits / others
     - 292 / 395
     - 25 / 249
     - not routed
   * - Global route overflow, demand
     - 0, 451,936
     - 0, 451,403
     - not routed

The tree stage's setup figure is the ``irq`` output in the flow's
constraints, as in every run. One level puts the capture word registers 0.10
ns after the word bits at slow; two overshoot by 0.28 ns and move 17 of the 24
capture data registers up the tree against the port window. A next run would
take the one-level step and judge it on the ECO rounds' hold buffers.

Twentieth clean run: DRC and the bound on sign-off's parasitics
---------------------------------------------------------------

The twentieth run's ``make signoff`` was stopped during DRC. The rest was
run on its build afterwards, outside ``make``:

* ``signoff run signoff/dbf_chip.toml -j 3 --only drc`` on three cores, with
  its own ``--out``: DRC passed (``SIGNOFF PARTIAL``, 1 passed, the other
  checks left out by ``--only``) in 83 minutes, the longest of its decks 66
  minutes alone. With the 27 checks of the run itself, 28 of sign-off's checks
  have passed on the twentieth run's layout; sign-off's checks after DRC and
  the run's record were not run.
* ``scripts/report_crosstalk_bound.tcl`` in each mode at slow and fast on
  sign-off's parasitics of that run, and ``scripts/crosstalk_summary.py`` on
  the eight reports, as ``make crosstalk-report`` runs them: PASS, worst
  setup on the bound +0.124 ns in func and bist at slow, from weight slot 2's
  ``macro_data[10]`` to ``product_i[21]`` of lane 2, and worst hold +0.091 ns
  at fast (``crosstalk_clean20.txt``). No path fails the bound.

The bound's setup figure that the flow gave after the fourth ECO round,
-0.254 ns, is not a path that sign-off times. A timing session on the fourth
round's database with the bound's parasitics shows it: chain 5's scan output,
from ``u_core.u_rx_fifo.g_word[0].stored[181]`` through ``scan_out_mux_5`` to
``irq``, launched by rx_clk and timed against ``irq``'s output budget on clk.
The flow's sessions leave ``scan_en`` and ``test_mode`` free, so that one
session repairs what each mode needs; sign-off's functional modes hold the
mux on ``irq`` and its shift mode times the chain on 40 ns clocks. The
flow's plain figure of -0.075 ns after the round is the same path. The
``crosstalk_bound`` row of ``signoff/pending`` is removed, since no path of
the twentieth run fails the check that ``make signoff`` runs.

Not run on the twentieth run's layout: the other own checks and reports of
``make signoff`` (bands, power by corner, capture simulation, hold buffer
count), which the twenty-first run below makes on its own layout.

Twenty-first clean run: the receive register tree one level down
-----------------------------------------------------------------

The main line takes the trial's one-level step (6017d2a): the tree stage's
list of register trees that move down their gates' tree names the rx_clk
pad buffer's net beside the two bands. ``make signoff SIGNOFF_FLAGS=--record
FLOW_THREADS=12 BACKEND_THREADS=0-11 SIGNOFF_CORES=12`` was started on a
fresh clone of 6017d2a with an empty ``HOME``; its ``build/`` began as a copy
of the twentieth run's. The stage hashes matched through placement, so
synthesis and placement are the twentieth run's; the scan stitch stage ran
again, since the tree stage's settings file is among its inputs, and gave
the twentieth run's database to the byte (5,862 scan flops in six chains).

.. list-table:: Stages of the twenty-first run, on the flow's own figures, ns
   :header-rows: 1

   * - Stage (finished)
     - Setup, slow
     - Hold, fast
     - Bound setup, slow (TNS)
     - Bound hold, slow / fast
     - Hold buffers added
   * - tree stage (12:01)
     - -0.890
     - +0.140
     - -
     - -
     - 488
   * - global route, after its setup repair (12:10; no overflow, demand
       451,403, 17.57%)
     - -0.796 (estimate)
     - -0.040 (estimate)
     - -
     - -
     - 0
   * - detailed route (12:45; 0 violations)
     - -0.080
     - +0.076
     - -1.151 (-33.06)
     - +0.155 / +0.063
     - 0
   * - first ECO round (13:54; 568 cells changed)
     - -0.091
     - +0.138
     - -0.302 (-0.57)
     - +0.245 / +0.086
     - 70
   * - second round (14:43)
     - -0.089
     - +0.140
     - -0.300 (-0.36)
     - +0.247 / +0.087
     - 1
   * - third round (15:32)
     - -0.065
     - +0.140
     - -0.244 (-0.24)
     - +0.247 / +0.087
     - 0
   * - fourth round (15:49)
     - -0.065
     - +0.141
     - -0.244 (-0.24)
     - +0.247 / +0.087
     - 0
   * - final (15:51): 48,668 cells, 62.0%
     - +0.055
     - +0.138
     - -
     - -
     - 559 in all

The tree stage's and the global route's setup figures are the ``irq`` output
in the flow's constraints, as in every run. The first ECO round inserted 70
hold buffers against the twentieth run's 158, and the layout ends with 559
against 764 (``hold_buffers_clean21.txt``: scan 184, ports 98, macros 86,
within a band 191, none on a crossing), where the twentieth run had 815, 463
of them within a band.

The tree stage moved the rx_clk register tree onto ``clknet_0_rx_clk_pad_buffered``
and inserted 488 hold buffers, as in the trial. Its bands are the twentieth
run's (north 2.582 ns, south 2.696 ns at slow). Thirteen of the receive
capture data registers now take their clock one or two levels up the tree
against the port window, where the twentieth run moved one; their arrivals at
slow lie 0.00 to 0.13 ns above the mean of 2.209 ns.

The GDS stage's metal fill takes about an hour, so sign-off's checks that
read the final database and netlist alone were run beside it, on the final
database of 15:51: ``signoff run signoff/dbf_chip.toml -j 10 --only
parasitics,slack,clocks,electrical,constrained,sdc,exceptions,corners,macros,placement,routing,gatesim,power,equiv``
with its own ``--out``. All 14 passed (``SIGNOFF PARTIAL``, 844 s): setup
+0.489 ns at slow (func, ``rx_data[2]`` into a tap weight register's scan
input), hold +0.141 ns at fast (shift, between two receive capture word
bits), 73.95 mW on the locked workload, 3.186 m of wire. On that run's
parasitics the crosstalk bound, run as ``make crosstalk-report`` runs it,
passes in every mode and corner: setup +0.055 ns at slow, from weight slot
4's ``macro_data[14]`` to ``product_i[22]`` of lane 4, and hold +0.087 ns at
fast, into DEM macro A0's BIST address (``crosstalk_clean21.txt``). The
flow's bound figure of -0.244 ns after the fourth round is one endpoint, as
in the twentieth run, and no path fails the bound that ``make signoff``
checks.

The run's own ``make signoff`` then gave SIGNOFF PASS dbf_chip: 30 passed
(frozen, rebuilt, levels and record not applicable), LVS at 2,031 s and DRC
at 5,624 s of the sign-off run. The own checks of ``make signoff`` (bands,
power by corner, capture simulation and the rest) were still running when
this record was written, and no release run was made.

Metal fill
----------

The GDS stage's own metal fill (``flow/backend/metal_fill.py``) took 61
minutes in the twentieth run. Timed step by step on that run's GDS, on one
core, it took 68 minutes: reading the layer's wires flat 3.3 minutes on
Metal2, the bars 4.6, 2.5, 0.9 and 0.8 minutes on Metal2 to Metal5, and the
squares in what the bars leave 12.9, 12.1, 19.7 and 8.1 minutes. The squares
are 78% of the time. Each metal is filled apart from the others, so the
script now fills each in a process of its own, on up to four of the cores
that the stage is given, and places the results in the layout in the old
order of cells. On the same GDS, on four cores, it took 22 minutes. Its output
has the same cells, the same shapes in the fill cells and the same top-level
instances of every cell as the one-process script's, compared as sorted lists
of transformations and array steps in a KLayout session (that comparison
reports all eight fill cells on the GDS before fill); only the order of the
instance records in the file differs. The twenty-second run below is the
first clean run with it: metal fill took 23 minutes there, and the GDS has the
same size and record count as the twenty-first run's (``scripts/gds_md5.py``).


Twenty-second clean run: sign-off of the main line
---------------------------------------------------

``make signoff SIGNOFF_FLAGS=--record FLOW_THREADS=12 BACKEND_THREADS=0-11
SIGNOFF_CORES=12`` on a fresh clone of 143b527 with an empty ``HOME``, its
``build/`` begun as a copy of the twenty-first run's. The stage hashes matched
through the final database, so the layout is the twenty-first run's. The GDS
stage ran again with the metal fill in one process per metal (19:42 to 20:19),
then sign-off, the own checks, the views and the pictures.

Sign-off gave SIGNOFF PASS dbf_chip: 30 passed (LVS at 1,807 s, DRC at 5,756
s). Its figures equal the twenty-first run's partial sign-off: setup +0.489 ns
at slow, hold +0.141 ns at fast, 73.95 mW, 3.186 m of wire. ``make signoff``
then exited with status 2 on two own checks:

.. code-block:: text

   FAIL: no seed (1 2) moved the D of a falling-edge spi_sclk flop between its edges
   [FAIL] band_south registers arrive over 0.503 ns at slow_1p08V_125C, more than 0.50 ns

The south band's spread of 0.503 ns is 3 ps over the project's limit
(``bands_clean22.txt``). It is the twenty-first run's layout, whose tree
stage gave 0.455 ns on the placement estimate. No cause has been traced yet.

The capture check's two seeds compared 34,540 and 34,452 bits with 0 wrong,
but the check also demands that some seed move the ``D`` of the register
behind ``spi_miso`` between its two edges, since a capture on the wrong edge
passes otherwise. That ``D`` moves only when the loaded bit counter lies in a
read word with ``write_cmd`` low (1 of the 12 spi_sclk captures of seeds 1 to 6), and the chain
order, hence each seed's loads, changes with the layout. Run alone on this
netlist, seeds 3 to 6 moved it once (seed 5). The check now keeps seeds 1 and
2 and runs further seeds, each judged in full, until one moves it, at most 16
(``SCAN_CAPTURE_MORE_SEEDS``). It has not yet run inside ``make signoff``.

Every other own check passed: TopMetal2 spacing, supply drop and current
density at the typical and the fast peak (0.62 / 0.67% and 0.70 / 0.76%),
scan shift, reset outputs, outline, data transition (0.813 ns), pad map,
gate-level BIST, address nets (1.16), spares (225.7 um), 559 hold buffers,
the crosstalk bound (setup +0.055 ns, hold +0.087 ns) and the clock rule
(459 nets).

Tree stage: the bands' balance and offset
-----------------------------------------

The tree stage of the main line's build inputs (4a56d2c, the twenty-first
run's inputs) gives the twenty-first run's band means on the present machine,
north 2.582 ns and south 2.696 ns at slow, and a south band spread of 0.683 ns
on the placement estimate (0.443 ns at fast). ``make clock-groups-report
CLOCK_GROUPS_STAGE=4_1_cts`` parts each arrival by its path. The 53
registers more than 0.25 ns after the south band's mean were the row of
ungated registers along the spine's south edge, the BIST collars of the weight
slots among them, from x 490 to 1870 um. The register tree reached them from
its root at (1562, 690) um through its first level at (1873, 860), a wire
buffer of the repair at (1888, 758), its fourth level at (1466, 886) and a
second wire buffer, eight buffers where the band's other ungated registers have
five to seven, and their leaf buffers' inputs came at 2.82 to 2.92 ns. The
tree builder clusters the band's ungated registers over the whole band, and
that row lies up to 1.1 mm from the branch that feeds it; the gates' tree does
reach that row early (its leaf nets there at 1.97 to 1.99 ns), but a gate and
its subtree then follow, about 0.45 ns.

The band balance (``flow/backend/cts.tcl``, after the leaf drive) takes the
tree as it stands once every clock load is in place. Trials on a database of
the tree stage written just before the step, each a minute to seven minutes:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Step
     - South spread at slow
     - Decision
   * - Before the step
     - 0.683 ns
     - 
   * - Every unit more than 0.15 ns from the mean moved to the net within
       400 um whose driver arrival and wire length bring it nearest the mean
     - 0.727 ns after the first pass, undone: the late leaf buffers' long
       wires slowed the upper nets they joined
     - dropped
   * - The moves above undone, then each unit still more than 0.15 ns after
       the mean behind a stand-in string of tree buffers on an earlier net
       within 400 um, the string at the unit
     - 0.467 ns, south mean +0.036 ns: a string on the gates' tree's root
       net with a 400 um wire slowed that tree
     - changed
   * - Early units moved only; the strings at their net's driver, on nets
       within 600 um
     - 0.512 ns: one string hung on another unit's leaf net, so that unit's
       string delayed it too
     - changed
   * - As above, no string on a leaf net
     - 0.358 ns, 16 clock pins moved, 25 buffers in 11 strings
     - kept (c021abc)

In the stage itself (``release_1_5/band_balance_tree.txt``) the south band
then spread 0.358 ns at slow and 0.255 ns at fast, the north band 0.274 and
0.145 ns, and the stage inserted 399 hold buffers, with setup and hold as
before.

The twenty-first run's final layout put the south band's mean 0.241 ns after
the north band's on sign-off's parasitics, where its tree stage had 0.114 ns:
the trunk up the channel to the north root is lighter routed on its spacing
rule than estimated. The balance moved the south mean to 0.146 ns after the
north one at the tree stage, so the same growth would have ended over the
0.25 ns limit. The band offset step (4602818) puts a ``buf_16`` stage ahead
of the north band's tree while the tree stage's offset exceeds 0.10 ns: one
stage put the north band 0.100 ns later (a trial on the tree stage's
database gave 0.100 ns for a ``buf_16`` and 0.097 ns for a ``buf_8``) and
left its spread at 0.271 ns. The tree stage of 4602818: offset +0.046 ns,
spreads north 0.271 / south 0.358 ns at slow and 0.145 / 0.255 ns at fast,
374 hold buffers, setup and hold unchanged (-0.890 ns at slow on the ``irq``
output, as in every run, and +0.140 ns of hold at fast).

``release_1_5/clock_tree_balanced.png`` draws that tree stage's clk tree
(``scripts/dump_clock_tree.tcl`` with ``STAGE=4_1_cts.odb``, then
``scripts/render_clock_tree.py``, as ``make clock-tree-image`` draws the
final one).

Twenty-third clean run: the balanced tree
-----------------------------------------

``make signoff SIGNOFF_FLAGS=--record FLOW_THREADS=12 BACKEND_THREADS=0-11
SIGNOFF_CORES=12`` on a fresh clone of 4602818 with an empty ``HOME``, its
``build/`` begun as a copy of the build in which that commit's tree stage ran,
so the stage hashes matched through the tree stage. Global route began at
18:39. Global route finished at 18:48 with no overflow (demand 451,428,
17.57%), its repair leaving -0.676 ns of setup at slow on one endpoint
and +0.016 ns of hold at fast on its estimate. Detailed route finished at
19:40 with 0 violations: setup -0.216 ns at slow and hold +0.074 ns at fast on
the flow's extraction, and the crosstalk bound's setup -0.969 ns (TNS -17.68
ns) before the ECO rounds, against -1.151 ns in the twenty-first run.

``scripts/report_clock_tree.tcl`` on the routed database with the flow's own
extraction (``release_1_5/bands_clean23_route.txt``; sign-off extracts the
final layout on its own):

.. list-table::
   :header-rows: 1

   * - Corner
     - North spread
     - South spread
     - Offset
   * - slow
     - 0.277 ns
     - 0.312 ns
     - +0.173 ns
   * - fast
     - 0.124 ns
     - 0.152 ns
     - +0.054 ns

The offset grew by 0.127 ns from the tree stage, as it did from the
twenty-first run's tree stage to its final layout, and would have come to
about 0.273 ns without the offset step.

The first ECO round finished at 20:09 with 546 cells changed, 76 load
buffers and 74 hold buffers: setup -0.248 ns at slow on one endpoint
and hold +0.130 ns at fast on the flow's extraction. Its bands at slow: north
0.280 ns, south 0.297 ns, offset +0.171 ns (fast 0.117 / 0.149 / +0.053 ns;
``release_1_5/bands_clean23_eco1.txt``). The crosstalk bound's setup went from
-0.969 to -1.967 ns (81 endpoints, -35.08 ns in ``func`` at slow), where the
twenty-first run's first round ended at -0.302 ns. The bound's worst path runs
from the angle store's ``tbl_rvalid`` to the SPI slave's ``read_return[29]``,
+1.430 ns without the bound, through a net that the round's load buffer drives
(663 fF, 419 fF of it coupling) and a 611 fF net with 369 fF
(``release_1_5/crosstalk_clean23_eco1.txt``).

The second round finished at 20:46 with 101 cells changed and 27 load
buffers: setup -0.233 ns at slow and hold +0.135 ns at fast, but the bound's
setup stayed at -1.878 ns and its total grew to -142.3 ns (168 endpoints in
``func`` at slow). Its worst path runs from the history's ``phase[1]`` to the
``GATE`` pin of weight slot 0's address gate, +0.543 ns without the bound,
through two nets of that round's load buffers (317 fF with 130 fF coupling,
360 fF with 159 fF) and a 475 fF net with 289 fF
(``release_1_5/crosstalk_clean23_eco2.txt``). In both rounds the worst nets are
long nets behind the load buffers of the electrical repair, with 40 to 63% of
their capacitance in coupling, and the repair did not converge on the bound.
The run was stopped there, so it has no final layout and no sign-off
figure. The cause was not traced: whether the balanced tree changes what the
rounds meet, or the load buffers' nets do it alone, is open.

Twenty-fourth clean run: wen behind a load buffer
--------------------------------------------------

``make signoff`` of 35012fe from a clean checkout fails sign-off on four
setup endpoints at slow in ``func`` and ``bist``: -0.0546 ns (-0.121 ns in
all), from the weight store's ``wen`` register to weight slot 4's ``A_REN``.
The goal (+0.25 ns) and the record (+0.489 ns and 3.1856 m of wire, from the
twenty-second run) fail with it, with 3.2813 m of wire. That run was made
outside this repository's runs, so we repeated it: the twenty-fourth clean run
is ``make signoff`` of 35012fe on a fresh clone with an empty ``HOME`` and the
default thread counts, from an empty build. Its routed database and first ECO
round give the same figures as the twenty-third run's (setup -0.216 ns,
hold +0.074 ns at fast after routing; 76 load buffers and 74 hold buffers in
the first round), so the flow repeats across thread counts here.

The path has 3.80 ns of slack on the routed database and 1.81 ns after the
first ECO round, on the flow's extraction. ``wen`` drives two loads: the scan
input of a DEM collar register about 20 um from it and a buffer 780 um south, which
feeds the five macros. The net ran at 96% of the slew limit at slow, so the
round's electrical step gave it a load buffer. Its route crosses the spine
through the channel at x 1242 um, and ``buffer_at_drivers`` placed the
buffer where that route runs farthest from the driver and from the loads'
mean point, at (1242, 890). Both loads were then wired back from there. The
register drove 0.632 pF at 1.99 ns of slew and the buffer 0.637 pF, against
0.301 pF for the whole net before.

.. list-table:: Weight slot 4's ``A_REN`` at slow, flow's extraction
   :header-rows: 1

   * - Stage
     - ``wen`` load, pF
     - ``wen`` slew, ns
     - Arrival, ns
     - Slack, ns
   * - Routed
     - 0.301
     - 0.962
     - 6.78
     - +3.80
   * - First ECO round
     - 0.632 + 0.637
     - 1.986
     - 9.10
     - +1.81
   * - Second ECO round
     - 0.460 + 0.235 + ...
     - 1.462
     - 9.12
     - +1.80
   * - Final layout, sign-off (35012fe, make signoff from a clean checkout)
     - 
     - 
     - 
     - -0.0546

The setup repair of the rounds sizes cells and swaps pins only, so it cannot
undo such a detour. Twenty nets of the first round got a buffer half-way
along their route, ``wen`` among them. The rule now keeps the buffer at the
driver for a net that has a load within ``repeater_distance`` (500 um) of its
driver. Nets whose loads all lie far away, such as the spine crossings that
the rule was made for, still get it half-way along their route.

A trial of the rule ran the first ECO round again on the twenty-fourth
run's routed database (``flow/backend/eco.tcl`` of b09114f, 8 threads). Eight
of the round's 76 load buffers went half-way along their route, against 20
before. After the round, on the flow's extraction, setup read -0.239 ns at
slow on one endpoint and hold +0.133 ns at fast, and the crosstalk bound's
setup read -0.555 ns with -0.605 ns in all, against -1.967 ns and -35.7 ns in
the round without the rule. So most of the bound's non-convergence came from
the same buffers. ``wen``'s buffer stayed at the register, and slot 4's
``A_REN`` read +4.96 ns (``release_1_5/wen_path_trial_eco1.txt``). The later rounds, the final layout and sign-off were not
run on the rule.

In the second round the load step buffered both halves again, so ``wen``
reaches the macros through four load and wire buffers, and the path held at
+1.80 ns. The twenty-fourth run was stopped in its third round, to free the
cores for other work, so it has no final layout of its own. The 1.85 ns lost
between its second round and the sign-off figure of the clean-checkout run of
35012fe is not traced. Excerpts are in
``release_1_5/wen_path_clean24_route.txt``, ``_eco1.txt`` and ``_eco2.txt``.

Twenty-fifth clean run: sign-off of the main line
-------------------------------------------------

``make signoff SIGNOFF_FLAGS=--record FLOW_THREADS=14 BACKEND_THREADS=0-13
SIGNOFF_CORES=14`` on a fresh clone of bdcbb1f with an empty ``HOME``. Its
``build/`` began as a copy of the twenty-fourth run's (35012fe). The stage
hashes matched through placement; the load buffer rule (b09114f) changed
``flow/backend/lib.tcl``, so every stage from scan stitching on ran again.
bdcbb1f holds the tree stage's band balance and offset (c021abc, 4602818),
the load buffer rule and the capture check that draws further seeds
(5051f35), and its ``signoff/pending`` is empty, so every miss fails the run.

Scan stitching ended at 15:24, the tree stage at 15:40, global route at 15:49
and detailed route at 16:19. The routed database is the twenty-third and
twenty-fourth runs' again (their stages had the same inputs but for the
rule, which only the ECO rounds use): global route's repair left -0.676 ns
of setup at slow and +0.016 ns of hold at fast on its estimate, and detailed
route 0 violations, with setup -0.216 ns at slow, hold +0.074 ns at fast and
the crosstalk bound's setup -0.969 ns (-17.68 ns in all) on the flow's
extraction. The first ECO round equals the rule's trial on the twenty-fourth
run's routed database, figure for figure.

.. list-table:: ECO rounds, flow's extraction and constraints, ns
   :header-rows: 1

   * - Round (ended)
     - Load buffers
     - Cells changed
     - Nets routed again
     - Setup, slow
     - Hold, fast
     - Bound setup, slow (TNS)
   * - first (16:56)
     - 76
     - 546
     - 1,191
     - -0.239
     - +0.133
     - -0.555 (-0.605)
   * - second (17:11)
     - 6
     - 62
     - 167
     - -0.227
     - +0.142
     - -0.531 (-0.531)
   * - third (17:26)
     - 0
     - 7
     - 26
     - -0.241
     - +0.142
     - -0.555 (-0.555)
   * - fourth (17:42)
     - 1
     - 2
     - 5
     - -0.248
     - +0.142
     - -0.577 (-0.577)

Against the twenty-third run's rounds (76, then 27 load buffers, and the
bound at -1.967 and -1.878 ns with -35.7 and -142.3 ns in all), the rounds
converge: the second round changed 62 cells and the fourth two. The one
endpoint left in the flow's figures is the ``irq`` output behind
``scan_out_mux_5``, which the flow's constraints time with ``scan_en`` free
and no sign-off mode times (``reports/6_final.txt``: -0.111 ns on the final
database). On the flow's extraction of the third round, the bound read by
``scripts/report_crosstalk_bound.tcl`` in ``func`` at slow, as sign-off's
modes hold ``scan_en``, was +0.123 ns (from weight slot 2's ``macro_data[13]``
to lane 2's ``product_i[23]``), and in ``shift`` no endpoint failed it.

Fill and the final database ended at 17:44 and the GDS at 18:15.

Sign-off ran from 18:15 and gave **SIGNOFF PASS dbf_chip: 30 passed** (LVS
at 1,807 s, DRC at 4,857 s), with none of the seven rows that the earlier
layouts had left in ``signoff/pending``. Setup at slow is +0.561 ns in
``func`` and ``bist`` (``rx_data[2]`` into a tap weight register's scan input,
``release_1_5/worst_setup_clean25.txt``) and hold +0.142 ns at fast (between
two address registers of weight slot 0). Weight slot 4's ``A_REN``, which
missed by 0.0546 ns in ``make signoff`` of 35012fe, reads +4.957 ns on
sign-off's parasitics: ``wen``'s register drives 10 fF at 0.079 ns of slew
into its load buffer beside it (``release_1_5/wen_path_clean25_final.txt``).
Against the record of the twenty-second run, the run's main figures moved as
follows; every one lies within the record's bounds.

.. list-table::
   :header-rows: 1

   * - Figure
     - Twenty-second run (record)
     - Twenty-fifth run
     - Reason
   * - Setup slack, ns
     - +0.489
     - +0.561
     - the same path, ``rx_data[2]`` to a tap weight register's scan input,
       after a different tree and ECO rounds; not traced further
   * - Hold slack, ns
     - +0.141
     - +0.142
     - another pair of registers at fast (two receive capture registers
       before); 456 hold buffers against 559
   * - Wire length, m
     - 3.1856
     - 3.1690
     - the balanced tree and the load buffer rule; not traced net by net
   * - Power at typ, mW
     - 73.95
     - 74.12
     - not traced; the clock network takes 10.96 mW
   * - Cell area, um2
     - 837,973
     - 836,578
     - 103 fewer hold buffers; the rest not traced

The run was made with ``SIGNOFF_FLAGS=--record``, so its sign-off wrote the
figures into the clone's ``runs/signoff.csv``. Since an own check failed (below),
that file was not taken into the main line, and the record stays the
twenty-second run's.

The own checks of the back end then ran. All passed but one: TopMetal2
spacing, supply drop and current density at the typical and the fast peak
(VDD 0.62 / 0.70%, VSS 0.67 / 0.76%; Metal1 at most 40.2% of its limit,
``release_1_5/supply_clean25.txt``), scan shift, the capture check (seeds 1 to
5, 0 bits wrong; seed 5 moved the ``D`` of the falling-edge register behind
``spi_miso``), reset outputs, outline, pad map, gate-level BIST, weight
address nets (1.14), spares, 456 hold buffers, the band figures (north 0.276
ns, south 0.306 ns, offset +0.183 ns at slow, ``release_1_5/bands_clean25.txt``),
the paths between clocks, power by corner, the crosstalk bound (setup +0.031
ns, hold +0.092 ns) and the clock rule (479 nets). The data transition check
(``make check-slew``) failed in every mode:

.. code-block:: text

   [FAIL] net of clkbuf_leaf_14_clk_south/X has no parasitics in build/signoff/dbf_chip/parasitics/slow_1p08V_125C.spef

A scan of the run's databases found six buffers of the south tree with no
load, present from the tree stage on: the leaf buffers of
``clknet_leaf_4``, ``_5`` and ``_14_clk_south``, whose every unit the band
balance had moved to other nets, and the wire buffers ``wire17409``,
``wire17410`` and ``max_length17411``, whose leaf buffers had moved to
stand-in strings (``release_1_5/slew_clean25.txt``). A net with only its
driver gets no wire, so sign-off's extraction writes no parasitics for it,
and the check fails on a driven net without them, as it should. The buffers
also switch at 100 MHz for nothing and load the nets above them. The tree
stage now removes a buffer left without a load, and in turn a buffer that
drives only such buffers, and stops if one is left at its end (66bb5b4). With
the six nets set aside in a copy of the check outside the repository, the
worst data transition at slow was 0.845 ns on the other 162,722 pins in each
mode; that figure is not the check's verdict.

The capture check's three planted faults (``make
check-scan-capture-faults``) were run on this run's netlist, as its target
runs them but outside ``make``, on one core: each was seen, ``gate_sce`` with
3,482 and 3,371 wrong bits, ``scan_en_high`` with 5,454 and 5,540 and
``scan_en_rising`` with 3 and 2 on seeds 1 and 2.

The hand-off views and the pictures ran after the checks. The README's picture
is this run's final layout. ``make signoff`` exited with status 2.

The twenty-sixth run, ``make signoff`` of 66bb5b4 on a fresh clone whose
``build/`` began as a copy of this run's, began at 20:03. Its tree stage
removed the six buffers (``band_balance: 6 buffers without a load removed``).
On its estimate at slow the south band spread over 0.382 ns after the
balance, against 0.358 ns in the twenty-fifth run, and the bands' offset was
+0.038 ns. Global route ended at 20:28 with no overflow (demand 451,522,
17.57%); its repair left -0.847 ns of setup at slow and -0.064 ns of hold at
fast (-0.117 ns in all) on its estimate, where the twenty-fifth run's left
-0.676 and +0.016 ns. The run had not finished when this record was written.

Open
----

The twenty-fifth run's layout (bdcbb1f) passed sign-off, and ``make signoff``
failed on it only in the data transition check, on six clock buffers without
a load, which ``signoff/pending`` lists as ``data_slew``. The tree stage's
mend (66bb5b4) has no finished layout yet, so no run
of release 1.5 has ended ``make signoff`` with status 0, and the record is
not renewed. No release run of 1.5 has been made.
