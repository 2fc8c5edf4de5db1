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
  holding register; the answer to a read goes back the same way. The holding
  register also reaches the enables of eight clock gates, through decodes that
  the synchronized request qualifies, so the constraints bound those enables
  like the registers behind them.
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

The clk tree follows the data flow around the macro spine. The spine blocks
Metal1 to Metal4 and its Metal5 carries the macro grid, so a clock wire can
cross it only in the crossing channels and at its ends, and the channels have
no rows. The clk pad buffer drives three loads: a split buffer at the south
mouth of the crossing channel nearest the pad (x 1250.7 um), reached straight
down the channel, the row buffer of the angle store macros at the top edge,
and the leaf buffer of the ``irq`` register. The split drives the south band's
root beside it, the buffer of the south band's spare flops and the weight row's
buffer, and, back up the channel, the north band's root at the channel's north
mouth, the buffer of the north band's spare flops and the DEM row's buffer.
Both bands are one stage from the split. The split and the roots are fixed in
place, and the tree builder and the clock-net repair are kept off the trunk,
whose wire buffers could stand only outside the channel and would take the
wire round an end of the spine (2.4 mm where 0.73 mm was counted).

Each root drives a tree of its own band, which the tree builder builds over the
band's registers and clock gates, with a tree below each gate. The south band
holds four and a half times the north band's registers over a wider area, and
its tree is deeper, so the split sits at the south mouth and the channel wire
falls on the north band. Sign-off's registers' mean clock arrival sets the port
budgets, so on the final layout the two bands' mean clk arrivals at slow are
held within 0.25 ns of each other. Each band's registers are held within
0.50 ns of each other, with the registers clocked apart on purpose (``irq`` and
the tx registers) and the spare flops left out (``make clock-tree-report``).
The tree stage shapes the trees towards both limits, mostly by moving loads
between the tree builder's nets; only the band balance and the band offset
(last below) add buffers:

- Clock gates with more than 63 registers are cloned by location, 48 registers
  a clone, and a gate with registers on both sides of the spine gets a clone
  for each side (the tree builder otherwise clones such a gate itself and left
  its clone's clock pin unconnected). A history row's gate of 192 registers
  put them 0.84 ns below the gate at slow, and the lane sum's two gates, with
  64 registers each three levels down, came 0.17 ns after the cloned gates.
- The tree builder hangs a band's ungated registers on a tree of their own,
  rooted beside the gates' tree on the band net and as deep, so a gated
  register had its gate and the gate's subtree on top of that depth: 0.31 ns
  more in the north band and 0.34 ns in the south at slow. The register tree's root
  therefore moves one level down the gates' tree in each band, onto the output
  of the nearest buffer of that tree with room for one more load, which adds
  no cell. A second level in the south band put its ungated registers 0.18 ns
  after its gated registers' mean, where one level left them 0.18 ns ahead.
  The rx_clk register tree takes the same one-level step: without it the
  receive FIFO's word bits, on four gated clocks, came about 0.14 ns after
  the capture registers that feed them at slow, and hold repair put a delay
  cell on most of them (645 hold buffers at the tree stage and 158 in the
  first ECO round, against 488 and 70 with the step).
- The tree builder leaves a few registers on the register trees' level nets
  beside leaf buffers, a level or two ahead of their neighbours (one north
  register came 0.13 ns before the rest). Each moves to the nearest sibling
  leaf net with room for one more load.
- A tree driver whose loads see more than 0.25 ns of slew at slow gets a twin
  on its own input net, where that net has room, and the loads are parted
  between the two by location, so no level is added. In a trial a wire buffer
  of the south register tree drove eight leaf buffers over 1.4 mm of wire, at
  0.51 ns of slew, and their registers came 0.5 ns after the band's mean.
- The gates of the weight macros' address rows get no tree below them, since
  their three or seven registers stand ``FIRM`` beside them under the macro.
  With a tree of their own these gates took 0.36 to 0.40 ns and their
  registers came among the south band's last. Without one, a tree-stage trial
  had them 0.12 ns earlier, and the leaf drive below adds a buffer where the
  slew needs it.
- The tree builder's wire buffers stand 500 um apart, and the clock-net repair
  buffers only clock wires over 600 um. At 300 um each band's root reached its
  tree's first buffer through a wire buffer (0.15 ns at slow in the south
  band). Tree-stage trials on one placement put the bands' offset at 0.62 ns
  with the defaults, 0.55 ns with 500 um between wire buffers, 0.51 ns with
  the gates cloned, and 0.32 ns with both and the 600 um limit.
- Once every clock load is in place, each band is balanced. The tree builder
  and the wire repairs still give some branches more buffers than the rest:
  the south register tree reached the BIST collar registers along the spine's
  south edge, up to 1.1 mm west of its root, through eight buffers, two of
  them wire buffers, and their leaf buffers' registers came 0.26 to 0.42 ns
  after the band's mean. A unit is a clock gate, a leaf buffer or a register
  on a band's ungated tree. A unit more than 0.15 ns ahead of its band's mean
  moves to a later net of that tree within 400 um that has room for one more
  load. A unit more than 0.15 ns after it hangs on an earlier net within
  600 um behind a string of one to four tree buffers at that net's driver,
  which stands in for the gate and subtree of its gated neighbours; the
  strings are timed again and lengthened or shortened until each unit lies
  within half that limit of the mean. Moving late units up the tree instead
  hung long wires on upper nets, which slowed the branches below them.
- The final layout has put the south band's mean further after the north
  band's than the tree stage's estimate does (0.114 ns at the tree stage and
  0.241 ns on sign-off's parasitics in the twenty-first and twenty-second
  clean runs), since the trunk up the channel to the north root comes out
  lighter when routed on its spacing rule. While the south band's mean lies
  more than 0.10 ns after the north band's at the tree stage, the north band
  net takes one more ``buf_16`` stage ahead of its tree, at most two.

The spare flops of each band hang on a ``buf_8`` of the trunk beside the band's
root, and the tree builder gives that net a tree of its own. A group's two
flops stand up to 250 um from other registers. Among the band's registers they
changed the tree builder's clusters, and the address rows then came through
eight or nine buffers, 0.3 ns after their band's mean. On a buffer of the band
net they changed the clock gates' tree instead.

The tree builder's default buffer is the strongest, which put 1,311 ``buf_16``
in a tree of 12.4 mW. The leaves and the tree's inner levels take ``buf_8``
instead. A ``buf_4`` at every leaf took a fifth off the clock network's power
at the tree stage, but gave one lane register 0.18 ns of clock slew at slow,
over the stage's 0.16 ns. The north band's register tree has ``buf_4`` at its
leaves, which its lighter load allows, while the north gates' tree keeps
``buf_8`` at its leaves: with a ``buf_4`` each drove about 675 um of wire to the
north clock gates, and the angle store's gated registers came last in the band.
A ``buf_4`` throughout the north tree had driven up to 0.22 pF at 0.36 ns of
slew on its inner levels, 0.37 to 0.51 ns a stage at slow, and a path from the
north register tree into a register behind a north clock gate missed setup by
0.19 ns. A tree buffer whose register clock pins see more than 0.13 ns of slew
at slow takes a ``buf_16``, and behind any other driver the slow registers get
a ``buf_16`` at their own centre, in up to four passes. The stage stops on a
register clock pin over 0.16 ns at slow, since sign-off allows 0.15 ns at the
typical corner.

The macros take the earliest clock at hand. Their read paths bind, and their
address and write paths have over 5 ns to spare: on an earlier layout at slow,
with the macros clocked 0.7 ns before the registers, the read slack into
registers was +1.44 to +2.10 ns for the 1024x32 macros and +3.99 ns for the
256x32 ones, the slack of the address, data and write paths into the macros
+5.61 to +7.76 ns, and the hold slack at the macro inputs +0.15 ns at the
worst. Moving the macro clock earlier by ``d`` adds ``d`` to the read slack and
to the input hold slack and takes it from the input setup slack. The spine rows
therefore hang on the trunk and the angle store row on the clk pad buffer, each
through a row buffer and a ``buf_8`` leaf at every macro's clock pins, without
stages, so their clocks arrive ahead of the band means. The write-data paths
from the north band into the weight row bind hold at fast, since the channel
wire puts the weight row's clock at about the north band's arrival there.

``tx_clk`` is ``clk`` through an inverter and a string of delay cells, which
centres the output data window (see Budgets). The four data bits come from the
output shift register behind its clock gate, so ``tx_frame`` and the inverter
cannot share their clock net. The gate is moved to the bit registers at the
pads, and the gate and a buffer of the same delay share one leaf buffer there.
The gate drives a ``buf_8`` with the four bit registers on it and a ``buf_8``
that feeds the other 28 shift bits through four ``buf_4`` cells, and the
matched buffer drives a ``buf_8`` with ``tx_frame`` and the inverter on it. The
matched cell is picked at the tree stage from four candidates by the arrival at
slow and fast, so the tree's insertion delay cancels in the window for every
bit. The leaf hangs on the nearest level net of the south gates' tree that has
room for one more load. On a leaf net of the register tree the 28 shift bits
came last in the south band, 0.22 ns after the next group at slow. The string
keeps the cell count whose delay from the five registers' mean clock arrival
lies nearest 2.0 ns at slow.

The ``irq`` register is the one register clocked apart. Its output budget is
2 ns against the clk pin, and the 30 mA pad alone takes 4.1 ns into 8 pF at the
slow corner, so the register hangs on the clk pad buffer ahead of both trees.

Every clock net above the leaf level is routed at twice the minimum spacing.
Such a net drives a pin of another clock cell (a tree buffer, a clock gate, a
pad or a delay cell). The tree stage takes the clock network from the timer,
since the trunks that it builds itself are still signal nets in the database
there, finds these nets by their loads at its end and puts them on a
non-default rule with 0.42 um spacing on Metal2 to Metal5, against the kit's
0.21 um. On release 1.4.1's layout they were 458
nets with 120 mm of wire. The nets into registers and macros keep the default
rule. Without the rule the clock nets above the leaf level carried 23% of their
capacitance in coupling, but the long trunks much more: the two macro row
trunks 50 and 60% (1.8 and 1.4 mm, 417 and 349 fF) and a trunk of the rx_clk
tree 64%. The crosstalk bound counts that coupling twice on the late side and
not at all on the early side, so a macro's capture clock slowed while the launch
clock of the registers feeding it sped up, and the bound's hold failed at the
DEM and weight macros' address and data pins by 0.08 ns.

A wire of the default width at twice the spacing blocks the track on either
side, as a wire of twice the width would. The nets keep the default width all
the same. With twice the width on the six nets whose pins span 1 mm or more
(the clk pad buffer's net, the trunk from the split, both macro row trunks and
two register tree nets), which halves their resistance of 0.515 Ohm/um, the
bound's hold at slow and fast was +0.154 and +0.040 ns after routing. In the second
ECO round, though, after the antenna repair had put a diode on the clk pad
buffer's net, the detailed router left that net and the trunk unconnected
(DRT-0206), and the run stopped. The bound's hold misses that remain at the macros'
inputs are therefore repaired in the routed ECO rounds below, on the bound's
own parasitics and only to zero.

Placement buffers a reset net like any other high-fanout net, with chains of
small buffers, which put the test-mode path from ``rst_n`` to the far registers
at 11 ns against its 10 ns bound. Before the clock trees are built, every net
that reaches more than 64 reset pins through buffers, and the ``rst_n`` pad's
own net, loses those buffers and gets a tree of eight loads a buffer, grouped
by location, with a strong buffer at its driver. The registers of the band
across the spine get a subtree of their own, fed through the channel nearest to
the tree's root, so that no reset wire has to find its own way round the spine.

Ordinary signals that cross the spine went the same long way round its ends
before the crossing channels were opened, at about 2.4 times their
half-perimeter length, which the repair after placement does not see. The
timing ECO therefore runs four times, and each round repairs slew,
capacitance and timing on the extraction of the one before. The resizer judges
a net's load by its own estimate of the wire, so each round also buffers every
net that the extraction shows at 85% of its load or slew limit or more: at the
driver, or half-way along the global route where that runs over 500 um from
both ends, as it does for a net that goes round an end of the spine. Only new
and resized cells move in each round's legalization, since a moved buffer
reroutes its nets, and a net through a channel can come back 0.15 ns slower.

Each round repairs setup with the coupling counted as the crosstalk bound counts
it, twice on late paths and not at all on early ones, then the bound's hold on
the same parasitics to zero only, and then hold on the extraction as it is
with the flow's margin. A setup path
that meets this meets sign-off's parasitics too. On release 1.4.1's layout the
bound's setup failed by 1.31 ns on the lanes' multiplier paths. The five lanes
share the south band's east half, because the tap bus and the lane sum pull
every lane's cells there, so a lane's registers spread over 1.2 mm and its
multiplier ran through nets of 100 to 300 um, partly over the weight macros on
Metal5, driven by the smallest cells (``net14527``, 316 um behind a ``buf_1``,
with 49 to 65% coupling on such nets). A lane held below its weight macro, as
the floorplan first drew it, sent the lane sum's inputs and the tap bus across
the whole band, and global routing overflowed by 379 in the pad ring. The five
lanes held side by side in the east half added 5% of wire. The lanes are
therefore left where placement puts them, and the rounds size their drivers
for the coupled load. In one round on release 1.4.1's routed layout, sizing and
pin swaps alone took the bound's setup from -1.311 to +0.244 ns at the
repair's own count (290 cells upsized, no cell added). The setup repair does
not buffer, since after the parasitics are read again its buffering stopped on
a net whose global route it could not rebuild, and a repair by sizing leaves
every net as it was, so the hold repair can read the extraction again. Repaired on the bound's
parasitics with the flow's margin of 0.14 ns, hold took 845 buffers in one
round, so the repair on the bound stops at zero, where only the endpoints that
fail the bound take a delay.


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
   * - ``capture``
     - ``test_mode`` 1, ``scan_en`` 0
     - clk, rx_clk, spi_sclk at 40 ns, one pulsed in each capture cycle

Scan is full, with four chains on clk, one on rx_clk and one on spi_sclk, and
every flop but the spare flops (Spare cells) on a chain.
Clock gates are ``sg13g2_slgcp_1`` behind ``clock_gate``, enabled by
``scan_en``, so in capture a gate passes the pulsed clock only when its
functional enable is high. The 100 registers on the weight macros' address pins shift out
from ``Q_N``, so a chain inverts its data at each of them; the chain file
counts these links for each chain.

A scan test loads the chains in shift, drops ``scan_en`` and pulses one tester
clock (the capture cycle), then raises ``scan_en`` and unloads the chains
while the next pattern is loaded. We pulse one clock domain at a time: a
capture cycle pulses ``clk``, ``rx_clk`` or ``spi_sclk`` and holds the other
two low. A path from one domain into another is therefore launched in one
capture cycle and captured at least one tester period (40 ns) later, so its
hold is not timed and its setup keeps the functional crossings' 10 ns bound.
Paths inside a domain are timed in full at 40 ns. Pulsing all three together
would need every crossing to meet hold between clocks from different pads,
and the FIFO words and SPI holding registers would race their readers.

The tester clocks rise at the start of each 40 ns cycle and fall at 20 ns.
``scan_en`` changes 5 to 10 ns after a falling edge, while all three clocks are
low. Changed after a rising edge, it would reach the register behind
``spi_miso``, the last flop of chain 4, which takes its data on the falling
``spi_sclk`` edge, within the same cycle. No sign-off mode times ``scan_en``'s
edges, since it is constant in each, so ``make scan-enable-report`` times them
against that window. ``make check-scan-capture`` simulates the procedure on the
final netlist, two capture cycles on each clock.

Under ``test_mode`` the reset synchronizers are bypassed and the register-bit
resets are blocked, so ``rst_n`` resets every flop directly. The tester holds
``rst_n`` high through shift and capture and may pull it low only with every
clock stopped, which is how the reset paths are tested. The tester inputs are
timed against the clock that captures them (``rx_frame`` and ``rx_data`` on
``rx_clk``, ``spi_mosi`` on ``spi_sclk``), and each output against its chain's
clock (``tx_data`` and ``tx_frame`` on ``clk``, ``spi_miso`` on ``spi_sclk``,
``irq`` on ``rx_clk``), all 0 to 10 ns against the pin.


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
   * - ``g_slot[0].u_wgt`` to ``g_slot[4].u_wgt``
     - ``RM_IHPSG13_1P_1024x32_c2_bm_bist``
     - weights of one slot, 128 bins by 8 taps
     - every cycle of a slot whose bin is not in the weight cache

Read data go straight into a register placed at the macro pins. Bit masks are
tied to all ones, and ``A_DLY`` to 1. Each macro has a BIST collar at its pins.

Weight cache
~~~~~~~~~~~~

A weight macro read costs about 48 pJ at the typical corner, so five macros
read every cycle take 24 mW, a quarter of the chip's power. The bin changes
slowly against the slot rate: in the peak workload 6% of the slots start a
new bin. Each slot therefore keeps the eight 24-bit weights of the last bin
that it read in registers beside its macro, and a slot whose bin equals that
bin takes its taps from there with the macros disabled.

- ``cache_valid`` and ``cache_bin`` are shared by all slots, since all slots
  read the same address. A slot start that misses sets them and reads the
  macros as before, and each tap read is taken into the cache from the
  macro's output on the edge where it lands in the read-data register. The
  macro's output moves only on reads, so the cache's inputs are quiet while
  the cache serves.
- A slot start that hits keeps ``A_MEN`` low for its eight cycles. Each tap
  is loaded from the cache into the read-data register on the edge where the
  macro read would have landed, so the lanes see the same data in the same
  cycle, and latency and throughput do not change.
- Any weight table write clears ``cache_valid``. BIST is entered and left
  under reset, which clears it too, and it neither fills nor reads the cache.
  A table read never touches the cache.
- The next slot starts at least 8 cycles after a miss, and its tap ``t``
  reads the cache 8 cycles after ``t`` was taken in, so a hit never reads an
  entry that is still being filled.

The cache adds 960 flops (8 taps by 24 bits by 5 slots) behind 40 clock
gates that open only on the fill of their tap, and a 24-bit 8:1 mux and a
2:1 select ahead of each read-data register.

Each weight macro also has its own copy of the 10-bit address register beside
its pins, so no address net crosses the spine. A 3-bit tap counter beside them
paces the slot and gives each copy its next tap. The tap bits and the bin bits
of a copy have a clock gate each, so no bit feeds back into its own next value
and each address net joins its register to the macro pin alone. In scan the
address registers and the BIST collar's address registers shift out from their
inverted output (``sdfrbp_1``'s ``Q_N``), so the next scan flop is not a second
load of the address net. The placement stage fixes each copy and its gates in
the row under the macro's halo, below the address pins, and the BIST collar's
address register in the row below that, below the BIST address pins, the
registers in the order of their pins. Each of these registers gets the macro
pin's antenna diode in the slot beside it, the slot is as wide as the
``sdfrbp_1`` that the scan stitch gives the register, and both rows stay
``FIRM`` to the end of the flow; a repair that resizes one of their cells is
put back after it (one address register in each row of slot 0 went to
``sdfrbp_2`` at the tree stage of a trial, and overlapped its diode). Other
macro input nets whose driver lies within 100 um of the pin get their diode
beside the driver at global route. Left to the placer, three copies went north
of the spine beside the bin and table address that feed them, 34 more nets
crossed the spine than with a single address register (213 against 179), and
global routing failed with 5,319 gcells of overflow, most of it on nets pushed
round the spine's ends into the pad ring. With the copies fixed, 182 nets
cross.


Budgets
-------

The figures below are derived from the kit's Liberty at the slow corner
(1.08 V, 125 C), with 0.3 ns setup uncertainty and 5% derate.

SRAM read. The 1024x32 macro gives read data 7.25 to 7.55 ns after its clock.
With 5% derate (7.93 ns), 0.3 ns uncertainty and about 0.1 ns setup, a register
at the pins has about 1.7 ns left with macro and register clocked together, and
about 2.6 to 3.6 ns with the macro clock 0.9 to 1.9 ns early. The 256x32 macro
is 2 ns faster. No logic may stand between the macro and its register, save
the weight cache's select on the 24 weight bits (0.19 ns at slow).

SRAM input hold. The macro inputs need about 1.0 ns of hold at the slow corner
(1.4 ns at the slowest input slew) and 0.64 ns at the fast corner. The early
macro clock covers most of it (0.4 to 1.0 ns at the fast corner), and delay
cells the rest.

Output bus. Data are launched on the rising ``clk`` edge and pass the same
30 mA pad (about 4.1 ns into 8 pF at slow) as ``tx_clk``, so the pad delays
cancel to first order, and the tree's insertion delay cancels because data and
forwarded clock hang on one leaf behind matched cells. Let ``d`` be the inverter
and the delay string less the output register's clock-to-output and the
scan-out mux. ``tx_clk`` rises half a period plus ``d`` after the data at the
pins, so the setup margin is ``5 + d - 4.0 - 0.3`` and the hold margin
``10 - 5 - d - 1.0 - 0.05``, each less about 0.5 ns of 5% OCV on the two pad
paths and the string. Four edge effects shift this at slow: ``tx_clk`` comes
from the falling ``clk`` edge, which passes the clk pad 0.71 ns slower than the
rising one; the 30 mA pad falls 0.66 ns faster than it rises into 8 pF; the data
bits pass a ``nor2b_2`` and the scan-out mux that ``tx_frame`` does not; and the
string is sized on rising arrivals. The string is therefore sized from the
measured window rather than from ``d``: with 2.02 ns from the registers'
clock, a tree-stage trial measured fast setup and slow hold, the two smallest
margins, at +0.99 and +1.05 ns.

Margins. Setup is repaired to +0.3 ns and hold to +0.14 ns at both corners,
on top of the specification's uncertainty and derate, so that sign-off finds at
least +0.25 ns and +0.10 ns after extraction. Repaired to +0.05 and +0.08 ns, a
layout came out at +0.110 and +0.058 ns. Each routed ECO round repairs hold on
the extraction before its own edits, and the last round's edits once took hold
at fast from +0.121 to +0.082 ns, which the hold margin covers. Hold is
repaired at the tree stage and in the routed ECO rounds only: the global route
stage repairs slews, loads and setup, since its estimate of the clock nets on
the spacing rule is far from their routes (the north band's clock at 3.294 ns
at fast against 1.368 ns at the tree stage in the nineteenth clean run). A data pin's
transition is held to 1.0 ns at slow, a tenth of the period, so that no weak
driver on a long wire is left to the margin. The flow's repair of setup, hold and slew sees the
functional constraints with the mode pins free, plus the shift and capture
modes' minimum delays at the receive inputs and ``spi_mosi``, at the slow and
fast corners, which bound the typical one. With ``test_mode`` and ``scan_en``
free, one session holds the paths of all four modes: the scan paths of shift,
the reset bypass of shift and capture, and the BIST paths. Setup alone is
repaired with ``test_mode`` and ``scan_en`` at 0, since shift and capture run
at 40 ns.

Receive bus. Data are valid 4.5 ns to 11 ns after the rising ``rx_clk`` edge and
are captured on the next edge, so setup has about 5 ns of room. Hold needs the
data path's delay from the pad to the pin register to be at least the rx tree's
insertion delay, so the tree is kept short and balanced over the capture
registers and delay cells are put on the data where needed.

SPI. ``spi_miso`` changes after the falling ``spi_sclk`` edge and must be valid
40 ns before the next rising edge, which leaves 10 ns for the clock pad, tree,
flop and the 30 mA output pad (about 6.6 ns). In mode 0 the host changes
``spi_mosi`` up to 40 ns after the falling edge, so the chip has 10 ns from the
``spi_mosi`` pad to the registers that sample it on the rising edge, less the
``spi_sclk`` pad and tree, which arrive late and give that time back.

SPI enable and release. The host drops ``spi_cs_n`` at least 50 ns before the
first rising ``spi_sclk`` edge and needs ``spi_miso`` 40 ns before that edge, so
the chip has 10 ns from the ``spi_cs_n`` pin to a driven ``spi_miso`` pin. The
release gets the same 10 ns. The three-state pad takes 4.0 ns to drive and
3.5 ns to release 8 pF at slow by its Liberty (4.3 and 3.7 ns with the derate
and the enable's slew), so the constraints bound ``spi_cs_n`` to the pad's
enable pin at 5 ns and the views measure the whole path from pin to pin.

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

Trial synthesis counted 25,739, 28,016 and 33,834 logic cells (buffers and
ties aside) at three, four and five slots, so ``NUM_SLOTS`` is 5, the count
nearest to the planned 31,000 (run record on the trial synthesis). The chip
then has five lanes and eleven macros. The macros take 1.361 mm2 (nine
1024x32 at 0.140 mm2 and two 256x32 at 0.049 mm2). Utilization is standard-cell
area after placement (fill and taps excluded) plus macro area, over the core
area. The core is sized for 56% at the placed cell area, as the Floorplan
section derives.


Verification
------------

The top-level testbench checks every output word against the bit-exact
reference model, and sign-off grades it with coverage and with mutants drawn
from the RTL. Where a mutant survives, we first ask whether any test could see
it at a pin.

One survivor cannot be seen: the lost reset of the receive FIFO's word storage
(``rx_fifo``, ``g_word[*].stored``). A stored word reaches the rest of the chip
only when the element history loads ``rd_data`` into a row, which it does only
at the start of a slot, and that needs ``rd_valid``. ``rd_valid`` is high only
while the read pointer is behind the synchronized write pointer. The write
pointer moves on the same ``rx_clk`` edge that stores the word, and its new
value reaches the read side through two flops, so every word read was written
after the pointers last left reset. No reset clears only one side. ``rst_n``
resets both pointers and both synchronizers at once, and ``CTRL.RX_RESET`` does
the same through ``rx_rst_n`` and the read-side reset. While one side leaves
reset before the other, the read side sees a write pointer of 0 or words
written since, so the first read after either reset is again of a new word. A
follow or flush moves the read pointer onto the write pointer, which empties the
FIFO. The reset value of a stored word can therefore reach no pin in
functional or BIST mode. In test mode the words are in the scan chains, where
a scan shift after reset would show it, but the RTL has no chains and the
project has no scan patterns.


RTL freeze
----------

The RTL is frozen at commit 706a5da. The core outline is fixed from then on as a
rectangle of 2222.40 x 1595.16 um (3.545 mm2) in a die of 2948.16 x 2320.92 um,
sized for 56% utilization: the placed design at freeze fills 55.7% of it, and
58.6% after the clock trees, repair and hold buffers. Later changes keep the RTL
and the outline. The crossing channels through the macro spine (see Floorplan)
are such a change: the floorplan script places the same macros in the same
outline, and every stage after it is rebuilt from the committed scripts.

The last RTL changes came from these runs:

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Commit
     - Change
     - Reason
   * - ba54a48, 19e2a7b and the commit after them
     - Strobe synchronizers without reset and history flops cleared by the
       chip reset (ba54a48, the last form after it); ``OUT_SHIFT`` registered
       with the lane sum (ba54a48); the read pointer that the FIFO shows its
       write side follows the read pointer one Gray step at a time, a cycle
       apart (19e2a7b).
     - Interface, Resets, Where requests meet and Re-centering: a strobe high
       at a reset's release was taken as new, a ``GEOM`` write could round a
       word with two ``OUT_SHIFT`` values, and a jump of the read pointer could
       show the write side a false full.
   * - a8d394d
     - BIST done and fail leave through the tx pin flops.
     - Placed timing: the mux from the sequencer to the tx pads missed
       ``tx_clk`` by 6.8 ns in BIST mode.
   * - 190f00b
     - ``tx_frame`` drives its pad straight from its flop.
     - Placed timing: a weak test-mode gate cost 0.65 ns (-0.25 ns).
   * - 706a5da
     - No register duplicates another, and each BIST collar keeps its own
       pattern registers.
     - Sign-off's rtl check: flat synthesis had merged equal registers, and
       1,374 register next states and 446 macro inputs could not be matched.




Floorplan
---------

The core is one rectangle holding a spine of nine 1024x32 SRAMs a little north
of its middle (five weight macros below, four DEM macros above), with the
datapath in the band below and the control in the band above. The two 256x32
angle macros sit at the north edge. A ring of 66 pads surrounds the core, and
the receive pads wrap the south-west corner so that the capture logic sits next
to them. The numbers below come from the run on the RTL at five slots; the flow
derives them again from every netlist.

Core and die
~~~~~~~~~~~~

The core area is set from the utilization target of 56%. The floorplan stage
takes the synthesized logic area without the ABC buffers, grows it by the
factor ``placed_area_growth`` (scan flops, repair buffers and tie cells, as
measured at placement), adds the macro area and divides by the target. The
outline is square unless the spine needs more width: the width is at least the
unbroken weight row plus 65 um and one site at each end. At five slots the
weight row sets the width, so the core is a rectangle. This outline was fixed at
RTL freeze, and the crossing channels below are paid for out of the 65 um end
channels.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Derivation
   * - Macro area
     - 1.361 mm2
     - 9 x 416.64 x 336.46 um plus 2 x 416.64 x 118.78 um
   * - Logic area after synthesis
     - 0.511 mm2
     - 33,836 logic cells, buffers and ties aside
   * - Placed cell area
     - 0.614 mm2
     - 1.20 times the synthesized area (the sizing assumes 1.22)
   * - Core
     - 2222.40 x 1595.16 um
     - (0.511 x 1.22 + 1.361) / 0.56 = 3.54 mm2, at the width of the weight
       row (2091.20 um) plus two channels
   * - Utilization after placement
     - 55.7%
     - (0.614 + 1.361) / 3.545; the CI band is 53 to 60%
   * - Die
     - 2948.16 x 2320.92 um
     - core plus 362.88 um a side
   * - Spine
     - 2147.60 x 674.92 um
     - five macros in groups of two, one and two, with two 2 um gaps and two
       30 um crossing channels; two rows and a 2 um gap high
   * - Crossing channels
     - 30.16 um and 30.24 um, at 872.72 um and 1319.52 um from the core's
       west edge
     - open through both rows, snapped to the site grid
   * - End channels
     - 37.44 um (west), 37.36 um (east)
     - core width less the spine, split on the site grid
   * - Bands
     - 585.90 um (south), 334.34 um (north)
     - spine centre at 58% of the core height
   * - Halos
     - 20 um
     - on every macro side that faces no neighbour 2 um away, or only part of
       one

A side of the die holds, from the edge inward, the 70 um seal-ring offset, the
70 um bond pad, the 180 um pad cell, and 42.88 um for the core ring and its pad
entries. The 362.88 um total is a multiple of 3.36 um, so the 0.48 um vertical
and 0.42 um horizontal tracks on Metal1 to Metal5 line up with the core rows.

Macro spine
~~~~~~~~~~~

The weight macros form the lower row in orientation R0, so their pins face the
lanes to the south, and weight macro ``k`` sits above lane ``k``. The DEM
macros (``u_dem_a0``, ``u_dem_a1``, ``u_dem_b0``, ``u_dem_b1`` from west to
east) form the upper row in orientation MX, so their pins face the control band
to the north. The two angle macros (``u_ang_a``, ``u_ang_b``) sit side by side
at the middle of the north edge in R0, with their pins facing the DEM pins
across the control band. The south band takes the datapath, four fifths of the
logic; at placement it held 39% cells and the north band 17%.

The spine blocks Metal1 to Metal4 over its whole height, and Metal5, the one
free layer over the macros, runs east to west, so a net between the bands can
only pass the spine where no macro stands in either row. With an unbroken weight
row those places were the two end channels, and every crossing net went round an
end. On such a layout the 147 crossing nets came out at 2.42 times their
half-perimeter length, already so in the global route, and they carried the
worst setup path and most slew and capacitance misses (the record
of the spine crossings in runs/). The crossing logic (SPI slave, register bank
and BIST sequencer to the weight store and the lanes) sits near the middle of
the core, while the end channels were only a third used.

The weight row is therefore split into groups of two, one and two macros, with a
30 um crossing channel between groups, and the DEM row is placed in groups of
two, one and one that start where the weight groups start. Both channels are
open through both rows, at 223 um either side of the core's centre line. A
channel holds 62 Metal2 and 62 Metal4 tracks. Global routing reserves 65% of
Metal2 and 15% of Metal4 (Flow), which leaves about 75 usable tracks a channel
against the 147 crossing nets of the old layout, spread over two channels and
the ends. On the test layout at global route the channels used 54 and 57 of
their 124 tracks, with no overflow. The end channels keep 78 tracks a layer
each. The spine grows by 56.4 um, taken out of the end channels (37.4 um each
now), since the outline was fixed at RTL freeze. The DEM row leaves the top of
``W4`` free. Placement put cells of the output datapath in that stretch, and
with the weight cache about 100 nets between it and the south band ran round
the spine's east end and global routing overflowed there and in the pad ring,
so the stretch is blocked to placement up to the DEM row's halo
(438.6 by 358.5 um) and carries wires only. Blocked alone, it sent the lane
sum north of the spine (291 nets crossing), so the lane sum's and the tx
serializer's registers are held in the south band's east end, beside the tx
pads, through global placement.

Neighbouring macros in a group are 2 um apart, and the two rows are 2 um apart,
because the kit's layout has metal within 0.06 um of the macro edges. Every gap
is covered by a hard placement blockage. A hard blockage 20 um wide (the halo)
runs along every macro side that has no neighbour 2 um away over its whole
length: the spine's south and north faces, its ends, both sides of each
crossing channel and the top of ``W4``. The crossing channels therefore hold
wires only, and the rows are cut under the macros and their halos. The rows
left between an end halo and the core edge (17.4 um) are short, and their Metal1
rails reach the core ring, which joins them to the grid. The macros are found by master and by the names of their wrappers, and
a weight macro's slot is read from its name (``g_slot[k].u_wgt`` or
``u_wgt_k``).

Pad map
~~~~~~~

North and south pads are listed from west to east, east and west pads from
south to north. Pads are spread evenly over the span given, so every pad has at
least one I/O filler on each side; the kit's supply pads break its rules where
they abut a neighbour.

.. list-table::
   :header-rows: 1
   :widths: 10 15 75

   * - Side
     - Span
     - Pads in order
   * - North
     - whole side
     - ``test_mode``, ``scan_en``, ``bist_mode``, ``pulse_strobe``,
       ``tile_strobe``, VDD 0, ``clk``, VSS 0, ``rst_n``, ``spi_sclk``,
       ``spi_cs_n``, ``spi_mosi``, IOVDD 0, ``spi_miso``, ``irq``, IOVSS 0
   * - West
     - whole side
     - ``rx_clk``, ``rx_frame``, ``rx_data[11]`` down to ``rx_data[0]``,
       VDD 1, VSS 1, IOVDD 1, IOVSS 1
   * - South
     - whole side
     - ``rx_data[23]`` down to ``rx_data[12]``, VDD 2, VSS 2, IOVDD 2,
       IOVSS 2, VDD 3, VSS 3
   * - East
     - southern half
     - IOVSS 3, ``tx_data[0]``, ``tx_data[1]``, IOVDD 3, ``tx_data[2]``,
       ``tx_data[3]``, IOVSS 4, ``tx_frame``, ``tx_clk``, IOVDD 4
   * - East
     - northern half
     - VDD 4, VSS 4, VDD 5, VSS 5

``rx_clk`` sits at the south-west corner, so it is the electrical middle of the
26 receive pins that wrap the corner. Each output group of the east side has an
IO supply pad on both sides, and ``spi_miso`` and ``irq`` share the north IO
pair. Four of the six core supply pairs are on the south and east sides, next
to the lanes and the weight macros. Signal pads are found by the port on their
``pad`` pin, supply pads by instance name. Pads that the map does not name stop
the floorplan stage.

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Part
     - Layer
     - Width
     - Spacing
     - Pitch
   * - Core ring (VDD outside, VSS inside), 5 um off the core
     - TopMetal1 (sides), TopMetal2 (top and bottom)
     - 10 um
     - 5 um
     - 
   * - Stripes
     - TopMetal1 vertical, TopMetal2 horizontal
     - 4 um
     - 5 um
     - 75.6 um
   * - Cell rails, stacked to every TopMetal1 stripe and to the ring's
       TopMetal1 sides
     - Metal1
     - 0.44 um
     -
     - 3.78 um
   * - Macro straps, connected down to the Metal4 pins and up to TopMetal1
     - Metal5
     - 2 um
     - 2 um
     - 25 um
   * - Pad entries
     - TopMetal2 (VDD), TopMetal1 (VSS on north and south), TopMetal2 (VSS on
       east and west)
     - 55 to 63 um in strips of at most 30 um, less the gaps at stripes
     - 3 um to the other net
     -

A TopMetal2 line wider than 5 um needs 5 um to any line that runs beside it for
over 50 um. The ring is 10 um wide, so its two nets are 5 um apart and the
stripes stay more than 5 um away from it. The stripes are 4 um wide, which keeps
them under the wide-line rule, and their pitch of 75.6 um is ten rail pairs. The
pdn stage measures the TopMetal2 spacing of every supply shape and stops on a
pair that breaks the rule.

The macros' VDD! pins are Metal4 bars, most only 38.8 um long at the pin edge,
and their VSS! and VDDARRAY! pins run the full height. A Metal5 strap pitch of
25 um puts at least one VDD strap across the short pins in either orientation.
The straps take 16% of Metal5 over the macros, where signals may only run east
to west anyway. Thinner straps would therefore free no track for a net between
the bands, which can only pass the spine where no macro stands.

Inside a supply pad the vdd bus lies outside the vss bus on TopMetal1, so
pdngen reaches only a few of the pads. Each core supply pad therefore gets its
own entry: VDD from the pad's TopMetal2 bus, VSS from its TopMetal1 bus, with
TopVia2 arrays where the entry changes layer. An entry covers the pad's bus less
2.5 um at each end, which is 60 um for the 65 um TopMetal2 bus of a VDD pad and
75 um for the 80 um TopMetal1 bus of a VSS pad.

The stripes of the other net run through the ring to its outer edge, so an
entry often lies across one of them. For example, the VSS entry of
``u_pad_vss_2`` on the south side crosses a VDD TopMetal1 stripe at x = 2052 um,
which would short the two nets. The entry is therefore split around such a
stripe with 3 um on each side, and a part narrower than 10 um is dropped. The
3 um are above the TopMetal1 and TopMetal2 spacing (1.64 and 2 um), and the
wide-line rule does not apply, because an entry runs beside a stripe for only
the 25 um between the ring's outer edge and the core side of the VSS ring.
Where a stripe of the entry's own net crosses the ring, pdngen has already put
a TopVia2 array there, and the entry's arrays keep 1.06 um (one cut space) from
it, because two overlapping arrays merge their cuts into shapes that break the
TopVia2 width and space rules. The pdn stage stops if any entry shape overlaps
the other net's grid or a TopVia2 array of either net.

With a core peak current of 47 mA at 1.25 times (58 mA), one pad pair carries
about 20 mA in the worst sharing. The limits at 70% of the LEF's are
11.2 mA/um on TopMetal2, 10.5 mA/um on TopMetal1 and 7 mA per TopVia2 cut, so
the ring (112 mA), a stripe (45 mA) and a pad entry (at least 54.6 um wide,
over 600 mA, and at least 110 cuts at the ring, 770 mA) have a wide margin. The
entries are drawn as strips of at most 30 um, the widest TopMetal that the kit
allows without slits, 5 um apart on TopMetal2 and 2 um on TopMetal1, so an
entry is 55 to 63 um wide in all. The
drop is left to sign-off, which feeds the grid only from the 12 core supply
pads. The layout's peak is higher than planned: release 1.4.1's sixteenth clean
run measured 67.6 mA from ``VDD`` at the fast corner's peak (84.5 mA at 1.25
times, about 29 mA for one pad pair in the same sharing), which these limits
still cover by far.

Spare cells
~~~~~~~~~~~

A fix after the base layers are made may change only the metal, so placement
leaves groups of spare cells over the core for it, with every logic cell within
250 um of a group's centre (Manhattan distance). A square grid of pitch ``P``
has every point within ``P`` of its nearest node, so the core is cut into tiles
of at most 230 um a side, 10 by 7 tiles of 222.24 by 227.88 um, and the 20 um
left over allow for a group's spread about its point (at most 15.2 um here). A
tile centre that falls on a macro, a halo or a crossing channel moves to the
nearest open row, unless another group already stands within half a tile. The
spine's faces thus get one row of groups each, below the weight row and above
the DEM row, the four centres beside the spine's ends go into the end channels,
and those under the angle macros move below their halo. The open rows are then
sampled every 15 um, and a group is added wherever a sample lies more than 230
um from every group. This floorplan needed none, which gives 54 groups.
Placement puts each group's cells, the widest first, in the free sites nearest
its point, after detailed placement and the address rows, keeps the room that
each address diode holds for its repeater, and fixes the cells ``FIRM``. A
legalization after them must move no other cell.

.. list-table:: One spare group
   :header-rows: 1

   * - Kind
     - Cell
     - Count
     - Inputs
   * - ``flop``
     - ``sg13g2_dfrbp_1``
     - 2
     - ``CLK`` on the clk tree, ``D`` tied low, ``RESET_B`` on the chip or
       the core reset
   * - ``nand``, ``nor``
     - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 2 each
     - tied high
   * - ``inv``, ``buf``
     - ``sg13g2_inv_2``, ``sg13g2_buf_4``
     - 2 each
     - tied high
   * - ``mux``, ``aoi``, ``oai``, ``xor``
     - ``sg13g2_mux2_1``, ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``,
       ``sg13g2_xor2_1``
     - 1 each
     - tied high
   * - ``tielo``, ``tiehi``
     - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 1 and 3
     - 2 and 23 loads, at most 8 a tie

The flop is the plain ``dfrbp_1``, since the end channels' rows are 17.28 um
long and the scan flop ``sdfrbp_1`` is 18.24 um wide. The spare flops are on no
scan chain, so a register that a fix adds is not in the scan test. Each cell is
named ``spare_<group>_<kind>_<n>``, every output is left open, and the gates'
inputs are tied high so that a fix finds both constants in its group. The gates
and ties are ``dont_touch``. The flops are not, since the tree builder
reconnects their clock pins and stops on a held cell (ODB-0370).

Each spare flop is clocked by clk, with ``D`` on its group's tie-low, so its
``Q`` stays low once reset has been applied. A group's first flop is reset by
the chip reset (``u_core.chip_rst_n``) and its second by the core reset
(``u_core.core_rst_n``), so that the reset trees count them among their loads:
their buffers drive eight reset pins each, the kit's fanout limit, and a fix
could not join a reset net by metal alone. With the clock pin tied low,
check_setup listed every spare flop as an unclocked register, and the flow's
constraint check stops on that. The spare flops of each band get a clk tree of
their own from the trunk (Clocks and resets), so they stay out of the band's
tree. Their clock pins cost about 4 uW each at the slow corner by the placement
estimate (0.42 mW for the 108 flops). A fix that uses a spare flop cuts ``D``
from the tie and joins it to its logic. A flop for another clock takes its
clock pin off the spare tree's leaf and onto the nearest leaf of that clock.

A metal-only change may touch Metal1 to Metal5 and the vias between them (Via1
to Via4). The base layers, from the wells to the contacts, stay as they are,
and so do the cells and their places, and the supply grid on TopMetal1 and
TopMetal2. A fix cuts the inputs of the spares that it uses from their ties and
wires those spares into the logic on these layers alone. Every stage after
placement sets the spares ``FIRM`` again by name and stops if their count
differs from the one that placement recorded in the database (the block's
property ``spare_cells``). ``make check-spares`` holds a placed or final
database to the reach and the contents above.

Flow
~~~~

Synthesis runs in ORFS, every later stage is a Tcl script of ours that reads the
previous database. ``make`` rebuilds a stage only when the hash of its inputs
(scripts, settings, constraints and the stamp of the stage before) changes.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Target
     - Output under ``build/dbf_chip``
     - Work
   * - ``make synth``
     - ``1_synth.v``, ``reports/1_synth_cells.txt``
     - ORFS synthesis with the slang frontend, ABC area script, against the slow
       corner with the pad and SRAM views; the pads are kept out of mapping
   * - ``make floorplan``
     - ``2_1_floorplan.odb``
     - ABC buffers removed, core and die sized, tracks, pad ring and bond pads,
       macro spine, blockages and halos, row cuts, tie cells
   * - ``make scan``
     - ``2_2_scan.odb``
     - every flop replaced by its scan twin, supply pins connected
   * - ``make pdn``
     - ``2_3_pdn.odb``
     - ring, stripes, rails, macro straps, pad entries, grid checks
   * - ``make place``
     - ``3_place.odb``, ``3_detail.odb``, ``reports/3_detail_timing_*.txt``
     - timing- and routability-driven global placement, repair of slew,
       capacitance and fanout, legalization, spare cell groups, then timing
       in each mode
   * - ``make floorplan-check``
     - 
     - the floorplan and scan targets held against the placed database
   * - ``make check-spares``
     - 
     - the spare groups' reach, contents, ties and open outputs, on the
       placed database or on ``SPARES_ODB``

Every stage reads the functional constraints and stops on an endpoint that no
constraint reaches, on an SDC name that matches nothing, on a macro that is
unfixed, off grid, outside the core or closer than 2 um to another, and on a
supply pin that is on no supply net. Scan replacement runs ahead of the power
grid, because it crashes on connected supply pins.
