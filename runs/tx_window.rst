Output bus window on a shared clock leaf
========================================

The output bus (``tx_data[3:0]``, ``tx_frame``) is timed against the forwarded
``tx_clk`` at the pins: 4.0 ns output delay with 0.3 ns setup uncertainty and
-1.0 ns with 0.05 ns hold uncertainty, 5% OCV, 8 pF. In the second clean run
(commit d13259b) the bus missed setup by 0.584 ns at the slow corner and
0.055 ns at typical, 4 of 5 outputs.

Cause
-----

``tx_clk`` is ``clk`` through ``u_tx_clk_inv`` and a string of delay cells. The
inverter hung on the clk pad buffer's net, ahead of the band trees, and the
string was sized to 2.1 ns from the inverter alone. The data registers sit on
the south tree and, for ``tx_data``, behind the shift register's clock gate, so
their clock came about 1.5 ns after the inverter's, and the data window moved
late against ``tx_clk`` by that much. Any change of the trees moved it again.

Fix (commit 0ede359)
--------------------

The tree stage now hangs the inverter, the ``tx_frame`` register and the clock
gate of the output shift register on one leaf buffer (``tx_clock_leaf``) at the
tx pads, fed from the south band's root net. The tree's insertion delay up to
that leaf is common to data and clock, so it cancels, and with it the OCV on
that part. The string is sized from the output registers' mean clock arrival
(2.1 ns target; the plan derives the centre of the window, Budgets, Output bus).
The tree stage reported:

.. code-block:: text

   tx clock leaf: 3 clock pins of the tx registers and u_tx_clk_inv in the south band
   tx_clk: 5 delay cells, 2.286 ns from the output registers' clock to the pad at slow, less u_core.u_tx_serializer.u_tx_clk_inv

Result
------

Sign-off timing of the third clean run (commit 8ef8d7d), ``func`` (``bist`` is
the same), worst output of the bus at each corner, in ns:

.. code-block:: text

   corner   setup   (output)      hold    (output)     second clean run: setup, hold
   slow     +1.659  tx_data[0]    +0.170  tx_frame     -0.584, passing
   typ      +1.370  tx_data[0]    +1.316  tx_frame     -0.055, passing
   fast     +1.179  tx_data[0]    +2.023  tx_frame     passing, passing

Both output rows left ``signoff/pending``. The data bits' hold at slow is
+0.974 ns or more; ``tx_frame`` has no clock gate, so its clock is earlier than
the shift register's by the gate and its subtree, which takes its hold at slow
down to +0.170 ns. The window is not centred: setup at fast (1.18 ns) and
``tx_frame`` hold at slow (0.17 ns) are the two small margins.

The output registers are now clocked about 1.2 ns after the clk tree's mean at
slow (4.71 ns against 3.49 ns), which sign-off's port-skew rule flags. They are
listed under ``[[timing.offset]]`` with that reason (commit 99da1d1), like the
``irq`` register. Their late clock also costs hold on the two BIST paths into
the shift register (``bist`` mode, -0.157 ns at fast), which the routed ECO did
not repair; that item is in ``signoff/pending``.

Not done: the string was not resized for the smaller of the fast-corner setup
and the slow-corner ``tx_frame`` hold, and ``tx_frame`` was not moved behind a
gate of its own to match the shift register.
