--- a/rtl/dpp_baseline.sv
+++ b/rtl/dpp_baseline.sv
@@ -38,12 +38,13 @@
 
   // SCALE
   // The new average lies between the old one and the delayed sample, so it always fits 20 bits and
-  // the step is kept modulo 2^20.
+  // the step is kept modulo 2^20. The subtracted baseline rounds half up, (B + 128) >>> 8, summed
+  // in 21 bits so that no state of baseline_3 wraps.
   logic signed [19:0] step_4;
   logic signed [19:0] baseline_4;
 
   always_ff @(posedge clk) begin
-    y1_4 <= 13'(sample_3) - 13'(baseline_3 >>> 8);
+    y1_4 <= 13'(sample_3) - 13'((21'(baseline_3) + 21'sd128) >>> 8);
     step_4 <= 20'(difference_3 >>> base_shift);
     baseline_4 <= baseline_3;
   end
