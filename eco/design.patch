--- a/design.json
+++ b/design.json
@@ -1,21 +1,22 @@
 {
   "top": "dirc_pid",
   "files": [
-    "rtl/dirc_clock_gate.sv",
-    "rtl/dirc_sync.sv",
-    "rtl/dirc_reset_sync.sv",
-    "rtl/dirc_table_ram.sv",
-    "rtl/dirc_hist_ram.sv",
-    "rtl/dirc_queue.sv",
-    "rtl/dirc_bank_update.sv",
-    "rtl/dirc_bank.sv",
-    "rtl/dirc_input.sv",
-    "rtl/dirc_lane.sv",
-    "rtl/dirc_router.sv",
-    "rtl/dirc_readout.sv",
-    "rtl/dirc_reg_port.sv",
-    "rtl/dirc_config.sv",
-    "rtl/dirc_pid.sv"
+    "build/eco/src/rtl/dirc_clock_gate.sv",
+    "build/eco/src/rtl/dirc_sync.sv",
+    "build/eco/src/rtl/dirc_reset_sync.sv",
+    "build/eco/src/rtl/dirc_table_ram.sv",
+    "build/eco/src/rtl/dirc_hist_ram.sv",
+    "build/eco/src/rtl/dirc_queue.sv",
+    "build/eco/src/rtl/dirc_bank_update.sv",
+    "build/eco/src/rtl/dirc_bank.sv",
+    "build/eco/src/rtl/dirc_input.sv",
+    "build/eco/src/rtl/dirc_lane.sv",
+    "build/eco/src/rtl/dirc_router.sv",
+    "build/eco/src/rtl/dirc_readout.sv",
+    "build/eco/src/rtl/dirc_reg_port.sv",
+    "build/eco/src/rtl/dirc_fast_add.sv",
+    "build/eco/src/rtl/dirc_config.sv",
+    "build/eco/src/rtl/dirc_pid.sv"
   ],
   "inc": [],
   "clocks": [
@@ -45,11 +46,11 @@
   "bench": {
     "top": "dirc_pid_tb",
     "files": [
-      "tb/dirc_pid_tb.sv"
+      "build/eco/src/tb/dirc_pid_tb.sv"
     ],
     "inc": [],
     "data": [
-      "tests/cases"
+      "build/eco/src/tests/cases"
     ],
     "seconds": 40,
     "timescale": "1ns/1ps",
@@ -63,11 +64,13 @@
       "+test=regs",
       "+test=resets",
       "+test=random",
-      "+test=overload"
+      "+test=overload",
+      "+test=counters",
+      "+test=drop_loop"
     ]
   },
   "spec": "doc/plan.rst",
-  "model": "model/dirc_model.py",
+  "model": "build/eco/src/model/dirc_model.py",
   "macros": [
     "RM_IHPSG13_1P_512x64_c2_bm_bist",
     "RM_IHPSG13_2P_256x32_c2_bm_bist"
