--- a/designs/reduce_slice.json
+++ b/designs/reduce_slice.json
@@ -66,6 +66,9 @@
       "tests/cases"
     ],
     "seconds": 20,
+    "defines": {
+      "CASES_DIR": "tests/cases"
+    },
     "plusargs": [
       "+test=apb",
       "+test=ops",
@@ -73,12 +76,12 @@
       "+test=traffic +seed=2",
       "+test=errors",
       "+test=resets",
-      "+test=resets +seed=6",
       "+test=reset_sweep +seed=3",
       "+test=scan +seed=4 +verilator+rand+reset+2",
       "+test=workload",
       "+test=multicast",
-      "+test=latency"
+      "+test=latency",
+      "+test=b0"
     ],
     "instance": "dut.u_slice0",
     "timescale": "1ns/1ps"
--- a/tb/reduce_slice_tb.sv
+++ b/tb/reduce_slice_tb.sv
@@ -4,7 +4,7 @@
 
 module reduce_slice_tb;
 
-  localparam string REVISION = "A0";
+  localparam string REVISION = "B0";
 
   // link word and slice sizes
   localparam int LINK_BITS = 322;
