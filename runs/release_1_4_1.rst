Release 1.4.1: capture simulation, clock-gate crossings, power by corner and a crosstalk bound
============================================================================================

Release 1.4.1 keeps release 1.4's RTL, floorplan and flow. It adds a capture
cycle to the scan simulation of the final netlist, names the clock gates'
enables in the crossing lists, gives power at every corner and corrects the
supply check's peak scale, and estimates the effect of coupling capacitance on
timing. The checks below were first run on release 1.4's final layout (the
fifteenth clean run, build inputs of fa21099) and then again in the sixteenth
clean run, which is release 1.4.1's release run (SIGNOFF PASS 30, ``--release``
SIGNOFF PASS 31, exit status 0).

Clock-gate enables in the crossing lists
----------------------------------------

``all_registers -data_pins`` names no clock-gate pin, so the paths from the SPI
holding registers into eight clock-gate enables (six gates of the register
bank, a clone of one of them and the read-return gate) kept a synchronous
``spi_sclk`` to ``clk`` check with hold. Each SDC now finds every clock gate's enable by the clock at the
gate's clock pin and adds it to that clock's register inputs, so the holding
registers' paths into them take the same 10 ns bound and hold cut as their
paths into registers. Every enable is a decode qualified by ``req_valid``,
which rises only after the request toggle has crossed.

``make crossing-paths-report`` lists every path between two clocks in each
mode at slow, bounded by an exception or still timed as synchronous, and fails
on a synchronous path between clocks of different groups that has no written
reason. In func, bist and capture the groups are ``clk`` with ``tx_clk``,
``rx_clk`` alone and ``spi_sclk`` alone. Shift has one group, since the tester
pulses all three clocks together there. On release 1.4's layout:

.. list-table:: Synchronous paths between clocks, release 1.4's layout at slow
   :header-rows: 1

   * - Mode
     - Release 1.4's SDC
     - Release 1.4.1's SDC
   * - func
     - 36, of which 16 without a reason (8 setup and 8 hold into clock-gate enables)
     - 20, each with its reason
   * - bist
     - 34, of which 14 without a reason (7 and 7)
     - 20, each with its reason
   * - capture
     - 26, of which 16 without a reason (8 and 8)
     - 10, each with its reason
   * - shift
     - 110, one clock group
     - 94, one clock group

Ten paths in func, bist and capture keep a synchronous check with a written
reason. They run from ``rx_data[0]`` to ``rx_data[4]``, the chains' scan
inputs, to the ``SCD`` pin of each chain's first flop. The port's input delay is
on ``rx_clk`` in those modes, and the flop takes its ``D`` pin with
``scan_en`` low. In func, ``tx_clk`` is ``clk`` inverted, so its ten output
paths count as synchronous. The report failed on release 1.4's capture SDC:

.. code-block:: text

   spi_sclk  clk       max        144     3.111           8    32.498
   spi_sclk  clk       min          0         -           8     1.828
   spi_sclk -> clk min +1.828 u_core.u_spi_slave.req_addr[14]$_DFF_PN0_/Q -> u_core.u_reg_bank.u_gate_table.u_cell/GATE: NO REASON: check timed between asynchronous clocks
   FAIL: 16 of 26 synchronous paths between clocks in capture have no scheme, bound or reason

With the new lists the same pair reads 152 bounded and 0 synchronous in every
mode. Placement is unchanged to the byte (synthesis to ``3_detail.odb`` of a
trial build equal to the fifteenth run's). The hold repair after the tree no
longer pads the holding registers' paths into the gates: the trial's tree
stage inserted 405 hold buffers against the fifteenth run's 424.

Capture simulation
------------------

``make check-scan-capture`` simulates the capture procedure on the final
netlist in Verilator, with the kit's cell models and the shift check's 10 ps
on flop and latch outputs. It loads random states through all six chains,
drops ``scan_en`` 5 ns after a falling edge with all clocks low, pulses one
tester clock, raises ``scan_en`` in the same window and unloads. Each flop of
the pulsed clock must hold the value that its ``D`` pin had 1 ns before its
own capture edge (the falling edge for the register behind ``spi_miso``), and
every other flop, and every flop behind a gate whose enable was low, its loaded
value. A structural trace finds the 1,312 ``clk`` flops whose ``D`` follows a
macro's read data; the macros are black boxes, so those bits are counted as
unknown when their gate was open and not compared. Each clock is pulsed in two
capture cycles from different random states.

On release 1.4's final netlist (seed 1, 274 s, 238 of them in the Verilator
build):

.. code-block:: text

   capture 0 on clk: 1545 flops clocked (0 on the falling edge, 0 with D moved by the rising edge), 3202 held by their clock gates, 192 unknown, 586 changed by the capture, 0 wrong after the load
   capture 2 on spi_sclk: 41 flops clocked (1 on the falling edge, 0 with D moved by the rising edge), 63 held by their clock gates, 0 unknown, 15 changed by the capture, 0 wrong after the load
   clk pulsed (2 captures): 11230 bits compared, 480 unknown, 0 wrong
   rx_clk pulsed (2 captures): 11710 bits compared, 0 unknown, 0 wrong
   spi_sclk pulsed (2 captures): 11710 bits compared, 0 unknown, 0 wrong
   PASS: scan capture, 6 captures on clk, rx_clk and spi_sclk (seed 1), 34650 bits compared, 480 unknown, 0 wrong

The gates take ``scan_en`` as their test enable, so in capture they follow their
functional enables: 3,202 of the 4,747 ``clk`` flops kept their loaded values in
the first capture. ``make check-scan-capture-faults`` runs three planted faults
on copies, and each fails:

.. list-table:: Planted faults on release 1.4's netlist
   :header-rows: 1

   * - Fault
     - Result
   * - test enable of lane 0's product clock gate tied low
     - 3,358 bits wrong, all in chain 3, and 750 loaded states wrong
   * - ``scan_en`` high through every capture pulse
     - 5,575 bits wrong, in every chain
   * - ``scan_en`` changed 5 to 10 ns after the rising edge (R49)
     - 3 bits wrong, the register behind ``spi_miso`` alone

With seed 1 the register behind ``spi_miso`` captured in both ``spi_sclk``
cycles, but its ``D`` did not move between the rising and the falling edge, so
a capture on the wrong edge of that register would have passed. With seed 2
(``SCAN_CAPTURE_SEED=2``) its ``D`` moved between the edges in one capture, and
the check passed with 34,626 bits compared, 504 unknown and 0 wrong.
The check tests the capture mechanics (scan muxes, ``scan_en``, the gates'
test enables, the clock paths, the falling-edge register, the lockup latch and
the chain order), not the logic cones, which the equivalence check covers.
``rst_n`` in capture, two clocks pulsed together and the spare flops were not
simulated.

Power at every corner
---------------------

Sign-off gives power at the typical corner. ``make power-corners`` computes it
at each corner on the final layout with that corner's cell, I/O and SRAM
Liberty and sign-off's parasitics, ports and workload activity, one corner a
session. The SRAM views get the one change that sign-off's power run makes to
them (the read data's ``rising_edge`` arc becomes combinational, or the timer
replaces the workload's activity on 3,033 pins). The typical corner equals
sign-off's figure within 0.01 mW in total and in each group, and the script
fails otherwise. It was seen failing with the slow SPEF read as typical
(+1.115 mW), with a library missing, with the SRAM views unchanged and on an
unparsable table.

The output pads' internal power and the switching of their pad nets are
counted on ``IOVDD``. Everything else, the input pads and all leakage included,
is counted on ``VDD``. The peak reads every weight macro in every cycle of a
slot, as the supply check does.

.. list-table:: Power at each corner, release 1.4's layout (mW; workload / peak)
   :header-rows: 1

   * - Part
     - slow (1.08 V, 125 C)
     - typical (1.20 V, 25 C)
     - fast (1.32 V, -40 C)
   * - Clock network
     - 9.16
     - 11.32
     - 13.92
   * - Registers
     - 13.48
     - 15.46
     - 18.65
   * - Combinational
     - 13.33
     - 16.29
     - 19.81
   * - SRAM macros
     - 2.75 / 23.11
     - 3.39 / 28.72
     - 4.36 / 36.72
   * - Pad cells
     - 22.43
     - 28.08
     - 34.73
   * - Total
     - 61.16 / 81.52
     - 74.53 / 99.87
     - 91.47 / 123.83
   * - ``VDD`` current
     - 35.91 / 54.77 mA
     - 38.77 / 59.89 mA
     - 43.05 / 67.56 mA
   * - ``IOVDD`` current
     - 7.46 mA at 3.0 V
     - 8.49 mA at 3.3 V
     - 9.62 mA at 3.6 V

The fast corner's workload power (91.47 mW) lies above the specification's
90 mW goal, which is judged at the typical corner. The fast corner's SRAM views
are characterized at -55 C.

The supply check's peak scale
-----------------------------

Sign-off's current map for the drop analysis carries the core cells and the
macros alone (46.45 mW of the 74.53 mW). Our supply check scaled that map by
1.25 times the chip's peak over the chip's workload power (1.675), pads
included, so on ``VDD`` it stood for 1.08 times the typical peak current, not
1.25 times it. The ratio now leaves the pads out of both powers, which gives a
scale of 1.932 (1.25 x 71.79 / 46.45 mW), 74.78 mA on ``VDD``. That covers the
fast corner's peak of 67.56 mA, and ``make check-supply-corners`` runs the
check again at 1.25 times it (scale 2.182, 84.45 mA) with the same limits.

.. list-table:: Supply check on release 1.4's layout
   :header-rows: 1

   * - Basis
     - Scale
     - Drop ``VDD`` / ``VSS``
     - Worst density ``VDD`` / ``VSS`` (Metal1)
   * - Release 1.4 (pads in the ratio)
     - 1.675
     - 0.57% / 0.61%
     - 27.3% / 30.6%
   * - 1.25 x the typical peak
     - 1.932
     - 0.66% / 0.70%
     - 31.4% / 35.3%
   * - 1.25 x the fast peak
     - 2.182
     - 0.74% / 0.79%
     - 35.5% / 39.9%

The check was seen failing at a scale of 6.0 (4 drop or density misses).

Crosstalk bound
---------------

No signal-integrity tool is installed, and sign-off grounds every coupling
capacitor at its value. ``make crosstalk-report`` reads sign-off's parasitics
again with the coupling capacitance doubled on late paths and left out on early
ones (``read_spef -keep_capacitive_coupling -coupling_reduction_factor``; the
factor takes effect only with the first option) and times every mode at slow
and fast. The uniform columns take one factor on every path, 2 for setup and 0
for hold, so that the launch and capture clock branches move together. Coupling
is 45% of the wire capacitance (261 of 587 pF at slow).

.. list-table:: Worst slack on release 1.4's layout (ns)
   :header-rows: 1

   * - Mode, corner
     - Setup as extracted / bound / uniform
     - Hold as extracted / bound / uniform
   * - func and bist, slow
     - +0.481 / -1.407 / -1.131
     - +0.365 / -0.148 / +0.217
   * - func and bist, fast
     - +1.095 / +1.045 / +1.065
     - +0.140 / -0.129 / +0.073
   * - shift and capture, slow
     - +2.559 / +1.785 / +1.787
     - +0.365 / -0.148 / +0.217
   * - shift and capture, fast
     - +6.655 / +6.618 / +6.618
     - +0.140 / -0.129 / +0.073

Two groups of paths fail the bound. Setup at slow fails on 107 endpoints in
func and bist (total -60.6 ns), the lane multipliers' products of all five
lanes first. On the worst path, from weight slot 4's read register to lane 4's
``product_i[21]``, the data path grows by 1.66 ns and the launch clock by
0.56 ns. About 1.2 ns of the growth lies in seven weakly driven stages on long
Metal5 nets over the macros, with 49 to 65% of their capacitance in coupling
(``net14527``, 316 um, driven by a ``buf_1``). A fix would need about 1.4 ns
off those paths: stronger drivers and wider spacing for the weight bus over the
macros, after a real noise analysis with timing windows has shown which
aggressors can switch together. Hold fails on the weight and DEM macros'
address and BIST address pins (18 endpoints at slow, 56 at fast). The data nets
add 3 ps; the capture clock through the macro trunk (1.8 mm, 474 fF, 61%
coupling) gets slower while the launch branch gets faster. About 0.15 ns more
hold margin on those pins, or double spacing on the macro clock trunks, would
cover it. Neither fix is part of this release.

The bound is pessimistic, since every aggressor is taken to switch at once in
the worst direction, on clock nets too. It is also not strict: an opposite
aggressor faster than its victim can exceed a factor of 2, and a faster
aggressor in the same direction can speed a path beyond a factor of 0. The
script was seen failing on a SPEF with every coupling capacitor removed and
with ``-keep_capacitive_coupling`` left out.

DRC markers that sign-off does not count
----------------------------------------

Sign-off checks DRC outside the kit's cells. In the fifteenth run its deck
left 851 markers inside black boxes, all of the kit's rule ``Pad.fR`` where a
bond pad meets its I/O cell: 488 on Metal2, 66 each on Metal3, Metal4, Metal5
and TopMetal1, and 99 on TopMetal2. The wells deck also marked 1,040 ``NW.b1``
shapes, all inside eight of the nine 1024x32 SRAM macros (130 in each), which the
report does not mention.

Sixteenth clean run: the release run
------------------------------------

One uninterrupted ``make signoff SIGNOFF_FLAGS=--record FLOW_THREADS=12
BACKEND_THREADS=0-11 SIGNOFF_CORES=12`` on a fresh clone of 1b397d7 inside the
project's folder, with an empty ``build/`` and ``HOME``, took 130 minutes and
exited 0 with SIGNOFF PASS (30 checks) and every own check passing.
``signoff run signoff/dbf_chip.toml -j 8 --release`` on the same build, started
once sign-off had given its verdict, gave SIGNOFF PASS (31 checks, the lock and
the record compared) in 21 minutes.

Synthesis to placement gave the fifteenth run's databases to the byte, and the
tree stage built the same clk tree (bands 0.251 and 0.404 ns at slow on the
placement estimate). Without the hold checks into the clock gates' enables,
that stage's hold repair inserted 405 buffers against 424, and everything
after it differs: of the 36,568 synthesized cells 204 moved and 33 were
resized, the repairs' buffers and the fill differ, and the wire grew by 0.05%
to 3.16 m. No hold buffer is left on a crossing, where the fifteenth run had 32
on the holding registers' paths into the gates. The hold repair of the tree
stage and the ECO rounds placed the others differently: 11 more on scan paths,
28 more within the bands and 4 fewer at the macros.

.. list-table:: Release 1.4 against release 1.4.1
   :header-rows: 1

   * - Figure
     - Fifteenth clean run (fa21099)
     - Sixteenth clean run (1b397d7)
   * - Setup, every mode, slow (goal >= +0.25 ns)
     - +0.481
     - +0.500, the same path (weight macro 0's ``A_DOUT[1]`` into its read register)
   * - Hold, every mode and corner (goal >= +0.10 ns)
     - +0.140
     - +0.141 at fast, weight slot 4's BIST address into its macro; functional +0.141, within the SPI shift logic
   * - Capture, setup slow / hold fast
     - +2.559 / +0.140
     - +2.546 / +0.141
   * - Band spread at slow, north / south (<= 0.50 ns)
     - 0.296 / 0.413
     - 0.276 / 0.455
   * - Band offset at slow (<= 0.25 ns)
     - +0.203
     - +0.197
   * - Hold buffers (<= 764): scan, ports, macros, crossings, within a band
     - 689: 173, 97, 94, 32, 293
     - 692: 184, 97, 90, 0, 321
   * - Weight address nets (<= 1.5)
     - 1.41
     - 1.16
   * - Data transition at slow (<= 1.0 ns)
     - 0.835
     - 0.905
   * - Power at typ on the workload (goal <= 90 mW)
     - 74.53 mW
     - 74.57 mW (combinational +0.06, of it hold buffers +0.06)
   * - Spares, worst distance (<= 250 um)
     - 225.1 um
     - 225.1 um
   * - Supply check at 1.25 x the typical peak, drop ``VDD`` / ``VSS``
     - 0.57% / 0.61% (scale 1.675, pads in the ratio)
     - 0.66% / 0.70% (scale 1.931)
   * - Supply check at 1.25 x the fast peak, drop and worst Metal1 density
     - not run
     - 0.74% / 0.79%, 33.7% / 43.1% of the DC limit
   * - Scan capture simulation
     - none
     - 6 captures, 34,650 bits compared, 480 unknown, 0 wrong
   * - Synchronous paths between asynchronous clocks without a reason
     - 16 (func, capture), 14 (bist)
     - 0 in every mode
   * - Crosstalk bound, setup slow / hold slow / hold fast
     - -1.407 / -0.148 / -0.129 ns
     - -1.311 / -0.076 / -0.075 ns
   * - Sign-off / release
     - PASS 30 / 31
     - PASS 30 / 31
   * - ``make signoff`` exit status
     - 0
     - 0

The data transition grew by 70 ps at slow and the south band's spread by
42 ps, both within their limits; both follow from the changed routing, since the
tree stage's figures are the fifteenth run's. The power at each corner differs
from the figures on release 1.4's layout by at most 0.06 mW
(``power_corners_clean16.txt``): 61.19, 74.57 and 91.52 mW on the workload,
81.55, 99.91 and 123.88 mW at the peak, and a peak ``VDD`` current of 54.80,
59.92 and 67.60 mA at slow, typical and fast.

On this layout the crosstalk bound fails on 102 setup endpoints at slow, the
worst from lane 2's ``sample[0]`` into its ``product_q[23]`` (+0.536 ns as
extracted, -1.311 ns on the bound), and on 16 hold endpoints at slow and 60 at
fast, the worst into DEM macro b1's ``A_DIN[27]`` and ``A_ADDR[4]`` behind
``macro_clock_trunk_1_out`` (58 to 60% of its capacitance in coupling). The
causes and what a fix would take are those of release 1.4's layout above.

Excerpts of the run are in ``release_1_4_1/``: ``capture_clean16.txt``,
``crossing_paths_clean16.txt``, ``power_corners_clean16.txt``,
``supply_typ_clean16.txt``, ``supply_fast_clean16.txt``,
``crosstalk_clean16.txt``, ``hold_buffers_clean16.txt``,
``clock_tree_clean16.txt``, ``functional_paths_clean16.txt`` and
``scan_enable_clean16.txt``, with the layout and clk tree pictures.

.. image:: release_1_4_1/clean16_layout.png

Not run for this release: the planted faults of the capture check on the
sixteenth run's netlist (they ran on release 1.4's), a noise analysis with
timing windows, and any fix for the crosstalk bound.
