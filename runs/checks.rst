Notes on the checks
===================

What sign-off and the project's own checks leave out or judge in a way of
their own.

- The chip is one level, so flat timing is sign-off's own timing check; no
  timing of our own is run across levels.
- The bound from ``spi_cs_n`` to ``spi_miso`` ends at the pad's enable pin,
  since the port's output budget counts from ``spi_sclk``. Ended at the port,
  the timer subtracts the port's 40 ns output delay, and the specification's
  longest ``set_max_delay`` is 10 ns. The timer warns that the pin is no
  endpoint of its own, and the flow's SDC readers accept exactly that warning.
  The pad's own delay into 8 pF is checked by the views' SPI table
  (``enable_ns``, ``release_ns``, at most 10 ns), not by sign-off.
- The scan shift check runs with ``spi_cs_n`` high, so ``spi_miso`` carries its
  chain only through the ``test_mode`` term of its enable, and the four-state
  reset check pulls ``spi_miso`` up, as the board must. It takes each chain's
  count of inverting links (address registers that shift out from ``Q_N``)
  from the chain file and expects the data inverted where the count is odd;
  it was seen failing with one chain's count off by one.
- The views' ``spi_miso`` enable time is the pad's enable alone and the view
  fails if ``spi_cs_n`` reaches the pad's data input; it was seen failing on
  release 1.2.1's final database, whose data gate is such a path.
- The tree stage fails on a register or clock gate left without a clock; it
  was seen failing on a tree-stage database where the tree builder's own
  gate cloning had left a clone's clock pin open.
- The address check measures each weight address net's whole routed wire,
  the branch to its antenna diode included, against the distance from its
  driver to its farthest load that is not a diode. Where a hold cell sits
  between the register and the pin, the net judged is the one from the hold
  cell to the pin; the register's short net to the hold cell is not judged.
- Each stage after the tree counts the address rows' cells by name (110) and
  fails on another count; it was seen failing on a global route database
  where antenna repair had left one register ``PLACED`` (109 ``FIRM``).
  The repeater seating fails if an address register has no address diode on
  its output or its repeater's.
- The supply check matches each of sign-off's current segments to a supply
  wire or via of the database. A segment between two layers whose nodes both
  lie outside any via is matched to the one via of that layer pair that
  overlaps the box between them, as at the east straps' TopMetal1 to
  TopMetal2 vias; any segment left unmatched fails the check.
- Port budgets are timed against the pins (the locked limits give
  ``against = "pin"`` for every port), so the constraints do not use the
  sign-off command's mean-arrival procedure.
- The one surviving mutant, the lost reset of the receive FIFO's word storage
  (``rtl/rx_fifo.sv:83``), is not observable at a pin in functional or BIST
  mode: a stored word is read only under ``rd_valid``, after a write since both
  pointers last left reset together, and no reset clears one side alone. The
  argument is in the plan's Verification section. No test can kill it, so it
  stays listed as a survivor.
- The locked bench checks ``spi_miso``'s level only in the turnaround of a
  read, so a data register that ``spi_cs_n`` never clears passes it (design
  review R46). ``make check-spi-release`` covers it in Verilator on
  ``dbf_chip`` with the kit's pads and the macro models of the sign-off
  configuration. It ends a read of ``ID`` cut short on its bit 0, and a full
  read of a DEM word whose next word has its top bit set, with ``spi_miso``
  high. A full read of a register cannot end high, since the line then
  carries the next word's top bit, which no register sets. After exactly
  100 ns of ``spi_cs_n`` high, with the clear landing 19 ns and 11 ns after
  the rise, it checks that the next transfer drives ``spi_miso`` low from the
  enable through the turnaround. It also checks that the pad is released
  while ``spi_cs_n`` is high and that the pad's data hold for the 10 ns
  release time. It builds in about 10 s and runs in under a second:

  .. code-block:: text

     read of ID cut short at bit 0, then a full read: 0 failures
     full read of DEM bank B with the next word's top bit on the line: 0 failures
     SPI RELEASE PASS
     PASS: spi_miso release test on rtl

  It was seen failing with the clear removed (``miso_rst_n`` tied to
  ``rst_n``) in a copy of the RTL, which the script takes as its second
  argument:

  .. code-block:: text

     $ cp -r rtl build/rtl_no_clear
     $ sed -i 's/rst_n & ~cs_high;/rst_n;/' build/rtl_no_clear/spi_slave.sv
     $ scripts/check_spi_release.sh build/checks/spi_release_no_clear build/rtl_no_clear
     FAIL at 5966.002 ns: spi_miso HIGH 10 ns after spi_cs_n fell, expected LOW
     FAIL at 6006.000 ns: spi_miso 1 at header bit 0, expected 0
     read of ID cut short at bit 0, then a full read: 2 failures
     FAIL at 26434.002 ns: spi_miso HIGH 10 ns after spi_cs_n fell, expected LOW
     FAIL at 26474.000 ns: spi_miso 1 at header bit 0, expected 0
     full read of DEM bank B with the next word's top bit on the line: 2 failures
     SPI RELEASE FAIL: 4 failures
     FAIL: spi_miso release test on build/rtl_no_clear

  With the register cleared by ``spi_cs_n`` directly, it fails on the held
  data instead (``pad data 0 10 ns after spi_cs_n rose, expected 1 held``).
- The locked bench holds no strobe across a reset, writes ``GEOM`` only
  between windows and never shows the receive FIFO's write side a skewed
  pointer, so three checks of ``make ci`` cover the mends of commits ba54a48
  and 19e2a7b. Each was seen failing on the RTL before them (commit 1fd7313),
  which its script takes as its second argument.

  ``make check-strobe-reset`` runs ``dbf_chip`` in Verilator through 17
  cases: pulse and tile strobes held high across ``rst_n`` (100 to 200 ns)
  and across the write that clears ``CTRL.CORE_RESET``, and strobes that rise
  after each release or fall and rise again, which must be taken. It judges
  words sent, ``STATUS`` and ``BANKS``. Before the mends 9 cases failed (a
  window of 20 words and a swap after the ``CORE_RESET`` write, ``BANKS``
  ``0x00000004`` after ``rst_n``, ``STROBE_EARLY`` on the next real strobe);
  after them all pass. It leaves out the 3-cycle release of the reset
  synchronizer (the simulation releases after 2 edges), metastability,
  ``RX_RESET`` and a tile strobe during ``CORE_RESET``.

  ``make check-geom-write`` sends a 5,000-sample window with one unit weight
  (slot 2, tap 5, bin 0, with zero tables holding the bin at 0) and rewrites
  ``GEOM`` 60 times during it, ``OUT_SHIFT`` alternating 7 and 2. Each word
  must equal its sample rounded with one of the two values in force. Before
  the mend 10 words took the half of one value and the shift of the other;
  after it none does (2,673 words at 7, 2,327 at 2). A write hits the cycle
  between the two stages about one time in eight, so other seeds catch 2 to
  9 words; saturation and ``OUT_SHIFT`` 0 are not reached.

  ``make check-rx-fifo`` runs ``rx_fifo`` alone in Icarus with its own
  transport delay of 0 to 10 ns on each bit of ``rd_gray`` and ``wr_code``
  into the other side's synchronizer, over 56 segments of frequency offset
  (0, 100 ppm, 1% and 3% either way) and phase, with 2,779 flushes and 2,260
  follows at backlogs of 0 to 4 words. It checks every drop against a full
  FIFO, the order, data and uniqueness of every word read, ``rd_valid`` low
  during a follow, and that ``rd_gray`` changes one bit at a time and never
  in two edges in a row. Before the mend it saw 7 drops with the FIFO not
  full, the first where a flush took ``rd_gray`` from 001 to 110 and the
  write side captured 000, and 2,096 changes of more than one bit; after it,
  none. Metastability is not modelled: a bit that changes at an edge resolves
  in the simulator's order.
- The weight cache leaves the outputs as release 1.2's weight store gave them,
  which ``make check-weight-cache`` tests on random traffic against that store
  (three seeds of 2 million cycles), since no run of the locked bench rewrites
  a cached bin.
- The ``irq`` register and the five tx output registers are clocked apart (a
  leaf buffer on the clk pad buffer, and the matched leaf of ``tx_clk``) and are
  listed under ``[[timing.offset]]`` with the reasons.
- The locked ``cells`` figure is 62,000 ("twice the planned 31,000"), so the
  size check's bar (93,000) is twice as loose as the specification's 31,000
  would give.
- Bench runs other than ``workload`` and ``tables`` load their tables with
  ``spi_sclk`` at 100 MHz to keep the runs short; every transfer of those two
  runs, and every read in all runs, is at 10 MHz.
- The BIST fault run uses our own macro simulation model (``tb/sram_models.sv``),
  which wraps the kit's behavioural core and can stick one bit. The gate-level
  BIST runs of ``make check-bist-gate`` simulate the cells without the 10 ps
  flop-output delay that the scan shift check uses, since with it Verilator
  runs about 125 times slower.
- The spare check takes each group's cells and counts from the placement
  settings and holds every input to its level. The gates' inputs must be on a
  tie-high of their own group and each flop's ``D`` on a tie-low of its group.
  The first flop's ``RESET_B`` must reach ``u_core.chip_rst_n`` and the
  second's ``u_core.core_rst_n``, directly or through buffers of that tree.
  ``CLK`` must be on the clk pad's net at placement, and once the tree is built
  on a net that buffers alone lead back to it. Every tie drives one to eight
  pins, all of its own group. ``make check-spares`` runs it on the placed
  database in CI and ``make check-spares-final`` on the final one. On a copy
  of the placed database it gives ``58 passed, 0 failed``, and also passes with
  a buffer pair and a delay cell put between a flop and its reset net. It was
  seen failing on copies with one change each (group 3 short of a ``nand2``,
  a flop's ``RESET_B`` on a tie-high, a gate input on a tie-low, a tie-high of
  group 10 driving a pin of group 9, an inverter on a reset pin, and a clock
  pin on ``rx_clk``):

  .. code-block:: text

     FAIL group 3 at 1140.2 476.6 um, 17 cells: spare_3_nand_1 missing
     FAIL group 5 at 1587.8 475.9 um, 18 cells: spare_5_flop_0/RESET_B on spare_5_high_2, not reached from u_core.chip_rst_n through buffers (stops at spare_5_tiehi_2 (sg13g2_tiehi))
     FAIL group 7 at 2029.5 476.5 um, 18 cells: spare_7_nor_0/A on spare_7_low_0, not on a tiehi of group 7
     FAIL group 9 at 2474.3 476.5 um, 18 cells: spare_9_xor_0/B on spare_10_high_2, not on a tiehi of group 9
     FAIL group 10 at 477.2 702.9 um, 18 cells: spare_10_tiehi_2 drives spare_9_xor_0/B, outside group 10
     FAIL group 11 at 699.7 704.5 um, 18 cells: spare_11_flop_0/RESET_B on reset_test_0_out, not reached from u_core.chip_rst_n through buffers (stops at reset_test_0 (sg13g2_inv_2))
     FAIL group 13 at 1141.9 702.5 um, 18 cells: spare_13_flop_0/CLK on rx_clk_core, not reached from the clk pad through buffers (stops at u_pad_rx_clk (sg13g2_IOPadIn))

  Release 1.3's placed and final databases, which have no spares, fail with
  ``FAIL spare groups found`` and 4 failed. The tracing through a built clock
  tree was tried on the tree stage of a build from before the flops joined
  the reset nets. All 108 clock pins passed and all 108 reset pins failed on
  the tie-low. The check has not yet run on a final database with spares on
  the reset nets, since none has been built.
- The supply check scales sign-off's per-segment currents, which carry the
  core cells and macros alone. Until release 1.4.1 it took the scale from the
  chip's power with the pads, so at 1.25 times the typical peak it stood for
  1.08 times it on ``VDD``; the ratio now leaves the pads out of both powers.
  The drop is given against 1.2 V at every corner, and the check was seen
  failing at a scale of 6.0.
- The capture check takes each flop's expectation from the netlist's own
  ``D`` pin and clock gate, so it tests the scan muxes, ``scan_en``, the gates'
  test enables, the clock paths, the falling-edge register, the lockup latch
  and the chain order, not the logic cones, which equivalence covers. It runs
  without cell delays but the flops' 10 ps. Bits that follow a macro's read
  data are traced structurally and not compared, and a macro path that a
  select blocks still counts among them. The testbench is built once and run
  with seeds 1 and 2. The check fails if a seed gives a wrong bit or a
  wrong loaded state, or has fewer than two captures that change a flop on
  some clock. It also fails if no seed moves the ``D`` of the register behind
  ``spi_miso`` between its rising and falling edge, because a capture on the
  wrong edge of that register passes otherwise. When seeds 1 and 2 pass
  without moving it, further seeds from 3 up are run and judged in full
  until one does, at most 16 (``SCAN_CAPTURE_MORE_SEEDS``); on the
  twenty-second clean run's netlist seeds 1 and 2 did not, and seed 5 does. Seed 1 does not move it on
  release 1.4.1's final netlist, and the check was seen failing there with
  seed 1 alone (``FAIL: no seed (1) moved the D of a falling-edge spi_sclk
  flop between its edges``). With both seeds it passes:

  .. list-table:: Capture check on release 1.4.1's final netlist, on three CPUs
     :header-rows: 1

     * - Seed
       - Bits compared
       - Unknown
       - Wrong
       - Run time
     * - 1
       - 34,650
       - 480
       - 0
       - 33 s
     * - 2
       - 34,626
       - 504
       - 0
       - 34 s

  The Verilator build took 284 s of the 352 s. ``rst_n`` in capture, two
  clocks pulsed together and the spare flops are not simulated.
  On release 1.4.1's netlist ``make check-scan-capture-faults`` saw both
  seeds fail on each planted fault: one clock gate's test enable tied low,
  ``scan_en`` high through the pulse and the ``scan_en`` window after the
  rising edge. It builds the testbench again for each fault and took 1,231 s
  on three CPUs, which is why ``make signoff`` does not run it.
- The crosstalk bound (``make crosstalk-report``) times every mode at slow and
  fast on sign-off's parasitics with each coupling capacitor counted twice on
  late paths and left out on early ones, since no crosstalk analysis is
  installed. It fails when the bound's worst setup or hold slack is negative in
  any mode at either corner, with one line for each mode, corner and kind. It
  also fails on a report that is missing, has a line it cannot parse, lacks a
  path, a count or the nets of a path, or ends inside a line. When
  every report parses, the summary table is kept in
  ``6_crosstalk_summary.txt`` whether the bound passes or not. On
  release 1.4.1's layout it fails in every mode on hold and in the functional
  and BIST modes on setup:

  .. code-block:: text

     FAIL: crosstalk bound, func slow_1p08V_125C setup -1.311 ns
     FAIL: crosstalk bound, func slow_1p08V_125C hold -0.076 ns
     FAIL: crosstalk bound, func fast_1p32V_m40C hold -0.075 ns

  The same reports with the bound's slacks made positive pass, and fail again
  with one of them cut short (``no nets of the setup path``, or ``last line
  cut off`` where the cut falls inside a line). The report has no closing
  line, so one cut between two net lines of its hold path would still pass.
- The clock rule report (``make clock-rule-report``) takes the clock network
  from the timer on the final database and sign-off's slow parasitics. It fails
  when a clock net above the leaf level has no non-default rule, or one with
  less than twice the minimum spacing or less than the default width on a
  routing layer, and on a SPEF without coupling capacitance or a routed clock
  net missing from it. It reads the rule attached to each net, not the
  wires: a router that ignored the rule would pass, and only the coupling
  shares, which are reported and not judged, would show it. On release
  1.4.1's layout it fails (458 of 458 nets without the rule), and it fails
  again on that layout with the rule at 0.30 um spacing.
- The report of paths between clocks takes ``clk`` and ``tx_clk`` as one group,
  and all clocks as one group in shift, where the tester pulses them together.
  It fails on a synchronous path between groups without a written reason, and
  was seen failing on release 1.4's capture SDC.
- Power at each corner uses the typical corner's workload activity and the
  kit's fast SRAM views at -55 C. It splits the supplies by rule, not by the
  pads' own power groups, which the timer adds together.
- ``make signoff`` also runs the own checks: TopMetal2 wide-line spacing,
  supply drop and current density at 1.25 times the typical peak power (the
  workload's with every weight macro read in every cycle of a slot) and at
  1.25 times the fast corner's peak ``VDD`` current from sign-off's per-segment
  currents, scan shift through every chain of the final netlist and capture
  cycles on it with two seeds (``make check-scan-capture``), the crosstalk
  bound (``make crosstalk-report``), the clock nets' spacing rule
  (``make clock-rule-report``), the paths between clocks
  (``make crossing-paths-report``),
  the four-state reset check, the outline, the pad map against the layout, the
  BIST and BIST fault runs on the final netlist, the data transition at slow on
  every core pin (``make check-slew``, limit 1.0 ns), the hold buffers by class
  (``make check-hold-buffers``), the routed length of the weight address nets
  (``make check-address-nets``, at most 1.5 times the distance to the farthest
  sink), the spare groups (``make check-spares-final``) and the clk arrival by
  group of sinks at each corner with the bands' offset at slow
  (``make clock-tree-report``, at most 0.25 ns). They also
  print the power shares with the hold buffers apart (``make power-shares``),
  the power breakdown (``make power-breakdown``) and the power at every corner
  (``make power-corners``). The SDC sets no
  clock-path slew limit; sign-off's clock-pin slew limit applies.
