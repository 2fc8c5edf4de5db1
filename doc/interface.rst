Bobwhite-DBF interface
======================

Bobwhite-DBF takes eight feed elements of 12-bit I/Q at 12.5 MSPS, picks the
``NUM_SLOTS`` adjacent elements (five in this build) that the echo's elevation
angle points at, filters each with an 8-tap complex FIR whose weights depend on
that angle, and sends one 16-bit I/Q beam sample every 8 core cycles. This document gives everything that
is seen at the pins and in the registers. It is written so that a testbench and
a reference model can be built from it without the RTL.

The chip is built with ``NUM_SLOTS`` combiner slots (lanes). The value is fixed
at synthesis and can be read from the ``ID`` register. Formulas below use
``S`` for it.


Ports
-----

All signal pins are on kit pads. Inputs use ``sg13g2_IOPadIn``. The outputs
use ``sg13g2_IOPadOut30mA``, except ``spi_miso``, which uses the three-state
``sg13g2_IOPadTriOut30mA`` of the same size. Both drive the 8 pF board load.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Side
     - Function
   * - ``clk``
     - in
     - north
     - Core clock, 100 MHz.
   * - ``rst_n``
     - in
     - north
     - Chip reset, active low, asynchronous assertion.
   * - ``pulse_strobe``
     - in
     - north
     - Pulse strobe, asynchronous, active high.
   * - ``tile_strobe``
     - in
     - north
     - DEM tile strobe, asynchronous, active high.
   * - ``test_mode``
     - in
     - north
     - Scan test mode. Static in each mode.
   * - ``scan_en``
     - in
     - north
     - Scan shift enable. Ignored while ``test_mode`` is low.
   * - ``bist_mode``
     - in
     - north
     - Memory BIST mode. Changed only while ``rst_n`` is low.
   * - ``irq``
     - out
     - north
     - Interrupt, active high, from the masked sticky status bits.
       Scan output in test mode.
   * - ``spi_sclk``
     - in
     - north
     - SPI clock, mode 0, at most 10 MHz. Runs only during transfers.
   * - ``spi_cs_n``
     - in
     - north
     - SPI chip select, active low.
   * - ``spi_mosi``
     - in
     - north
     - SPI data in.
   * - ``spi_miso``
     - out
     - north
     - SPI data out, three-state. Driven while ``spi_cs_n`` is low and
       released while it is high, so the board needs a pull resistor or a
       bus keeper on the line. Scan output in test mode, driven throughout.
   * - ``rx_clk``
     - in
     - west
     - Receive clock forwarded by the digitizer, 100 MHz.
   * - ``rx_frame``
     - in
     - west
     - High during bit-time 0 of each receive sample.
   * - ``rx_data[11:0]``
     - in
     - west
     - Elements 0 to 3. ``rx_data[5:0]`` are scan inputs in test mode.
   * - ``rx_data[23:12]``
     - in
     - south
     - Elements 4 to 7.
   * - ``tx_clk``
     - out
     - east
     - Output clock, the core clock inverted and delayed.
   * - ``tx_frame``
     - out
     - east
     - High during bit-time 0 of each output word.
   * - ``tx_data[3:0]``
     - out
     - east
     - Output data. Scan outputs in test mode. ``tx_data[1:0]`` show BIST
       fail and done in BIST mode.

The supply pads (6 ``VDD``, 6 ``VSS``, 5 ``IOVDD``, 5 ``IOVSS``) have no
signal ports. The pad order on each side is given in the plan.


Clocks and timing at the pins
-----------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Relation
   * - ``clk``
     - 10 ns
     - Reference for the core.
   * - ``rx_clk``
     - 10 ns
     - Asynchronous to ``clk``. See frequency lock below.
   * - ``spi_sclk``
     - 100 ns or more
     - Asynchronous. Stopped between transfers.
   * - ``tx_clk``
     - 10 ns
     - Generated from ``clk``, inverted and delayed so that its rising edge
       falls near the middle of each output bit.

.. list-table::
   :header-rows: 1

   * - Interface
     - Budget at the pins
   * - Receive (``rx_frame``, ``rx_data``)
     - Valid from 4.5 ns to 11.0 ns after the rising ``rx_clk`` edge
       (input delay 4.5 ns max, 1.0 ns min). Captured on the next rising edge.
   * - Output (``tx_frame``, ``tx_data``)
     - Valid 4.0 ns before and 1.0 ns after the rising ``tx_clk`` edge, with
       8 pF on every output pin.
   * - SPI (``spi_mosi``)
     - Changes 0 to 40 ns after the falling ``spi_sclk`` edge. Sampled on the
       rising edge.
   * - SPI (``spi_miso``)
     - Changes after the falling ``spi_sclk`` edge. Valid 40 ns before the
       rising edge and held 0 ns after it, where the host samples it. Driven
       within 10 ns of ``spi_cs_n`` falling and released within 10 ns of it
       rising (see SPI protocol).
   * - ``irq``
     - 2 ns output delay against ``clk``.
   * - ``rst_n``, strobes
     - Asynchronous.

Frequency lock. The latency from receive pin to output pin is fixed while
``rx_clk`` is frequency-locked to ``clk``, which is the case when both come from
the instrument's reference oscillator. Their phase is arbitrary and may wander.
The core crossing then adds up to one cycle of uncertainty, and the latency is
one of two adjacent values for a given phase. While the phase wanders, a sample
whose phase crosses a ``clk`` edge between its capture and its FIFO write can
take one cycle less or more than those two values (26 or 29). Under a frequency
offset the latency drifts, and it is brought back at each accepted pulse strobe
(see Re-centering).


Receive framing
---------------

Each of the eight elements sends one 24-bit sample every 8 ``rx_clk`` cycles on
three pins, most significant bit first. Element ``e`` uses
``rx_data[3e+2:3e]``. ``rx_frame`` is high during bit-time 0 of every sample,
and is common to all elements.

.. list-table::
   :header-rows: 1

   * - Pin
     - Bit-time 0 to 7 carries
   * - ``rx_data[3e+2]``
     - sample bits 23 down to 16
   * - ``rx_data[3e+1]``
     - sample bits 15 down to 8
   * - ``rx_data[3e]``
     - sample bits 7 down to 0

Sample bits 23:12 are I and bits 11:0 are Q, both two's complement.

A word is complete after bit-time 7. When ``rx_frame`` is seen high, bit-time 0
starts again, and a partial word is discarded. Bits received after bit-time 7
and before the next ``rx_frame`` are ignored. Complete words enter a 4-word
FIFO towards the core. A word that finds the FIFO full is dropped and sets
``STATUS.RX_OVERFLOW``.


Sample slots
------------

The core works in slots of 8 ``clk`` cycles. A slot begins when the FIFO holds a
word and the previous slot has ended, so the core follows the digitizer's
cadence and never exceeds one sample in 8 cycles. Every received sample that
starts a slot enters the element history, inside the echo window or not, so
the first outputs of a window are filtered over the true preceding samples.

In this document, sample ``n`` means the ``n``-th sample that started a slot.
Slot ``n`` begins 13 or 14 ``clk`` cycles after the ``rx_clk`` edge that
captures bit-time 0 of sample ``n`` (frequency lock, any phase).

The wait of a slot is the number of cycles for which its word was visible to
the core before the slot began. It is 0 or 1 under frequency lock, and grows
when ``rx_clk`` is faster than ``clk``.


Echo window
-----------

The window is defined on chip from the pulse strobe.

The pulse strobe is synchronized into ``clk`` and its rising edge detected. Each
strobe pin must stay high for at least 3 ``clk`` cycles and low for at least 3
between strobes. The strobe is attached to the first slot that begins after
the edge is detected. A strobe whose rising edge reaches the pin during
bit-times 4 to 7 of sample ``n`` (counted at the receive pins, under frequency
lock) is attached to sample ``n``. Nearer to a sample boundary the attachment
may fall on either neighbour.

A strobe is accepted only while the window logic is idle. Let the accepted
strobe be attached to sample ``a``, and let ``D`` and ``L`` be the values of
``WIN_DELAY`` and ``WIN_LENGTH`` at that moment (a ``D`` below 2 is taken as
2). Samples ``a + D`` to ``a + D + L - 1`` form the window, and sample
``a + D + r`` has range index ``r``. After the last window sample's slot has
begun, the window logic is idle again, so a strobe attached to any window
sample, the last included, is early, and one attached to sample ``a + D + L``
is accepted. With ``L`` equal to 0 no window opens and the logic is idle from
sample ``a + D``. Two strobe edges that are both detected before the same slot
begins count as one strobe.

A strobe that arrives while the window logic is not idle is ignored for the
window count, for bank swaps and for re-centering, and sets
``STATUS.STROBE_EARLY``. The host must therefore program ``D + L`` below the
strobe interval in samples. An echo delay of several pulse intervals is
programmed modulo the interval, as the delay from the latest strobe.

For each window sample one output word is sent, provided ``CTRL.COMB_EN`` was
set when its slot began. Outside the window, or with ``COMB_EN`` clear,
``tx_frame`` and ``tx_data`` stay low.


Geometry
--------

For a window sample with range index ``r`` the chip computes the terrain height,
the elevation angle, the angle bin and the first element. All arithmetic is
integer and exact. ``>>>`` is an arithmetic shift (rounds towards minus
infinity).

Height. The active DEM bank holds heights ``h[0]`` to ``h[4095]`` (signed 16
bits). With ``s = GEOM.DEM_SHIFT`` (one DEM post every ``2^s`` samples)::

   i  = min(r >> s, 4095)
   i1 = min(i + 1, 4095)
   f  = r & (2^s - 1)
   h  = h[i] + (((h[i1] - h[i]) * f) >>> s)

Angle. The active angle bank holds one word per range post, with a base angle
``base[p]`` (unsigned 16 bits) and a slope ``slope[p]`` (signed 16 bits). With
``q = min(GEOM.POST_SHIFT, 8)``::

   p     = min(r >> q, 255)
   angle = base[p] + ((slope[p] * h) >>> 12)
   angle is clamped to 0 .. 65535
   bin   = angle >> 9                      (0 .. 127)
   first = (bin * (9 - S)) >> 7            (0 .. 8 - S)

``slope[p] * h`` is a 32-bit signed product. The sum before clamping is at most
21 bits signed.


Combiner and output arithmetic
------------------------------

Let ``x[e][m]`` be the sample of element ``e`` in sample ``m`` (I and Q signed
12 bits). Samples before the first one after a reset count as zero. For window
sample ``n`` with bin ``b`` and first element ``e0``, lane ``k`` (0 to
``S - 1``) takes element ``e0 + k`` and the weights ``w[k][b][t]`` (I and Q
signed 12 bits) of its own slot table::

   acc[k] = sum over t = 0..7 of  x[e0 + k][n - t] * w[k][b][t]

The product is complex, ``(xi*wi - xq*wq) + j(xi*wq + xq*wi)``, and each sum is
exact (at most 28 bits in a lane, held in 32). The lane sum
``y = sum over k of acc[k]`` is also exact. With ``u = GEOM.OUT_SHIFT``,
each of I and Q is rounded half up and saturated::

   v = y              if u = 0
   v = (y + 2^(u-1)) >>> u   otherwise
   out = min(max(v, -32768), 32767)

A saturated I or Q sets ``STATUS.SATURATED``.


Output framing
--------------

Each output word is 32 bits, I in bits 31:16 and Q in bits 15:0, sent over 8
``clk`` cycles on four pins, most significant bit first.

.. list-table::
   :header-rows: 1

   * - Pin
     - Bit-time 0 to 7 carries
   * - ``tx_data[3]``
     - word bits 31 down to 24
   * - ``tx_data[2]``
     - word bits 23 down to 16
   * - ``tx_data[1]``
     - word bits 15 down to 8
   * - ``tx_data[0]``
     - word bits 7 down to 0

``tx_frame`` is high during bit-time 0. Bits change after the rising ``clk``
edge, and the receiver samples them on the rising ``tx_clk`` edge, half a cycle
later plus the tree's delay. Words of consecutive window samples follow each
other without a gap under frequency lock. When ``rx_clk`` is slower than
``clk``, a slot occasionally takes a cycle longer and a gap of one idle
bit-time appears.


Latency
-------

Latency is counted from the rising ``rx_clk`` edge that captures bit-time 0 of a
sample to the rising ``clk`` edge that launches bit-time 0 of its output word,
in cycles of 10 ns. Under frequency lock it is 27 cycles, or 28 when the FIFO's
pointer synchronizer takes one more edge, and it is constant within a run for a
given phase. The specification's limit is 40 cycles.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - Pin register and deserialization of 8 bit-times, FIFO write
     - 9
   * - Pointer synchronizers and registered read valid
     - 3 (plus 1 for the crossing)
   * - History write at the slot start
     - 1
   * - Tap bus, element select beside the weight register, complex product
     - 3
   * - 8 taps accumulated, one a cycle
     - 8
   * - Lane sum, rounding shift, saturation and serializer load
     - 3
   * - Total
     - 27 (28)


Re-centering
------------

When ``rx_clk`` runs faster than ``clk``, words arrive slightly more often than
one in 8 cycles, and the wait of each slot grows by about ``8 x offset`` cycles
a sample (5 cycles in 6,250 samples at 100 ppm). The latency grows with it.

At each accepted pulse strobe, attached to sample ``a``, the core looks at the
wait of slot ``a``. If it is more than 2 cycles, the FIFO is emptied when slot
``a`` ends: the words waiting then are dropped, sample ``a + 1`` among them, and
the next slot begins on the next word to arrive, with a wait of 0.
``STATUS.RECENTERED`` is set. Because ``D`` is at least 2, the dropped sample is
never a window sample. The window count, range index and history skip it.

The latency within a window is then at most the frequency-lock latency plus 2
plus ``8 x offset x (D + L)`` cycles. At 100 ppm it stays within 40 cycles
while ``D + L`` is at most 12,500 samples.

When ``rx_clk`` is slower, a slot starts on its word's arrival, and the core is
idle for an extra cycle now and then. Latency does not drift.


Tables and bank swaps
---------------------

Three kinds of table are loaded over SPI. The DEM and angle tables are
ping-pong: one bank is active (read by the geometry), the other inactive
(loaded by the host). The weight tables have one bank per slot.

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - Table
     - SPI word address
     - Word contents
   * - DEM bank A
     - ``0x1000 + j``, ``j`` 0 to 2047
     - bits 15:0 height ``2j``, bits 31:16 height ``2j + 1``
   * - DEM bank B
     - ``0x1800 + j``
     - as bank A
   * - Angle bank A
     - ``0x2000 + p``, ``p`` 0 to 255
     - bits 15:0 ``base[p]``, bits 31:16 ``slope[p]``
   * - Angle bank B
     - ``0x2100 + p``
     - as bank A
   * - Weights of slot ``k``
     - ``0x4000 + 0x400 k + 8 b + t``
     - bits 23:12 ``wi``, bits 11:0 ``wq`` for bin ``b`` and tap ``t``;
       bits 31:24 are stored and read back but not used

Access rules:

* A DEM or angle write is performed only if the addressed bank is inactive and
  not marked ready. Otherwise it is dropped and ``STATUS.TABLE_ERR`` is set.
* A DEM or angle read returns the word if the addressed bank is inactive, ready
  or not. A read of the active bank returns 0 and sets ``STATUS.TABLE_ERR``.
* A weight write or read is performed only while ``CTRL.COMB_EN`` is clear and
  the lanes have finished the last slot that began with it set. Otherwise a
  write is dropped, a read returns 0, and ``STATUS.WEIGHT_ERR`` is set.
* A refused read sets its error bit only once the host has started to clock
  that word out. The look-ahead fetch of a word after the end of a burst sets
  nothing.
* Weight addresses of slots at or above ``NUM_SLOTS`` are outside the map.
* Table contents survive every reset. They are undefined at power-up.

Bank swaps:

* The host marks an inactive bank ready by writing ``BANKS.DEM_READY`` or
  ``BANKS.ANG_READY``. A ready bank cannot be unmarked, and no longer accepts
  writes until it has been active and become inactive again.
* A tile strobe sets ``BANKS.TILE_SEEN``, whether or not a bank is ready. A
  second tile strobe while it is set changes nothing.
* The DEM swap is pending while ``TILE_SEEN`` and ``DEM_READY`` are both set,
  and never before. A tile strobe that comes before the bank is ready is
  therefore remembered, and the swap becomes pending when the host marks the
  bank ready.
* The angle swap is pending while ``ANG_READY`` is set.
* A pending swap takes effect at the next accepted pulse strobe. The active bank
  flips, and ``DEM_READY`` and ``TILE_SEEN`` (or ``ANG_READY``) clear. Every
  sample of the window that the strobe opens uses the new banks, so one echo
  line never mixes two tiles.

Where requests meet:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - A table write to a bank that a pending swap will make active
     - The bank is ready, so the write is dropped and ``TABLE_ERR`` set.
   * - A table write or read in the same cycle as the swap that changes its
       bank's state
     - The write or read is judged by the state before the swap.
   * - A tile strobe in the same cycle as a DEM swap
     - The swap clears ``TILE_SEEN``, and the new strobe sets it again.
   * - A ``READY`` write in the same cycle as an accepted pulse strobe
     - The strobe sees the state before the write, so the swap waits for the
       next accepted strobe.
   * - A ``READY`` write in the same cycle as the swap of that table
     - The write is judged by the state before the swap, in which the bank was
       already ready, so it has no effect. The bank that has just become
       inactive is not ready.
   * - A pulse strobe while a window or its delay is in progress
     - Ignored for counting, swaps and re-centering; ``STROBE_EARLY`` set.
   * - A weight write while the combiner is enabled
     - Dropped; ``WEIGHT_ERR`` set.
   * - ``COMB_EN`` changed during a window
     - Taken at each slot start. Slots that began with it clear send no word.
   * - ``WIN_DELAY``, ``WIN_LENGTH`` or ``GEOM`` written during a window
     - ``WIN_DELAY`` and ``WIN_LENGTH`` are taken at the next accepted strobe.
       A ``GEOM`` write reaches every word from the second slot that begins
       after the write is performed; earlier words, those in flight included,
       may use the old or the new value of each field, and each word is
       rounded with one ``OUT_SHIFT``. ``GEOM`` should be written only between
       windows.
   * - A status bit read in the cycle in which it is set
     - The read returns the value before the set; the next read shows it.
   * - A status bit cleared in the cycle in which it is set
     - It stays set.
   * - Two SPI accesses to different tables
     - Performed in transfer order.


SPI protocol
------------

The SPI slave works in mode 0: ``spi_mosi`` is sampled on the rising edge of
``spi_sclk``, and ``spi_miso`` changes after the falling edge. Each transfer
starts with ``spi_cs_n`` falling and ends with it rising.

.. list-table::
   :header-rows: 1

   * - Bits (in order)
     - Content
   * - 1
     - 1 for write, 0 for read
   * - 15
     - word address, most significant bit first
   * - 8
     - turnaround, ignored; ``spi_miso`` driven low
   * - 32 per word
     - data, most significant bit first, on ``spi_mosi`` (write) or
       ``spi_miso`` (read)

A transfer may carry any number of data words. The address increments after each
word and wraps from 0x7FFF to 0x0000. A write is performed in the core within 10
``clk`` cycles after the last bit of its word. A read word is fetched while the
previous 8 or 32 bits are shifted. A final word of fewer than 32 bits is
discarded. Addresses outside the map read as 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - Timing
     - Minimum
   * - ``spi_sclk`` period
     - 100 ns
   * - ``spi_cs_n`` falling to the first rising ``spi_sclk``
     - 50 ns
   * - Last falling ``spi_sclk`` to ``spi_cs_n`` rising
     - 50 ns
   * - ``spi_cs_n`` high between transfers
     - 100 ns

``spi_miso`` is driven from ``spi_cs_n`` falling to ``spi_cs_n`` rising and is
high impedance otherwise, so several slaves can share the line. It is low from
the enable until the first data bit, provided that ``clk`` runs and
``spi_cs_n`` was high for at least three ``clk`` periods before the transfer,
which the 100 ns minimum gives. Its data hold still while the pad is released
at the end of a transfer. The times are from the pin of ``spi_cs_n`` to the pin
of ``spi_miso`` with 8 pF on it, and leave the host the 40 ns budget above from
the first rising ``spi_sclk`` edge.

.. list-table::
   :header-rows: 1

   * - Timing
     - Maximum
   * - ``spi_cs_n`` falling to ``spi_miso`` driven (enable time)
     - 10 ns
   * - ``spi_cs_n`` rising to ``spi_miso`` released (release time)
     - 10 ns

The release time is when the pad stops driving, and the line then settles with
the board's pull. The times that the layout gives at each corner are in the
integration notes (SPI, strobes and interrupt).

The SPI bit counter and shift register are held in reset while ``spi_cs_n`` is
high. The request toggle and holding registers towards the core are reset only
by ``rst_n``, so the rise of ``spi_cs_n`` never looks like a request.


Registers
---------

Registers are 32 bits wide at word addresses 0x0000 to 0x00FF. Undefined bits
read as 0. Every register is reset by ``rst_n`` to the value given, except
``BIST``.

.. list-table::
   :header-rows: 1
   :widths: 10 14 8 68

   * - Address
     - Name
     - Access
     - Fields
   * - 0x0000
     - ``ID``
     - R
     - bits 31:16 ``0x0DBF``, bits 15:8 version 1, bits 7:0 ``NUM_SLOTS``
   * - 0x0001
     - ``CTRL``
     - RW
     - bit 0 ``COMB_EN``, bit 1 ``CORE_RESET``, bit 2 ``RX_RESET``. Reset 0.
   * - 0x0002
     - ``WIN_DELAY``
     - RW
     - bits 15:0, samples from the strobe to the window. Reset 0.
   * - 0x0003
     - ``WIN_LENGTH``
     - RW
     - bits 15:0, samples in the window. Reset 0.
   * - 0x0004
     - ``GEOM``
     - RW
     - bits 2:0 ``DEM_SHIFT``, bits 7:4 ``POST_SHIFT``, bits 12:8
       ``OUT_SHIFT``. Reset 0.
   * - 0x0005
     - ``BANKS``
     - RW
     - Write: bit 0 sets ``DEM_READY``, bit 1 sets ``ANG_READY``; zeros have
       no effect. Read: bit 0 ``DEM_READY``, bit 1 ``ANG_READY``, bit 2
       ``TILE_SEEN``, bit 3 DEM swap pending, bit 4 angle swap pending, bit 8
       active DEM bank (0 for A), bit 9 active angle bank. Reset 0 (bank A
       active).
   * - 0x0006
     - ``STATUS``
     - R, W1C
     - Sticky: bit 0 ``RX_OVERFLOW``, bit 1 ``STROBE_EARLY``, bit 2
       ``TABLE_ERR``, bit 3 ``WEIGHT_ERR``, bit 4 ``RECENTERED``, bit 5
       ``SATURATED``. Live: bit 8 window open, set from the slot start of the
       first window sample to the slot start of the sample after the last
       (each one cycle after that slot start). Reset 0.
   * - 0x0007
     - ``IRQ_MASK``
     - RW
     - bits 5:0. ``irq`` is high while any sticky bit with its mask bit set is
       set. Reset 0.
   * - 0x0008
     - ``BIST``
     - R
     - bit 0 done, bit 1 fail, bits 16 and up one fail bit per macro in the
       order DEM A0, A1, B0, B1, angle A, B, weights 0 to ``S - 1``.

``CTRL.CORE_RESET`` and ``CTRL.RX_RESET`` are level resets: the domain stays in
reset while the bit is 1. ``irq`` is registered, so it follows the status and
mask bits one ``clk`` cycle later.


Resets
------

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Reset
     - What it clears
     - Minimum length and release
   * - ``rst_n`` low
     - Everything but the table contents and the BIST results: registers,
       bank state, status, FIFO, history, window, lanes, output, SPI. The SPI
       slave then ignores transfers until the core has seen ``spi_cs_n`` high
       (see below).
     - 100 ns. Asserted at once, released through a synchronizer in each of
       the ``clk`` and ``rx_clk`` domains, 2 to 3 cycles after the pin rises.
   * - ``CTRL.RX_RESET``
     - Receive capture, deserializer and both sides of the FIFO. Words in
       flight are lost. The core sees no words, so no slots begin and the
       window count pauses. A pulse strobe detected and not yet attached is
       kept, and attaches to the first slot after the reset.
     - 8 ``clk`` cycles, with ``rx_clk`` running. The receive side enters
       reset as the write that sets the bit is performed, and leaves it 2 to
       3 ``rx_clk`` cycles after the write that clears it is performed. After
       release, capture waits for the next ``rx_frame``.
   * - ``CTRL.CORE_RESET``
     - History (to zero), geometry, window logic (to idle), lanes, lane sum
       and output, and a pulse strobe detected and not yet attached to a
       slot. While it is set the FIFO read pointer follows the write pointer,
       so no backlog is left when it ends, and received words are dropped
       without ``RX_OVERFLOW``. Pulse strobes are ignored, and one that rose
       while the bit was set is not taken when it clears, even if still high;
       one that rises at the pin within the last 2 ``clk`` cycles before the
       clearing write is performed may be taken. Registers, tables, bank
       state and status keep their values, table accesses over SPI are still
       performed, and a tile strobe still sets ``TILE_SEEN``.
     - 8 ``clk`` cycles. The first slot after release begins on the next
       word to arrive.
   * - ``spi_cs_n`` high
     - SPI bit counter and shift register.
     - 100 ns.

After ``rst_n`` rises, the SPI bit counter stays in reset until the core has
seen ``spi_cs_n`` high for 3 ``clk`` cycles. A transfer that was running when
``rst_n`` fell is ignored to its end, and the next transfer after ``spi_cs_n``
has been high for 100 ns is decoded normally. A transfer that starts after
``rst_n`` has risen and ``spi_cs_n`` has been high for 100 ns is accepted from
its first bit.

A strobe that is high at the first ``clk`` edge after ``rst_n`` rises is taken
only after it has been seen low. One that rises after the second edge is taken,
and one that rises between the two may be taken or not.

No port accepts a transfer while the logic behind it is in reset. An access in
the first cycle after a reset ends (the first ``rx_frame``, the first SPI
edge after the minimum ``spi_cs_n`` high time, the first strobe edge) is
accepted.


Memory BIST
-----------

``bist_mode`` is changed only while ``rst_n`` is low, so the macros' BIST enable
never changes next to an access. With ``bist_mode`` high, the sequencer starts
when ``rst_n`` is released and runs March C- on every macro at once through the
macros' BIST ports, over addresses 0 to 1023 (the 256-word macros use
addresses below 256)::

   up   (w0)
   up   (r0, w1)
   up   (r1, w0)
   down (r0, w1)
   down (r1, w0)
   up   (r0)

A 0 is a word of zeros and a 1 a word of ones. The run takes about 10,300
``clk`` cycles from the release of ``rst_n``. At its end ``done`` rises.
``fail`` is set if any read differed, together with the fail bit of each macro
that differed. ``fail`` can rise before ``done``; it is final once ``done`` is
high. In BIST mode ``tx_data[0]`` shows done and ``tx_data[1]`` fail, while
``tx_frame`` and ``tx_data[3:2]`` stay low. The ``BIST`` register can be read
over SPI in BIST mode and after returning to functional mode through ``rst_n``.
The results are cleared at the fourth or fifth ``clk`` edge after ``rst_n``
rises, when the run starts, the fail bits of the macros one edge later, and are
undefined before the first run after power-up. Until then the ``BIST`` register
holds the previous run's result, and ``tx_data[1:0]`` show it from the first
edge after the reset ends to the fifth or sixth edge, so ``done`` is watched on
the pins after the sixth edge. Table accesses over SPI are ignored in BIST mode:
a write changes nothing, a read returns 0, and neither sets ``TABLE_ERR`` or
``WEIGHT_ERR``. The receive path, window logic and lanes keep running on what
the macros return; no word is sent, and any sticky status bit that they set,
``SATURATED`` among them, carries no meaning.


Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - Pins
     - Behaviour
   * - Functional
     - ``test_mode`` 0, ``bist_mode`` 0; ``scan_en`` is ignored
     - As described above.
   * - Scan
     - ``test_mode`` 1
     - Every flop but the spare flops, which do no work, is on a scan chain
       (four on ``clk``, one on ``rx_clk``, one on ``spi_sclk``). Scan inputs
       are ``rx_data[5:0]``; outputs are ``tx_data[3:0]``, ``spi_miso`` and
       ``irq``. Every flop's reset comes straight from ``rst_n`` (the strobe
       synchronizers and the BIST results have none); the reset
       synchronizers are bypassed and the register-bit and ``spi_cs_n`` resets
       are blocked. ``scan_en`` shifts and enables every clock gate.
       ``spi_miso`` is driven whatever ``spi_cs_n`` is. Shift runs at 25 MHz.
       The weight address registers shift out inverted, so a chain's data is
       inverted at each of them (the integration notes give the count for each
       chain).
   * - BIST
     - ``bist_mode`` 1, ``test_mode`` 0
     - Memory BIST as above; SPI register access works.
