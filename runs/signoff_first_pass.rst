First full pass to GDS and sign-off
===================================

The RTL of commit 706a5da (RTL freeze) was taken by ``make gds`` from synthesis
to the final GDS on six cores, and ``signoff`` was run on copies of the final
database, GDS and synthesized netlist, in two parts: every group but the decks
(``--only function,logic,timing,layout,project``), then ``--only decks``. The
back-end scripts were those of the working tree at 02:06, between commits
706a5da and f36527a. The picture is ``final_first_pass.png`` (TopMetal grid
hidden).

Verdict: not signed off. Twenty checks pass, among them bench, coverage
(100% of lines and branches), mutants (29 of 30, control 20 of 20), gatesim
(every run on the synthesized and final netlists from four starts, the BIST
runs included), equiv, rtl, structure, crossings, power, ir, antenna, grid,
macros, constraints and exceptions. The misses stand in ``signoff/pending``.

.. list-table:: Slack in ns (worst; total negative in brackets)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - func
     - slow
     - -0.265 (-1.16) in the core, -1.043 at ``irq``
     - +0.092
   * - func
     - typ
     - +0.901
     - +0.122
   * - func
     - fast
     - +0.847
     - +0.067
   * - shift
     - slow
     - -2.468, recovery -5.189 (rst_n)
     - -3.090 (-846)
   * - shift
     - typ
     - +1.337
     - -2.272 (-919)
   * - shift
     - fast
     - +4.678
     - -1.755 (-880)
   * - bist
     - slow
     - -0.265 (-1.16), -1.043 at ``irq``
     - +0.092
   * - bist
     - typ, fast
     - +0.901, +0.847
     - +0.122, +0.067

.. list-table:: Other figures
   :header-rows: 1

   * - Figure
     - Value
   * - Die, core
     - 2948.16 x 2320.92 um (6.842 mm2), 2222.40 x 1595.16 um
   * - Utilization, placed and final
     - 55.7%, 58.6%
   * - Logic cells, placed cells
     - 32,718, 42,983
   * - Power, peak workload (typ)
     - 96.2 mW, of it 28.1 mW in the pads and 26.0 mW in the macros
   * - Static drop at the workload's power (limit 1.6%)
     - VDD 16.5 mV (1.373%), VSS 19.2 mV (1.598%)
   * - Clock latency, skew (clk, slow)
     - 3.29 ns mean, 2.20 ns skew over all sinks

Own checks on the same database and GDS (run by hand, each exit 0):

.. code-block:: text

   check_tm2_spacing     pairs closer than 5 um over a run of more than 50 um: 0
   check_supply_current  at 1.25 times: VDD drop 1.72%, VSS 2.00% (limit 2.0%);
                         VSS Metal1 61.1% of its limit, TopMetal1 18.4%, TopMetal2 14.5%;
                         VDD Metal1 36.8%, TopMetal2 20.9%, TopMetal1 13.1%
   check_scan_shift      6 chains (933, 932, 933, 104, 1004 and one more), 6 passed, 0 failed
   check_reset_outputs   80 samples, 0 with an unknown control output
   check_utilization     utilization 58.6% (band 53% to 60%), outline as planned

The misses, by class:

* Timing in func and bist: the lane-sum rounding path from ``GEOM.OUT_SHIFT``
  (-0.265 ns) and ``irq`` (-1.043 ns), whose 2 ns budget counts from the clk pin
  and is eaten by a 3.3 ns tree and the 30 mA pad.
* Shift mode: hold was repaired with the functional constraints only, and the
  test-mode reset from the ``rst_n`` pad was never buffered.
* Electrical: slew and capacitance on the BIST enable net into eleven macros
  and a few long nets, and two clock buffers with a fanout of 16.
* Clocks: the rx_clk capture registers sit 0.63 ns before their clock's mean
  (the limit is 0.5 ns with macros), ``tx_frame``'s flop 0.51 ns before, and
  24 clock pins behind the weight store's gated clocks have 924 ps of slew.
* Layout: one VDD to VSS short on TopMetal1 below the core (routing and lvs),
  and the port pins made on TopMetal2 at the bond pads (top_layer).
* DRC (49 minutes): our own metal fill draws shapes under the 1.0 um minimum
  fill width on Metal2 to Metal5 (over a million markers of MxFil.a1; the
  density rules pass), 80 TopVia2 width and space markers in the pad entries'
  via arrays, and one GatPoly fill marker at a die corner. The 851 Pad.fR
  markers where the kit's bond pads meet their I/O cells are not counted.

Stage times (``make gds``, six cores, machine shared): synthesis about 1
minute, floorplan to power grid 1, placement 3, scan stitching under 1, clock
trees 5, global route with repair 9, detailed route 19, routed ECO 16, fill
cells and final views 1, GDS with seal ring and fill 19; 72.6 minutes in all.
Sign-off: 8.5 minutes without the decks, LVS 15.4 minutes and DRC 49
minutes beside each other.

Not run: ``make signoff`` from a clean checkout (a first attempt was stopped
during global route), and ``--record``.
