Read the bench cases from the patched copy, where make generates them
diff --git a/tb/tia_tile_tb.sv b/tb/tia_tile_tb.sv
index 0da0189..589c792 100644
--- a/tb/tia_tile_tb.sv
+++ b/tb/tia_tile_tb.sv
@@ -327,7 +327,7 @@ module tia_tile_tb;
     if (!$value$plusargs("fwd_insertion_ns=%f", fwd_insertion_ns)) fwd_insertion_ns = 0.0;
     if (!$value$plusargs("io_delay_ns=%f", io_delay_ns)) io_delay_ns = 0.0;
     if (!$value$plusargs("latency_sets=%h", latency_sets)) latency_sets = '1;
-    case_folder = {"tests/cases/tile_bench/", test_name};
+    case_folder = {"build/eco/rev1/tests/cases/tile_bench/", test_name};
     $display("tile bench: run %s, core period %0.3f ns, cfg period %0.3f ns", test_name, period_ns, cfg_period_ns);
 
     // Read the case
