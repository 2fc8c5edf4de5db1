SPI edges and the forwarded-clock arcs of the hand-off models
=============================================================

Release 1.0 timed ``spi_mosi`` against the wrong ``spi_sclk`` edge, and its
Liberty models could not time the output bus against ``clk``. This record
shows both fixes, first on the layout of release 1.0 (fifth clean run, its
sign-off SPEFs, sessions on four cores in a scratch folder) and then in the
release 1.0.1 run (seventh clean run, ``runs/clean_signoff.rst``), whose
figures are in the tables below.

SPI edges
---------

In mode 0 the host changes ``spi_mosi`` after the falling ``spi_sclk`` edge and
samples ``spi_miso`` on the rising edge. The SDC of 1.0 gave ``spi_mosi`` its
40 ns input delay against the rising edge, which left the chip 60 ns of setup
where such a host leaves 10. ``constraints/func.sdc`` and
``constraints/bist.sdc`` now count it from the falling edge (``-clock_fall``,
max 40 ns, min 0 ns). ``spi_miso`` was already right: it is launched by a
falling-edge register and its 40 ns output delay counts from the rising edge,
as the reports show (``clock spi_sclk' (rise edge)`` at 50 ns launches,
``clock spi_sclk (rise edge)`` at 100 ns captures). ``flow/views/port_timing.tcl``
gives the slack of both pins in each mode and corner from sign-off's
parasitics; func and bist agree to the picosecond, so one set is shown.

.. list-table:: SPI pin slack in ns, func and bist
   :header-rows: 1

   * - Pin, check
     - 1.0 (old SDC), slow / typ / fast
     - 1.0.1, slow / typ / fast
   * - ``spi_mosi`` setup
     - +54.668 / +56.621 / +57.737
     - +4.668 / +6.621 / +7.737
   * - ``spi_mosi`` hold
     - +0.930 / +0.547 / +0.344
     - +50.930 / +50.547 / +50.344
   * - ``spi_miso`` setup
     - +1.784 / +4.839 / +6.402
     - +1.784 / +4.839 / +6.402
   * - ``spi_miso`` hold
     - +56.734 / +53.906 / +52.532
     - +56.734 / +53.906 / +52.532

The chip therefore needs 5.33 ns of ``spi_mosi`` setup before the rising edge
at slow (10 ns less the slack), and ``spi_miso`` changes 2.58 ns (fast) to
7.92 ns (slow) after the falling edge.

The first clean run with the new SDC (sixth, build inputs of b7bb4cb) failed
sign-off's slack check on one item: shift-mode hold from ``spi_mosi`` into the
SPI registers, 7 endpoints, worst -0.889 ns (slow), -0.596 (typ) and -0.421
(fast), ``spi_mosi`` to ``u_spi_slave.req_wdata[0]``. The shift mode times the
tester inputs from ``clk`` with a 0 ns minimum, and the flow repairs hold with
the functional SDC alone. The 0 ns minimum against the rising edge in the SDC
of 1.0 had covered that by chance, and the tree stage's hold repair put in two
buffers fewer (1,285 against 1,287). The flow's timing sessions now add that
minimum for ``spi_mosi`` (``read_built_constraints`` in
``flow/backend/lib.tcl``), next to the same rule for the receive inputs. On a
rebuild from synthesis the tree stage then wrote a database identical to the
fifth run's (same MD5, 1,287 hold buffers), and in the seventh clean run so
did every later stage down to ``6_final.odb``.

Forwarded-clock arcs
--------------------

``write_timing_model`` relates the arcs of a port that carries a generated
clock to that clock itself, and OpenSTA drops them on reading (Warning 1212),
so the models of 1.0 had no ``clk`` to ``tx_clk`` delay. The models are now
written from a session in which ``tx_clk`` is an ordinary output timed against
``clk`` (``flow/views/model_constraints.tcl``). There the tool writes a
``rising_edge`` and a ``falling_edge`` arc to ``tx_clk``, each with both output
edges. Only two of the four tables are paths, since ``tx_clk`` is ``clk``
inverted. At slow, for example, the ``rising_edge`` arc's ``cell_rise`` gave
0.29 to 3.20 ns and the ``falling_edge`` arc's ``cell_fall`` 51.2 to 53.7 ns.
``flow/views/forward_clock_arc.py`` keeps the other two as one combinational
``negative_unate`` arc, so that a timer propagates ``clk`` through the model
to a generated clock on ``tx_clk``.

The clock-to-output arcs include the chip's clock tree, and the model also
carries the tree as ``max_clock_tree_path`` (4.854 ns rising at slow). A
reader with an ideal ``clk`` takes the tree out again: the first comparison,
made with an ideal clock, gave 4.965 ns to ``tx_data[0]`` at slow against
9.819 ns in the layout. With ``clk`` propagated, as after the top's tree, the
two agree, so the models are meant for a propagated clock.

``flow/views/forward_arcs.tcl`` times each arc, rise and fall, in three
sessions a corner: the model in a wrapper with 8 pF on every output, the
layout under the model's constraints without the 5% on-chip variation, and the
layout under the functional SDC as sign-off reads it. ``arc_table.py``
requires the model to equal the layout within 2 ps and the third session to
equal every arrival that sign-off's own setup and hold reports print for the
output bus within 0.5 ps (10 arrivals a corner). The delays are from the
named ``clk`` edge to the output edge at the pin, in ns. The sign-off column
adds the board driver on ``clk`` and the derate, and for ``tx_clk`` it is the
rising edge in the hold path's capture clock.

.. code-block:: text

   corner           output      edge  from clk    model   layout sign-off
   slow_1p08V_125C  tx_clk      rise  fall       11.446   11.446   12.399
   slow_1p08V_125C  tx_clk      fall  rise       10.655   10.655        -
   slow_1p08V_125C  tx_frame    rise  rise        8.890    8.890    9.651
   slow_1p08V_125C  tx_frame    fall  rise        8.268    8.268    8.998
   slow_1p08V_125C  tx_data[0]  rise  rise        9.819    9.819   10.626
   slow_1p08V_125C  tx_data[0]  fall  rise        9.591    9.591   10.386
   slow_1p08V_125C  tx_data[1]  rise  rise        9.705    9.705   10.507
   slow_1p08V_125C  tx_data[1]  fall  rise        9.491    9.491   10.282
   slow_1p08V_125C  tx_data[2]  rise  rise        9.777    9.777   10.582
   slow_1p08V_125C  tx_data[2]  fall  rise        9.551    9.551   10.345
   slow_1p08V_125C  tx_data[3]  rise  rise        9.546    9.546   10.340
   slow_1p08V_125C  tx_data[3]  fall  rise        9.329    9.329   10.111
   typ_1p20V_25C    tx_clk      rise  fall        7.159    7.159    7.762
   typ_1p20V_25C    tx_clk      fall  rise        6.416    6.416        -
   typ_1p20V_25C    tx_frame    rise  rise        5.485    5.485    5.951
   typ_1p20V_25C    tx_frame    fall  rise        4.903    4.903    5.340
   typ_1p20V_25C    tx_data[0]  rise  rise        6.078    6.078    6.573
   typ_1p20V_25C    tx_data[0]  fall  rise        5.731    5.731    6.210
   typ_1p20V_25C    tx_data[1]  rise  rise        6.012    6.012    6.505
   typ_1p20V_25C    tx_data[1]  fall  rise        5.676    5.676    6.151
   typ_1p20V_25C    tx_data[2]  rise  rise        6.058    6.058    6.552
   typ_1p20V_25C    tx_data[2]  fall  rise        5.710    5.710    6.188
   typ_1p20V_25C    tx_data[3]  rise  rise        5.916    5.916    6.404
   typ_1p20V_25C    tx_data[3]  fall  rise        5.577    5.577    6.047
   fast_1p32V_m40C  tx_clk      rise  fall        4.896    4.896    5.323
   fast_1p32V_m40C  tx_clk      fall  rise        4.288    4.287        -
   fast_1p32V_m40C  tx_frame    rise  rise        3.726    3.726    4.035
   fast_1p32V_m40C  tx_frame    fall  rise        3.253    3.253    3.538
   fast_1p32V_m40C  tx_data[0]  rise  rise        4.144    4.144    4.474
   fast_1p32V_m40C  tx_data[0]  fall  rise        3.789    3.789    4.101
   fast_1p32V_m40C  tx_data[1]  rise  rise        4.107    4.107    4.435
   fast_1p32V_m40C  tx_data[1]  fall  rise        3.757    3.757    4.067
   fast_1p32V_m40C  tx_data[2]  rise  rise        4.129    4.129    4.458
   fast_1p32V_m40C  tx_data[2]  fall  rise        3.775    3.775    4.087
   fast_1p32V_m40C  tx_data[3]  rise  rise        4.043    4.043    4.368
   fast_1p32V_m40C  tx_data[3]  fall  rise        3.692    3.692    3.999
   model equals the layout within 2 ps on all 36 arcs

The falling ``tx_clk`` edge appears in no sign-off report, because the bus is
captured on the rising one. The model holds one table an arc, written from the
late delays without derate, so integrators apply their own on-chip
variation and reads early and late delays from the same table.

Checks seen to fail
-------------------

Each new check was run once on a bad input:

.. code-block:: text

   forward_clock_arc.py on the 1.0 slow model
   [FAIL] ...: tx_clk arc related to tx_clk, type rising_edge; expected one rising_edge and one falling_edge arc from clk
   read-back (check_timing.tcl) on the 1.0 models
   [FAIL] .../dbf_chip_slow_1p08V_125C.lib: Warning 1212: ... line 365, timing group from output port.
   arc_table.py with one layout delay moved by 10 ps
   [FAIL] slow_1p08V_125C tx_data[2] fall: model rise 9.5513 ns, layout rise 9.5613 ns
   arc_table.py with one sign-off-session arrival moved by 1 ps
   [FAIL] slow_1p08V_125C tx_data[0] rise: sign-off's report gives 10.6261 ns, the session ('rise', 10.6271, 10.6261)

Ninth clean run
---------------

The views of release 1.1 come from the ninth clean run (build inputs of
76b9dee, ``runs/clean_signoff.rst``), written after its sign-off and read back
in every mode without a failure. The ``tx_clk`` string now has three delay
cells instead of five and the clock tree is shorter, so the ``clk`` to
``tx_clk`` arc is 1.740 ns shorter at slow (9.706 against 11.446 ns rising),
and ``max_clock_tree_path`` is 3.455 ns rising at slow (4.854 ns in 1.0.1).
``arc_table.py`` again found the model equal to the layout within 2 ps on all
36 arcs, and the sign-off session equal to the 10 arrivals a corner in
sign-off's reports. The SPI slack moved by 33 ps at most, so the chip needs
5.31 ns of ``spi_mosi`` setup at slow, and ``spi_miso`` changes 2.59 ns (fast)
to 7.90 ns (slow) after the falling edge. Func and bist again agree to the
picosecond.

.. list-table:: SPI pin slack in ns, func and bist, ninth clean run
   :header-rows: 1

   * - Pin, check
     - 1.0.1, slow / typ / fast
     - 1.1, slow / typ / fast
   * - ``spi_mosi`` setup
     - +4.668 / +6.621 / +7.737
     - +4.689 / +6.637 / +7.747
   * - ``spi_mosi`` hold
     - +50.930 / +50.547 / +50.344
     - +50.897 / +50.528 / +50.341
   * - ``spi_miso`` setup
     - +1.784 / +4.839 / +6.402
     - +1.797 / +4.847 / +6.404
   * - ``spi_miso`` hold
     - +56.734 / +53.906 / +52.532
     - +56.734 / +53.912 / +52.536

.. code-block:: text

   corner           output      edge  from clk    model   layout sign-off
   slow_1p08V_125C  tx_clk      rise  fall        9.706    9.706   10.572
   slow_1p08V_125C  tx_clk      fall  rise        8.928    8.928        -
   slow_1p08V_125C  tx_frame    rise  rise        8.011    8.011    8.728
   slow_1p08V_125C  tx_frame    fall  rise        7.599    7.599    8.295
   slow_1p08V_125C  tx_data[0]  rise  rise        8.160    8.160    8.885
   slow_1p08V_125C  tx_data[0]  fall  rise        7.926    7.926    8.639
   slow_1p08V_125C  tx_data[1]  rise  rise        7.950    7.950    8.664
   slow_1p08V_125C  tx_data[1]  fall  rise        7.736    7.736    8.440
   slow_1p08V_125C  tx_data[2]  rise  rise        8.066    8.066    8.786
   slow_1p08V_125C  tx_data[2]  fall  rise        7.838    7.838    8.546
   slow_1p08V_125C  tx_data[3]  rise  rise        8.020    8.020    8.738
   slow_1p08V_125C  tx_data[3]  fall  rise        7.798    7.798    8.505
   typ_1p20V_25C    tx_clk      rise  fall        6.179    6.179    6.734
   typ_1p20V_25C    tx_clk      fall  rise        5.471    5.471        -
   typ_1p20V_25C    tx_frame    rise  rise        5.079    5.079    5.525
   typ_1p20V_25C    tx_frame    fall  rise        4.631    4.631    5.054
   typ_1p20V_25C    tx_data[0]  rise  rise        5.195    5.195    5.647
   typ_1p20V_25C    tx_data[0]  fall  rise        4.848    4.848    5.282
   typ_1p20V_25C    tx_data[1]  rise  rise        5.074    5.074    5.519
   typ_1p20V_25C    tx_data[1]  fall  rise        4.737    4.737    5.165
   typ_1p20V_25C    tx_data[2]  rise  rise        5.140    5.140    5.589
   typ_1p20V_25C    tx_data[2]  fall  rise        4.793    4.793    5.224
   typ_1p20V_25C    tx_data[3]  rise  rise        5.117    5.117    5.564
   typ_1p20V_25C    tx_data[3]  fall  rise        4.771    4.771    5.202
   fast_1p32V_m40C  tx_clk      rise  fall        4.311    4.311    4.709
   fast_1p32V_m40C  tx_clk      fall  rise        3.735    3.735        -
   fast_1p32V_m40C  tx_frame    rise  rise        3.565    3.565    3.865
   fast_1p32V_m40C  tx_frame    fall  rise        3.153    3.153    3.433
   fast_1p32V_m40C  tx_data[0]  rise  rise        3.659    3.659    3.965
   fast_1p32V_m40C  tx_data[0]  fall  rise        3.301    3.301    3.588
   fast_1p32V_m40C  tx_data[1]  rise  rise        3.585    3.585    3.886
   fast_1p32V_m40C  tx_data[1]  fall  rise        3.235    3.235    3.519
   fast_1p32V_m40C  tx_data[2]  rise  rise        3.622    3.622    3.925
   fast_1p32V_m40C  tx_data[2]  fall  rise        3.266    3.266    3.552
   fast_1p32V_m40C  tx_data[3]  rise  rise        3.608    3.608    3.910
   fast_1p32V_m40C  tx_data[3]  fall  rise        3.254    3.254    3.539
   model equals the layout within 2 ps on all 36 arcs

Tenth clean run
---------------

The views of release 1.2 come from the tenth clean run (build inputs of
d54703a, ``runs/clean_signoff.rst``), written after its sign-off and read back
in every mode without a failure. ``spi_miso`` is now the three-state pad's
pin, so the models carry it as a three-state output
(``three_state : "spi_cs_n & !test_mode"``) with a ``three_state_enable`` arc
(negative unate, high impedance to 1 and to 0) and a ``three_state_disable``
arc (positive unate, 0 and 1 to high impedance) from ``spi_cs_n``, beside the
combinational arc of the data gate that ``write_timing_model`` writes. Its
tables are measured in the model's own session through the pad's enable, at
each load of the model's table, without derate as the tool writes the other
arcs (``flow/views/timing_model.tcl``, ``flow/views/miso_three_state.py``). The
read-back takes ``spi_miso``'s direction as output in the netlist and tristate
in the models.

The constraints end ``spi_cs_n``'s enable path at the pad's enable pin and cut
its data path to the pin (plan, Budgets), so every session that times
``spi_cs_n`` to the pin first takes both exceptions out. In the model, a path
report names only the worst of the three parallel arcs, so
``forward_arcs.tcl`` reads each arc there with ``report_dcalc`` and compares it
with the layout's path through the pad enable alone. Sign-off's reports hold no
``spi_cs_n`` path, so those arcs are not compared with sign-off.

.. code-block:: text

   corner           output      edge  from clk    model   layout sign-off
   slow_1p08V_125C  tx_clk      rise  fall        9.505    9.505   10.361
   slow_1p08V_125C  tx_clk      fall  rise        8.717    8.717        -
   slow_1p08V_125C  tx_frame    rise  rise        7.800    7.800    8.507
   slow_1p08V_125C  tx_frame    fall  rise        7.388    7.388    8.074
   slow_1p08V_125C  tx_data[0]  rise  rise        7.949    7.949    8.663
   slow_1p08V_125C  tx_data[0]  fall  rise        7.715    7.715    8.418
   slow_1p08V_125C  tx_data[1]  rise  rise        7.740    7.740    8.443
   slow_1p08V_125C  tx_data[1]  fall  rise        7.526    7.526    8.218
   slow_1p08V_125C  tx_data[2]  rise  rise        7.856    7.856    8.565
   slow_1p08V_125C  tx_data[2]  fall  rise        7.627    7.627    8.325
   slow_1p08V_125C  tx_data[3]  rise  rise        7.809    7.809    8.516
   slow_1p08V_125C  tx_data[3]  fall  rise        7.588    7.588    8.284
   typ_1p20V_25C    tx_clk      rise  fall        6.034    6.034    6.581
   typ_1p20V_25C    tx_clk      fall  rise        5.319    5.319        -
   typ_1p20V_25C    tx_frame    rise  rise        4.926    4.926    5.364
   typ_1p20V_25C    tx_frame    fall  rise        4.478    4.478    4.894
   typ_1p20V_25C    tx_data[0]  rise  rise        5.043    5.043    5.486
   typ_1p20V_25C    tx_data[0]  fall  rise        4.695    4.695    5.121
   typ_1p20V_25C    tx_data[1]  rise  rise        4.921    4.921    5.359
   typ_1p20V_25C    tx_data[1]  fall  rise        4.584    4.584    5.005
   typ_1p20V_25C    tx_data[2]  rise  rise        4.987    4.987    5.428
   typ_1p20V_25C    tx_data[2]  fall  rise        4.640    4.640    5.064
   typ_1p20V_25C    tx_data[3]  rise  rise        4.964    4.964    5.404
   typ_1p20V_25C    tx_data[3]  fall  rise        4.618    4.618    5.041
   fast_1p32V_m40C  tx_clk      rise  fall        4.204    4.204    4.596
   fast_1p32V_m40C  tx_clk      fall  rise        3.619    3.619        -
   fast_1p32V_m40C  tx_frame    rise  rise        3.448    3.448    3.743
   fast_1p32V_m40C  tx_frame    fall  rise        3.036    3.036    3.311
   fast_1p32V_m40C  tx_data[0]  rise  rise        3.543    3.543    3.842
   fast_1p32V_m40C  tx_data[0]  fall  rise        3.184    3.184    3.466
   fast_1p32V_m40C  tx_data[1]  rise  rise        3.468    3.468    3.764
   fast_1p32V_m40C  tx_data[1]  fall  rise        3.118    3.118    3.396
   fast_1p32V_m40C  tx_data[2]  rise  rise        3.505    3.505    3.803
   fast_1p32V_m40C  tx_data[2]  fall  rise        3.150    3.150    3.430
   fast_1p32V_m40C  tx_data[3]  rise  rise        3.491    3.491    3.788
   fast_1p32V_m40C  tx_data[3]  fall  rise        3.137    3.137    3.417
   model equals the layout within 2 ps on all 36 clk arcs

   corner           spi_miso edge  spi_cs_n    model   layout sign-off
   slow_1p08V_125C  enable   rise  fall        5.225    5.225    5.618
   slow_1p08V_125C  enable   fall  fall        4.685    4.685    5.050
   slow_1p08V_125C  release  rise  rise        3.035    3.035    3.207
   slow_1p08V_125C  release  fall  rise        4.188    4.188    4.418
   typ_1p20V_25C    enable   rise  fall        3.247    3.247    3.506
   typ_1p20V_25C    enable   fall  fall        2.659    2.659    2.889
   typ_1p20V_25C    release  rise  rise        1.787    1.787    1.881
   typ_1p20V_25C    release  fall  rise        2.403    2.403    2.528
   fast_1p32V_m40C  enable   rise  fall        2.248    2.248    2.442
   fast_1p32V_m40C  enable   fall  fall        1.687    1.687    1.853
   fast_1p32V_m40C  release  rise  rise        1.253    1.253    1.317
   fast_1p32V_m40C  release  fall  rise        1.580    1.580    1.660
   model equals the layout within 2 ps on all 36 clk arcs and all 12 spi_cs_n arcs

The clk arcs are 0.2 ns shorter than in release 1.1 at slow, since the wider
clk trunk brings the south band, where the tx registers sit, 0.22 ns earlier.
The three-state pad's data arc is slower than the output pad's, so
``spi_miso`` changes 2.68 ns (fast) to 8.15 ns (slow) after the falling
``spi_sclk`` edge and its setup slack at slow fell from +1.797 to +1.551 ns.

.. list-table:: SPI pin slack and ``spi_miso`` enable and release in ns, func and bist, tenth clean run
   :header-rows: 1

   * - Pin, check
     - 1.1, slow / typ / fast
     - 1.2, slow / typ / fast
   * - ``spi_mosi`` setup
     - +4.689 / +6.637 / +7.747
     - +4.688 / +6.637 / +7.747
   * - ``spi_mosi`` hold
     - +50.897 / +50.528 / +50.341
     - +50.897 / +50.528 / +50.341
   * - ``spi_miso`` setup
     - +1.797 / +4.847 / +6.404
     - +1.551 / +4.705 / +6.310
   * - ``spi_miso`` hold
     - +56.734 / +53.912 / +52.536
     - +57.012 / +54.066 / +52.628
   * - ``spi_miso`` enable time (at most 10)
     - never released
     - 6.326 / 3.885 / 2.675
   * - ``spi_miso`` release time (at most 10)
     - never released
     - 4.419 / 2.528 / 1.660

The enable time is the later of the enable arc and the data gate after
``spi_cs_n`` falls, measured from the pin after the board driver with the 5%
derate; the data gate sets it at every corner (the enable arc alone is
5.618 ns at slow). The new checks were each run once on a bad input: the
model writer on a data delay 5 ps off, a missing load and a model already
three-state; the arc table with the layout's enable 3 ps off and a release
line missing; the model session with the enable arc made positive unate; and
the SPI table with its limit at 5 ns. Each failed.

Eleventh clean run
------------------

The views of release 1.2.1 come from the eleventh clean run (build inputs of
commit 9e9f866, ``make signoff``, views in ``build/eco_1_2/views``), whose final
database has the tenth run's MD5. The LEF gives ``spi_miso`` as ``DIRECTION
OUTPUT TRISTATE``, its only change, and the read-back's new direction check
printed ``directions: dbf_chip.lef and the 3 models agree on 22 ports;
three-state: spi_miso``; on the tenth run's LEF the same check failed
(``spi_miso: OUTPUT TRISTATE in dbf_chip_slow_1p08V_125C.lib, OUTPUT in
dbf_chip.lef``). The slow and fast models, both netlists, the three SDCs, the
SPEFs' sign-off source, the arc table and the SPI table are the tenth run's
byte for byte, so the tables above stand for release 1.2.1; the typical model
holds the same 90 timing groups in another order. The GDS view equals the
tenth run's apart from the dates that the file records (``scripts/gds_md5.py``).

Thirteenth clean run
--------------------

The views of release 1.3 come from the thirteenth clean run (build inputs of
ef73914, ``make signoff``, views in ``build/views``). The read-back, the arc
table and the SPI table passed. ``spi_miso``'s data now comes from its
register alone, so its enable time is the pad's enable arc after
``spi_cs_n`` falls (``flow/views/port_timing.tcl`` fails if ``spi_cs_n``
reaches the pad's data pin). Arc table (``build/views/logs/arc_table.txt``),
``spi_miso`` part:

::

   corner           spi_miso edge  spi_cs_n    model   layout sign-off
   slow_1p08V_125C  enable   rise  fall        5.270    5.269    5.667
   slow_1p08V_125C  enable   fall  fall        4.738    4.738    5.109
   slow_1p08V_125C  release  rise  rise        3.011    3.011    3.177
   slow_1p08V_125C  release  fall  rise        4.194    4.194    4.419
   typ_1p20V_25C    enable   rise  fall        3.264    3.264    3.523
   typ_1p20V_25C    enable   fall  fall        2.682    2.682    2.912
   typ_1p20V_25C    release  rise  rise        1.782    1.782    1.874
   typ_1p20V_25C    release  fall  rise        2.387    2.387    2.509
   fast_1p32V_m40C  enable   rise  fall        2.257    2.257    2.452
   fast_1p32V_m40C  enable   fall  fall        1.697    1.697    1.864
   fast_1p32V_m40C  release  rise  rise        1.246    1.246    1.309
   fast_1p32V_m40C  release  fall  rise        1.570    1.570    1.649
   model equals the layout within 2 ps on all 36 clk arcs and all 12 spi_cs_n arcs

.. list-table:: SPI pin slack and ``spi_miso`` enable and release in ns, func, thirteenth clean run (release 1.3)
   :header-rows: 1

   * - Pin, check
     - 1.3, slow / typ / fast
   * - ``spi_mosi`` setup
     - +3.891 / +6.198 / +7.481
   * - ``spi_mosi`` hold
     - +50.991 / +50.573 / +50.355
   * - ``spi_miso`` setup
     - +2.377 / +5.172 / +6.583
   * - ``spi_miso`` hold
     - +56.312 / +53.679 / +52.398
   * - ``spi_miso`` enable time (at most 10)
     - 5.668 / 3.523 / 2.452
   * - ``spi_miso`` release time (at most 10)
     - 4.420 / 2.509 / 1.650

Early and late models
---------------------

The models of release 1.3 held one table an arc, written from the late paths
without derate, so a hold check at the board on them was optimistic: at slow
they gave 7.422 ns from ``clk`` to ``tx_data[0]`` rising, where the layout's
early path with sign-off's derate takes 6.989 ns. Each corner now has an early and a
late model, ``dbf_chip_<corner>_early.lib`` and ``dbf_chip_<corner>_late.lib``,
with sign-off's derates of 0.95 and 1.05 on cell and net delays. A Liberty arc
holds one delay table, ``write_timing_model`` writes one, and a timer takes a
minimum and a maximum library for each corner (``read_liberty -min`` and
``-max`` in OpenSTA), so two files a corner are what both ends handle.

We first looked at what ``write_timing_model`` does, in one session on release
1.3's layout at slow. It wrote the same file byte for byte at derates of 1, of
0.95 and 1.05, and of 0.5 and 1.5, so it leaves the derates out. Its
clock-to-output tables are the late paths even without derate: the early path
to ``tx_data[0]`` rising at 8 pF takes 7.357 ns against 7.422 ns, because on
the early side the timer takes the smaller slew at the outputs of the NOR gate
and the scan-out mux on that path. Its setup and hold arcs do follow the minimum and maximum
analysis, with late data and an early clock for setup and the reverse for
hold, and its clock tree arcs give the earliest and the latest register.

``flow/views/timing_model.tcl`` therefore measures every table in the corner's
session. It times the clock-to-output arcs at each load of their table, on the
minimum path for the early model and the maximum path for the late one. It
forms the setup and hold arcs as ``write_timing_model`` does, over the
endpoints of each clock edge, and takes the clock tree delays from
``report_clock_latency``. The same measurements without derate must give every
table of the raw model within 1 ps (``flow/views/derated_model.py``). The worst
is 0.73 ps, on ``spi_miso``'s rising data arc at slow, where the raw table lies
0.72 ps below the layout's path at every load. The models are then written
from the measurements at sign-off's derates, and ``miso_three_state.py`` adds
the enable and disable arcs of the same side. Both models of a corner hold the
same setup, hold and clock tree values.

``forward_arcs.tcl`` now reads the early model as the minimum library and the
late one as the maximum, and times both paths in each session, the layout
session keeping sign-off's derates. ``arc_table.py`` compares both sides with
the layout within 2 ps, and the sign-off session with sign-off's setup report
(late data, early ``tx_clk``) and hold report (early data, late ``tx_clk``)
within 0.5 ps. ``check_views.py`` requires the two models of a corner to hold
the same arcs on the same loads and the same setup, hold and clock tree
values, and no early delay above the late one. ``port_timing.tcl`` adds the
early enable and release times. On release 1.3's layout (a copy of its
signed-off build, with only the views rerun) the read-back gave:

::

   slow_1p08V_125C: 10 early and 10 late arrivals in sign-off's setup and hold reports equal the sign-off session's
   typ_1p20V_25C: 10 early and 10 late arrivals in sign-off's setup and hold reports equal the sign-off session's
   fast_1p32V_m40C: 10 early and 10 late arrivals in sign-off's setup and hold reports equal the sign-off session's
   slow_1p08V_125C early: model equals the layout on 12 clk arcs and 4 spi_cs_n arcs, worst 0.40 ps
   slow_1p08V_125C late: model equals the layout on 12 clk arcs and 4 spi_cs_n arcs, worst 0.40 ps
   typ_1p20V_25C early: model equals the layout on 12 clk arcs and 4 spi_cs_n arcs, worst 0.10 ps
   typ_1p20V_25C late: model equals the layout on 12 clk arcs and 4 spi_cs_n arcs, worst 0.10 ps
   fast_1p32V_m40C early: model equals the layout on 12 clk arcs and 4 spi_cs_n arcs, worst 0.10 ps
   fast_1p32V_m40C late: model equals the layout on 12 clk arcs and 4 spi_cs_n arcs, worst 0.00 ps
   early: model equals the layout within 2 ps on all 36 clk arcs and all 12 spi_cs_n arcs
   late: model equals the layout within 2 ps on all 36 clk arcs and all 12 spi_cs_n arcs
   early and late models at slow_1p08V_125C: 88 arcs alike, setup, hold and clock tree values equal, late delays 1.107 to 1.123 times the early ones
   early and late models at typ_1p20V_25C: 88 arcs alike, setup, hold and clock tree values equal, late delays 1.108 to 1.123 times the early ones
   early and late models at fast_1p32V_m40C: 88 arcs alike, setup, hold and clock tree values equal, late delays 1.108 to 1.118 times the early ones

Sign-off's reports hold no path from ``spi_cs_n`` through the pad enable, so
the 12 ``spi_cs_n`` arcs a side are compared with the layout alone, as before.
The sessions print their delays to 0.1 ps. The arc table is in
``build/views/logs/arc_table.txt``, and the models' figures at 8 pF are in the
integration notes (Hand-off views). The late delays are 1.107 to 1.123 times
the early ones, more than the 1.105 of the derates alone, since the early
paths also take the smaller slews.

.. list-table:: ``spi_miso`` enable and release in ns, func, release 1.3's layout
   :header-rows: 1

   * - Time
     - early, slow / typ / fast
     - late, slow / typ / fast
   * - enable
     - 4.567 / 2.605 / 1.667
     - 5.668 / 3.523 / 2.452
   * - release
     - 2.829 / 1.669 / 1.171
     - 4.420 / 2.509 / 1.650

The late times are release 1.3's to the picosecond, and bist gives the same.
``make views`` reran only the views and took 5 min 57 s on six threads, and
after a change to ``timing_model.tcl`` alone the models and their read-back
took 3 min 1 s and gave the same files. Each model session takes about 40 s,
against about 15 s for the single model.

Each new or changed check was run once on a bad input, and each failed:

.. code-block:: text

   derated_model.py, raw model with tx_data[2]'s cell_fall scaled by 1.01
   [FAIL] tx_data[2] cell_fall from the rise of clk: the raw model gives 6.65754 ns, the measurement without derate 6.59162 ns
   derated_model.py, the derated setup of rx_frame rising left out of the measurements
   [FAIL] no measurement of rx_frame setup_rising rise_constraint to rx_clk (check rx_frame rise setup rx_clk rise derated)
   derated_model.py, a measured hold arc that the raw model lacks
   [FAIL] measured arcs that the model does not have: check rx_frame rise hold spi_sclk rise raw
   arc_table.py, early slow model with tx_data[2]'s cell_fall scaled by 1.01
   [FAIL] slow_1p08V_125C early tx_data[2] fall: model rise 6.8547 ns, layout rise 6.7868 ns
   arc_table.py, late slow model with spi_miso's enable cell_rise scaled by 1.01
   [FAIL] slow_1p08V_125C late spi_miso enable rise: model from spi_cs_n fall 5.5884 ns, layout from spi_cs_n fall 5.5327 ns
   arc_table.py, the sign-off session's early tx_data[0] fall moved by 1 ps
   [FAIL] slow_1p08V_125C early tx_data[0] fall: sign-off's hold.rpt gives 17.0206 ns, the session ('rise', 17.0216, 7.0206)
   arc_table.py, the sign-off session's early tx_clk rise moved by 1 ps
   [FAIL] slow_1p08V_125C early tx_clk rise in the path to tx_data[3]: sign-off's setup.rpt gives 13.7924 ns, the session ('fall', 13.7934, 8.7924)
   check_views.py, late typical model with tx_frame's cell_rise scaled by 0.85
   [FAIL] tx_frame rising_edge from clk at typ_1p20V_25C: cell_rise is 3.65965 ns early and 3.45379 ns late
   check_views.py, late typical model with rx_frame's setup 10 ps above the early one's
   [FAIL] rx_frame setup_rising from rx_clk at typ_1p20V_25C: rise_constraint is [1.05409] early and [1.06409] late
   check_views.py, the slow early model copied over the fast early one
   [FAIL] early clk to irq delays do not fall from slow to fast: {'slow_1p08V_125C': 4.39156, 'typ_1p20V_25C': 2.67568, 'fast_1p32V_m40C': 4.39156}
   read-back (check_timing.tcl, func), the slow late model copied over the early one
   [FAIL] .../dbf_chip_slow_1p08V_125C_early.lib has no cell dbf_chip in a library dbf_chip_slow_1p08V_125C_early
   model session (forward_arcs.tcl), early slow model without the three-state arcs
   [FAIL] early three-state arcs from spi_cs_n to spi_miso in the model at slow_1p08V_125C are '', expected '...'
   miso_three_state.py, the late release fall lines left out
   [FAIL] bad_miso.txt: release fall measured at loads [], the model's tables are on [1.0, 2.0, 3.0, 4.0, 7.0, 10.0]
   port_timing.tcl (func, slow), early cell derate of 1.2 in the SDC
   [FAIL] spi_miso early enable time 5.761 ns or early release time 3.565 ns is not positive or above the late time in the func mode at slow_1p08V_125C
   model constraints, functional SDC without set_timing_derate
   [FAIL] constraints/func.sdc has no set_timing_derate line

The first measurements also failed on the layout itself, once with ``spi_miso``'s
pad seeing 1.00343 pF for a load of 1 pF, since the three-state pad's pin
capacitance differs between rise and fall and must be taken off per edge, and
once on the launch of ``spi_miso``'s register, which the timer shows as the
rise of the inverted clock ``spi_sclk'``.
