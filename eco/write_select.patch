diff --git a/rtl/top/dbf_beam_cache.sv b/rtl/top/dbf_beam_cache.sv
--- a/rtl/top/dbf_beam_cache.sv
+++ b/rtl/top/dbf_beam_cache.sv
@@ -351,6 +351,15 @@
   // write data straight from them through this one mux level.
   assign write_beam = write_from_commit ? commit_beam : cplane_beam;
 
+  // The select has two cycles to reach the macros, which the functional
+  // mode's multicycle exception gives it: it changes only at the end of
+  // ENGINE_READ, and the macros take the write at the edge after ENGINE_CHECK.
+  // The assertion holds that true in every bench run: at each edge at which
+  // the macros take a write (weight_write_flag sets every weight_enable), the
+  // select has not changed at the edge before.
+  write_select_settled: assert property (@(posedge clk) disable iff (!rst_n)
+    weight_write_flag |-> $stable(write_from_commit));
+
   for (genvar m = 0; m < BEAM_WORDS; m++) begin : g_weight
     dbf_sram_256x128 u_weight (
       .clk        (clk),
