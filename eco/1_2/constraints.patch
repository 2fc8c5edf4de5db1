Release 1.2 ECO: the bound from spi_cs_n to spi_miso's pad enable in the func and bist modes

diff --git a/constraints/bist.sdc b/constraints/bist.sdc
index db655f1..d861989 100644
--- a/constraints/bist.sdc
+++ b/constraints/bist.sdc
@@ -73,8 +73,13 @@ set_max_delay 10.0 -ignore_clock_latency -from $async_inputs -to $register_input
 # Asynchronous inputs have no hold relation to any clock.
 set_false_path -hold -from $async_inputs
 
-# spi_miso is forced low while spi_cs_n is high, a static state that the host never samples; its
-# 40 ns output budget counts from spi_sclk, which spi_cs_n is not timed against.
+# spi_cs_n enables spi_miso's pad. The host samples spi_miso 50 ns after spi_cs_n falls and needs
+# it 40 ns early, which leaves the chip 10 ns to drive or release the pin. spi_miso's budget counts
+# from spi_sclk, so the enable path ends at the pad's enable pin instead, which the timer warns of
+# as an endpoint of its own. The pad then takes up to 4.3 ns into the 8 pF board load at slow.
+set_max_delay 5.0 -ignore_clock_latency -from [get_ports spi_cs_n] -to [get_pins u_pad_spi_miso/c2p_en]
+# spi_cs_n also gates spi_miso's data low, which shows only while the pad is released, and its
+# 40 ns budget counts from spi_sclk, which spi_cs_n is not timed against.
 set_false_path -from [get_ports spi_cs_n] -to [get_ports spi_miso]
 
 # Clock-domain crossings
diff --git a/constraints/func.sdc b/constraints/func.sdc
index 51174b0..d3dfb46 100644
--- a/constraints/func.sdc
+++ b/constraints/func.sdc
@@ -71,8 +71,13 @@ set_max_delay 10.0 -ignore_clock_latency -from $async_inputs -to $register_input
 # Asynchronous inputs have no hold relation to any clock.
 set_false_path -hold -from $async_inputs
 
-# spi_miso is forced low while spi_cs_n is high, a static state that the host never samples; its
-# 40 ns output budget counts from spi_sclk, which spi_cs_n is not timed against.
+# spi_cs_n enables spi_miso's pad. The host samples spi_miso 50 ns after spi_cs_n falls and needs
+# it 40 ns early, which leaves the chip 10 ns to drive or release the pin. spi_miso's budget counts
+# from spi_sclk, so the enable path ends at the pad's enable pin instead, which the timer warns of
+# as an endpoint of its own. The pad then takes up to 4.3 ns into the 8 pF board load at slow.
+set_max_delay 5.0 -ignore_clock_latency -from [get_ports spi_cs_n] -to [get_pins u_pad_spi_miso/c2p_en]
+# spi_cs_n also gates spi_miso's data low, which shows only while the pad is released, and its
+# 40 ns budget counts from spi_sclk, which spi_cs_n is not timed against.
 set_false_path -from [get_ports spi_cs_n] -to [get_ports spi_miso]
 
 # Clock-domain crossings
