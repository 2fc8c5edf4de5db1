Release 1.2 ECO: the bench runs miso_enable and scan_en_blocked in the design list

diff --git a/design.json b/design.json
index 84129b2..07677e2 100644
--- a/design.json
+++ b/design.json
@@ -67,7 +67,9 @@
       "+test=bist",
       "+test=swaps",
       "+test=recenter",
-      "+test=bist_fault +sram_fault0=g_slot[1].u_wgt:707:20:0:600000 +sram_fault1=u_dem_a1:700:30:1:600000 +sram_fault2=u_ang_a:200:5:0:600000"
+      "+test=bist_fault +sram_fault0=g_slot[1].u_wgt:707:20:0:600000 +sram_fault1=u_dem_a1:700:30:1:600000 +sram_fault2=u_ang_a:200:5:0:600000",
+      "+test=miso_enable",
+      "+test=scan_en_blocked +plan=bist"
     ],
     "timescale": "1ns/1ps"
   },
