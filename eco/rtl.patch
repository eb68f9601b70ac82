--- a/rtl/fec_apb_regs.sv
+++ b/rtl/fec_apb_regs.sv
@@ -420,8 +420,8 @@
   // Each counter is split in halves to keep the carry chain short. The upper
   // half takes its increment and its all-ones flag from registers refreshed
   // every cycle, which is safe because a step of at most 4,095 carries out of
-  // the lower half at most once in 16 cycles. A clear beats an event in the
-  // same cycle.
+  // the lower half at most once in 16 cycles. An event in the cycle of a clear
+  // is counted after the clear.
   logic [15:0] count_low_update [COUNTERS];
   logic [15:0] count_high_update [COUNTERS];
   logic [15:0] count_high_next_update [COUNTERS];
@@ -435,11 +435,18 @@
     count_high_full_update = count_high_full;
     count_saturated_update = count_saturated;
     for (int i = 0; i < COUNTERS; i++) begin
-      if (!rst_n || clear_now) begin
+      if (!rst_n) begin
         count_low_update[i] = 16'd0;
         count_high_update[i] = 16'd0;
         count_high_next_update[i] = 16'd1;
         count_high_full_update[i] = 1'b0;
+        count_saturated_update[i] = 1'b0;
+      end
+      else if (clear_now) begin
+        count_low_update[i] = {4'd0, count_step[i]};
+        count_high_update[i] = 16'd0;
+        count_high_next_update[i] = 16'd1;
+        count_high_full_update[i] = 1'b0;
         count_saturated_update[i] = 1'b0;
       end
       else begin
