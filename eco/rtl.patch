ECO 2: a clear without a block event in the same core cycle empties
LAST_STATUS, the bank's gates open on a clear, and the metal revision is 1.

--- a/rtl/fec_apb_regs.sv
+++ b/rtl/fec_apb_regs.sv
@@ -114,7 +114,7 @@
   // Metal revision, the low byte of ID. The wrapper's tie cells stay in the
   // netlist, so a metal ECO can change the field by moving connections alone.
   fec_revision #(
-    .REVISION (8'h00)
+    .REVISION (8'h01)
   ) u_revision (
     .revision (revision)
   );
@@ -551,11 +551,14 @@
     fec_group_bank #(.WIDTH(1), .PHASE(i + 3), .GROUPS(3)) u_count_saturated (.clk_group(clk_group), .d(count_saturated_update[i]), .q(count_saturated[i]));
   end
 
+  // LAST_STATUS takes the status of every block. A clear empties it, unless a
+  // block ends in the same core cycle, whose status it then holds, as the
+  // counters count that event after the clear.
   logic [31:0] last_status_next;
 
   always_comb begin
     last_status_next = event_status;
-    if (!rst_n) begin
+    if (!rst_n || (clear_now && !event_block)) begin
       last_status_next = 32'd0;
     end
   end
@@ -564,7 +567,7 @@
     .clk_group (clk_group),
     .rst_n     (rst_n),
     .scan_en   (scan_en),
-    .enable    (event_block),
+    .enable    (event_block | clear_now),
     .d         (last_status_next),
     .q         (last_status)
   );
