Routing the four-slot placement, and the timing ECO
===================================================

The four-slot placement of the clock-tree trial (first tree, 100 um buffer
distance) was taken through global route, detailed route, fill, final
extraction and the GDS, to find what breaks after the tree. It was the first
run of the back-end stages on the real RTL.

Routing itself was easy. Global route found no overflow at 13% usage with the
layer adjustments of 0.65, 0.5, 0.15 and 0.15 on Metal2 to Metal5, and the
detailed router reached zero violations in its fourth pass. The 1,242 diodes
beside the macro pins and one round of antenna repair left no antenna
violation.

.. code-block:: text

   Total          2328063        308291           13.24%             0 /  0 /  0
   [INFO DRT-0195] Start 3rd guides tiles iteration.
       Completing 100% with 0 violations.
   [INFO ANT-0002] Found 0 net violations.

Timing did break. With extracted parasitics the SPI read-return path missed by
2.86 ns at the slow corner, where global routing had shown +0.95 ns. Its read
mux sits on both sides of the macro spine, and three of its nets cross it,
each driven by a ``buf_1`` or ``buf_2`` from placement. The router took them
round the east end channel, up to 1.9 mm, so one of them carried 0.44 pF where
global routing had estimated 0.29 pF. Over a sample of 5,165 nets the extracted
wire capacitance was 0.86 times the global-route estimate overall and 1.37
times on the 33 nets above 150 fF, so the fault lies in a few long detours and
not in the wire model.

.. code-block:: text

   1  0.45  2.82  1.91   9.47 ^ place11278/X (sg13g2_buf_1)
   1  0.58  1.52  1.07  11.36 v place11039/X (sg13g2_buf_2)
   1  0.39  2.48  1.83  14.05 ^ place10967/X (sg13g2_buf_1)
                        -2.86   slack (VIOLATED)

The fix is ``flow/backend/eco.tcl``. The routed database is extracted, the
design, setup and hold are repaired on those parasitics, and the nets of every
changed instance (850 instances, 1,476 nets) lose their wires and are routed
again. It took 16.5 minutes and left no router or antenna violation.

.. list-table::
   :header-rows: 1

   * - Slow corner, extracted
     - Routed
     - After the ECO
   * - Worst setup in the core
     - -2.86 ns (read return)
     - met
   * - Setup WNS / TNS
     - -3.94 / -34.0 ns
     - -0.72 / -0.72 ns
   * - Hold WNS slow / fast
     - -0.31 / -0.51 ns
     - -0.03 / +0.07 ns
   * - Utilization
     - 59.1%
     - 59.2%

The routed figures include the output bus, whose generated clock mixes the two
corners in one session and shows about -4 ns that a one-corner session does
not. Those sessions now leave the bus out and it is timed alone
(``report_tx_window.tcl``). The one miss left after the ECO is ``irq``, whose
2 ns output delay counts from the ideal clock edge in the current SDC, so the
tree's 2.6 ns fall on it. The two hold misses of 20 to 30 ps are at inputs of
``u_ang_b``.

The scan shift simulation of this netlist found the spi_sclk chain one bit
short, which led to the lockup latch being moved behind the rising-edge flops.
Stage times on six cores: tree 3 minutes, global route with repair 15, detailed
route 16, ECO 16.5, fill and final views 1, GDS 6. Sign-off was not run on
this database, and its DRC was not checked beyond the router's own.

.. image:: route_four_slots.png
   :width: 350
