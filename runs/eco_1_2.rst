Release 1.2 ECO: trials on the ninth clean run's database
==========================================================

The release 1.2 ECO (Releases, Where each release's story is) was developed on the final database
of the ninth clean run (release 1.1, build inputs of 76b9dee), copied as
``6_final_1_1.odb`` with its nominal SPEF into a scratch build folder. Each
trial ran ``flow/backend/functional_eco.tcl`` of the working tree of the time on
six threads, then ``flow/backend/final.tcl``, and sign-off was run on the
result with a scratch configuration that differed from ``signoff/dbf_chip.toml``
only in the paths of the layout files, and only for the groups named below.
No GDS was written, so DRC, LVS, power and drop were not run on a trial.
Since release 1.2.1 the ECO stage is ``eco/1_2/eco.tcl`` in the ECO's own
build folder, and the start is release 1.1's ``build/dbf_chip/6_final.odb``
(run record of release 1.2.1).

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Trial
     - Change
     - Result
   * - 1
     - pad, enable, qualifier and two driver buffers; fill put back before
       routing
     - Stopped in the antenna repair: ``[ERROR DPL-0036] Detailed placement
       failed`` on six diodes, which found no free site among the fill cells.
   * - 2
     - fill put back after the routing and antenna rounds, start cells
       locked through both
     - 4 cells and 6 antenna diodes added, the pad changed, 12 nets routed by
       the ECO, 0 routing violations, one antenna round. Sign-off ``frozen``
       PASS: ``cells_added`` 4, ``cells_removed`` 0, ``cells_resized`` 1,
       ``cells_moved`` 0, ``nets_rerouted`` 21. The flow's extraction still
       showed the clk trunk's two loads over 1.0 ns.
   * - 3
     - as 2, and clock nets over 1.0 ns routed again at twice the width and
       spacing (``clk_trunk``)
     - 13 nets routed by the ECO, 0 routing violations. Sign-off ``timing``,
       ``logic`` (``equiv``, ``frozen``, ``crossings``) PASS. ``make
       check-slew``'s script on sign-off's slow extraction: 0 of 142,485 pins
       over 1.0 ns, worst 0.842 ns.

.. list-table:: Sign-off figures of the trials against the ninth clean run
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Ninth clean run
     - Trial 2
     - Trial 3
   * - Setup slack, worst mode and corner (ns)
     - +0.483
     - +0.483
     - +0.438
   * - Hold slack, worst mode and corner (ns)
     - +0.115
     - +0.115
     - +0.121
   * - Data transition at slow, worst core pin (ns)
     - 1.289
     - 1.07 (flow extraction)
     - 0.842
   * - ``clk_trunk`` far-end transition at slow (ns)
     - 1.069
     - 1.07 (flow extraction)
     - 0.767
   * - ``clk_trunk`` capacitance at slow (pF)
     - 0.677
     - 
     - 0.382
   * - Weight address repeater input (``addr[4]``), slow (ns)
     - 1.289
     - 
     - 0.455

The trunk's capacitance fell by 44% at twice the width: half of it had been
coupling to the channel's other nets, and twice the spacing took most of that
away. Setup lost 0.045 ns, since the south band's clock now comes a little
earlier to the paths from the north band, and hold gained 0.006 ns.

Constraints of the ``spi_cs_n`` paths
-------------------------------------

The paths from ``spi_cs_n`` to ``spi_miso`` had been cut by a false path in
release 1.1. Five forms of a bound were tried, the first in a timing session of
the flow and the others with sign-off's ``timing`` group on trial 2.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Form
     - Result
   * - ``set_max_delay 10`` to the ``spi_miso`` port
     - The port's 40 ns output delay to ``spi_sclk`` is counted against it:
       required -30.3 ns, slack -36.6 ns at slow.
   * - ``spi_cs_n`` timed against the rising ``spi_sclk`` edge with 50 ns of
       input delay
     - ``fail recovery/bist/fast_1p32V_m40C: -41.374 ns ... spi_cs_n to
       u_core.u_spi_slave.shift[16]$_DFF_PN0_/RESET_B``: the 50 ns lands in
       the 10 ns bound of the asynchronous paths.
   * - as above, those paths cut for the ``spi_sclk`` launch
     - ``fail crossings/func: spi_sclk to clk: no bound on the paths to
       u_core.u_spi_slave.u_sync_cs.stage1$_DFF_PN0_/D`` and ``fail port_hold:
       1 ports are timed against a clock for setup, with hold cut``.
   * - ``spi_cs_n`` timed against the falling ``spi_sclk`` edge with 0 ns
     - ``fail input_delay/func: spi_cs_n: [0, 0] ns against the pin edge ...
       (min at most 0, max at least 40)``: the specification's budget for the
       SPI inputs.
   * - ``set_max_delay 5`` to the pad's inputs, false path to the port
     - ``fail paths: 2 of 45 exceptions match no path in any mode``: the
       bound ends every path through the pad's inputs there, the ``spi_sclk``
       data path to ``spi_miso`` too, which the views' SPI table then missed
       (no path to ``spi_miso``).
   * - ``set_max_delay 5`` to the pad's enable pin alone, false path from
       ``spi_cs_n`` to the port
     - Sign-off ``timing`` PASS on trial 3, with the timer's warning on the
       enable pin; ``spi_miso`` keeps its ``spi_sclk`` path (setup +1.551 ns
       at slow).

The last form is in the constraints. It leaves the pad's own delay out of the
timer, so the views measure the enable and release from pin to pin and fail
above 10 ns.
