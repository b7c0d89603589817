diff -ru a/tb/titmouse_dpd_tb.sv b/tb/titmouse_dpd_tb.sv
--- a/tb/titmouse_dpd_tb.sv
+++ b/tb/titmouse_dpd_tb.sv
@@ -207,7 +207,7 @@
   int    tx_latency;
   int    mem_taps;
   bit    core_lag;
-  string cases_dir = "tests/cases/top/";
+  string cases_dir = "eco/cases/top/";
 
   task automatic load_vectors();
     string base;
