Repairs in every mode, loads on the extraction, and the south clk trunk
=======================================================================

The routed ECO of commit 235ddfc, tried on a copy of the third clean run
(``runs/eco_corners.rst``), closed setup and most of the capacitance misses
but left the two BIST hold paths at -0.161 ns at fast, although its own
extracted view called them repaired (+0.080 ns). It also left seven loads
over their limit and put two weight macros' ``A_ADDR[2]`` at 1.256 ns of slew
against 0.595. This record finds the three causes with probe sessions on that
copy (scratch folder, the ECO's first-round database ``5_3_eco.odb`` and its
extraction scaled as sign-off scales it, four threads), and a fourth one,
the south band's lateness, on the third run's routed database. The changes
went in with this record and are judged by the fourth clean run
(``runs/clean_signoff.rst``).

BIST hold: the repairs ran in the functional mode alone
-------------------------------------------------------

The sessions after the tree read the functional SDC and lift its case
analysis on ``scan_en``, ``test_mode`` and ``bist_mode``, so that one session
repairs what sign-off times in each mode. The electrical repair then lifted
``test_mode`` and ``bist_mode`` again for its own run and put both back to 0
afterwards, because it took an ``unset_case_analysis`` that succeeds on a free
pin as proof that the pin had been held. Every timing repair after it, at the
tree stage, after global routing and in both ECO rounds, therefore ran with
the BIST paths switched off. The probe reported the path from the BIST
controller's ``done`` register into ``u_tx_serializer.shift[7]`` at fast
before and after the electrical repair:

.. code-block:: text

   PROBE start              -0.16   slack (VIOLATED)      (same as sign-off)
   PROBE after_electrical   No paths found.

The hold repair that followed started from +0.062 ns at a history register's
scan input and never saw the BIST paths; the in-session figure of +0.080 ns
was that repair's own view. The electrical repair now puts back only the pins
that the session held (``flow/backend/lib.tcl``, ``repair_electrical``), and
the timing repairs of the tree stage, the global-route stage and the ECO share
one procedure, ``repair_timing_modes``: setup with ``test_mode`` and
``scan_en`` at 0 (shift paths are timed at shift's 40 ns clocks in sign-off),
hold with every mode pin free. With the change, the same probe showed the
``done`` to ``shift[7]`` path at -0.16 ns before the repair and 27 hold
buffers inserted, the path then passing at +0.09 ns in the session's view.

Macro address slew: a delay cell as a fanout buffer
---------------------------------------------------

The two ``A_ADDR[2]`` pins over their limit were driven by ``fanout19039``, a
``sg13g2_dlygate4sd3_1``: with ``buf_1`` and ``buf_2`` barred, the resizer took
the delay cell as the smallest buffer for a fanout repair (11 such cells in the
trial's netlist, none in the third run's). The electrical repair now bars the
three delay cells at every stage (``electrical_barred_cells``); the hold
repair keeps them.

Loads the resizer does not see
------------------------------

After the electrical repair the timer, on the scaled extraction, still listed
the misses that sign-off found; the repair had ended with "Remaining 0":

.. code-block:: text

   _52775_/Y                               2.51    2.84   -0.33 (VIOLATED)
   _45633_/X                               0.60    0.63   -0.03 (VIOLATED)
   u_core.u_weight_store.din[0]$_DFF_PN0_/Q    0.30    0.32   -0.02 (VIOLATED)
   u_core.u_dem_store.u_dem_a0.u_macro/A_DOUT[19]    0.06    0.07   -0.00 (VIOLATED)

The same list came out with the slow corner's extraction read into both
corners, and with the parasitics source set to placement estimates
(``est::set_parasitics_src placement``), so the corner is not the cause: the
resizer judges a net by its own Steiner estimate of the wire, which for these
nets (a register driving five macros' write data, a crossing net) is shorter
than the routed wire. The ECO now lists every driver at 85% of its capacitance
or slew limit or more in the timer's report on the extraction
(``overloaded_drivers``; a line of the report that does not parse stops the
stage) and puts a ``sg13g2_buf_8`` at each driver, which then drives the net's
loads (``buffer_at_drivers``; the buffers are held against the timing repair).
In the probe this gave 44 buffers; the timer's view of those nets stays on
the old extraction until the next round extracts them.

The south band: the trunk went round the spine
----------------------------------------------

In the third run the south band's registers came out 0.72 ns after the north
band's at slow, which the tree stage had balanced to within 0.1 ns on
placement estimates. The trunk from ``clk_south_entry`` at the north mouth of
the crossing channel at x = 1250.7 um to ``clk_south_root`` at its south mouth
was placed as 726 um of wire; the routed database has it round the west end
of the spine (``6_final.def``, net ``net16366``):

.. code-block:: text

   - net16366 ( wire16366 A ) ( wire16367 X ) + USE CLOCK
     + ROUTED Metal4 ( 399840 939540 ) ( * 1638000 )
     NEW Metal5 ( 399840 939540 ) ( 1252800 * )
     NEW Metal5 ( 399840 1638000 ) ( 1238400 * )

that is about 2.4 mm, 392 fF and 0.42 ns of wire at fast, because the crossing
data nets fill the channel's vertical tracks. The trunk now crosses the spine
in the west end channel (``clk_trunk_channel 0``), between a buffer at each of
its mouths (``clk_south_entry``, ``clk_south_exit``), so that its wire is
placed where it is routed and the tree stage's estimate and band balance count
it; the south root stays at the crossing channel's south mouth. The port
register balance also counts each scan chain's first flop now, since sign-off
times the scan input into it as a port path in every mode (the head of chain
1, ``u_dem_store.g_data[1].macro_data[26]``, was the register 0.54 ns ahead of
the clk mean in the third run).

Two faults found on the way
---------------------------

The first clean run of these changes (commit 47c2a30, build folder
``clean_d``) stopped in the first ECO round: the hold repair could not place a
buffer on an angle macro's write-data register, whose net's one load was a
load buffer held against change (``RSZ-3009``, "insertBufferBeforeLoads: no
loads specified"). The load buffers are now left free for the timing repair
(commit b30c926). The run was resumed at the ECO stage from that commit in the
same folder; no input of the earlier stages had changed. A sign-off run
without the decks on its layout then gave:

.. code-block:: text

   FAIL  electrical   25 of 29 items passed
         fail capacitance/func/slow_1p08V_125C: 1 pins over; worst
         u_core.u_weight_store.g_slot[4].u_wgt.u_macro/A_DOUT[28] 70.1 fF (at most 64)
   FAIL  slack        60 of 63 items passed    (only the three stale rows of signoff/pending)
   FAIL  clocks       33 of 34 items passed    (only the stale port-skew row)
   figures: setup_slack_ns=0.23969 hold_slack_ns=0.027924 port_skew_ns=0.4246

Setup, the BIST hold paths, the port skew and every slew limit passed. The one
load left was on a pin that the ECO's report had listed at its limit: the
procedure looked the pin up by instance name, the database escapes the
brackets of flattened names (``g_slot\[4\]``), and the lookup skipped every pin
under a bracketed name without a word. Pins are now found through the timer,
a pin that is not found stops the stage, and the report is read at four
digits (commit 6121c52). On the copy of the third run's first ECO round the
list grew from 44 drivers to 69, the write-data registers and the weight
macros' outputs among them.

A third round
-------------

The clean run of 6121c52 (build folder ``clean_f``) closed that load: its
sign-off run without the decks passed slack (setup +0.110 ns, hold +0.057 ns)
and clocks, but showed two new slew misses and one load, all on nets that the
second round had changed:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 2 pins over; worst
        u_core.u_weight_store.g_slot[1].u_wgt.u_macro/A_ADDR[7] 0.6873 ns (at most 0.5952),
        u_core.u_weight_store.g_slot[2].u_wgt.u_macro/A_ADDR[7] 0.664 ns (at most 0.5952)
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst
        u_core.u_weight_store.men[2]$_DFF_PN0_/Q 303.4 fF (at most 300)

``A_ADDR[7]`` of both macros hangs on ``fanout19129``, a ``buf_4`` that the
second round's electrical repair added and sized on its own estimate of the
wire. Each round judges what it changes only on the next round's extraction,
so the flow now runs a third round on the second round's extraction (commit
111141b, ``flow/backend.mk``); the round script is unchanged. The run went on
in the same folder from the third round (no input of the earlier stages
changed); the round added 5 buffers in its electrical repair, 5 load buffers
and 2 hold buffers, changed 88 instances and rerouted 111 nets, and the
sign-off run without the decks on its layout then passed slack, clocks and
electrical with no item open (setup +0.110 ns, hold +0.058 ns).
