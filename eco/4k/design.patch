--- a/design.json
+++ b/design.json
@@ -2,9 +2,9 @@
   "top": "mbaff_context",
   "files": [
     "rtl/clock_gate.v",
-    "rtl/sram_256x64.v",
-    "rtl/sram_256x48.v",
-    "rtl/sram_256x16.v",
+    "rtl/sram_512x64.v",
+    "rtl/sram_512x48.v",
+    "rtl/sram_512x16.v",
     "rtl/pair_queue.v",
     "rtl/pair_scheduler.v",
     "rtl/line_store.v",
@@ -26,13 +26,13 @@
   "clocks": [
     {
       "port": "clk",
-      "period_ns": 7.8,
-      "target_ns": 7.8
+      "period_ns": 6.666,
+      "target_ns": 6.666
     },
     {
       "port": "axi_aclk",
-      "period_ns": 15.6,
-      "target_ns": 15.6
+      "period_ns": 13.332,
+      "target_ns": 13.332
     }
   ],
   "reset": {
@@ -73,9 +73,9 @@
   "spec": "doc/specification.rst",
   "model": "tb/mbaff_context_model.sv",
   "macros": [
-    "RM_IHPSG13_1P_256x64_c2_bm_bist",
-    "RM_IHPSG13_1P_256x48_c2_bm_bist",
-    "RM_IHPSG13_1P_256x16_c2_bm_bist"
+    "RM_IHPSG13_1P_512x64_c2_bm_bist",
+    "RM_IHPSG13_1P_512x32_c2_bm_bist",
+    "RM_IHPSG13_1P_512x16_c2_bm_bist"
   ],
   "platform": "ihp-sg13g2",
   "flow": {
