`timescale 1ns/1ps

// Shifts random data through every scan chain of the netlist (+chains=FILE)
module scan_shift_tb;

  localparam int CHAINS = 32;
  localparam int GROUPS = 4;
  localparam int EXTRA_SHIFTS = 64;
  localparam realtime PERIOD = 1.25;
  localparam realtime MODE_SETTLE = 10.0;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b1;
  logic        presetn = 1'b1;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic        bist_en = 1'b0;
  logic [31:0] scan_in = '0;
  wire  [31:0] scan_out;

  megaclite_fec dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (1'b0),
    .in_start    (1'b0),
    .in_data     (64'd0),
    .out_valid   (),
    .out_start   (),
    .out_data    (),
    .out_status  (),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'd0),
    .apb_pwdata  (32'd0),
    .apb_prdata  (),
    .apb_pready  (),
    .apb_pslverr (),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .test_mode   (test_mode),
    .bist_en     (bist_en),
    .bist_done   (),
    .bist_fail   ()
  );

  int length[CHAINS];
  bit invert[CHAINS];
  bit listed[CHAINS];
  bit pattern[CHAINS][$];
  int checked[CHAINS];
  int errors[CHAINS];

  // Chain table: one line per chain with its index, group, flop count and
  // whether its output is the complement of its input
  function automatic int read_chains(string file);
    int handle;
    int chain;
    int group;
    int flops;
    int inverts;
    int count = 0;
    handle = $fopen(file, "r");
    if (handle == 0) begin
      $error("cannot open chain table %s", file);
      return 0;
    end
    while ($fscanf(handle, "%d %d %d %d", chain, group, flops, inverts) == 4) begin
      if (chain < 0 || chain >= CHAINS || group != chain / (CHAINS / GROUPS) || flops < 1 || listed[chain]) begin
        $error("bad chain table line: %0d %0d %0d %0d", chain, group, flops, inverts);
        continue;
      end
      length[chain] = flops;
      invert[chain] = inverts[0];
      listed[chain] = 1'b1;
      count++;
    end
    $fclose(handle);
    return count;
  endfunction

  task automatic clock_cycles(int count);
    repeat (count) begin
      #(PERIOD / 2) clk = 1'b1;
      #(PERIOD / 2) clk = 1'b0;
    end
  endtask

  string chain_file;
  int longest;
  int shifts;
  int group;
  int shift;
  int total_errors;
  logic expected;

  initial begin
    if (!$value$plusargs("chains=%s", chain_file)) begin
      $fatal(1, "no chain table given (+chains=FILE)");
    end
    if (read_chains(chain_file) != CHAINS) begin
      $fatal(1, "chain table %s does not list all %0d chains", chain_file, CHAINS);
    end

    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (length[k] > longest) begin
        longest = length[k];
      end
    end
    shifts = longest + EXTRA_SHIFTS;
    for (int k = 0; k < CHAINS; k++) begin
      for (int j = 0; j <= shifts; j++) begin
        pattern[k].push_back(1'($urandom));
      end
      scan_in[k] = pattern[k][0];
    end

    // Capture mode first, which parks the shift counter at group 0
    #(MODE_SETTLE) test_mode = 1'b1;
    #(MODE_SETTLE) clock_cycles(8);

    // Mode pins change only with the clocks stopped low
    #(MODE_SETTLE) scan_en = 1'b1;
    #(MODE_SETTLE);

    // Shift
    // Edge n after scan_en rises clocks group n mod 4. Each group's scan
    // outputs are sampled and its next inputs driven on the falling edge
    // after its own rising edge, a whole group period before the next one.
    for (int n = 0; n < GROUPS * shifts; n++) begin
      #(PERIOD / 2) clk = 1'b1;
      #(PERIOD / 2) clk = 1'b0;
      group = n % GROUPS;
      shift = n / GROUPS;
      for (int k = group * (CHAINS / GROUPS); k < (group + 1) * (CHAINS / GROUPS); k++) begin
        if (shift >= length[k] - 1) begin
          expected = pattern[k][shift - length[k] + 1] ^ invert[k];
          checked[k]++;
          if (scan_out[k] !== expected) begin
            if (errors[k] < 4) begin
              $display("chain %0d shift %0d: scan_out %b, expected %b", k, shift, scan_out[k], expected);
            end
            errors[k]++;
          end
        end
        scan_in[k] = pattern[k][shift + 1];
      end
    end

    #(MODE_SETTLE) scan_en = 1'b0;
    #(MODE_SETTLE);

    // Results
    total_errors = 0;
    for (int k = 0; k < CHAINS; k++) begin
      $display("chain %2d group %0d: %3d flops, %s, %3d bits checked, %0d errors",
        k, k / (CHAINS / GROUPS), length[k], invert[k] ? "inverting" : "non-inverting", checked[k], errors[k]);
      if (checked[k] < EXTRA_SHIFTS) begin
        $error("chain %0d checked only %0d bits", k, checked[k]);
        total_errors++;
      end
      total_errors += errors[k];
    end
    if (total_errors != 0) begin
      $error("scan shift failed: %0d errors", total_errors);
    end
    else begin
      $display("scan shift passed: %0d chains, %0d shifts per group, longest chain %0d flops", CHAINS, shifts, longest);
    end
    $finish;
  end

endmodule
