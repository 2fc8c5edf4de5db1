Bobwhite-DBF integration notes
==============================

Bobwhite-DBF is the receive beamformer of a small-satellite SAR instrument and
sits on the board beside the feed digitizer. It takes eight feed elements of
12-bit I/Q at 12.5 MSPS on 24 pins with a forwarded clock, combines the five
adjacent elements that the echo's elevation angle points at, and sends one
16-bit I/Q beam sample every 8 core cycles on four pins with a forwarded clock.
The instrument controller loads its tables and registers over SPI.

The chip is ``dbf_chip`` in IHP SG13G2, a die of 2948.16 x 2320.92 um with 66
pads. These notes describe the layout of the main line at commit 143b527,
which holds the work of release 1.5 and has not been released. Its measured
figures come from the twenty-second clean run, one ``make signoff
SIGNOFF_FLAGS=--record`` on a fresh clone of 143b527 with an empty ``HOME``.
The run's ``build/`` began as a copy of the twenty-first run's, and the stage
hashes matched through the final database, so only the GDS stage ran again
(its metal fill now runs one process per metal), followed by sign-off, the own
checks, the hand-off views and the pictures. Sign-off passed, but two of the
own checks failed, so the run ended with an error (Known limits). No release
run (``signoff run signoff/dbf_chip.toml --release``) was made on this build.
Each table or sentence that holds such a figure names that run, so a later run
replaces those figures and nothing else. All other figures are constraint
values or come from the interface document (Bobwhite-DBF interface). Release
1.4.1 (1b397d7) remains the last release with a release run, and every release
with its runs is listed in the record of the releases (Releases).


Pins and supplies
-----------------

The position of every pad and the centre of its bond pad are listed in the pad
map (Pad map), which is generated from the final layout, and the function of
every pin in the interface document (Ports). The signal pins fall into these
groups:

.. list-table::
   :header-rows: 1
   :widths: 20 42 14 24

   * - Group
     - Pins
     - Side
     - Pad cell
   * - Core clock and reset
     - ``clk``, ``rst_n``
     - north
     - ``sg13g2_IOPadIn``
   * - Strobes
     - ``pulse_strobe``, ``tile_strobe``
     - north
     - ``sg13g2_IOPadIn``
   * - Mode pins
     - ``test_mode``, ``scan_en``, ``bist_mode``
     - north
     - ``sg13g2_IOPadIn``
   * - SPI
     - ``spi_sclk``, ``spi_cs_n``, ``spi_mosi`` in, ``spi_miso`` out
     - north
     - ``sg13g2_IOPadIn``, ``sg13g2_IOPadTriOut30mA``
   * - Interrupt
     - ``irq``
     - north
     - ``sg13g2_IOPadOut30mA``
   * - Receive bus
     - ``rx_clk``, ``rx_frame``, ``rx_data[11:0]`` on the west side and
       ``rx_data[23:12]`` on the south side
     - west, south
     - ``sg13g2_IOPadIn``
   * - Output bus
     - ``tx_clk``, ``tx_frame``, ``tx_data[3:0]``
     - east
     - ``sg13g2_IOPadOut30mA``

.. list-table::
   :header-rows: 1

   * - Supply
     - Pads
     - Nominal
     - Timed at (slow, typical, fast)
   * - ``VDD``, ``VSS`` (core)
     - 6 and 6, on all four sides
     - 1.2 V
     - 1.08 V at 125 C, 1.20 V at 25 C, 1.32 V at -40 C
   * - ``IOVDD``, ``IOVSS`` (pad ring)
     - 5 and 5
     - 3.3 V
     - 3.0 V, 3.3 V, 3.6 V

The kit's input pad has no pull resistor, so every input must be driven. In the
instrument ``test_mode`` is held low, and ``bist_mode`` is low except for a BIST
run. ``scan_en`` reaches the scan enables and the clock gates' test enables only
while ``test_mode`` is high, so in functional and BIST modes its level does not
matter; we still recommend tying it low.

Every output but ``spi_miso`` is the kit's 30 mA push-pull pad, and the chip is
timed with 8 pF of board load on each. ``spi_miso`` is the kit's three-state
30 mA pad: driven while ``spi_cs_n`` is low, or while ``test_mode`` is high, and
released otherwise, so it can share a line with other SPI slaves. The board
needs a pull resistor or a bus keeper on the line, since nothing on the chip
holds it while it is released. After the release the line settles with the time
constant of that pull and the line's capacitance (80 ns for 10 kOhm and 8 pF).
Another slave should be selected no sooner than 10 ns, the release time, after
this chip is deselected. The kit does not give the pad's state while only
``IOVDD`` is up, so ``spi_cs_n`` should have a pull-up and ``test_mode`` a
pull-down on the board.

The drop figures below assume that all twelve core supply pads are bonded, since
the grid was analysed as fed from all of them.


Power-up and reset
------------------

Every register except the BIST results and the strobes' synchronizers has an
asynchronous reset, so ``rst_n`` acts without a clock.
Its release passes through a two-flop synchronizer in each of the ``clk`` and
``rx_clk`` domains, so both clocks must run when ``rst_n`` rises. We recommend
this sequence:

1. Ramp ``VDD`` and ``IOVDD`` with ``rst_n``, ``test_mode``, ``scan_en`` and
   ``bist_mode`` low, ``spi_cs_n`` high and ``spi_sclk`` low.
2. Start ``clk`` and ``rx_clk``.
3. Hold ``rst_n`` low for at least 100 ns with the supplies stable and both
   clocks running, then release it. The two domains leave reset 2 to 3 cycles
   of their own clock after the pin rises.
4. Keep ``spi_cs_n`` high for at least 100 ns after ``rst_n`` rises. The SPI
   slave ignores transfers until the core has seen ``spi_cs_n`` high for 3
   ``clk`` cycles after its own reset release, and 100 ns covers that.
5. Read ``ID`` (address 0x0000) as the first access. This chip answers
   0x0DBF0105, where the low byte is ``NUM_SLOTS`` (5).
6. Load the tables, set the registers, and set ``CTRL.COMB_EN`` last.

The tables are undefined at power-up and keep their contents through every
reset, but not through a BIST run. After reset bank A of the DEM and angle
tables is active, and only the inactive bank can be written. The first tables
therefore go into bank B, which becomes active at the first accepted pulse
strobe after the host has marked it ready (the DEM swap also needs a tile
strobe). Weights can be written only while ``COMB_EN`` is clear.

.. list-table::
   :header-rows: 1
   :widths: 20 32 48

   * - Reset
     - Minimum length
     - Release
   * - ``rst_n`` pin
     - 100 ns
     - 2 to 3 cycles after the pin rises, in each of ``clk`` and ``rx_clk``
   * - ``CTRL.RX_RESET``
     - 8 ``clk`` cycles, with ``rx_clk`` running
     - capture waits for the next ``rx_frame``
   * - ``CTRL.CORE_RESET``
     - 8 ``clk`` cycles
     - the first slot begins on the next received word
   * - ``spi_cs_n`` high
     - 100 ns
     - the next transfer is decoded from its first bit

``CTRL.RX_RESET`` is the way to recover after the digitizer's clock has stopped
or glitched. Set it, keep it for 8 ``clk`` cycles once ``rx_clk`` runs again, and
clear it. Words in flight are lost and the window count pauses meanwhile.


Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 12 20 22 46

   * - Clock
     - Pin
     - Frequency
     - Relation
   * - ``clk``
     - ``clk``, north
     - 100 MHz
     - reference of the core and of ``tx_clk``
   * - ``rx_clk``
     - ``rx_clk``, west, at the south-west corner
     - 100 MHz
     - forwarded by the digitizer, asynchronous to ``clk``, frequency-locked
       to it for a fixed latency
   * - ``spi_sclk``
     - ``spi_sclk``, north
     - at most 10 MHz
     - asynchronous, runs only during transfers
   * - ``tx_clk``
     - ``tx_clk``, east, output
     - 100 MHz
     - ``clk`` inverted and delayed, running whenever ``clk`` runs

Every clock is timed with a 50% duty cycle, an uncertainty of 0.3 ns for setup
and 0.05 ns for hold, and 5% on-chip variation on cells and nets. No separate
jitter figure was given to the timing, so the period jitter of ``clk`` and
``rx_clk`` must fit inside the 0.3 ns together with everything else that the
uncertainty covers.

``tx_clk`` rises after the falling edge of ``clk``, delayed by an inverter, a
string of delay cells and its pad, while the output data change after the
rising edge.
The four data bits come from the output shift register behind its clock gate,
which sits at the bit registers at the tx pads. ``tx_frame`` and the inverter
sit behind a buffer matched to that gate, on the same leaf buffer, so the clock
tree's insertion delay is common to data and ``tx_clk`` and cancels in the
output window for every bit. The delay string keeps the cell count whose delay
from the five output registers' mean clock arrival lies nearest 2.0 ns at the
slow corner. The tree stage of this layout ran in the twenty-first clean run,
whose databases the twenty-second run took over unchanged. It kept 3 cells,
which put 2.10 ns between that arrival and the ``tx_clk`` pad at the slow
corner, the inverter not counted (placement estimate).

The duty cycle of ``clk`` matters more than usual. A high phase
shorter than 5 ns moves the ``tx_clk`` edge earlier by the same amount and takes
that time off the output setup margin, and a longer one takes it off the hold
margin. The smallest output margins of the twenty-second run are 1.10 ns
of setup (``tx_data[1]`` at the fast corner) and 1.12 ns of hold
(``tx_frame`` at the slow corner), so the high phase of ``clk`` must stay between about
3.9 ns and 6.1 ns at the pin.

``rx_clk`` and ``clk`` should both come from the instrument's reference
oscillator. Under frequency lock the latency from receive pin to output pin is
27 or 28 cycles for a given phase, and the phase may wander. With ``rx_clk`` up
to 100 ppm fast the latency grows and is brought back at each accepted pulse
strobe. It stays within the specification's 40 cycles while the window delay
plus length is at most 12,500 samples, and in the twenty-second run the
testbench measured 32 cycles at most in that case. A slow ``rx_clk``
only inserts an idle bit-time on the output now and then.

Every path between ``clk``, ``rx_clk`` and ``spi_sclk`` ends at the first flop
of a two-flop synchronizer, or at a register or clock-gate enable that is read
only after a synchronized toggle or pointer has crossed. Each is bounded to
10 ns without clock latency and has no hold check, so the chip does not rely
on any phase between the three clocks. ``make crossing-paths-report`` lists
the paths between each pair of clocks in every mode. In the twenty-second run
the only ones still timed against two asynchronous clocks were the five scan
inputs into the first flop of their chains, in func, bist and capture, which
carry scan data only in shift.


Receive bus
-----------

Element ``e`` arrives on ``rx_data[3e+2:3e]``, most significant bit first over 8
bit-times, with ``rx_frame`` high during bit-time 0. Every pin is captured on the
rising ``rx_clk`` edge. The constraints give ``rx_data`` and ``rx_frame`` an input
delay of 4.5 ns maximum and 1.0 ns minimum against that edge at the pin.

At the pins this means that a data line may change only between 1.0 ns and
4.5 ns after a rising edge of ``rx_clk``. It is then stable for 5.5 ns before the
next rising edge and held 1.0 ns after it. The digitizer's clock-to-output time
and the trace skew between ``rx_clk`` and each data line must fit in this window.
The inputs are modelled as driven by a ``sg13g2_buf_4`` cell, so slow edges on
the board are not covered by the timing.

.. list-table:: Receive capture margins, release 1.5 work, twenty-second clean run (build inputs of 143b527)
   :header-rows: 1

   * - Corner
     - Setup margin
     - Hold margin
   * - slow, 1.08 V, 125 C
     - +1.75 ns
     - +2.27 ns
   * - typical, 1.20 V, 25 C
     - +3.11 ns
     - +1.76 ns
   * - fast, 1.32 V, -40 C
     - +3.86 ns
     - +1.49 ns

The margins are the worst over ``rx_frame`` and ``rx_data`` into the capture
registers in the functional mode, after the uncertainty. For example, data that
change up to 1.75 ns later or 1.49 ns earlier than the
window allows are still captured at every corner. The scan input paths from
``rx_data[5:0]`` are left out of this table.


Output bus
----------

Output bits change after the rising ``clk`` edge, and the receiver samples them
on the rising ``tx_clk`` edge, about half a cycle later. ``tx_frame`` is high
during bit-time 0 of each word. Outside the echo window, or with ``COMB_EN``
clear, ``tx_frame`` and ``tx_data`` stay low while ``tx_clk`` keeps running.

The constraints give ``tx_frame`` and ``tx_data`` an output delay of 4.0 ns
maximum and -1.0 ns minimum against ``tx_clk`` at its pin, with 8 pF on every
output. On the board, the receiving device together with the trace skew between
``tx_clk`` and the data may therefore need up to 4.0 ns of setup and 1.0 ns of
hold at the chip's pins. The table gives the slack of each output at the pins
in the functional mode.

.. list-table:: Output slack at the pins in ns, release 1.5 work, twenty-second clean run (build inputs of 143b527)
   :header-rows: 1

   * - Output
     - Setup, slow
     - Hold, slow
     - Setup, typical
     - Hold, typical
     - Setup, fast
     - Hold, fast
   * - ``tx_data[0]``
     - +1.644
     - +1.455
     - +1.315
     - +2.185
     - +1.128
     - +2.612
   * - ``tx_data[1]``
     - +1.548
     - +1.457
     - +1.264
     - +2.182
     - +1.099
     - +2.609
   * - ``tx_data[2]``
     - +1.686
     - +1.388
     - +1.339
     - +2.140
     - +1.149
     - +2.579
   * - ``tx_data[3]``
     - +1.590
     - +1.494
     - +1.284
     - +2.204
     - +1.113
     - +2.623
   * - ``tx_frame``
     - +2.037
     - +1.121
     - +1.570
     - +1.967
     - +1.295
     - +2.466

With the clock uncertainty kept as margin, the data are valid at least
5.55, 5.26 and 5.10 ns before
``tx_clk`` rises at the slow, typical and fast corners (the output delay plus
the smallest setup slack), and are held at least 2.12,
2.97 and 3.47 ns after it. A receiver that needs no
more than 5.0 ns of setup and 1.0 ns of hold at these pins,
board skew included, therefore works at every corner. The window is not
centred. Its smallest margins are the setup of ``tx_data[1]`` at the fast corner and the
hold of ``tx_frame`` at the slow corner. The data bits pass a gate and the scan-out mux
that ``tx_frame`` does not, so a falling ``tx_frame`` is the earliest output
change. The ``tx_data`` bits alone are held at least 2.39 ns
at slow.

``tx_clk`` and the data leave through the same pad type, so their pad delays
cancel only if the board loads them alike. The ``tx_clk`` trace and its load
should therefore match those of the data lines. The kit's Liberty gives the
30 mA pad a ``max_capacitance`` of 2.63 pF at the slow corner, and the
three-state pad on ``spi_miso`` 0.70 pF, below the 8 pF board load. Sign-off
uses the pads' delay tables, which reach 30 and 10 pF, and does not judge the
slew at the pad pins, so the edge rate on the board is not checked.


SPI, strobes and interrupt
--------------------------

The SPI slave works in mode 0. ``spi_mosi`` is sampled on the rising edge of
``spi_sclk``, ``spi_miso`` changes after the falling edge, and ``spi_sclk`` idles
low between transfers. The frame format (read or write bit, 15-bit word address,
8 turnaround bits, then 32-bit words) is given in the interface document (SPI
protocol). A write takes effect in the core within 10 ``clk`` cycles after the
last bit of its word.

.. list-table::
   :header-rows: 1
   :widths: 44 32 24

   * - Parameter
     - Value
     - Source
   * - ``spi_sclk`` period
     - at least 100 ns, 50% duty
     - constraint
   * - ``spi_cs_n`` falling to the first rising ``spi_sclk``
     - at least 50 ns
     - interface
   * - Last falling ``spi_sclk`` to ``spi_cs_n`` rising
     - at least 50 ns
     - interface
   * - ``spi_cs_n`` high between transfers
     - at least 100 ns
     - interface
   * - ``spi_mosi`` changes after the falling ``spi_sclk`` edge
     - 0 to 40 ns
     - constraint
   * - ``spi_miso`` valid before the rising ``spi_sclk`` edge
     - at least 40 ns, held 0 ns after it
     - constraint
   * - ``spi_cs_n`` falling to ``spi_miso`` driven (enable time)
     - at most 10 ns; 1.63 ns (fast, early) to
       5.59 ns (slow, late)
     - interface; twenty-second run
   * - ``spi_cs_n`` rising to ``spi_miso`` released (release time)
     - at most 10 ns; 1.16 ns (fast, early) to
       4.42 ns (slow, late)
     - interface; twenty-second run
   * - ``spi_mosi`` setup before the rising edge that the chip needs
     - 5.99 ns at the slow corner
     - twenty-second run
   * - ``spi_miso`` change after the falling ``spi_sclk`` edge
     - 2.41 ns (fast) to 7.20 ns
       (slow)
     - twenty-second run

A mode 0 host that changes ``spi_mosi`` up to 40 ns after the falling edge
leaves the chip 10 ns before the next rising edge at 10 MHz, and in the
twenty-second run the chip needs 5.99 ns of it at the slow corner (setup slack
+4.013 ns). Hold is no concern, since the line changes half
a period after the edge that samples it. ``spi_miso`` meets the 40 ns budget with
+2.505 ns of setup slack at the slow corner, so a host whose
own setup and trace delay stay within 40 ns reads it at every corner. After
``spi_cs_n`` falls the pin is driven within 5.59 ns at slow, so
a host that drops ``spi_cs_n`` 50 ns before its first rising edge has
44.4 ns left for its setup and trace, more than the 40 ns that
it must allow for the data bits anyway. The enable and release times are
measured from the ``spi_cs_n`` pin with 8 pF on ``spi_miso``, the late times on
the longest path and the early ones on the shortest, in the hand-off views' SPI
table. The figures are those of the functional mode, and the views give the
BIST mode's beside them. The SPI interface is timed and verified at 10 MHz
only.

The pulse and tile strobes are active high and asynchronous. Each passes two
flops into ``clk``, and the wire from the pad to the first flop is bounded to
10 ns. A strobe must stay high for at least 3 ``clk`` cycles (30 ns) and low for
at least 3 between strobes. Under frequency lock, a pulse strobe whose rising
edge reaches the pin during bit-times 4 to 7 of a receive sample is attached to
that sample. Nearer a sample boundary it may be attached to either neighbour.

``irq`` is an active-high level, high while any sticky status bit with its mask
bit set is set. It is registered and follows the status one ``clk`` cycle later.
Its register is clocked from the ``clk`` pad buffer ahead of the clock tree, and
the constraint is an output delay of 2 ns against ``clk``. In the twenty-second
run ``irq`` settles within 6.6 ns of the rising ``clk`` edge at the slow
corner. The controller can treat it as an asynchronous level and clears it by
writing ones to ``STATUS``.


Memory BIST
-----------

Every macro is tested at once with March C- through the macros' BIST ports.
A run goes as follows:

1. With ``rst_n`` low, set ``bist_mode`` high. ``test_mode`` stays low, and
   ``scan_en`` is ignored.
2. Release ``rst_n``. The run ends about 10,300 ``clk`` cycles later (about
   103 us at 100 MHz).
3. Watch ``tx_data[0]`` (done) and ``tx_data[1]`` (fail), or poll the ``BIST``
   register over SPI. ``fail`` can rise before ``done`` and is final once
   ``done`` is high.
4. Pull ``rst_n`` low, set ``bist_mode`` low, and release ``rst_n``. The
   results survive this reset and can be read again in functional mode.
5. Load every table again, because the run has written every word of every
   macro.

``bist_mode`` may change only while ``rst_n`` is low. In BIST mode register
access over SPI works, table accesses are ignored, and ``tx_frame`` and
``tx_data[3:2]`` stay low. The results are undefined before the first run after
power-up.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Where
     - What
   * - ``tx_data[0]``
     - done, in BIST mode
   * - ``tx_data[1]``
     - fail, in BIST mode
   * - ``BIST`` bit 0 (address 0x0008)
     - done
   * - ``BIST`` bit 1
     - fail
   * - ``BIST`` bits 16 to 26
     - one fail bit per macro, in the order DEM A0, A1, B0, B1, angle A, B,
       weights 0 to 4

Sign-off simulates BIST on the final netlist, both without faults and with a
stuck bit injected in each of three macros (an angle, a DEM and a weight macro),
and with ``scan_en`` held high throughout. Our own gate-level BIST check (``make
check-bist-gate``) runs both again and counts the March C- operations on every
macro. In the twenty-second run sign-off's simulations of the final netlist
passed from each of their four start states, the own check passed, and both of
its runs reported done after 10,249 cycles. The macros are simulated by the
kit's behavioural model, so BIST rests on the kit's macro views as given.


Scan test
---------

Scan is full. Every flop but the spare flops (Spare cells) is on one of six
chains, which share functional pins under ``test_mode``. The chains are
balanced and take each clock's flops one clock net at a time, by location within
each net, so their order can change with each layout.

.. list-table:: Scan chains, release 1.5 work, twenty-second clean run (build inputs of 143b527)
   :header-rows: 1

   * - Chain
     - Clock
     - Scan in
     - Scan out
     - Flops
     - Inverting links
   * - 0
     - ``clk``
     - ``rx_data[0]``
     - ``tx_data[0]``
     - 1188
     - 0
   * - 1
     - ``clk``
     - ``rx_data[1]``
     - ``tx_data[1]``
     - 1189
     - 13
   * - 2
     - ``clk``
     - ``rx_data[2]``
     - ``tx_data[2]``
     - 1188
     - 45
   * - 3
     - ``clk``
     - ``rx_data[3]``
     - ``tx_data[3]``
     - 1189
     - 42
   * - 4
     - ``spi_sclk``
     - ``rx_data[4]``
     - ``spi_miso``
     - 104
     - 0
   * - 5
     - ``rx_clk``
     - ``rx_data[5]``
     - ``irq``
     - 1004
     - 0

The 100 registers that drive the weight macros' address pins shift out from
their inverted output, so that the next scan flop is no load of the address
net. Each is an inverting link: a bit shifted in emerges inverted once for
each link it passes, so a chain with an odd count of links delivers its data
inverted. The chain file (``build/dbf_chip/scan_chains.txt``) lists every flop
in order with the output it shifts out from, which a pattern generator needs to
map the chain's bits to registers.

Shift runs at 25 MHz with the pins held as follows:

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Pin
     - In shift
   * - ``test_mode``
     - high for the whole test
   * - ``scan_en``
     - high while shifting
   * - ``bist_mode``
     - low
   * - ``rst_n``
     - high (it resets every flop that has a reset directly under ``test_mode``)
   * - ``clk``, ``rx_clk``, ``spi_sclk``
     - 40 ns, driven in phase, since they are timed as one tester clock
   * - ``rx_frame``, ``rx_data``, ``spi_mosi``
     - change 0 to 10 ns after the rising ``clk`` edge
   * - ``tx_frame``, ``tx_data``, ``spi_miso``, ``irq``
     - valid 10 ns before the next rising ``clk`` edge, held until it

Chain 4 ends in the SPI output flop, which works on the falling edge. A lockup
latch sits ahead of it, so the chain shifts 104 positions like a
rising-edge chain, but ``spi_miso`` changes after the falling edge in shift. The
longest chain takes 1189 cycles, 47.6 us at
25 MHz, for one load or unload.

In the twenty-second run the worst shift setup slack is +2.680 ns at
the slow corner (``spi_miso`` from its falling-edge register), the worst recovery slack
+6.194 ns (``rst_n``), and the hold slack
+0.347, +0.210 and +0.141 ns at the
slow, typical and fast corners. ``spi_miso`` is driven throughout shift,
whatever ``spi_cs_n`` does. Under ``test_mode`` the path from ``rst_n`` to every
flop is bounded to 10 ns, so ``rst_n`` must change at least 10 ns before a clock
edge. In the same run a shift simulation of the final netlist moved patterns
through all six chains at the lengths above, with 0 bits wrong in all chains (6 passed, 0 failed).

A pattern is loaded in shift, captured in one capture cycle and unloaded in
shift while the next one is loaded. Capture pulses one clock domain at a
time, and sign-off times it as its own mode (``constraints/capture.sdc``).

.. list-table:: Capture cycle
   :header-rows: 1
   :widths: 36 64

   * - Pin
     - In capture
   * - ``test_mode``
     - high
   * - ``scan_en``
     - low; changes 5 to 10 ns after a falling clock edge, while all three
       clocks are low
   * - ``bist_mode``
     - low
   * - ``rst_n``
     - high; may be pulled low only with every clock stopped, and must be
       back high at least 10 ns before the next clock edge
   * - ``clk``, ``rx_clk``, ``spi_sclk``
     - 40 ns cycle, high from 0 to 20 ns; one of them pulses in a capture
       cycle and the other two stay low
   * - ``rx_frame``, ``rx_data``
     - change 0 to 10 ns after the rising ``rx_clk`` edge
   * - ``spi_mosi``
     - changes 0 to 10 ns after the rising ``spi_sclk`` edge
   * - ``tx_frame``, ``tx_data``
     - valid 10 ns before the next rising ``clk`` edge
   * - ``spi_miso``
     - valid 10 ns before the next rising ``spi_sclk`` edge
   * - ``irq``
     - valid 10 ns before the next rising ``rx_clk`` edge

With one clock pulsed at a time, a path from one domain into another is
launched in one capture cycle and captured in a later one, so the FIFO words,
the SPI holding registers and the synchronizer inputs need no hold between
clocks. A tester that pulses two clocks in one capture cycle would race them.
``scan_en`` must change while the clocks are low, because the register behind
``spi_miso``, the last flop of chain 4, takes its data on the falling
``spi_sclk`` edge.

In the twenty-second run the worst capture setup slack is +2.679 ns
at the slow corner and the worst capture hold slack +0.347,
+0.210 and +0.141 ns at the slow, typical and
fast corners. Sign-off times the scan-data pins and the macros' BIST inputs in
capture as well, although a capture cycle uses neither. Without them the worst
capture hold slack is +0.141 ns at the fast corner.
``scan_en`` changed anywhere in its window meets the rising-edge flops with
+5.279 ns of setup slack at slow (+7.985 ns
at fast) and the falling edge of ``spi_miso``'s register with
+6.795 ns of hold slack (+5.616 ns at fast).

Every clock gate takes ``scan_en`` as its test enable, so in capture each gate
passes the pulsed clock only when its functional enable is high, and the
registers behind a closed gate keep their loaded values. A pattern generator
must therefore model the gates' enables.

The capture simulation of the final netlist (``make check-scan-capture``)
loads random states through all six chains, pulses each of the three clocks in
two capture cycles from different states, and unloads them. It compares each
bit with the value at the flop's ``D`` pin before its capture edge, or with the
loaded value for flops that were not clocked, and leaves out the bits that
follow a macro's read data, which the simulation does not model. The check
also fails unless one of its seeds moves the ``D`` of ``spi_miso``'s
falling-edge register between that register's two edges, because only then
would a capture on the wrong edge show. In the twenty-second run it failed on
that condition (neither seed 1 nor seed 2 moved it), so this layout has no
passing capture simulation, and these notes give no figure from it.


Spare cells
-----------

The layout holds spare cells for metal-only fixes, in groups over the core so
that every logic cell has a group within 250 um. They are counted apart from
the logic cells: they do no work, their outputs are open and their inputs are
tied. Their flops are clocked by ``clk`` on trees of their own and reset by the
chip and core resets with ``D`` tied low, so their outputs stay low, and they
are on no scan chain. The back end keeps every spare in place and stops if one
is lost. In the twenty-second run the worst logic cell lay 225.7 um
from its nearest group.

A metal-only change may touch Metal1 to Metal5 and Via1 to Via4. The base
layers, the cells and their places, and the supply grid on TopMetal1 and
TopMetal2 stay as they are. A fix cuts the inputs of the spares that it uses
from their group's tie cells and wires them into the logic on those layers. A
spare flop already has its clock and reset, so a fix only cuts ``D`` from its
tie. Each group holds a tie-low and three tie-highs for inputs that a fix
leaves constant. The spare flops are not in the scan test, and a fix must be
timed and checked again by sign-off.

.. list-table:: Spare cells of the final layout, release 1.5 work, twenty-second clean run (build inputs of 143b527)
   :header-rows: 1

   * - Cell
     - Count
   * - ``sg13g2_dfrbp_1``
     - 108
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_inv_2``,
       ``sg13g2_buf_4``
     - 108 each
   * - ``sg13g2_mux2_1``, ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``,
       ``sg13g2_xor2_1``
     - 54 each
   * - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 54 and 162
   * - All spares, in 54 groups
     - 972 cells, 13,913 um2: 2.14%
       of the 45,399 logic cells and 1.72% of
       their 810,224 um2


Power and supply drop
---------------------

Power is reported at the typical corner on the peak workload of the testbench
(``test=workload``). That window runs back-to-back echo windows sweeping all 128
angle bins with every lane and macro active while a DEM bank refills over SPI.
In the twenty-second run power was averaged over 333.5 us of it.

.. list-table:: Power at the typical corner (1.20 V, 25 C), release 1.5 work, twenty-second clean run (build inputs of 143b527)
   :header-rows: 1

   * - Part
     - Power
   * - Total
     - 73.95 mW
   * - Pad cells
     - 28.08 mW
   * - SRAM macros
     - 3.39 mW
   * - Combinational cells
     - 16.21 mW, 0.33 mW of it in
       559 hold buffers
   * - Registers
     - 15.60 mW
   * - Clock network
     - 10.68 mW
   * - Leakage (included above)
     - 0.02 mW

The weight macros are read only when a slot's bin changes, so the power follows
the traffic. A workload whose bin changes in every slot reads every weight macro
in every cycle of a slot. Our supply check takes that as the peak,
99.30 mW in the twenty-second run (1.34 times the workload's
power), and judges drop and current density at 1.25 times it.

The activity comes from a simulation without cell delays, so glitch power is
left out, and the macro share rests on the kit's SRAM Liberty as given.

The same workload and peak at every corner (``make power-corners``) give the
table below. The typical corner equals sign-off's figure. The output pads'
internal power and the switching of their pad nets are drawn from ``IOVDD``,
everything else from ``VDD``, and a current is the power over the corner's
nominal voltage.

.. list-table:: Power at each corner, release 1.5 work, twenty-second clean run (build inputs of 143b527)
   :header-rows: 1

   * - Part
     - slow (1.08 V, 125 C)
     - typical (1.20 V, 25 C)
     - fast (1.32 V, -40 C)
   * - Clock network
     - 8.60 mW
     - 10.68 mW
     - 13.20 mW
   * - Registers
     - 13.61 mW
     - 15.60 mW
     - 18.83 mW
   * - Combinational cells
     - 13.26 mW
     - 16.21 mW
     - 19.71 mW
   * - SRAM macros, workload / peak
     - 2.75 / 23.13 mW
     - 3.39 / 28.74 mW
     - 4.36 / 36.74 mW
   * - Pad cells
     - 22.43 mW
     - 28.08 mW
     - 34.73 mW
   * - Total, workload / peak
     - 60.65 / 81.03 mW
     - 73.95 / 99.30 mW
     - 90.82 / 123.19 mW
   * - ``VDD`` current, workload / peak
     - 35.44 / 54.31 mA
     - 38.29 / 59.41 mA
     - 42.56 / 67.08 mA
   * - ``IOVDD`` current
     - 7.46 mA at 3.0 V
     - 8.49 mA at 3.3 V
     - 9.62 mA at 3.6 V

The fast corner draws the most, 90.82 mW on the workload and 123.19 mW at the
peak, so a supply budget should be made for the fast corner's peak. The
specification's 90 mW goal is set at the typical corner. Sign-off's drop analysis
and our supply check use a current map of the core cells and macros alone, so
the check scales it by 1.25 times the ratio of their peak to their workload
power, the pad cells left out of both. That is 74.19 mA on ``VDD``,
which covers the fast corner's peak of 67.08 mA, and
``make check-supply-corners`` runs the check again at 1.25 times the fast
corner's peak with the same limits.

.. list-table:: Static supply drop, release 1.5 work, twenty-second clean run (build inputs of 143b527)
   :header-rows: 1

   * - Rail
     - At the workload's power (limit 1.6%)
     - At 1.25 times the typical peak (limit 2%)
     - At 1.25 times the fast peak (limit 2%)
   * - ``VDD``
     - 0.319% (3.82 mV)
     - 0.62% (7.42 mV)
     - 0.70% (8.38 mV)
   * - ``VSS``
     - 0.345% (4.13 mV)
     - 0.67% (8.03 mV)
     - 0.76% (9.07 mV)

The first column is sign-off's own analysis, and the others come from our
supply check in the same run, which also judges the current density of every
grid, ring, via and pad-entry segment. The worst segment of each layer at 1.25
times the typical peak is given below as a share of the technology LEF's DC
limit for that layer (limit 70%), per cut for the vias. At 1.25 times the fast
peak the worst is Metal1, 34.3% on ``VDD`` and 37.4% on ``VSS``. The drop is
given against 1.2 V at every corner.

.. list-table:: Worst current density at 1.25 times the typical peak, release 1.5 work, twenty-second clean run (build inputs of 143b527)
   :header-rows: 1

   * - Layer
     - ``VDD``
     - ``VSS``
   * - Metal1 (cell rails)
     - 30.4%
     - 33.1%
   * - Via1 to Via4
     - 3.1%
     - 3.1%
   * - Metal5 (macro straps)
     - 5.3%
     - 6.0%
   * - TopVia1
     - 6.4%
     - 10.1%
   * - TopMetal1
     - 5.8%
     - 9.6%
   * - TopVia2
     - 2.2%
     - 3.9%
   * - TopMetal2
     - 9.3%
     - 8.1%

Both analyses are static drops with ideal supplies at the twelve core supply
pads, and both leave out the pads' own current. ``IOVDD`` and ``IOVSS`` were not
analysed, and no dynamic drop was computed. The pad entries that join each core
supply pad to the ring are drawn as strips of at most 30 um, the widest
TopMetal that the kit allows without slits.


Known limits
------------

Sign-off's verdict on the twenty-second run was SIGNOFF PASS (30 checks), with
the equivalence of the final netlist with the RTL under ``test_mode`` low among
the checks. No release run (``signoff run signoff/dbf_chip.toml --release``),
which compares the lock and the record as well, was made on this build. Two of
the run's own checks failed, so ``make signoff`` ended with an error. One is
the capture simulation (see Scan test). The other is the clk tree's band
figures, where the south band's registers arrive over 0.503 ns at the slow
corner against a limit of 0.50 ns; the tree stage has since taken the band
balance and band offset steps (plan, Clocks and resets), and the routed ECO
rounds keep a net's load buffer at its driver when one of its loads is near
it. The twenty-fifth clean run laid them out (bdcbb1f): sign-off passed, the
south band spread over 0.306 ns and the capture check passed, but the data
transition check failed on six clock buffers that the band balance had left
without a load. The tree stage now removes such buffers (66bb5b4); no layout
of that commit has finished yet, and these notes' figures are not renewed
from the twenty-fifth run. The remaining own checks (TopMetal2 spacing,
supply drop and current density at the typical and the fast peak, scan shift,
reset outputs, outline, pad map, gate-level BIST, data transition at slow, hold
buffers, weight address nets, spare cells, the paths between clocks, the
crosstalk bound and the clock spacing rule) passed. The worst data transition
at slow was 0.813 ns. The smallest timing margins are hold at the slow corner
(+0.347 ns, from a receive capture register into a receive FIFO word bit),
hold at the fast corner (+0.141 ns, between two receive capture registers) and
setup at the slow corner (+0.489 ns, from the scan-data pin ``rx_data[2]``
into the first flop of chain 2). Without the scan-data pins and the macros'
BIST inputs, which the functional mode does not use, the smallest functional
margins are +1.098 ns of setup at slow (from weight slot 1's read register into
a product register of lane 1) and +0.141 ns of hold at fast.

These limits of the verification also apply:

* The kit's SRAM models are behavioural, so BIST and every timing figure
  through the macros rest on the kit's macro views as given. The BIST fault run
  uses a wrapper of our own around the kit's model to stick one bit.
* The netlist simulations run without cell delays, so hold is shown by the
  timing checks alone.
* The output window is not centred, and its smallest margins are the setup of
  ``tx_data[1]`` at the fast corner and the hold of ``tx_frame`` at the slow corner (see Output
  bus).
* The 8 pF board load lies above the output pads' Liberty ``max_capacitance``,
  and the pads' slew is not judged (see Output bus).
* The bound from ``spi_cs_n`` in the constraints ends at the enable pin of
  ``spi_miso``'s pad, since the pin's budget counts from ``spi_sclk``. The pad's
  own delay into 8 pF is therefore checked by the views' SPI table, which fails
  above 10 ns, and not by sign-off.
* ``spi_miso``'s data does not depend on ``spi_cs_n``. Its register is cleared
  once the core has seen ``spi_cs_n`` high, at least one ``clk`` period after
  it rose, so the pad is let go before the data can change. The clear needs
  ``clk`` running and ``spi_cs_n`` high for three ``clk`` periods, which the
  100 ns between transfers gives. With ``clk`` stopped, a transfer that follows
  a read cut short on a 1 starts with ``spi_miso`` high until the first falling
  ``spi_sclk`` edge.
* The Liberty models carry sign-off's 5% on-chip variation in their tables,
  so a timer must not derate the chip's arcs again, and their clock-to-output
  arcs include the chip's clock tree, so they are meant for a propagated
  ``clk`` (see Hand-off views).
* Antenna rules were not checked on the inputs of the bond pads and of the
  30 mA output and three-state pads, because the kit's LEF gives them no gate
  area.
* Sign-off checks DRC outside the kit's cells only. The macros and pad cells
  are taken as drawn. In the twenty-second run its deck left 851 markers of
  the kit's rule ``Pad.fR`` uncounted, where a bond pad meets its I/O cell
  (488 on Metal2, 66 each on Metal3, Metal4, Metal5 and TopMetal1, and 99 on TopMetal2), and its wells deck
  marked 1,040 ``NW.b1`` shapes inside eight of the nine 1024x32 SRAM macros.
* Coupling capacitance is counted as grounded load, since no noise analysis
  is installed. Timed again with it doubled on late paths and left out on early
  ones (``make crosstalk-report``), no path of the twenty-second run fails in
  any mode or corner. The worst setup is +0.055 ns at slow, from weight slot
  4's read register into a product register of lane 4, and the worst hold
  +0.247 ns at slow and +0.087 ns at fast, into the BIST address of DEM macro
  A0. With one factor on every net the figures are +0.061 ns of setup and
  +0.088 ns of hold. The bound takes every
  neighbour as switching at once against the path, so it is pessimistic, and
  it is not strict for a neighbour much faster than its victim.
* Glitch noise and the electromigration of signal nets were not analysed.
  Neither has a tool on the build machine, and the kit's LEF gives DC current
  limits only, which the supply check applies to the supply nets.
* A fix that uses a spare flop adds a register that is on no scan chain. The
  antenna repair of a fix's new wires and its LVS are left to the fix.


Hand-off views
--------------

``make views`` writes the views below into ``build/views`` from the final
database and reads each one back with OpenSTA or KLayout. The list, with the
size of each file, goes to ``MANIFEST.txt`` there. In the twenty-second run the
views were all written and read back without a failure.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Contents
   * - ``dbf_chip.gds``
     - final layout with pad ring, seal ring and fill
   * - ``dbf_chip.lef``
     - abstract with pins and obstructions, ``spi_miso`` three-state
   * - ``dbf_chip_slow_1p08V_125C_early.lib`` and
       ``dbf_chip_slow_1p08V_125C_late.lib``, and the same for the other two
       corners
     - early and late timing model of the functional mode at each corner,
       with sign-off's derates, the ``clk`` to ``tx_clk`` arc and
       ``spi_miso`` as a three-state output
   * - ``dbf_chip.v``, ``dbf_chip_pg.v``
     - netlist without and with supply pins
   * - ``dbf_chip_slow_1p08V_125C.spef`` and the same for the other two
       corners
     - parasitics of each corner, taken from sign-off's own extraction of the
       same final database
   * - ``dbf_chip_func.sdc``, ``dbf_chip_shift.sdc``, ``dbf_chip_bist.sdc``,
       ``dbf_chip_capture.sdc``
     - constraints of each mode after the clock tree
   * - ``doc/pad_map.rst``
     - pad map, generated from the final layout and checked against it

Each corner has an early and a late model. The early one holds the chip's
shortest paths with sign-off's early derate of 0.95 on cell and net delays, and
the late one its longest paths with the late derate of 1.05. Both hold the same
setup and hold arcs and clock tree delays, which already pair late data with an
early clock for setup and early data with a late clock for hold. We give two
files because a Liberty arc holds one delay table, and OpenSTA's
``write_timing_model`` writes one, while a timer takes a minimum and a maximum
library for each corner. A timer then takes the late arcs for setup checks at
the board and the early arcs for hold checks. In OpenSTA or OpenROAD:

.. code-block:: tcl

   read_liberty -corner slow -min dbf_chip_slow_1p08V_125C_early.lib
   read_liberty -corner slow -max dbf_chip_slow_1p08V_125C_late.lib

Other timers take the two files as the early and late library set of a delay
corner. The derate is already in the tables, so the top's own derate must
leave the chip out, or its arcs are derated twice:

.. code-block:: tcl

   set_timing_derate -early 1.0 -cell_delay [get_cells u_chip]
   set_timing_derate -late 1.0 -cell_delay [get_cells u_chip]

The models carry the delay from ``clk`` to ``tx_clk`` as one inverting
combinational arc, so a timer can propagate ``clk`` through the model to a
generated clock on ``tx_clk``, and the delays from ``clk`` to ``tx_frame`` and
``tx_data`` as clock-to-output arcs. The clock-to-output arcs include the chip's
clock tree, which the model also gives as ``max_clock_tree_path``, and a timer
removes it again for an ideal clock, so the models must be read with ``clk``
propagated. ``spi_miso`` is a three-state output of the models, high impedance
while ``spi_cs_n`` is high and ``test_mode`` low, with enable and disable arcs
from ``spi_cs_n``. The LEF gives it as ``DIRECTION OUTPUT TRISTATE`` (the
read-back fails unless the LEF and the six models agree on every port's
direction), and the netlists declare it as a plain output. The table gives the
arcs at 8 pF. The read-back compares every early and late arc with the layout's
own path under the same constraints and derates, and in the twenty-second run
found every early and late arc within 0.40 ps of the layout's own path (36 ``clk`` and
12 ``spi_cs_n`` arcs a side, against a tolerance of 2 ps).

.. list-table:: Arcs of the models at 8 pF in ns, early / late, release 1.5 work, twenty-second clean run (build inputs of 143b527)
   :header-rows: 1

   * - Arc
     - Slow
     - Typical
     - Fast
   * - falling ``clk`` to rising ``tx_clk``
     - 7.900 / 8.784
     - 4.923 / 5.475
     - 3.394 / 3.774
   * - rising ``clk`` to falling ``tx_clk``
     - 7.196 / 7.982
     - 4.279 / 4.750
     - 2.852 / 3.170
   * - rising ``clk`` to ``tx_data``, rising
     - 6.377 to 6.507 / 7.113 to 7.251
     - 3.965 to 4.040 / 4.426 to 4.501
     - 2.746 to 2.794 / 3.060 to 3.110
   * - rising ``clk`` to ``tx_data``, falling
     - 6.141 to 6.246 / 6.848 to 6.966
     - 3.625 to 3.688 / 4.043 to 4.112
     - 2.400 to 2.444 / 2.677 to 2.723
   * - rising ``clk`` to ``tx_frame``, rising
     - 6.126 / 6.798
     - 3.798 / 4.217
     - 2.637 / 2.928
   * - rising ``clk`` to ``tx_frame``, falling
     - 5.838 / 6.467
     - 3.430 / 3.802
     - 2.273 / 2.522
   * - falling ``spi_cs_n`` to ``spi_miso`` driven high
     - 4.912 / 5.458
     - 3.044 / 3.379
     - 2.102 / 2.334
   * - falling ``spi_cs_n`` to ``spi_miso`` driven low
     - 4.407 / 4.900
     - 2.490 / 2.768
     - 1.570 / 1.746
   * - rising ``spi_cs_n`` to ``spi_miso`` released from low
     - 2.816 / 3.155
     - 1.657 / 1.854
     - 1.161 / 1.296
   * - rising ``spi_cs_n`` to ``spi_miso`` released from high
     - 3.941 / 4.402
     - 2.232 / 2.489
     - 1.468 / 1.634


Not delivered
-------------

* Test patterns. No ATPG program is installed on the build machine, so there
  are no patterns and no fault coverage figure. A test engineer gets the six
  chains with their chain file (order, inverting links, scan in and out), the
  shift and capture procedures above with their timing at every corner, and
  the final netlist from which a pattern generator can work.
* IBIS or other board-level models of the pads. Output edge rates and
  simultaneous switching on the output bus were not analysed.
* A noise analysis (crosstalk delay with timing windows, and glitches) and the
  electromigration of signal nets.
* Dynamic supply drop, drop on the I/O supplies, and a study of the order in
  which ``VDD`` and ``IOVDD`` come up.
* Package, bonding diagram and thermal figures.
* Measurements on silicon.
