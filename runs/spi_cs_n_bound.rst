Bound on spi_cs_n
=================

The first mode constraints gave ``spi_cs_n`` its 40 ns input delay against
``spi_sclk`` (for the recovery check of the SPI transfer reset) and a second
arrival against ``clk`` for the bound into its synchronizer, with the
``spi_sclk`` arrival cut from that synchronizer. The early sign-off run on the
trial netlist refused it:

.. code-block:: text

   FAIL  constrained  24 of 26 items passed
     fail crossings/func: spi_sclk to clk: no bound on the paths to
          u_core.u_spi_slave.u_sync_cs.stage1$_DFF_PN0_/D

A bound of at most 10 ns cannot hold a path that starts 40 ns after its clock,
so ``spi_cs_n`` is now an asynchronous input like the strobes: an arrival of 0
against ``clk`` and ``set_max_delay 10 -ignore_clock_latency`` to every register
input it reaches, the synchronizer and the transfer reset included. The host
holds ``spi_cs_n`` low for 50 ns before the first ``spi_sclk`` edge, so the
10 ns bound on the reset release covers the recovery that the 40 ns budget was
meant to check. The gate that holds ``spi_miso`` low while ``spi_cs_n`` is high
is cut from the output budget, which counts from ``spi_sclk``.

After the change the early run passed (constrained 26 of 26, exceptions 3 of 3).
The placed timing in func went from -31.5 ns (the synchronizer path) to the
tx_clk outputs as the worst item.
