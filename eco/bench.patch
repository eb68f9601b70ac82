--- a/tb/block_scoreboard.sv
+++ b/tb/block_scoreboard.sv
@@ -25,11 +25,16 @@
   logic [31:0] current_status;
   string current_label;
 
-  // What the design's counters should hold
+  // What the design's counters should hold. Counter events are kept with the
+  // core cycle in which they count, so that a CLEAR can fall among them.
   longint blocks_out = 0;
   longint blocks_failed = 0;
   longint flips_total = 0;
+  longint input_errors = 0;
   logic [31:0] last_status = '0;
+  longint block_cycles[$];
+  logic [31:0] block_statuses[$];
+  longint input_error_cycles[$];
 
   // Rate of the output stream
   longint beats_out = 0;
@@ -51,7 +56,7 @@
     return due_queue.size() + (beat >= 0 ? 1 : 0);
   endfunction
 
-  // A core reset loses every block in flight and clears the counters
+  // A core reset loses every block in flight and clears the counters and LAST_STATUS
   function automatic void flush(int edges);
     due_queue.delete();
     status_queue.delete();
@@ -60,12 +65,49 @@
     beat = -1;
     hold_off = edges;
     clear_counters();
+    last_status = '0;
   endfunction
 
   function automatic void clear_counters();
     blocks_out = 0;
     blocks_failed = 0;
     flips_total = 0;
+    input_errors = 0;
+    block_cycles.delete();
+    block_statuses.delete();
+    input_error_cycles.delete();
+  endfunction
+
+  function automatic void count_block(longint event_cycle, logic [31:0] status);
+    block_cycles.push_back(event_cycle);
+    block_statuses.push_back(status);
+    blocks_out++;
+    if (!status[0])
+      blocks_failed++;
+    flips_total += status[31:20];
+  endfunction
+
+  function automatic void count_input_error(longint event_cycle);
+    input_error_cycles.push_back(event_cycle);
+    input_errors++;
+  endfunction
+
+  // A CLEAR that acts in core cycle clear_cycle loses the events of earlier
+  // cycles. An event in its own cycle is counted after the clear.
+  function automatic void clear_at(longint clear_cycle);
+    longint cycles[$];
+    logic [31:0] statuses[$];
+    longint error_cycles[$];
+    cycles = block_cycles;
+    statuses = block_statuses;
+    error_cycles = input_error_cycles;
+    clear_counters();
+    foreach (cycles[i])
+      if (cycles[i] >= clear_cycle)
+        count_block(cycles[i], statuses[i]);
+    foreach (error_cycles[i])
+      if (error_cycles[i] >= clear_cycle)
+        count_input_error(error_cycles[i]);
   endfunction
 
   function automatic void clear_rate();
@@ -115,10 +157,8 @@
         mismatch($sformatf("%s beat 0: data %016h, expected %016h", current_label, out_data, expected));
       if (first_block_cycle < 0)
         first_block_cycle = cycle;
-      blocks_out++;
-      if (!current_status[0])
-        blocks_failed++;
-      flips_total += current_status[31:20];
+      // The counters take a block one core cycle after its first beat leaves
+      count_block(cycle + 1, current_status);
       last_status = current_status;
       count_beat();
       beat = 1;
--- a/tb/megaclite_fec_tb.sv
+++ b/tb/megaclite_fec_tb.sv
@@ -177,6 +177,7 @@
   // Clocks
   real functional_period_ns = 1.2047;
   real clk_period_ns = 1.2047;
+  real pclk_period_ns = APB_PERIOD_NS;
   bit clk_enable = 0;
   bit pclk_enable = 0;
 
@@ -199,13 +200,17 @@
   end
 
   initial begin
+    realtime edge_time;
     forever begin
       wait (pclk_enable);
+      edge_time = $realtime;
       while (pclk_enable) begin
         pclk = 1;
-        #(APB_PERIOD_NS / 2);
+        edge_time += pclk_period_ns / 2;
+        #(edge_time - $realtime);
         pclk = 0;
-        #(APB_PERIOD_NS / 2);
+        edge_time += pclk_period_ns / 2;
+        #(edge_time - $realtime);
       end
     end
   end
@@ -893,8 +898,233 @@
     check_counters(0, "shift");
   endtask
 
+  // CLEAR against counter events
+  // pclk runs at exactly PCLK_RATIO core periods here, so every pclk edge meets
+  // clk in the same phase, and an access set up on any edge acts the same number
+  // of core cycles after that edge. Reads on the same phase then locate the cycle
+  // in which a CLEAR acts.
+  localparam int PCLK_RATIO = 9;
+  localparam int BLOCK_SLOT = 116 * PCLK_RATIO;
+  localparam int ERROR_SLOT = 64 * PCLK_RATIO;
+  localparam int SWEEP_FIRST = -3;
+  localparam int SWEEP_BLOCKS = 11;
+
+  longint pclk_grid = 0;
+
+  // First pclk edge at or after core cycle earliest
+  function automatic longint pclk_edge_after(longint earliest);
+    return earliest + ((pclk_grid - earliest) % PCLK_RATIO + PCLK_RATIO) % PCLK_RATIO;
+  endfunction
+
+  // Transfer whose setup phase starts 1 ns after the pclk edge at core cycle edge_cycle
+  task automatic access_at(longint edge_cycle, bit write, logic [11:0] address, logic [31:0] data,
+                           output logic [31:0] read_data);
+    bit error;
+    do
+      @(posedge pclk);
+    while (cycle < edge_cycle);
+    if (cycle != edge_cycle)
+      fail($sformatf("pclk edge at cycle %0d, none at %0d", cycle, edge_cycle));
+    #1;
+    apb.transfer_now(write, address, data, read_data, error);
+    if (error)
+      fail($sformatf("access to %03h set up at cycle %0d ended with pslverr", address, edge_cycle));
+  endtask
+
+  // The next beat driven is taken at edge beat_cycle
+  task automatic idle_until(longint beat_cycle);
+    if (cycle >= beat_cycle)
+      fail($sformatf("a beat for cycle %0d is due at cycle %0d", beat_cycle, cycle));
+    while (cycle < beat_cycle - 1)
+      idle(1);
+  endtask
+
+  function automatic string position_name(int position);
+    case (position)
+      -1: return "CLEAR a cycle after the event";
+      0: return "CLEAR in the cycle of the event";
+      default: return "CLEAR a cycle before the event";
+    endcase
+  endfunction
+
+  task automatic clear_expect(longint edge_cycle, longint clear_cycle, string what);
+    logic [31:0] unused;
+    access_at(edge_cycle, 1, CLEAR_ADDRESS, 32'h1, unused);
+    scoreboard.clear_at(clear_cycle);
+    check_counters(scoreboard.input_errors, what);
+  endtask
+
+  task automatic test_clear_collision();
+    vector_case workload;
+    vector_case heavy;
+    logic [31:0] data;
+    longint edge_cycle;
+    longint base;
+    longint ramp_start;
+    longint ramp_beats;
+    bit ramp_done;
+    longint error_offset;
+    longint block_guess;
+    longint block_offset;
+    longint error_latency;
+    int boundary;
+    bit sweep_before[SWEEP_BLOCKS];
+    workload = load("workload");
+    heavy = load("heavy");
+    stop_clocks();
+    pclk_period_ns = PCLK_RATIO * functional_period_ns;
+    reset_and_start();
+    @(posedge pclk);
+    pclk_grid = cycle;
+
+    // Stray beats in every cycle around one read of INPUT_ERRORS. The count
+    // read is the number of errors counted before the read's cycle, so it names
+    // the stray beat whose error falls in that cycle.
+    edge_cycle = pclk_edge_after(cycle + 4 * PCLK_RATIO);
+    ramp_start = edge_cycle - 2 * PCLK_RATIO;
+    ramp_beats = 0;
+    ramp_done = 0;
+    data = '0;
+    fork
+      begin
+        idle_until(ramp_start);
+        while (!ramp_done) begin
+          drive(1, 0, 64'(ramp_beats));
+          scoreboard.count_input_error(cycle);
+          ramp_beats++;
+        end
+        idle(1);
+      end
+      begin
+        access_at(edge_cycle, 0, INPUT_ERRORS_ADDRESS, '0, data);
+        ramp_done = 1;
+      end
+    join
+    if (data == 0 || data >= ramp_beats)
+      fail($sformatf("clear_collision: INPUT_ERRORS read %0d amid %0d stray beats", data, ramp_beats));
+    error_offset = ramp_start + longint'(data) - edge_cycle;
+    $display("clear_collision: an access set up at a pclk edge acts in the cycle of the input error of a stray beat %0d cycles after it",
+             error_offset);
+    idle(8);
+    check_counters(scoreboard.input_errors, "stray beats");
+    write_expect(CLEAR_ADDRESS, 32'h1, 0, "CLEAR");
+    scoreboard.clear_counters();
+
+    // Blocks whose counter events step one core cycle at a time across the cycle
+    // of a read of BLOCKS. Reads return the count before the block up to the
+    // block whose event falls in the read's cycle.
+    block_guess = error_offset - (LATENCY + 1);
+    base = pclk_edge_after(cycle + 8 - (block_guess + SWEEP_FIRST));
+    fork
+      begin
+        for (int trial = 0; trial < SWEEP_BLOCKS; trial++) begin
+          longint first_cycle;
+          longint due_cycle;
+          due_cycle = base + trial * BLOCK_SLOT + block_guess + SWEEP_FIRST + trial;
+          idle_until(due_cycle);
+          send_block(workload, trial % workload.blocks(), BLOCK_BEATS, 1, 0, first_cycle);
+          if (first_cycle != due_cycle)
+            fail($sformatf("clear_collision: block started at cycle %0d, due at %0d", first_cycle, due_cycle));
+        end
+        idle(1);
+      end
+      for (int trial = 0; trial < SWEEP_BLOCKS; trial++) begin
+        logic [31:0] count;
+        access_at(base + trial * BLOCK_SLOT, 0, BLOCKS_ADDRESS, '0, count);
+        sweep_before[trial] = (count == trial);
+        if (count != trial && count != trial + 1)
+          fail($sformatf("clear_collision: BLOCKS read %0d around block %0d", count, trial));
+      end
+    join
+    wait_outputs();
+    boundary = 0;
+    while (boundary < SWEEP_BLOCKS && !sweep_before[boundary])
+      boundary++;
+    for (int trial = 0; trial < SWEEP_BLOCKS; trial++)
+      if (sweep_before[trial] != (trial >= boundary))
+        fail($sformatf("clear_collision: read %0d of the block sweep is out of order", trial));
+    if (boundary == 0 || boundary == SWEEP_BLOCKS)
+      fail("clear_collision: no block of the sweep has its counter event in the cycle of the read");
+    block_offset = block_guess + SWEEP_FIRST + boundary;
+    error_latency = block_offset + LATENCY + 1 - error_offset;
+    $display("clear_collision: and in the cycle of the counter event of a block that starts %0d cycles before it",
+             -block_offset);
+    check_counters(0, "block sweep");
+    write_expect(CLEAR_ADDRESS, 32'h1, 0, "CLEAR");
+    scoreboard.clear_counters();
+
+    // CLEAR a cycle after, in the cycle of, and a cycle before the counter event
+    // of a failed block with flips and of a decoded one
+    base = pclk_edge_after(cycle + 8 - (block_offset - 1));
+    fork
+      begin
+        for (int trial = 0; trial < 6; trial++) begin
+          longint first_cycle;
+          longint due_cycle;
+          due_cycle = base + trial * BLOCK_SLOT + block_offset + trial % 3 - 1;
+          idle_until(due_cycle);
+          if (trial < 3)
+            send_block(heavy, 0, BLOCK_BEATS, 1, 0, first_cycle);
+          else
+            send_block(workload, 0, BLOCK_BEATS, 1, 0, first_cycle);
+          if (first_cycle != due_cycle)
+            fail($sformatf("clear_collision: block started at cycle %0d, due at %0d", first_cycle, due_cycle));
+        end
+        idle(1);
+      end
+      for (int trial = 0; trial < 6; trial++) begin
+        string what;
+        logic [31:0] status;
+        bit counted;
+        counted = trial % 3 != 0;
+        if (trial < 3) begin
+          status = heavy.statuses[0];
+          what = {"heavy block, ", position_name(trial % 3 - 1)};
+        end
+        else begin
+          status = workload.statuses[0];
+          what = {"workload block, ", position_name(trial % 3 - 1)};
+        end
+        edge_cycle = base + trial * BLOCK_SLOT;
+        clear_expect(edge_cycle, edge_cycle + block_offset + LATENCY + 1, what);
+        if (scoreboard.blocks_out != longint'(counted)
+            || scoreboard.blocks_failed != longint'(counted && !status[0])
+            || scoreboard.flips_total != (counted ? longint'(status[31:20]) : 0)
+            || scoreboard.last_status !== status)
+          fail($sformatf("%s: the bench's counters disagree with the rule", what));
+      end
+    join
+    wait_outputs();
+
+    // The same with the input error of a stray beat
+    base = pclk_edge_after(cycle + 4 * PCLK_RATIO);
+    fork
+      for (int trial = 0; trial < 3; trial++) begin
+        longint beat_cycle;
+        beat_cycle = base + trial * ERROR_SLOT + error_offset + trial - 1;
+        idle_until(beat_cycle);
+        drive(1, 0, 64'hC1EA_0000_0000_0000 | 64'(trial));
+        scoreboard.count_input_error(beat_cycle + error_latency);
+        idle(1);
+      end
+      for (int trial = 0; trial < 3; trial++) begin
+        string what;
+        what = {"stray beat, ", position_name(trial - 1)};
+        edge_cycle = base + trial * ERROR_SLOT;
+        clear_expect(edge_cycle, edge_cycle + block_offset + LATENCY + 1, what);
+        if (scoreboard.input_errors != longint'(trial != 0) || scoreboard.blocks_out != 0)
+          fail($sformatf("%s: the bench's counters disagree with the rule", what));
+      end
+    join
+    idle(8);
+    stop_clocks();
+    pclk_period_ns = APB_PERIOD_NS;
+  endtask
+
   // Run
   initial begin
+    string remaining;
+    int comma;
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
     void'($value$plusargs("vectors=%s", vector_directory));
@@ -902,7 +1132,22 @@
       clk_period_ns = functional_period_ns;
     $display("test %s, clk period %.4f ns", test_name, functional_period_ns);
 
-    case (test_name)
+    // A run may name several tests, separated by commas
+    remaining = test_name;
+    if (remaining.len() == 0)
+      fail("no test named");
+    while (remaining.len() > 0) begin
+      comma = 0;
+      while (comma < remaining.len() && remaining[comma] != ",")
+        comma++;
+      run_test(remaining.substr(0, comma - 1));
+      remaining = remaining.substr(comma + 1, remaining.len() - 1);
+    end
+    finish_run();
+  end
+
+  task automatic run_test(string name);
+    case (name)
       "workload":   test_workload();
       "directed": begin
         test_directed();
@@ -915,9 +1160,9 @@
       "apb":        test_apb();
       "bist_fault": test_bist(1);
       "shift":      test_shift();
-      default:      fail($sformatf("unknown test %s", test_name));
+      "clear_collision": test_clear_collision();
+      default:      fail($sformatf("unknown test %s", name));
     endcase
-    finish_run();
-  end
+  endtask
 
 endmodule
