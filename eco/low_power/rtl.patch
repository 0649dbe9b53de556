diff -ruN a/rtl/dpp_lane.sv b/rtl/dpp_lane.sv
--- a/rtl/dpp_lane.sv
+++ b/rtl/dpp_lane.sv
@@ -57,9 +57,24 @@
   logic [5:0]  tail_window;
   logic [12:0] gate_threshold;
   logic [15 * COEFFICIENTS - 1:0] coef_digits;
+  logic        settings_load;
+  logic        settings_clock;
+
+  // The copy is clocked only when a setting differs from it, which skips only loads that change
+  // nothing.
+  assign settings_load = {cfg_base_shift, cfg_lms_step, cfg_dead_time, cfg_holdoff, cfg_tail_window, cfg_gate_thr,
+                          coef_decoded}
+                      != {base_shift, lms_step, dead_time, holdoff, tail_window, gate_threshold, coef_digits};
+
+  dpp_clock_gate u_settings_gate (
+    .clk     (clk),
+    .en      (settings_load),
+    .test_en (scan_en),
+    .gclk    (settings_clock)
+  );
 
   (* keep *)
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge settings_clock or negedge rst_n) begin
     if (!rst_n) begin
       base_shift <= '0;
       lms_step <= '0;
@@ -96,20 +111,41 @@
   logic [15:2]      valid;
   logic [15:2][1:0] slot;
   logic [15:2]      line;
+  logic             tags_load;
+  logic             tags_clock;
 
   (* keep *)
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      valid <= '0;
       slot <= '0;
+    end else begin
+      slot[2] <= tag_slot;
+      for (int s = 3; s <= 15; s++) begin
+        slot[s] <= slot[s - 1];
+      end
+    end
+  end
+
+  // The valid and line pipelines are clocked only while a stage differs from its input.
+  assign tags_load = {valid[14:2], tag_valid} != valid || {line[14:2], line_tick} != line;
+
+  dpp_clock_gate u_tags_gate (
+    .clk     (clk),
+    .en      (tags_load),
+    .test_en (scan_en),
+    .gclk    (tags_clock)
+  );
+
+  (* keep *)
+  always_ff @(posedge tags_clock or negedge rst_n) begin
+    if (!rst_n) begin
+      valid <= '0;
       line <= '0;
     end else begin
       valid[2] <= tag_valid;
-      slot[2] <= tag_slot;
       line[2] <= line_tick;
       for (int s = 3; s <= 15; s++) begin
         valid[s] <= valid[s - 1];
-        slot[s] <= slot[s - 1];
         line[s] <= line[s - 1];
       end
     end
