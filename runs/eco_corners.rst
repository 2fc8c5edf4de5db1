Routed ECO on sign-off's corners
================================

Every miss left in the third clean run (commit 8ef8d7d) is one that the routed
ECO should have repaired: setup -0.325 ns at slow (an angle macro register to
the geometry's ``next_bin``), hold -0.157 ns at fast in ``bist`` (BIST done and
fail into the tx shift register), 3 slew and 21 capacitance pins at slow. This
record finds why it did not, and tries three changes of the ECO round on a copy
of that run's second-round ECO database (``5_3_eco2.odb`` and its extraction),
six threads. None of this has been through a clean run yet.

Cause
-----

The ECO read its own nominal extraction for both corners. Sign-off extracts
with the same rule file and scales the capacitance by 1.12 at the slow corner
and 0.88 at the fast one (its note: "IHP_rcx_patterns.rules is nominal only:
max and min RC are its capacitance times 1.12 and 0.88"). With the ECO's SPEF
scaled the same way (``*C_UNIT``), a flow session on the copy reproduced
sign-off's figures exactly:

.. code-block:: text

   routed: slow setup_wns_ns -0.543 setup_tns_ns -1.040 hold_wns_ns 0.173 hold_tns_ns 0.000
   routed: fast setup_wns_ns 3.595 setup_tns_ns 0.000 hold_wns_ns -0.157 hold_tns_ns -0.303
   u_core.u_geometry.next_bin[5]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)   12.01   12.33   -0.32 (VIOLATED)
   _52776_/A2                              2.51    3.15   -0.65 (VIOLATED)
   u_core.u_weight_store.din[3]$_DFF_PN0_/Q    0.30    0.36   -0.06 (VIOLATED)

The -0.543 ns path is the scan-out path from the FIFO's last word to ``irq``,
which the flow's sessions time with the mode pins free; sign-off times it in
shift mode at 40 ns, where it passes. A setup repair with the mode pins free
works on it first and cannot fix it ("Unable to repair all setup violations"
in a first trial).

Trials
------

Each trial is one ECO round on the copy with the scaled extraction, then
detailed routing of the changed nets and a new extraction, read scaled. Figures
at the slow corner unless noted (ns, fF):

.. code-block:: text

   trial                                            next_bin   hold fast   cap pins   slew pins over
   (sign-off, third clean run)                       -0.325     -0.157      21         3
   A  timing repair first, electrical last          stopped: RSZ-0074 ("Failed to build tree from
                                                     global routes ... found route to 1 pins")
   B  electrical first, setup with test_mode and
      scan_en at 0, then hold                        passes     +0.080      0          _52776_/A2 3.15, _52775_/Y 3.02,
                                                                                       11 macro A_DIN pins to 1.04 ns
   C  as B, buf_1 and buf_2 barred in the
      electrical repair                              passes     +0.080      0          _52776_/A2 3.15, _52775_/Y 3.02,
                                                                                       A_DIN[21] at 0.600 against 0.60
   D  as C, with repair_design -max_wire_length 450  906 buffers in 663 nets, 4,846 nets to route again;
                                                     the incremental global route had not ended after
                                                     ten minutes and was stopped

In B the electrical repair put a ``buf_1`` (``wire19129``) on the data input
net of two DEM macros, because the resizer sizes a buffer that it adds without
the buffer's wires, and the net came out at 1.04 ns. Barring ``buf_1`` and
``buf_2`` there (C) removed all eleven. In every trial the setup repair after
the electrical repair printed "No setup violations found" although the scaled
extraction showed them before; the ``next_bin`` path still passed afterwards,
since the electrical repair had resized its gates.

What is left in C is one net: ``_52775_`` (``nand2_2``, south of the spine, in
the weight store's read-data mux) drives ``_52776_`` in the north band through
a channel, 3.02 ns of slew against 2.51. The electrical repair does not buffer
it, and D's blanket wire limit is far too heavy for a routed ECO.

Change
------

Trial C went into ``flow/backend/eco.tcl`` (commit after this record): the
extraction is scaled per corner (``eco_capacitance_scale``), ``buf_1`` and
``buf_2`` are barred in the electrical repair (``eco_barred_buffers``), setup is
repaired with ``test_mode`` and ``scan_en`` held at 0 and the ordinary 0.05 ns
margin (the 0.3 ns margin that stood in for the missing 12% is gone), and each
round reports its timing on its own scaled extraction. The scaling is a copy of
the SPEF with its ``*C_UNIT`` multiplied, which stops the stage if the line is
missing (seen to fail on a SPEF without it).

Not run: a clean ``make signoff`` with the changed ECO, so neither its two-round
result nor sign-off's verdict on it is known. Open: the one net above, and the
port skew of a DEM read-data register (0.54 ns against 0.5).

Both rounds, judged by sign-off
-------------------------------

After the change was committed, both ECO rounds of the committed stage were run
on a copy of the third clean run's routed database (``5_2_route.odb`` and its
extraction; a scratch folder, stage scripts called directly, six threads),
followed by fill cells and the final views, and sign-off was run on that final
database without the decks (``--only`` the timing, electrical, clock, layout
and grid checks; its ``macros`` check stopped on the scratch configuration's
relative file paths and is not counted). Against the third clean run:

.. code-block:: text

   figure (sign-off, slow unless noted)      third clean run            both new ECO rounds (copy)
   setup WNS func, bist                       -0.325 ns (2 endpoints)    +0.308 ns
   hold bist typ, fast                        -0.049, -0.157 ns          -0.055, -0.161 ns (same 2 paths)
   port skew clk                              0.538 ns                   0.536 ns
   slew pins over                             3 (+1 at typ)              4 (+2 at typ, +2 at fast): weight
                                                                         macros' A_ADDR[2], 1.256 ns
                                                                         against 0.595
   capacitance pins over                      21 (+6 at typ)             7: worst _45633_/X 631 fF against
                                                                         600, din[0] 319 fF against 300
   ECO rounds' own view (scaled, after each)  -                          hold +0.062 and +0.080 ns at fast

Setup closes. The two BIST hold paths do not: each round's hold repair found
and buffered them on its own view (24 endpoints in the second round), yet
sign-off still sees the same two paths at -0.161 ns, so the flow's view of
those paths (into the tx shift register, clocked from the shared leaf through
its clock gate) differs from sign-off's; that difference is not found yet. The
electrical misses moved rather than closed: the weight address nets to slots 2
and 3 came out slower after the rounds' changes. Sign-off's verdict on this
copy was SIGNOFF FAIL on slack, clocks and electrical (no deck run).
