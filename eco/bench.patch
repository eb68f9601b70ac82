--- a/tb/block_scoreboard.sv
+++ b/tb/block_scoreboard.sv
@@ -25,8 +25,9 @@
   logic [31:0] current_status;
   string current_label;
 
-  // What the design's counters should hold. Counter events are kept with the
-  // core cycle in which they count, so that a CLEAR can fall among them.
+  // What the design's counters and LAST_STATUS should hold. Counter events are
+  // kept with the core cycle in which they count, so that a CLEAR can fall among
+  // them.
   longint blocks_out = 0;
   longint blocks_failed = 0;
   longint flips_total = 0;
@@ -68,7 +69,9 @@
     last_status = '0;
   endfunction
 
+  // A CLEAR also clears LAST_STATUS
   function automatic void clear_counters();
+    last_status = '0;
     blocks_out = 0;
     blocks_failed = 0;
     flips_total = 0;
@@ -93,7 +96,8 @@
   endfunction
 
   // A CLEAR that acts in core cycle clear_cycle loses the events of earlier
-  // cycles. An event in its own cycle is counted after the clear.
+  // cycles. An event in its own cycle is counted after the clear, and its
+  // block's status is loaded into LAST_STATUS.
   function automatic void clear_at(longint clear_cycle);
     longint cycles[$];
     logic [31:0] statuses[$];
@@ -103,8 +107,10 @@
     error_cycles = input_error_cycles;
     clear_counters();
     foreach (cycles[i])
-      if (cycles[i] >= clear_cycle)
+      if (cycles[i] >= clear_cycle) begin
         count_block(cycles[i], statuses[i]);
+        last_status = statuses[i];
+      end
     foreach (error_cycles[i])
       if (error_cycles[i] >= clear_cycle)
         count_input_error(error_cycles[i]);
--- a/tb/megaclite_fec_tb.sv
+++ b/tb/megaclite_fec_tb.sv
@@ -21,7 +21,8 @@
   localparam logic [11:0] LAST_STATUS_ADDRESS = 12'h020;
   localparam logic [11:0] CLEAR_ADDRESS = 12'h024;
 
-  localparam logic [31:0] ID_VALUE = 32'h4D46_0100;
+  // Metal revision 1 in bits 7:0
+  localparam logic [31:0] ID_VALUE = 32'h4D46_0101;
   localparam logic [31:0] CONFIG_DEFAULT = 32'h0000_0033;
   localparam logic [31:0] CONFIG_NO_STALL = 32'h0000_0030;
   localparam logic [31:0] STATE_READY = 32'h0000_0003;
@@ -827,6 +828,7 @@
     read_expect(FAILED_ADDRESS, '0, 0, "FAILED after CLEAR");
     read_expect(FLIPS_ADDRESS, '0, 0, "FLIPS after CLEAR");
     read_expect(INPUT_ERRORS_ADDRESS, '0, 0, "INPUT_ERRORS after CLEAR");
+    read_expect(LAST_STATUS_ADDRESS, '0, 0, "LAST_STATUS after CLEAR");
     scoreboard.clear_counters();
 
     // Counting again after CLEAR
@@ -1090,7 +1092,7 @@
         if (scoreboard.blocks_out != longint'(counted)
             || scoreboard.blocks_failed != longint'(counted && !status[0])
             || scoreboard.flips_total != (counted ? longint'(status[31:20]) : 0)
-            || scoreboard.last_status !== status)
+            || scoreboard.last_status !== (counted ? status : 32'h0))
           fail($sformatf("%s: the bench's counters disagree with the rule", what));
       end
     join
@@ -1112,7 +1114,8 @@
         what = {"stray beat, ", position_name(trial - 1)};
         edge_cycle = base + trial * ERROR_SLOT;
         clear_expect(edge_cycle, edge_cycle + block_offset + LATENCY + 1, what);
-        if (scoreboard.input_errors != longint'(trial != 0) || scoreboard.blocks_out != 0)
+        if (scoreboard.input_errors != longint'(trial != 0) || scoreboard.blocks_out != 0
+            || scoreboard.last_status !== 32'h0)
           fail($sformatf("%s: the bench's counters disagree with the rule", what));
       end
     join
