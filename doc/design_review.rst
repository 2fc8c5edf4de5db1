Design review
=============

The plan was reviewed before design work by reviewers who had no part in it.
They worked concrete cases through it and reported only faults that they could
show. A second reading of the plan against the requirements added R14 to R17.
Each row gives the failing case, its severity, the fix now in the design, and
the test or run that covers it. Bench runs are named by their plusargs.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The whole SPI domain, request toggle and holding register included, was
       reset on every rise of ``spi_cs_n``. The toggle fell back after each
       transfer, the core saw a second request and wrote 0 to address 0.
     - serious
     - Only the bit counter and shift register are reset by ``spi_cs_n``. The
       toggle, holding and read-return registers are reset by ``rst_n`` alone.
     - Bench ``test=tables``: back-to-back single transfers at the minimum
       ``spi_cs_n`` high time, every register read back, no stray write to
       address 0.
   * - R2
     - The SPI reset went through a synchronizer clocked by ``spi_sclk``, which
       runs only during transfers, so the first transfer after reset lost two
       bits.
     - serious
     - No synchronizer in the SPI domain. Asynchronous reset while
       ``spi_cs_n`` is high, released by its fall, timed as recovery.
     - Bench ``test=reset_each`` and ``test=tables``: an access in the first
       transfer after ``rst_n`` and after each ``spi_cs_n`` rise. SDC: the
       ``spi_cs_n`` path to the transfer reset is bounded (see the run record
       on the ``spi_cs_n`` bound).
   * - R3
     - Swaps happened only at a strobe outside a window, but the chip had no
       notion of the window. In a continuous window the DEM never swapped.
     - serious
     - The window is defined on chip from the pulse strobe. A pending swap
       takes effect at the next accepted pulse strobe. Weight writes while the
       combiner is enabled are dropped and flagged.
     - Bench ``test=swaps``: tile strobe in mid-window with the other bank
       ready, checked at the next pulse strobe; weight write while enabled,
       dropped and flagged. ``test=workload``: refill and swap under load.
   * - R4
     - The core cannot go faster than one sample in 8 cycles. With ``rx_clk``
       100 ppm fast, latency grew without bound and the FIFO overflowed.
     - serious
     - Latency is specified under frequency lock. Under an offset the FIFO is
       re-centered at each accepted strobe, and a full FIFO drops the word and
       sets a sticky bit.
     - Bench ``test=phase_a`` and ``test=phase_b`` (latency constant in each
       run) and ``test=recenter`` (re-centering, latency bound, overflow
       bit).
   * - R5
     - A core-only reset held through two SPI writes filled the FIFO, and
       latency stayed at 52 to 60 cycles after release.
     - serious
     - While the core is in reset its FIFO read pointer follows the
       synchronized write pointer.
     - Bench ``test=reset_each``: core reset held over two transfers, then the
       latency of the first outputs against the run's steady value.
   * - R6
     - Every flop was a scan flop, reset synchronizers and reset register bits
       included. Shifting cleared whole domains.
     - serious
     - Under ``test_mode`` every reset comes from ``rst_n``; synchronizers are
       bypassed and register-bit and ``spi_cs_n`` resets blocked.
     - Own scan shift simulation of the final netlist: six chains, alternating
       and random patterns, all lengths as stitched (first full pass).
   * - R7
     - The 8 pF load exceeds every output pad's Liberty ``max_capacitance``,
       and the 16 mA pad also misses the 2.5 ns slew limit.
     - serious
     - ``sg13g2_IOPadOut30mA`` on every output, its pad pins listed as macro
       pins with that reason.
     - Sign-off timing and electrical: the eight pad pins are held to the
       pad's tables; output hold and setup pass at every corner but ``irq``
       (first full pass, listed in the open items).
   * - R8
     - Abutted macros break Metal1 to Metal3 spacing at every seam.
     - serious
     - 2 um gaps with placement blockages; halos only around the spine.
     - CI floorplan check (macro gaps and orientation); sign-off DRC of the
       first full pass.
   * - R9
     - Only window samples entered the history, so the first 7 outputs of a
       window used the previous window's tail.
     - minor
     - Every received sample enters the history.
     - Bench ``test=phase_a`` and ``test=phase_b``: model comparison of the
       first 8 outputs of every window (and every word of every run).
   * - R10
     - ``bist_mode`` could change next to a functional access.
     - minor
     - ``bist_mode`` changes only while ``rst_n`` is low.
     - Bench ``test=bist``: BIST entered and left through reset, then a
       functional workload.
   * - R11
     - Receive pads were placed in half-sides too short for them.
     - minor
     - Receive pads run outward from the south-west corner on both sides.
     - CI floorplan check (pin sides and order).
   * - R12
     - The size estimate could not reach 31,000 cells, and 5 slots need an
       eleventh macro.
     - minor
     - The core is resized at trial synthesis; a shortfall is reported.
     - Trial synthesis record in ``runs/``.
   * - R13
     - Macro input hold was understated.
     - minor
     - Figures corrected; early macro clock and delay cells.
     - Sign-off timing: hold +0.092 ns at slow and +0.067 ns at fast in func
       and bist (first full pass).
   * - R14
     - With ``rx_clk`` 100 ppm fast and strobes 6,250 samples apart, the wait
       grows by 5 cycles a window while the FIFO holds less than one word, so
       dropping all but the newest word removes nothing. By the third strobe
       latency reaches 43 cycles.
     - serious
     - The core measures the wait of each slot. At an accepted strobe with a
       wait above 2 cycles it drops the next sample and restarts on the
       following arrival. The window limit is stated from the strobe.
     - Bench ``test=recenter``: three strobes 6,250 samples apart at 100 ppm,
       latency checked at every output, ``RECENTERED`` read.
   * - R15
     - ``rst_n`` released in the middle of an SPI data word restarted the bit
       counter, so the rest of the payload was decoded as a new command.
     - serious
     - After ``rst_n`` the bit counter stays in reset until the core has seen
       ``spi_cs_n`` high for 3 cycles. The rest of the interrupted transfer is
       ignored.
     - Bench ``test=reset_each``: ``rst_n`` pulse in mid-word, no register or
       table change, next transfer accepted.
   * - R16
     - A pulse strobe before the window closed either cut the line or mixed two
       tiles in it, and a delay spanning several pulses never opened the
       window.
     - serious
     - The delay counts from the latest accepted strobe, ``D + L`` must be
       below the strobe interval, and an early strobe is ignored for counting,
       swaps and re-centering and sets ``STROBE_EARLY``.
     - Bench ``test=swaps``: early strobe in a window and in its delay, full
       window length, swap deferred; strobes on the last window sample and
       the next.
   * - R17
     - A tile strobe before the DEM bank was marked ready had no defined
       outcome.
     - minor
     - The strobe is remembered in ``TILE_SEEN``. The swap is pending only once
       the bank is also ready.
     - Bench ``test=swaps``: tile strobe, late ready mark, swap at the next
       accepted strobe; a second tile strobe changes nothing.

Checked and found sound by the first review: the latency sum, 8 cycles a
sample with clean accumulator hand-over, weight address and widths, SRAM read
slack before the early macro clock, the output window with 30 mA pads and the
delayed ``tx_clk``, receive setup room, ``spi_miso`` timing, the pad count and
core-limited die, the peak power and static drop estimates, ping-pong tables
never read and written at once, and the scan load time.

Crossing channels through the macro spine
-----------------------------------------

Opening two crossing channels through the macro spine changed the floorplan
after RTL freeze, so the changed plan was reviewed again by a reviewer who got
only the requirements and the plan. Two of its cases were claimed as serious;
the flow settings that the plan did not state answer both, and the plan now
states them.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R18
     - The rows between a spine end's halo and the core edge are 17.44 um wide
       and no TopMetal1 stripe falls on them, so the Metal1 rails of a cell
       placed there would reach no stripe.
     - serious
     - None needed in the layout: the rails extend to the core ring and are
       joined to its TopMetal1 sides. The plan's grid table and floorplan text
       now say so.
     - Sign-off grid and IR checks (unconnected instances) on the third clean
       run.
   * - R19
     - The 248 tracks of the two channels are raw counts. With a layer
       adjustment of 0.5 the channels would offer 124 tracks against about 151
       crossing nets and trunks, and the rest would go round the ends again.
     - serious
     - The flow reserves 65% of Metal2 and 15% of Metal4, which leaves about 75
       tracks a channel, stated in the plan. Measured at global route on the
       test layout: 54 and 57 of 124 tracks used, no overflow, and 110 of 191
       crossing nets through the channels.
     - Global route of the test layout (run record on the spine crossings);
       congestion report of the third clean run.
   * - R20
     - The clk, rst_n and spi_sclk pads sit over the angle macros, so their pad
       nets must go round ``u_ang_a`` or ``u_ang_b`` before turning south, and
       the clk pad buffer cannot sit under its pad.
     - minor
     - None in the floorplan. The pad buffers are legalized beside the angle
       macros, and the trees are balanced from there.
     - Clock tree report of the third clean run: insertion delay per band, port
       skew and the ``irq`` output at slow.
   * - R21
     - The output bus text gave ``d`` as 1.7 ns while its own figures gave
       1.6 ns, and gave the 30 mA pad into 8 pF as 3.9 ns there and 4.1 ns for
       ``irq``.
     - minor
     - The inverter's 0.1 ns is now counted in ``d``, and the pad figure is
       4.1 ns in both places.
     - Sign-off output setup and hold at every corner.
   * - R22
     - The window is centred at the slow corner only: setup 1.80 and hold
       1.85 ns at slow, setup 1.31 and hold 2.80 ns at fast. A string of about
       2.45 ns would give 1.5 ns at both.
     - minor
     - Kept at 2.1 ns. The plan states that fast-corner setup (about 1.3 ns) is
       the least margin of the window.
     - Sign-off output setup and hold at every corner.
   * - R23
     - The clocks section still said that crossing nets take the long way round
       the spine's ends.
     - minor
     - Rewritten for the channel layout, as a past finding.
     - None needed.
   * - R24
     - The RTL freeze section said later changes are ECOs on the frozen
       database, which moving macros contradicts.
     - minor
     - The plan states that the change keeps the RTL and the outline and is
       rebuilt from the committed floorplan script.
     - ``make`` from a clean checkout.
   * - R25
     - The halo rule ("every side that faces no neighbour") and the list after
       it disagreed on the spine's south and north faces.
     - minor
     - One definition: every side without a neighbour 2 um away over its whole
       length, with the full list.
     - Floorplan check in CI.
   * - R26
     - Figures: the north band is 334.34 um, not 334.26; the spine grows by
       56.4 um, not 60.
     - minor
     - Corrected.
     - None needed.

Checked and found sound: the spine's size (2147.60 x 674.92 um), both channels
open through both rows, 62 tracks a layer in each channel with 0.31 um kept
from the macros' obstructions, Metal5 being horizontal so that thinner macro
straps free no track between the bands, trunk wires through a channel (about
60 ps and 0.15 ns slew from a ``buf_16``), the area left for the cells (about
36% average density after the clock trees), the pad entries' and ring's
current margins, and the output window's margins of about 1.8 ns at slow.

Clock trees of release 1.1
--------------------------

The clk tree of release 1.1 (split at the crossing channel, macros on the
trunk, matched tx leaf, no delay stages) was reviewed before it was built into
a layout, by a reviewer who had no part in it and got the requirements, the
plan, the flow scripts and a tree-stage trial database. The reviewer timed the
trial in one-corner sessions per mode and worked band-to-band paths, macro
reads and writes, the output window, shift and BIST through it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R27
     - The four tx bit registers and four ``buf_4`` cells for the other 28
       shift bits hung on one ``buf_8`` placed at the clock gate, 1 mm from the
       bit registers (0.20 pF). Their clock pins saw 0.195 to 0.227 ns of slew
       at the typical corner in every mode, over sign-off's 0.15 ns.
     - serious
     - The gate moves to the bit registers, and its output drives the bits'
       ``buf_8`` and a separate ``buf_8`` for the rest of the shift register.
       The tree stage stops on any register clock pin over 0.16 ns at slow.
     - Tree-stage trial of commit 6276bef, eighth clean run (sign-off
       ``clocks``).
   * - R28
     - The output bus budget left out the edge asymmetries: ``tx_clk`` comes
       from the falling ``clk`` edge, which passes the clk pad 0.71 ns slower
       than the rising one, the string was sized on rising arrivals, the
       30 mA pad falls 0.66 ns faster than it rises into 8 pF, and the data
       bits pass a ``nor2b_2`` and the scan-out mux that ``tx_frame`` does not.
       The trial measured +1.47 / +1.05 ns setup / hold at slow and
       +0.99 / +2.44 ns at fast, not the plan's 1.8 / 1.8 ns, and the
       integration notes' ``clk`` high-phase window no longer held.
     - minor
     - The string keeps the cell count nearest 2.0 ns from the registers'
       clock, where fast setup and slow hold balance. The Budgets section and
       the integration notes give the window from sign-off's figures.
     - Eighth clean run (sign-off ``slack``, tx ports).
   * - R29
     - The stage report's latencies were taken before the macro branches,
       the ``irq`` register and the tx leaf were hung on the trunk (2.444 ns
       reported, 2.582 ns by sign-off's mean on the same database).
     - minor
     - The figures are taken once every clock load is in place.
     - Stage report of the eighth clean run.

Doubts that were acted on without a failing case: the tx leaf now takes a south
leaf net that has room for one more load (83 of 173 leaf nets already drove
8), late port registers move up the tree a level at a time (a history row
register heading a scan chain was 0.41 ns after the mean), and ``irq`` gets a
leaf buffer of its own (0.119 ns of clock slew at typ from a 0.5 mm wire).
Left as they were: the unbuffered trunk through the channel, which the global
router kept in the channel; and the five scan-input delay cells, which cost
``rx_data[0]`` setup slack into a scan input (+1.21 ns at slow) but leave shift
hold at +0.6 ns.

Checked and found sound on the trial: north-to-south setup +1.21 ns at slow
(0.13 ns of reconvergence pessimism removed) and hold +0.18 ns at fast,
south-to-north setup +2.82 ns, macro reads +2.15 to +2.26 ns at slow with
+1.20 ns of hold at fast, macro inputs +6.3 ns setup and +0.12 ns hold, shift
and BIST hold at least +0.12 ns at fast, and the typical corner at least
+1.17 ns setup and +0.19 ns hold. ``irq`` must stay on the pad buffer: on the
north tree its output would miss by about 0.46 ns.

Release 1.2 interface change
----------------------------

The release 1.2 change (``spi_miso`` on the three-state pad, enabled while
``spi_cs_n`` is low or ``test_mode`` is high, and ``scan_en`` qualified by
``test_mode`` at the root of the scan enable net) was reviewed before the ECO
scripts were settled, by a reviewer who had no part in it. The reviewer worked
SPI reads and reads cut short in functional and BIST mode, reset with
``spi_cs_n`` high and low, scan shift with ``test_mode`` high, BIST with
``scan_en`` held high, the constraints of the new paths and the hand-off views,
in Icarus and in timing sessions on a netlist of release 1.1's layout edited by
hand to carry the change.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R30
     - A ``set_max_delay`` from ``spi_cs_n`` to the ``spi_miso`` port is judged
       against the port's 40 ns output delay to ``spi_sclk``, so a 10 ns bound
       leaves -30.3 ns of required time and misses by 36 ns at slow. A draft
       that bounded the pad's inputs instead drew the timer's warning that they
       are no endpoints, which the flow's SDC reader stops on.
     - serious
     - The enable path ends at the pad's enable pin with a 5 ns bound, and
       the flow's SDC readers accept exactly that warning for that pin. With
       the pad's 4.3 ns into 8 pF at slow this keeps the 10 ns enable and
       release times, which the hand-off views measure from pin to pin at
       every corner and fail above 10 ns. The data gate keeps its false path
       to the port. Ending the bound at the pad's data pin as well cut the
       ``spi_sclk`` data path to ``spi_miso`` out of the timer, so that form
       was dropped. Timing ``spi_cs_n`` against the falling ``spi_sclk``
       edge instead was tried on a trial layout and failed sign-off's port
       budget check for ``spi_*`` inputs (0 ns against the required 40 ns),
       and against its rising edge with 50 ns it lost the bound on the
       synchronizer path. The reviewer's virtual chip-select clock gives the
       same zero budgets and was not run through sign-off.
     - Sign-off ``sdc``, ``constrained`` and ``exceptions`` on the trial
       layout; the views' SPI table (``enable_ns``, ``release_ns``).
   * - R31
     - The release 1.1 stages read the release 1.2 constraints, so the rebuilt
       start of the ECO need not be the ninth clean run's database.
     - serious
     - Release 1.1's RTL, constraints, bench, stages and sign-off
       configuration stay as release 1.1 left them. The ECO's changes are
       patches in ``eco/1_2/`` that ``make`` applies to a copy under
       ``build/eco_1_2``, from which the ECO's synthesis, constraints and
       bench come; the ECO writes into its own build folder and has its own
       sign-off configuration (``signoff/dbf_chip_eco_1_2.toml``) with the
       ``[frozen]`` table and release 1.2's goals (Releases, Where each release's story is). In
       release 1.2 itself the RTL and constraints had been changed in place and
       release 1.1's kept under ``release_1_1/``, which departed from the
       requirements' form for an ECO; release 1.2.1 replaced that form.
     - Clean run: MD5 of the rebuilt start against the ninth clean run's
       (tenth and eleventh clean runs); the ECO's sign-off in its own
       configuration (eleventh clean run, release 1.2.1).
   * - R32
     - The four-state reset check holds ``spi_cs_n`` high, so the released
       ``spi_miso`` reads Z and counts as unknown (80 of 80 samples on the
       release 1.2 RTL).
     - serious
     - The reset testbench pulls ``spi_miso`` up, as the board must.
     - ``make check-xprop`` on the final netlist.
   * - R33
     - ``write_timing_model`` writes ``spi_miso`` as a plain output with one
       combinational arc from ``spi_cs_n``, so an integrator's timer sees
       neither the release nor a shared line.
     - serious
     - The hand-off model gets ``three_state`` and the enable and disable
       arcs from ``spi_cs_n``, measured in the model's session and compared
       with the layout and with sign-off like the other arcs.
     - ``make views`` (arc table).
   * - R34
     - The scan shift check held ``spi_cs_n`` low, so the enable was on
       whatever ``test_mode`` did. With the ``test_mode`` term taken out of the
       enable, chain 4 failed only with ``spi_cs_n`` high (1,458 of 2,972 bits).
     - minor
     - The scan shift check runs with ``spi_cs_n`` high.
     - ``make check-scan`` on the final netlist.
   * - R35
     - The interface, integration notes, pad map and the board-load entry in
       the sign-off configuration still described the output pad (2.63 pF
       limit). The three-state pad's limit is 0.70 pF at slow and its tables
       reach 10 pF.
     - minor
     - Brought to the three-state pad. The gate on ``spi_miso`` in
       ``spi_slave`` stays, since the RTL is otherwise frozen, and still sets
       the data low while ``spi_cs_n`` is high.
     - ``make check-pad-map``; sign-off ``electrical``.

Doubts that were not faults: at ``spi_cs_n`` rising the release beats the data
gate's falling edge by only 0.19 ns at fast, so the pad may pull a high line
partly low before it lets go, which the host never samples; the release time
is when the driver turns off, after which the line settles with the board's
pull (8 pF times the resistor); another slave should be selected no sooner than
10 ns after this chip is deselected; and the pad's state while only the I/O
supply is up is not given by the kit, so the board should pull ``spi_cs_n``
high and tie ``test_mode`` low. These are in the integration notes.

Checked and found sound: in functional and BIST mode the line is released while
``spi_cs_n`` is high, driven low from the enable to the first data bit and
released again after a read cut short; with ``test_mode`` high it is driven
whatever ``spi_cs_n`` is; every one of the 4,838 scan flop and 61 clock gate
scan enables reaches the ``scan_en`` pad only through buffers, so one gate at
the root covers all of them.

Release 1.2.1: form of the ECO
------------------------------

A review of what release 1.2 landed (the files read, no flow run) found the
three faults below. Release 1.2.1 fixes them and changes no cell and no wire.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R36
     - The ECO does not have the form that the requirements give (Verification
       and sign-off): the top, constraints, bench, design list and scan
       stitching were changed in place, release 1.1's top and constraints
       moved under ``release_1_1/``, and the ``[frozen]`` table and the ECO's
       goals went into release 1.1's own sign-off configuration, so the frozen
       design lost its configuration and the ECO had none of its own.
     - serious
     - As R31 now reads: release 1.1's files as they were, the ECO's changes
       as patches in ``eco/1_2/`` applied to a copy, the ECO's stages in their
       own build folder and its own configuration
       (``signoff/dbf_chip_eco_1_2.toml``). ``make ci`` runs lock, design,
       bench, coverage and mutants on the ECO's configuration and lock, design
       and bench on release 1.1's.
     - Eleventh clean run: release 1.1's final database against the ninth
       run's MD5, the ECO's output against the tenth run's, sign-off in the
       ECO's configuration; the faults planted in the copy.
   * - R37
     - The LEF view gives ``spi_miso`` as a plain output while the Liberty
       models make it three-state, and integration tools read the LEF's
       direction.
     - minor
     - The views mark ports on pads with an enable pin ``DIRECTION OUTPUT
       TRISTATE``, and the read-back fails unless the LEF and the three
       models give every port the same direction (seen failing on the tenth
       run's LEF).
     - ``make views``.
   * - R38
     - The tenth run's ``make signoff`` exited with an error at its last step,
       the clk tree picture, so no clean run of the released commit had ended
       with exit status 0.
     - minor
     - Fixed in 026df5f (antenna diodes on clock nets); the eleventh clean
       run is judged on its exit status.
     - Eleventh clean run.

Release 1.3 weight cache
------------------------

The weight cache (plan, Weight cache) was reviewed before the release's
layout, from the requirements, the plan and the RTL change. The review ran the
bench on the old and new RTL with the weight bus, every table read and the
BIST fail vector logged (identical), and a random test of the old and new
weight store side by side for about 20 million cycles: back-to-back slots,
every order of hits and misses, rewrites of a cached bin, table reads next to
slots, resets in mid-fill and BIST entered under reset. No functional fault
was found; the rows below are the faults that it did show.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R39
     - Power, drop and current density would be judged on a workload that is
       no longer the peak. With the cache the weight macros are enabled in
       about 6% of the workload's window, while inputs that the specification
       allows (a bin that changes in every slot) read them in every cycle of
       a slot, about 24 mW more.
     - serious
     - The power goal stays on the locked workload, as the release sets it.
       The own drop and current-density check scales sign-off's per-segment
       currents by 1.25 times the ratio of the peak power to the workload's,
       the peak being the workload's power with each weight macro's power
       scaled from its enable duty to the slots' reading duty.
     - ``make check-supply``, which prints the peak and fails when an input
       is missing (seen failing without the reading register's activity).
   * - R40
     - No bench run rewrites a cached bin and then computes on it, so a cache
       that a table write does not empty passes every run of the locked bench.
     - minor
     - A random test of the weight store against release 1.2's, side by side,
       with cached bins rewritten between slots (``tests/weight_cache``).
     - ``make check-weight-cache`` in CI; seen failing with the clear on a
       table write removed.
   * - R41
     - The plan's budget says that no logic stands between a macro and its
       register; the cache puts a select on each weight read-data bit (0.19 ns
       at slow in synthesis).
     - minor
     - The budget names the select. On a hit the top eight bits load the
       macro's output as before, so only the 24 weight bits pass it.
     - Sign-off's setup check on the read paths.
   * - R42
     - ``cached`` was used before its declaration, which strict SystemVerilog
       front ends refuse.
     - minor
     - Declared beside the read-data register.
     - Synthesis and the bench.
   * - R43
     - The plan gave 2 cycles between a fill and the first hit that reads it
       (it is 7), and the cache's clear on BIST could never act, since BIST is
       entered and left under reset, which clears the cache.
     - minor
     - Plan corrected; the BIST term taken out of the clear. The fill was
       later moved from the read-data register to the macro's output, which
       toggles only on reads, and the gap became 8 cycles.
     - Review only; ``make check-weight-cache`` after the move.

The cache test of R40 found one more difference from release 1.2, which is
accepted: in BIST mode the read-data registers show the macros' last
functional read until the first BIST read, and hit slots skip the reads that
set it, so the lanes' weight bus differs for about a thousand cycles after
reset. The lanes' results are not sent in BIST mode and the collars compare
only after their own reads, so no pin shows it. The test compares the weight
bus in BIST mode from the first BIST read on.

Release 1.3 spi_miso release and weight address copies
------------------------------------------------------

Two more changes of release 1.3 were reviewed the same way: ``spi_miso``'s data
no longer depends on ``spi_cs_n`` (its register is cleared by the
clk-synchronized ``spi_cs_n`` instead of the transfer reset, and the data gate
is gone), which removes the race between the pad's release and the falling
data at ``spi_cs_n`` rising that release 1.2 left untimed (0.19 ns at fast);
and each weight macro has its own copy of the address register. The review
simulated the old and new SPI slave side by side and the old and new weight
store (400,000 random cycles, every address copy equal to the old register,
the tap counter seen to catch a planted fault), and timed the new paths on the
synthesized netlist.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R44
     - With the data gate gone, the raw Liberty model has no arc from
       ``spi_cs_n`` to ``spi_miso``, while the views still measured a data
       path and required one combinational arc, so ``make views`` would stop.
     - serious
     - The views measure the enable and release paths alone, take the
       three-state tables' loads from ``spi_miso``'s own data arc, and fail if
       the raw model has any arc from ``spi_cs_n``.
     - ``make views``.
   * - R45
     - A ``spi_cs_n`` high pulse shorter than about 18 ns (under the 100 ns
       minimum), or ``clk`` stopped, leaves the register uncleared, so a
       transfer after a read cut short on a 1 starts with ``spi_miso`` high
       until the first falling ``spi_sclk`` edge.
     - minor
     - The interface and the integration notes state that the low level
       from the enable needs ``clk`` running and ``spi_cs_n`` high for three
       ``clk`` periods, which the 100 ns minimum gives.
     - Review only.
   * - R46
     - The locked bench checks ``spi_miso``'s level only in the turnaround,
       so a register that ``spi_cs_n`` never clears passes it.
     - minor
     - None in the bench, which is locked. A chip-level test of our own
       (``tests/spi_release``) ends two reads with ``spi_miso`` high and
       checks the next transfer from the enable through the turnaround.
     - ``make check-spi-release`` in CI; seen failing with the clear of the
       data register removed.
   * - R47
     - The integration notes, the README and the review still described the
       data gate.
     - minor
     - Rewritten; the release 1.2 rows stay as that review found them.
     - Review only.
   * - R48
     - The address copies do not keep every net off the spine: the slot's
       load and step controls, the bin and the table address still cross it
       (about 20 nets against 10 address nets before). The gain is the
       address nets at the macro pins, with a full cycle ahead of each copy.
     - minor
     - Comment and plan reworded. The copies also hold still through a
       cached slot, since the macros are then disabled.
     - ``scripts/check_address_nets.py`` on the final layout.

Checked and found sound: the first transfer after reset, a transfer while the
slave is not yet armed, back-to-back transfers with 100 ns of ``spi_cs_n``
high after a read cut short on a 1 (the clear lands 10 to 30 ns after the
rise), the recovery of the new clear against the first falling ``spi_sclk``
edge (+9.27 ns under the 10 ns bound), test mode and scan (``rst_n`` alone
clears the register), and the constraints (no path from ``spi_cs_n`` to
``spi_miso`` other than through the pad enable). Every address copy holds the
old register's value while it is used, the tap counter and the copies cannot
drift apart while a slot reads, and synthesis keeps the five copies, each
with its own D logic and clock gate.

Release 1.4 scan capture and spare cells
----------------------------------------

Release 1.4's scan capture mode (plan, Modes) and spare cells (plan, Spare
cells) were reviewed before the release's layout, from the plan, the
constraints, the flow scripts, the RTL's test-mode logic and the sign-off
configuration. We timed the capture constraints and the ``scan_en`` report on
release 1.3's final layout with sign-off's extraction at the slow and fast
corners, once with the window as committed and once with it moved after the
falling clock edge. On the databases of a build with the spare cells (placed,
clock trees and global route) we listed every spare's cell, placement status,
ties and clock, compared the bands' clock arrival with and without the spare
flops, estimated their clock power, measured each logic cell's distance to a
group by a route round the spine, and counted the loads of the reset trees.
Sign-off's structure and equivalence checks were run on the global-route
database with the spares, and ``make check-spares`` on a copy of the placed
database with two groups spoiled. LVS and the antenna repair of a fix's new
wires were not checked.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R49
     - The tester changes ``scan_en`` 5 to 10 ns after a rising clock edge
       (``flow/backend/settings.tcl`` lines 43 and 44), while the 40 ns tester
       clocks are high until 20 ns. ``spi_miso``'s register, the last flop of
       chain 4, takes its data on the falling ``spi_sclk`` edge, so it sees
       the new ``scan_en`` at 20 ns in the same cycle, half a cycle before
       every rising-edge flop. When ``scan_en`` drops after the last shift
       edge, the register loads its functional input instead of its last scan
       bit, and when it rises after a capture edge, the register shifts instead
       of capturing. The first bit that chain 4 shows on ``spi_miso`` after a
       capture is then not the one that the pattern expects, whenever the two
       values differ. The report
       (``scripts/report_scan_enable.tcl``) times exactly this relation and
       passes it: setup +7.424 ns at slow (+8.890 ns at fast) to the
       register's ``SCE`` against the falling edge at 20 ns.
     - serious
     - The window lies in the clocks' low phase, 5 to 10 ns after the
       falling edge, and the report takes it as input delays with
       ``-clock_fall``. On release 1.3's layout that passes with setup
       +5.135 ns (slow) and +8.068 ns (fast) to the rising-edge flops and
       hold +6.212 and +5.351 ns against the falling edge of ``spi_miso``'s
       register. A window of 25 to 30 ns against the rising edge would not do,
       since the timer still pairs it with the falling edge of the same cycle
       (-12.576 ns at slow). The plan and the integration notes state the
       window and the clocks' 20 ns high time.
     - ``make scan-enable-report``, seen failing with the window ending 18 ns
       after the falling edge (-2.865 ns at slow). Since release 1.4.1,
       ``make check-scan-capture`` also simulates capture cycles on the final
       netlist with ``scan_en`` changed in its window (record of release 1.4.1).
   * - R50
     - The integration notes (Scan test, Not delivered) still say that only
       shift is constrained, that a capture cycle has no constraints of its
       own and runs at the shift rate, that ``scan_en`` is timed in no mode
       and changes only while the clocks are held, and that the three clocks
       are driven in phase. A test engineer who follows them pulses all three
       clocks in the capture cycle, which the capture constraints do not time
       (the FIFO words, the SPI holding registers and the synchronizer inputs
       are safe only because one clock pulses), and finds neither the
       ``scan_en`` window nor the rule for ``rst_n``.
     - serious
     - The Scan test section has a table for capture: one tester clock
       pulsed in each capture cycle with the other two held low, its pulse
       (rising at 0, falling at 20 ns), the ``scan_en`` window of R49,
       ``rst_n`` high through shift and capture and changed only with every
       clock stopped, at least 10 ns before the next edge, and each port
       against the clock that captures or launches it. The capture line left
       Not delivered.
     - Review only.
   * - R51
     - Capture times paths that its own procedure rules out, and its hold
       figures come from them. With ``scan_en`` low no scan-data input is
       used, yet the scan inputs are timed across clocks, because
       ``rx_data`` is an ``rx_clk`` input in capture: ``rx_data[0]`` to the
       first flop of chain 0 (clk) has +0.415 ns of hold at fast and
       ``rx_data[4]`` to ``u_spi_slave.shift[3]`` +0.965 ns. At slow the
       worst hold of the ``rx_clk`` and ``spi_sclk`` groups is a ``SCD`` pin,
       and that of the clk group a macro's BIST address input (+0.34 ns),
       which the macro ignores with ``bist_mode`` low. The SPI holding
       registers also reach the enables of eight clock gates in the register
       bank, which the crossing lists miss (``all_registers -data_pins``
       gives no clock-gate pin), so those crossings are timed as synchronous
       ``spi_sclk`` to clk paths, with a hold check (+0.557 ns at fast)
       between clocks that never pulse together. ``armed`` and the
       synchronized ``spi_cs_n`` in the capture list
       (``constraints/capture.sdc`` line 87) reach no ``spi_sclk`` register
       under ``test_mode``, where the SPI resets come from ``rst_n`` alone.
     - minor
     - The two names left capture's list. The scan-data pins and the
       macros' BIST inputs stay timed in capture, as in func, and
       ``make functional-paths-report`` gives capture's figures without them
       beside sign-off's. Since release 1.4.1 every SDC finds each clock
       gate's enable by the clock at the gate's clock pin and adds it to that
       clock's register inputs, so the holding registers' paths into the
       eight enables take the crossing's bound and hold cut in every mode.
     - Sign-off's slack, constrained and exceptions checks in capture;
       ``make functional-paths-report`` in func and capture;
       ``make crossing-paths-report`` in every mode, seen failing on release
       1.4's capture SDC (16 paths into the clock gates' enables without a
       reason).
   * - R52
     - The spare check takes a group as complete with one ``nand2`` and one
       ``nor2`` (``scripts/check_spares.tcl`` lines 26 and 27), where the plan
       has two of each. It requires no tie of either polarity and accepts an
       input on either kind of tie (line 170), so a spare flop whose ``D``
       and ``RESET_B`` are tied high, and which is therefore out of reset,
       passes. On a copy of the placed database with group 0 short of a
       ``nand2`` and a ``nor2``, and group 1's tie-low replaced by a fourth
       tie-high that carries the flops' pins (the recorded count adjusted),
       it gave 57 passed and 0 failed. The check runs only on the placed
       database in CI, ``make signoff`` never runs it on the final one, and
       the later stages' ``hold_spares`` counts names alone.
     - minor
     - The check now takes each group's cells and counts from
       ``spare_group`` and requires a tie of each level, every tie driving at
       most eight pins of its own group. It holds the gates' inputs and the
       flops' ``D`` to a tie of their group at the planned level, traces each
       flop's ``RESET_B`` to its reset net and its ``CLK`` to the clk pad
       through buffers, and also runs on ``6_final.odb`` as
       ``make check-spares-final`` among the back end's checks.
     - ``make check-spares`` in CI, seen failing on copies of the placed
       database short of a ``nand2``, with a flop's ``RESET_B`` on a tie-high,
       a gate input on a tie-low or a tie driving another group's pin, and on
       release 1.3's placement. ``make check-spares-final`` in ``make signoff``.
   * - R53
     - The plan lets a fix join a spare flop's ``RESET_B`` to a reset net,
       but the reset trees have no free load for it. At the tree stage of the
       spare-cell build, 718 of the 724 reset tree buffers drive exactly eight
       reset pins, the kit's fanout limit that sign-off's electrical check
       holds, so such a fix by metal alone fails sign-off.
     - minor
     - At placement each group's first spare flop joins the chip reset
       (``u_core.chip_rst_n``) and its second the core reset
       (``u_core.core_rst_n``) instead of the tie-low, so that the tree stage
       counts them among its loads, and ``D`` stays on the tie-low, which
       holds ``Q`` low once reset has been applied. A fix then only cuts
       ``D`` from its tie.
     - ``make check-spares`` holding each spare flop's reset pin to its tree;
       sign-off's electrical check.
   * - R54
     - The spacing rule alone is not shown to clear the bound's hold at the
       macro pins. The bound's early side leaves every coupling capacitor
       out whatever the spacing, so the rule moves only the late capture
       clock. Halving the 209 fF of coupling on the 1.4 mm row trunk gains
       115 ps at slow behind a ``buf_8`` and 23 ps at fast behind a
       ``buf_16`` at the macro nearest the row buffer, against a 76 ps miss,
       and no ECO round repairs hold on the bound.
     - serious
     - Every ECO round repairs the bound's hold on the bound's own
       parasitics, to zero only, before it repairs hold on the extraction
       with the flow's margin, and it reports the bound's setup and hold
       before its edits and on its own extraction. Twice the width on the
       trunks (R56) gave +0.154 and +0.040 ns after routing but could not be
       kept.
     - ``make crosstalk-report`` in ``make signoff`` (record of release 1.5).
   * - R55
     - The setup repair counted the coupling twice on late paths but once on
       early ones, so a setup check's capture clock kept its coupling, and the
       +0.244 ns that one round reached on release 1.4.1's layout is
       optimistic by the capture branch's coupling delay. One leaf net of
       100 fF with 30% coupling behind a ``buf_8`` is 17 ps at slow.
     - serious
     - The setup repair reads the parasitics as the bound does, twice the
       coupling on late paths and none on early ones, and the hold repair
       reads the extraction as it is again. The setup repair only sizes cells
       and swaps pins, so every net keeps its parasitics across the second
       reading.
     - ECO round reports (``routed_bound``, ``extracted_bound``);
       ``make crosstalk-report``.
   * - R56
     - Keeping the default width does not suit the trunks. A wire twice as
       wide at twice the spacing still blocks one track on either side, and
       it halves the resistance (0.515 Ohm/um at the default width): on the
       1.8 mm macro row trunk the far macro's late wire delay falls from about
       190 to 100 ps. The trunks lie outside the tree builder's balance, since
       the split and the roots are fixed and the macros are meant to be early.
     - moderate
     - Tried and withdrawn. With twice the width and twice the spacing on
       the six nets whose pins span 1,000 um or more, the seventeenth clean
       run stopped in its second ECO round: after the antenna repair put a
       diode on the clk pad buffer's net, the detailed router left that net
       and the trunk unconnected (DRT-0206). Every rule net keeps the
       default width, and the bound's hold at the macros is repaired in the
       ECO rounds instead (R54).
     - Record of release 1.5 (seventeenth clean run).
   * - R57
     - The query missed the trunks. It took clock nets by the database's
       signal type, and at the tree stage 45 of the 1,537 nets of the clock
       network are still signal nets there, among them the clk pad buffer's
       net, the trunk and both macro row trunks, the nets with the most
       coupling.
     - moderate
     - The tree stage and ``make clock-rule-report`` take the clock network
       from the timer (``sta::find_all_clk_nets``), which gives 458 nets
       above the leaf level on release 1.4.1's tree. Clock-gate enables and
       ``scan_en`` are not in it, so the query takes no data net.
     - ``make clock-rule-report`` in ``make signoff``, seen failing on
       release 1.4.1's layout (458 of 458 nets without the rule).
   * - R58
     - The spare flops' trees take the rule although no timed path starts at
       a spare flop, about 12 mm of the 120 mm above the leaf level.
     - minor
     - No change. A metal-only fix turns a spare flop into a working
       register, whose clock should then be routed as its neighbours' are,
       and the rule's extra tracks are under 1% of the core's.
     - Review only.

Checked and found sound in capture: the chains' clocks against the ports'
(chains 0 to 3 on clk to ``tx_data``, chain 4 on ``spi_sclk`` to
``spi_miso``, chain 5 on ``rx_clk`` to ``irq``), the reset bypass with every
register-bit reset blocked under ``test_mode`` (``rst_n``'s worst path
+6.24 ns under its 10 ns bound at slow), the crossings bounded to 10 ns with no
hold (worst +4.66 ns, ``read_return[11]``), the lockup latch and the clock
gates' latches, which are transparent while their clock is held low and see no
change at their inputs in a capture on another clock, the half-cycle paths
into ``spi_miso``'s register (+18.79 ns) and ``spi_miso`` itself (+2.567 ns),
``spi_miso``'s pad enable, which ``test_mode`` holds on, and ``scan_en``'s
hold at the rising-edge flops (+4.663 ns at slow, +4.695 ns at fast).

For the spare cells we found sound the reach (no logic cell's nearest group
lies across the spine, and the worst distance by route is 223.3 um, 223.5 um
at global route) and the placement, which moved no other cell. Through the
clock trees and global route all 972 spares keep their cells, ``FIRM`` status
and ties, their outputs stay open, no other pin joins their nets, and the
spare check passes. In the reviewed form the 108 spare flops hung on 63 leaf nets of at most
eight loads, seven of them for spares alone, which cost about 0.04 mW at slow
beside the flops' 0.42 mW. Since the review they hang on a tree of their own in
each band (plan, Spare cells), because among the bands' registers they changed
the tree builder's clusters in a tree-stage trial. In that form they moved the bands' mean arrival by under 4 ps and widened
the bands' ranges by at most 29 ps. Sign-off's structure check and its
equivalence check (5855 of 5855 registers) pass with the spares, the scan
stitch and the floorplan check leave them apart, and the 1.44 um that an
address register's slot leaves free before the scan stitch is narrower than
the narrowest spare (1.92 um).


Release 1.5 RTL mends
---------------------

Three mends of the RTL (plan, RTL freeze) were reviewed by a reviewer who had
no part in them, given the changed RTL and the interface's Resets,
Re-centering, Where requests meet and Memory BIST. The reviewer worked cases
through the RTL and ran short simulations of ``rx_fifo`` beside its earlier
form, of the geometry's strobe detectors with the reset synchronizer, and of
the BIST sequencer with one collar, and a synthesis of the geometry on the slow
Liberty. Sign-off's equivalence and gate-level checks were not part of the
review.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R59
     - The strobes' history flops were set to 1 by the chip reset. The kit
       has no flop with an asynchronous set, so synthesis kept each as a
       reset flop holding the complement under the RTL register's name, and
       a register-by-register match against the RTL pairs them with opposite
       polarity.
     - minor
     - Each history flop records a low pin (``pulse_low``, ``tile_low``),
       cleared by the chip reset; the behaviour is the same.
     - Sign-off's rtl and equiv checks; ``make check-strobe-reset``.
   * - R60
     - In test mode the chip reset comes straight from ``rst_n``, which the
       tester pulls low only with the clocks stopped, so the strobe
       synchronizers, which have no reset, keep what they held through it, and
       a four-state simulation starts them at X.
     - minor
     - No change. Scan loads them as it loads every flop; the interface's
       scan row names them and the BIST results as the flops without a reset.
     - Review only.
   * - R61
     - The macros' fail bits (``BIST`` bits 16 and up) clear one edge after
       ``done`` and ``fail``, since each collar clears at its first access,
       which the interface did not say.
     - minor
     - The interface gives the extra edge.
     - Review only.
   * - R62
     - The plan's list of RTL changes gave ba54a48 for the FIFO mend, whose
       final form is 19e2a7b, and the sign-off configuration's crossing reason
       said that both Gray pointers share their top bit with a binary count,
       which the read side no longer does.
     - minor
     - Both corrected.
     - Review only.

Checked and found sound: the write side's full test with the lagging shown
pointer (93 runs with 130,682 flushes and 729,482 follow cycles, full FIFOs at a
flush, ``RX_RESET`` with the two sides released apart, ``rst_n`` and long
``CORE_RESET``s: no overwrite, no pop out of order, no mixed capture, the shown
pointer at most 3 behind the read pointer after an edge). Without skew the old
and new FIFOs dropped the same words; with skew the new one dropped a few that
the old one kept, each arriving 2.5 to 25.4 ns after the flush, inside the
synchronizer's own delay, which the old one escaped only by a half-changed
capture. No register duplicates another. The strobes take a rise after the
first ``clk`` edge following ``rst_n``'s rise when the reset synchronizer
releases after the second edge, every rise after the second edge, and a pulse
strobe's rise in the last 2 cycles before the write that clears
``CORE_RESET``; a detected strobe not yet attached is cleared by it. The half
and the shift of the rounding come from one ``OUT_SHIFT``. The overflow
toggle's and the SPI request toggle's detectors are reset with their sources,
and no other edge detector runs off a source that its reset does not clear.
