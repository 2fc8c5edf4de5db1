Runs
====

One row for each run that decided something. Timing is at the slow corner in
``func`` unless the record says otherwise, in ns.

.. list-table::
   :header-rows: 1
   :widths: 22 10 10 10 10 8 8 8 14

   * - Record
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (core, mm2)
   * - ``trial_synthesis.rst``
     - a1e5439
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``floorplan_trial.rst`` (four slots)
     - d5a0521
     - placement
     - -4.61
     - 
     - -0.50
     - 
     - 
     - 3.17
   * - ``floorplan_five_slots.rst``
     - 4127c64
     - placement
     - -4.57
     - -21.5
     - -0.48
     - 
     - 
     - 3.55
   * - ``place_five_slots.rst``
     - 190f00b
     - placement
     - +0.393
     - 0
     - -0.531
     - 
     - 
     - 3.55
   * - ``clock_tree_trial.rst`` (four slots)
     - 53a08b8
     - clock tree
     - see record
     - 
     - +0.03
     - 
     - 
     - 3.17
   * - ``route_four_slots.rst`` (four slots)
     - 906bdb3
     - GDS
     - -0.72
     - -0.72
     - -0.03
     - 0
     - not run
     - 3.17
   * - ``signoff_first_pass.rst``
     - 706a5da
     - GDS, sign-off
     - -1.043
     - -2.21
     - +0.067 (shift -3.09)
     - 0
     - 1,028,930 (fill)
     - 3.55
   * - ``clean_signoff.rst`` (first clean run)
     - c38a60f
     - GDS, sign-off
     - -1.947
     - -4.47
     - +0.077 (shift -3.75)
     - 0
     - 1,023,701 (fill)
     - 3.55
   * - ``clean_signoff.rst`` (second clean run)
     - d13259b
     - GDS, sign-off
     - -0.586
     - -3.24
     - +0.020
     - 0
     - 12 (slits)
     - 3.55
   * - ``spine_crossings.rst`` (two 30 um channels, test layout)
     - 0ede359 before its tx leaf
     - global route
     - -0.803 (+0.026 repaired)
     - -6.02
     - -0.194 (+0.117 repaired)
     - 0
     - not run
     - 3.55
   * - ``spine_crossings.rst`` (one 50 um channel, test layout, dropped)
     - 0ede359 variant
     - global route
     - -1.591
     - -29.40
     - -0.263
     - 0
     - not run
     - 3.55
   * - ``clean_signoff.rst`` (third clean run), ``tx_window.rst``
     - 8ef8d7d
     - GDS, sign-off
     - -0.325
     - -0.50
     - -0.157 (bist, fast)
     - 0
     - 0
     - 3.55
   * - ``pad_entries.rst`` (entries as strips, test of the grid stage)
     - 1ccd7ae
     - power grid, DRC of the top metals
     - 
     - 
     - 
     - 
     - 0 (Slt.c 12 before)
     - 3.55
   * - ``eco_corners.rst`` (both new ECO rounds on a copy of the third run's routed database)
     - 235ddfc
     - routed ECO, sign-off without decks
     - +0.308
     - 0
     - -0.161 (bist, fast)
     - 0
     - not run
     - 3.55
   * - ``clean_signoff.rst`` (fourth clean run), ``eco_modes.rst``
     - 47c2a30, b30c926
     - GDS, sign-off
     - +0.240
     - 0
     - +0.028 (fast)
     - 0
     - 0
     - 3.55
   * - ``clean_signoff.rst`` (fifth clean run, SIGNOFF PASS and release run), ``eco_modes.rst``
     - 111141b
     - GDS, sign-off, release
     - +0.110
     - 0
     - +0.058
     - 0
     - 0
     - 3.55
   * - ``clean_signoff.rst`` (sixth clean run, SIGNOFF FAIL), ``hand_off_views.rst``
     - b7bb4cb
     - GDS, sign-off
     - +0.309
     - 0
     - -0.889 (shift, ``spi_mosi``)
     - 0
     - 0
     - 3.55
   * - ``clean_signoff.rst`` (seventh clean run, release 1.0.1, SIGNOFF PASS and release run), ``hand_off_views.rst``
     - 2da2771
     - GDS, sign-off, release
     - +0.110
     - 0
     - +0.058
     - 0
     - 0
     - 3.55
   * - ``clock_tree_1_1.rst`` (tree-stage trials of release 1.1, the last at 6276bef)
     - 6276bef
     - clock trees (two trials to global route)
     - +0.36 (after the ``irq`` scan path, flow only)
     - 
     - +0.119 (fast)
     - 0
     - 
     - 3.55
   * - ``clean_signoff.rst`` (eighth clean run, SIGNOFF FAIL on hold at fast)
     - 6276bef
     - GDS, sign-off
     - +0.462
     - 0
     - -0.031 (fast)
     - 0
     - 0
     - 3.55
   * - ``clean_signoff.rst`` (ninth clean run, release 1.1, SIGNOFF PASS; data transition missed on 6 pins)
     - 76b9dee
     - GDS, sign-off, release
     - +0.483
     - 0
     - +0.115 (fast)
     - 0
     - 0
     - 3.55
   * - ``eco_1_2.rst`` (release 1.2 ECO, trial 3 on the ninth clean run's database; sign-off timing and logic only)
     - e7f0576
     - ECO, final database
     - +0.438
     - 0
     - +0.121 (fast)
     - 0
     - 0 (router)
     - 3.55
   * - ``clean_signoff.rst`` (tenth clean run, release 1.2, SIGNOFF PASS; every own check passes)
     - d54703a
     - GDS, sign-off, release
     - +0.438
     - 0
     - +0.121 (fast)
     - 0
     - 0
     - 3.55
   * - ``release_1_2_1.rst`` (eleventh clean run, release 1.2.1: the ECO in its own configuration, SIGNOFF PASS, exit 0; same databases as the tenth run)
     - 9e9f866
     - GDS, sign-off, release
     - +0.438
     - 0
     - +0.121 (fast)
     - 0
     - 0
     - 3.55
   * - ``power_1_3.rst`` (release 1.3 trials: power breakdown, tree-stage trials, placement trials; the tenth trial to its final database, partial sign-off, 72.78 mW)
     - 605409a
     - final database, partial sign-off
     - +0.389
     - 0
     - +0.121 (fast)
     - 0
     - 0 (router)
     - 3.55
   * - ``power_1_3.rst`` (twelfth clean run, release 1.3, SIGNOFF FAIL: slack, goals, exceptions, drc; 72.56 mW; band offset -0.183 ns; exit status 2)
     - 626d510
     - GDS, sign-off
     - -0.187
     - -0.187
     - +0.082 (fast)
     - 0
     - 1 (GFil.g)
     - 3.55
   * - ``power_1_3.rst`` (trial t2: the twelfth run's placement, ``buf_4`` at the north leaves, to the final database; sign-off antenna, electrical, slack, clocks and drc passed)
     - 9e503d7
     - GDS, partial sign-off
     - +0.415
     - 0
     - +0.121 (fast)
     - 0
     - 0
     - 3.55
   * - ``power_1_3.rst`` (trial a1: address rows with their diodes, to detailed route; 3 of 100 address nets over 1.5, each behind a hold cell)
     - a69105f
     - detailed route
     - see record
     - 
     - 
     - 0
     - 
     - 3.55
   * - ``power_1_3.rst`` (thirteenth clean run, release 1.3, SIGNOFF PASS 30, ``--release`` 31; 72.88 mW; band offset +0.148 ns; address nets within 1.19; exit status 0)
     - ef73914
     - GDS, sign-off, release run
     - +0.313
     - 0
     - +0.141 (fast)
     - 0
     - 0
     - 3.55
   * - ``release_1_4.rst`` (capture mode and the ``scan_en`` window on release 1.3's layout, sign-off's timing, constraint and crossing checks only; capture setup +2.567 / hold +0.141 ns)
     - 2a0b052
     - partial sign-off
     - +0.313
     - 0
     - +0.141 (fast)
     - 
     - 
     - 3.55
   * - ``release_1_4.rst`` (tree-stage trials T1 to T5 on release 1.3's placement and k2 to k3g with the spare cells; bands 0.251 / 0.372 ns at best on release 1.3's placement, 0.251 / 0.519 ns taken for the clean run)
     - 5e54094 to 69e3c67
     - tree (global route for T4, T5)
     - see record
     - 
     - 
     - 
     - 
     - 3.55
   * - ``release_1_4.rst`` (fourteenth clean run, release 1.4's first: SIGNOFF PASS 30, exit status 2 on the south band spread 0.531 ns and 779 hold buffers; 74.54 mW)
     - 69e3c67
     - GDS, sign-off, release run
     - +0.485
     - 0
     - +0.140 (fast)
     - 0
     - 0
     - 3.55
   * - ``release_1_4.rst`` (trials k4a to k4c on the fourteenth clean run's placement; k4c: south band 0.404 ns at the tree stage, 0.414 ns at detailed route)
     - 8cc8b87
     - detailed route (k4c)
     - see record
     - 
     - 
     - 
     - 0
     - 3.55
   * - ``release_1_4.rst`` (fifteenth clean run, release 1.4's release run: SIGNOFF PASS 30, ``--release`` 31, exit status 0; bands 0.296 / 0.413 ns, 689 hold buffers; 74.53 mW)
     - fa21099
     - GDS, sign-off, release run
     - +0.481
     - 0
     - +0.140 (fast)
     - 0
     - 0
     - 3.55
   * - ``release_1_4_1.rst`` (release 1.4.1's checks on release 1.4's layout: crossing lists before and after, capture simulation and its planted faults, power at every corner, the supply check's scale, crosstalk bound -1.407 / -0.148 ns)
     - 2c90c55 to a206c3b
     - checks on the fifteenth run's build; trial to ``3_detail.odb`` (equal to the byte)
     - +0.481
     - 0
     - +0.140 (fast)
     - 0
     - 0
     - 3.55
   * - ``release_1_4_1.rst`` (sixteenth clean run, release 1.4.1's release run: SIGNOFF PASS 30, ``--release`` 31, exit status 0; bands 0.276 / 0.455 ns, 692 hold buffers, none on a crossing; 74.57 mW; crosstalk bound -1.311 / -0.076 ns)
     - 1b397d7
     - GDS, sign-off, release run
     - +0.500
     - 0
     - +0.141 (fast)
     - 0
     - 0
     - 3.55
   * - ``release_1_5.rst`` (trials for release 1.5: lanes held under their macros, 379 overflow; lanes side by side, +5.2% wire; ECO rounds on release 1.4.1's database, crosstalk bound setup -1.311 to -0.422 ns in two rounds)
     - 8795d29 to 7d5d3f1
     - trials to global route and routed ECO rounds
     - -
     - -
     - -
     - 379 / 0
     - -
     - 3.55
   * - ``release_1_5.rst`` (seventeenth clean run: clock rule with double-width trunks, stopped in the second ECO round on DRT-0206)
     - 71faa22
     - second ECO round
     - -
     - -
     - -
     - 0
     - -
     - 3.55
   * - ``release_1_5.rst`` (eighteenth clean run: SIGNOFF PASS 30; crosstalk bound setup -0.165 ns on one endpoint and 797 hold buffers, both in ``signoff/pending``; bands 0.218 / 0.335 ns)
     - cacea65
     - GDS, sign-off
     - +0.494
     - 0
     - +0.140 (fast)
     - 0
     - 0
     - 3.55
   * - ``release_1_5.rst`` (nineteenth clean run, on the RTL mends: global route without overflow, its hold repair on the estimate about five minutes an iteration, not finished when recorded; no layout)
     - f9814bf
     - global route (hold repair)
     - -0.866 (estimate)
     - -7.63
     - -0.395 (fast, estimate)
     - 0
     - -
     - 3.55
   * - ``release_1_5.rst`` (twentieth clean run, the RTL mends laid out from the nineteenth run's tree stage, global route without hold repair: sign-off passed 27 checks to LVS in the run and DRC in a run of its own afterwards; crosstalk bound on sign-off's parasitics PASS, setup +0.124 ns (the flow's -0.254 ns was a merged-mode scan-out path); 815 hold buffers, in ``signoff/pending``)
     - 46affad
     - GDS, sign-off (no check after DRC)
     - +0.044 (flow)
     - 0
     - +0.141 (fast)
     - 0
     - pass
     - 3.55
   * - ``release_1_5.rst`` (trial: rx_clk register tree one level down; 488 tree-stage hold buffers against 645, 25 FIFO word bits under the hold margin at global route against 292)
     - 46affad and ``release_1_5/rx_register_tree.patch``
     - global route
     - -0.796 (estimate)
     - -0.80
     - -0.040 (fast, estimate)
     - 0
     - -
     - 3.55
   * - ``release_1_5.rst`` (twenty-first clean run, rx_clk register tree one level down, from the twentieth run's placement: 559 hold buffers against 764; crosstalk bound PASS, setup +0.055 ns; SIGNOFF PASS 30; own checks of ``make signoff`` still running when recorded)
     - 6017d2a
     - GDS, sign-off
     - +0.489 (sign-off)
     - 0
     - +0.141 (fast)
     - 0
     - pass
     - 3.55
   * - ``release_1_5.rst`` (twenty-second clean run, main line from the twenty-first run's final database, GDS with metal fill per metal: SIGNOFF PASS 30, ``make signoff`` exit 2 on two own checks, south band 0.503 ns and the capture check's edge condition, in ``signoff/pending``)
     - 143b527
     - GDS, sign-off
     - +0.489 (sign-off)
     - 0
     - +0.141 (fast)
     - 0
     - pass
     - 3.55
   * - ``release_1_5.rst`` (tree stage: band balance and band offset; south band spread 0.683 to 0.358 ns at slow on the estimate, offset +0.046 ns, 374 hold buffers)
     - c021abc, 4602818
     - clock tree
     - -0.890 (estimate, ``irq`` output)
     - -0.89
     - +0.140 (fast, estimate)
     - 
     - 
     - 3.55
   * - ``release_1_5.rst`` (twenty-third clean run, the balanced tree: no overflow, 0 route violations; bands on the flow's extraction south 0.297 ns, offset +0.171 ns after the first ECO round; crosstalk bound setup -1.967 and -1.878 ns after the first and second rounds, not converging; stopped after the second round)
     - 4602818
     - second ECO round
     - -0.233 (flow's extraction, one endpoint)
     - -0.23
     - +0.135 (fast)
     - 0
     - 0 (router)
     - 3.55
   * - ``release_1_5.rst`` (twenty-fourth clean run, ``make signoff`` of 35012fe with default threads from an empty build: routed and first-round figures equal the twenty-third run's; ``wen`` to weight slot 4's ``A_REN`` +3.80 ns routed, +1.81 and +1.80 ns after the first and second rounds, behind a load buffer half-way along its route; stopped in the third round; the sign-off figure -0.0546 ns is the clean-checkout run of 35012fe)
     - 35012fe
     - second ECO round
     - -0.233 (flow's extraction, one endpoint)
     - 
     - +0.135 (fast)
     - 0
     - 0 (router)
     - 3.55
   * - ``release_1_5.rst`` (twenty-fifth clean run, ``make signoff`` of bdcbb1f with an empty ``signoff/pending``: ECO rounds converge with the load buffer rule, 76, 6, 0 and 1 load buffers; SIGNOFF PASS 30; ``wen`` to slot 4's ``A_REN`` +4.957 ns; south band 0.306 ns; capture check and its planted faults pass; ``make check-slew`` fails on six clock buffers without a load, mended in the tree stage by 66bb5b4)
     - bdcbb1f
     - GDS, sign-off
     - +0.561 (sign-off)
     - 0
     - +0.142 (fast)
     - 0
     - pass
     - 3.55
