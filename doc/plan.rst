Bobwhite-DBF plan
=================

Bobwhite-DBF is the receive beamformer of a small SAR satellite. It takes eight
feed elements of 12-bit I/Q at 12.5 MSPS, picks the adjacent elements that the
echo's elevation angle points at, filters each with an 8-tap complex FIR whose
weights depend on that angle, and sends one 16-bit I/Q beam sample every 8 core
cycles. The angle follows the terrain, whose height is interpolated from a DEM
held on chip, so the beam tracks the echo across the swath as range time
advances. The chip is one flat level, ``dbf_chip``, in IHP SG13G2 at 100 MHz,
with a pad ring of 66 pads.

What is seen at the pins and registers is specified in the interface document
(Bobwhite-DBF interface). This document gives the structure, the clocking, the
floorplan and the budgets behind them.


Units
-----

Every unit is one module in one file. A sample slot is 8 core cycles and
produces one output sample.

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - Module
     - Clock
     - What it holds and does
   * - ``dbf_chip``
     - all
     - 66 kit pads, test-mode sharing of output pins, the core instance
   * - ``dbf_core``
     - all
     - wiring of the units below, reset synchronizers
   * - ``rx_capture``
     - rx_clk
     - pin registers on 24 data pins and ``rx_frame``, eight 24-bit
       deserializers
   * - ``rx_fifo``
     - rx_clk, clk
     - 4 words of 192 bits, Gray pointers, 2-flop pointer synchronizers
   * - ``elem_history``
     - clk
     - slot sequencer, 8 elements by 8 samples by 24 bits written once a slot,
       8:1 tap mux driving a registered 192-bit tap bus
   * - ``geometry``
     - clk
     - window logic, range counter, DEM address, height interpolation,
       elevation angle, angle bin and first element
   * - ``dem_store``
     - clk
     - two DEM banks of two 1024x32 macros each (4,096 heights a bank)
   * - ``angle_store``
     - clk
     - two 256x32 macros (base angle and slope per range post)
   * - ``weight_store``
     - clk
     - one 1024x32 macro per slot, address {bin, tap}
   * - ``combiner_lane``
     - clk
     - one per slot: element select from the tap bus, 12x12 complex
       multiply, 32-bit I and Q accumulators, one tap a cycle
   * - ``lane_sum``
     - clk
     - sum of the lanes, rounding and saturation to 16-bit I/Q
   * - ``tx_serializer``
     - clk
     - 32 bits over 8 cycles on 4 pins, ``tx_frame``, ``tx_clk``
   * - ``spi_slave``
     - spi_sclk, clk
     - mode 0 shift register, header decode, toggle handshake to clk
   * - ``reg_bank``
     - clk
     - control and status, table access rules, bank swaps, interrupt
   * - ``mbist_ctrl``, ``mbist_collar``
     - clk
     - one March C- sequencer, one collar per macro
   * - wrappers
     -
     - ``sram_1024x32``, ``sram_256x32``, ``clock_gate``, ``sync_2ff``,
       ``reset_sync``: every macro, clock gate and synchronizer sits behind one

``NUM_SLOTS`` sets the number of lanes and weight macros. It was planned at 4
and may be 3 to 5. Throughput does not depend on it. The value chosen from the
trial synthesis is given under Size below.


Data flow
---------

A received word (one sample of all eight elements) enters the element history
at the start of its slot, inside the echo window or not. During the slot every
lane reads the same tap ``t`` each cycle, so one weight address ``{bin, t}``
serves all weight macros and one tap mux serves all lanes. Lane ``k`` takes
element ``first + k`` from the tap bus. The geometry for sample ``n + 1`` is
computed during slot ``n`` from the range counter, so it is never on the
latency path.

The DEM of a bank is split over two macros so that the two heights that the
interpolation needs are read in one cycle. DEM word ``j`` holds heights ``2j``
and ``2j + 1`` and sits in macro ``j mod 2`` at address ``j / 2``. Heights
``i`` and ``i + 1`` are then always in different macros, or in the same word.

The macros are single-port. Geometry reads only the active DEM and angle banks,
and SPI writes only the inactive ones. Lanes read the weights only while the
combiner is enabled, and SPI writes them only while it is disabled. No macro is
read and written in one cycle.


Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Use
   * - ``clk``
     - pad
     - 10 ns
     - everything but capture and SPI
   * - ``rx_clk``
     - pad, forwarded by the digitizer
     - 10 ns, asynchronous to clk
     - receive capture, FIFO write side
   * - ``spi_sclk``
     - pad
     - 100 ns, asynchronous
     - SPI shift logic
   * - ``tx_clk``
     - generated from clk, output pad
     - 10 ns
     - forwarded with the output bus

Crossings:

* ``rx_clk`` to ``clk``: 192-bit words through the FIFO, Gray pointers through
  two flops, the overflow event as a toggle through two flops.
* ``spi_sclk`` to ``clk``: a request toggle through two flops qualifies the
  holding register; the answer to a read goes back the same way.
* ``clk`` to ``rx_clk``: only the receive reset, through ``reset_sync``.
* Strobes and ``spi_cs_n``: two flops into ``clk``.

``rst_n`` is asserted asynchronously and released through a ``reset_sync`` in
each of the clk and rx_clk domains. The receive side and the core datapath also
have register-bit resets. The SPI domain has no synchronizer, because
``spi_sclk`` runs only during transfers. Its bit counter and shift register are
reset while ``spi_cs_n`` is high, and after ``rst_n`` until the core has seen
``spi_cs_n`` high, so a transfer cut by ``rst_n`` is ignored to its end. Under
``test_mode`` every reset comes from the ``rst_n`` pin, so that scan shift never
passes through a flop that resets its own chain.

The clock tree takes the macro clock pins from an earlier point of the clk tree
than the registers (about 0.5 ns). That buys setup on the read path and hold
on the macro inputs. ``tx_clk`` is ``clk`` through an inverter and about 1.5 ns
of delay cells at the slow corner, which centres the output data window (see
Budgets).


Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - Pins
     - Clocks timed
   * - ``func``
     - ``test_mode`` 0, ``scan_en`` 0, ``bist_mode`` 0
     - all four at their periods
   * - ``shift``
     - ``test_mode`` 1, ``scan_en`` 1
     - clk, rx_clk, spi_sclk at 40 ns
   * - ``bist``
     - ``bist_mode`` 1, ``test_mode`` 0
     - clk at 10 ns, spi_sclk at 100 ns

Scan is full, with four chains on clk, one on rx_clk and one on spi_sclk.
Clock gates are ``sg13g2_slgcp_1`` behind ``clock_gate``, enabled by
``scan_en``.


Latency
-------

Latency runs from the ``rx_clk`` edge that captures bit-time 0 of a sample to
the ``clk`` edge that launches bit-time 0 of its output word.

.. list-table::
   :header-rows: 1

   * - Step
     - clk edges after the capture of bit-time 0
   * - Deserializer complete, FIFO write
     - 9th ``rx_clk`` edge
   * - Pointer synchronizer and registered read valid
     - +3, or +4 when the first stage misses the change
   * - Slot start ``S``: history write and FIFO pop
     - 13 (14)
   * - Tap bus holds tap 0
     - S+1
   * - Element select, beside the weight register at the macro pins
     - S+2
   * - Complex product
     - S+3
   * - Accumulation of taps 0 to 7
     - S+4 to S+11
   * - Lane sum with the rounding half
     - S+12
   * - Rounding shift
     - S+13
   * - Saturation and serializer load, bit-time 0 launched
     - S+14, so 27 (28)

The plan's budget was 28 cycles, against the specification's limit of 40, so
12 cycles remain for stages that placement may call for. The geometry has no
spare cycle: the bin for a sample is ready at S+7 of the slot before it and
used at S+8. A geometry stage more would have to start from the range counter a
slot earlier.

The pulse strobe passes two synchronizer flops, an edge detect and one more
register, and is attached to the first slot that begins at least 3 edges after
the first synchronizer stage captures it. A strobe that rises at the pins
between about 20 and 91 ns after the capture of bit-time 0 of sample ``n`` is
attached to sample ``n``, which covers the specification's bit-times 4 to 7
with at least 11 ns to spare on each side.

Under a frequency offset the wait before each slot grows by ``8 x offset`` a
sample, and the FIFO is re-centered at each accepted strobe when the wait is
above 2 cycles. With the frequency-lock latency at its upper value of 28
cycles, the latency stays within 40 cycles at 100 ppm while
``D + L <= (40 - 28 - 2) / (8 x 1e-4) = 12,500`` samples, well above the
6,250-sample windows of the instrument.


Memories
--------

.. list-table::
   :header-rows: 1

   * - Instances
     - Macro
     - Content
     - Read
   * - ``u_dem_a0``, ``u_dem_a1``, ``u_dem_b0``, ``u_dem_b1``
     - ``RM_IHPSG13_1P_1024x32_c2_bm_bist``
     - DEM heights, two a word
     - once a slot
   * - ``u_ang_a``, ``u_ang_b``
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - base angle and slope per range post
     - once a slot
   * - ``u_wgt_0`` to ``u_wgt_3``
     - ``RM_IHPSG13_1P_1024x32_c2_bm_bist``
     - weights of one slot, 128 bins by 8 taps
     - every cycle in the window

Read data go straight into a register placed at the macro pins. Bit masks are
tied to all ones, and ``A_DLY`` to 1. Each macro has a BIST collar at its pins.


Budgets
-------

The figures below are derived from the kit's Liberty at the slow corner
(1.08 V, 125 C), with 0.3 ns setup uncertainty and 5% derate.

SRAM read. The 1024x32 macro gives read data 7.25 to 7.55 ns after its clock.
With 5% derate (7.93 ns), 0.3 ns uncertainty and about 0.1 ns setup, a register
at the pins has about 1.7 ns left, and 2.2 ns with the early macro clock. The
256x32 macro is 2 ns faster. No logic may stand between the macro and its
register.

SRAM input hold. The macro inputs need about 1.0 ns of hold at the slow corner
(1.4 ns at the slowest input slew) and 0.64 ns at the fast corner. The early
macro clock covers about 0.5 ns and delay cells the rest.

Output bus. Data are launched on the rising ``clk`` edge and pass the same
30 mA pad (about 3.9 ns) as ``tx_clk``, so the pad delays cancel to first
order. ``tx_clk`` rises half a period plus the inverter and 1.5 ns of delay
cells after the launch. The setup margin at the pins is then about
``5 + 1.5 - 0.4 - 4.0 = 2.1`` ns before uncertainty and derate (about 1.3 ns
after), and the hold margin about ``10 - 6.5 + 0.4 - 1.0 = 2.9`` ns (about
2.4 ns after). The plain inverted clock would leave setup short by about
0.2 ns.

Receive bus. Data are valid 4.5 ns to 11 ns after the rising ``rx_clk`` edge and
are captured on the next edge, so setup has about 5 ns of room. Hold needs the
data path's delay from the pad to the pin register to be at least the rx tree's
insertion delay, so the tree is kept short and balanced over the capture
registers and delay cells are put on the data where needed.

SPI. ``spi_miso`` changes after the falling ``spi_sclk`` edge and must be valid
40 ns before the next rising edge, which leaves 10 ns for the clock pad, tree,
flop and the 30 mA output pad (about 6.6 ns).

Static IR drop. The specification allows 2% per rail at 1.25 times the peak
workload's power. Static drop is linear in current, so the sign-off limit at the
workload's own power is 1.6%, 19.2 mV at 1.2 V. The peak power was estimated at
56 mW (47 mA), fed from six pad pairs.

Current density. Every grid, ring, via and pad-connection segment is held under
70% of the technology LEF's DC limit (Metal5 2 mA/um, TopMetal1 and TopMetal2
as the LEF gives, vias per cut) at 1.25 times the current that sign-off reports
for the workload.


Size
----

The macros take 1.22 mm2 (eight 1024x32 at 0.140 mm2 and two 256x32 at
0.049 mm2). Utilization is standard-cell area after placement (fill and taps
excluded) plus macro area, over the core area. The core is sized for 56% at the
placed cell area of the trial run; the result is given in the run records and
in the Floorplan section.
