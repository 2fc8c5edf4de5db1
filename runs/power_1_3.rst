Release 1.3 power
=================

Release 1.2.1 draws 96.46 mW at the typical corner over the peak workload's
window, 28.07 mW of it in the pads, whose share the 8 pF board load sets
(``tx_clk`` alone takes 13.89 mW). The 68.39 mW inside the core is what
release 1.3 works on. ``make power-breakdown`` splits a sign-off run's power
table by clock tree level and gate, register unit, macro access and unit
(``scripts/power_breakdown.py``). It fails unless its five classes add up to
sign-off's shares within 2% or 0.2 mW, and it was seen to fail on a copy of
the power table with one clock buffer's row multiplied by ten.

Breakdown of release 1.2.1
--------------------------

From the eleventh clean run's final database and sign-off run (build inputs of
9e9f866). The whole report is ``runs/release_1_3/breakdown_1_2_1.txt``.

.. list-table::
   :header-rows: 1

   * - Share
     - mW
     - Where it goes
   * - SRAM macros
     - 25.94
     - the five weight macros 24.20 (4.84 each, enabled in 99.8% of the
       cycles, 48.5 pJ a read); DEM 1.35 and angle 0.38, each read in 6.2% of
       the cycles
   * - Combinational
     - 15.45
     - lanes 11.07 (multipliers and accumulators), history 1.61, lane sum
       1.03, hold buffers 0.61 (696 cells); 4.15 of the total in repair
       buffers
   * - Registers
     - 14.59
     - lanes 5.02 (2.18 of it in 320 ungated accumulator bits), history 2.48,
       weight store 1.98, receive FIFO 1.76, receive capture 1.63 (222
       ungated bits on ``rx_clk``)
   * - Clock network
     - 12.42
     - ``clk`` 9.74 in 1,160 cells, ``rx_clk`` 2.64 in 362 cells; 1,311 of
       the 1,567 tree cells are ``buf_16``, and levels 10 to 12 of the ``clk``
       tree, where most leaf buffers sit, take 6.01
   * - Pads
     - 28.07
     - ``tx_clk`` 13.89, ``tx_data`` 12.39, the other 61 pads 1.80

The weight macros are the one large waste. Every slot reads eight taps from
each of them, while the bin that sets the address changes in only 6% of the
slots of the peak workload.
