Release 1.2 ECO: spi_miso's three-state pad with its enable, and scan_en qualified by test_mode

diff --git a/rtl/dbf_chip.sv b/rtl/dbf_chip.sv
index 6b551fc..4d4dade 100644
--- a/rtl/dbf_chip.sv
+++ b/rtl/dbf_chip.sv
@@ -1,6 +1,8 @@
 // Bobwhite-DBF chip: signal and supply pads around the core, and the test-mode sharing of the
 // output pins. Under test_mode the outputs carry the scan chains, whose ends are tied low here and
 // reconnected when the chains are stitched.
+// Release 1.2: spi_miso is driven only while spi_cs_n is low or test_mode is high, and scan_en
+// reaches the core only under test_mode (the ECO's patch eco/1_2/rtl.patch on release 1.1's top).
 module dbf_chip (
     input  wire         clk,
     input  wire         rst_n,
@@ -42,6 +44,9 @@ module dbf_chip (
     logic        tx_frame_core;
     logic [3:0]  tx_data_core;
 
+    logic        scan_enable;
+    logic        spi_miso_oe;
+
     logic        irq_pin;
     logic        spi_miso_pin;
     logic        tx_frame_pin;
@@ -83,7 +88,7 @@ module dbf_chip (
 
     // Output pads
     sg13g2_IOPadOut30mA u_pad_irq      (.pad(irq),      .c2p(irq_pin));
-    sg13g2_IOPadOut30mA u_pad_spi_miso (.pad(spi_miso), .c2p(spi_miso_pin));
+    sg13g2_IOPadTriOut30mA u_pad_spi_miso (.pad(spi_miso), .c2p(spi_miso_pin), .c2p_en(spi_miso_oe));
     sg13g2_IOPadOut30mA u_pad_tx_clk   (.pad(tx_clk),   .c2p(tx_clk_core));
     sg13g2_IOPadOut30mA u_pad_tx_frame (.pad(tx_frame), .c2p(tx_frame_pin));
 
@@ -132,7 +137,7 @@ module dbf_chip (
         .spi_mosi     (spi_mosi_core),
         .spi_miso     (spi_miso_core),
         .test_mode    (test_mode_core),
-        .scan_en      (scan_en_core),
+        .scan_en      (scan_enable),
         .bist_mode    (bist_mode_core),
         .tx_clk       (tx_clk_core),
         .tx_frame     (tx_frame_core),
@@ -140,6 +145,16 @@ module dbf_chip (
         .irq          (irq_core)
     );
 
+    // Scan enable
+    // A high on scan_en outside test mode would switch every scan flop to its scan input and open
+    // every clock gate, so the core sees scan_en only while test_mode is high.
+    assign scan_enable = scan_en_core & test_mode_core;
+
+    // SPI output enable
+    // spi_miso is driven while the chip is selected, and under test_mode, where it carries a scan
+    // chain; otherwise the pad is released so that another slave can share the line.
+    assign spi_miso_oe = test_mode_core | ~spi_cs_n_core;
+
     // Test-mode sharing of the outputs
     logic [5:0] scan_out;
 
