`timescale 1ns/1ps

// Control outputs and group clock enables of the RTL must be known after reset
module four_state_tb;

  localparam realtime CORE_PERIOD = 1.2047;
  localparam realtime TEST_PERIOD = 1.25;
  localparam realtime APB_PERIOD = 10.0;
  localparam realtime MODE_SETTLE = 10.0;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic        bist_en = 1'b0;
  logic        out_valid;
  logic        out_start;
  logic [63:0] out_data;
  logic [31:0] out_status;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [31:0] scan_out;
  logic        bist_done;
  logic        bist_fail;

  megaclite_fec dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (1'b0),
    .in_start    (1'b0),
    .in_data     (64'd0),
    .out_valid   (out_valid),
    .out_start   (out_start),
    .out_data    (out_data),
    .out_status  (out_status),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'd0),
    .apb_pwdata  (32'd0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .scan_in     (32'd0),
    .scan_out    (scan_out),
    .test_mode   (test_mode),
    .bist_en     (bist_en),
    .bist_done   (bist_done),
    .bist_fail   (bist_fail)
  );

  // Clocks
  realtime clk_period = CORE_PERIOD;
  bit      clk_run = 1'b0;
  bit      pclk_run = 1'b0;

  always begin
    wait (clk_run);
    #(clk_period / 2) clk = 1'b1;
    #(clk_period / 2) clk = 1'b0;
  end

  always begin
    wait (pclk_run);
    #(APB_PERIOD / 2) pclk = 1'b1;
    #(APB_PERIOD / 2) pclk = 1'b0;
  end

  // Watched signals
  // Besides the control outputs, a few control registers inside are read
  // through the hierarchy. An if statement in the RTL takes an unknown
  // condition as false, so a register left unknown by a missing reset can
  // stay hidden from the outputs in this simulation.
  wire [3:0] group_enable = dut.u_clock_root.group_enable;
  wire [3:0] clk_group = dut.u_clock_root.clk_group;

  bit watch = 1'b0;
  int errors = 0;
  int samples = 0;

  function automatic void check_known(string where, string name, logic [63:0] value);
    if ($isunknown(value)) begin
      if (errors < 20) begin
        $display("%0t %s: %s is unknown (%h)", $realtime, where, name, value);
      end
      errors++;
    end
  endfunction

  function automatic void report_unknown(string where);
    check_known(where, "out_valid", out_valid);
    check_known(where, "out_start", out_start);
    check_known(where, "apb_pready", apb_pready);
    check_known(where, "apb_pslverr", apb_pslverr);
    check_known(where, "bist_done", bist_done);
    check_known(where, "bist_fail", bist_fail);
    check_known(where, "group enables", group_enable);
    check_known(where, "shift phase", dut.u_clock_root.shift_phase);
    check_known(where, "core reset", dut.u_core_reset_sync.rst_n);
    check_known(where, "APB reset", dut.u_apb_reset_sync.rst_n);
    check_known(where, "sequencer slots", {dut.u_sequencer.slot_busy, dut.u_sequencer.slot_decoded,
      dut.u_sequencer.fill_active});
    check_known(where, "scheduler state", dut.u_scheduler.state);
    check_known(where, "output valids", {dut.u_output.low_valid, dut.u_output.high_valid});
    check_known(where, "APB handshakes", {dut.u_apb_regs.fetch_pending, dut.u_apb_regs.fetch_active,
      dut.u_apb_regs.fetch_req, dut.u_apb_regs.config_req, dut.u_apb_regs.config_loaded,
      dut.u_apb_regs.core_up});
    check_known(where, "BIST state", {dut.u_mbist.state, dut.u_mbist.done, dut.u_mbist.fail});
  endfunction

  // Sampled at every rising edge of either clock
  always @(posedge clk) begin
    if (watch) begin
      samples++;
      report_unknown("clk");
    end
  end

  always @(posedge pclk) begin
    if (watch) begin
      samples++;
      report_unknown("pclk");
    end
  end

  task automatic stop_clocks();
    clk_run = 1'b0;
    pclk_run = 1'b0;
    #(APB_PERIOD + 2.0);
  endtask

  task automatic set_mode(bit test, bit scan, bit bist, realtime period);
    stop_clocks();
    test_mode = test;
    scan_en = scan;
    bist_en = bist;
    #(MODE_SETTLE);
    clk_period = period;
    clk_run = 1'b1;
    if (!test) begin
      pclk_run = 1'b1;
    end
  endtask

  task automatic wait_clk(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  int phase_errors = 0;

  initial begin
    // Both resets from time zero with the clocks running, then the domains
    // leave reset through their synchronizers
    clk_run = 1'b1;
    pclk_run = 1'b1;
    #(8 * APB_PERIOD);
    rst_n = 1'b1;
    presetn = 1'b1;
    #(4 * APB_PERIOD);
    watch = 1'b1;
    #(10 * APB_PERIOD);

    // Each reset alone, while the other domain keeps running
    rst_n = 1'b0;
    wait_clk(8);
    rst_n = 1'b1;
    #(10 * APB_PERIOD);
    presetn = 1'b0;
    #(6 * APB_PERIOD);
    presetn = 1'b1;
    #(10 * APB_PERIOD);

    // Capture and BIST, all groups open
    set_mode(1'b1, 1'b0, 1'b0, TEST_PERIOD);
    wait_clk(16);
    if (group_enable !== 4'b1111) begin
      $display("capture: group enables %b, not 1111", group_enable);
      phase_errors++;
    end
    set_mode(1'b1, 1'b0, 1'b1, TEST_PERIOD);
    wait_clk(64);

    // Shift: edge n after scan_en rises clocks group n mod 4 alone
    set_mode(1'b1, 1'b0, 1'b0, TEST_PERIOD);
    wait_clk(4);
    set_mode(1'b1, 1'b1, 1'b0, TEST_PERIOD);
    for (int n = 0; n < 16; n++) begin
      @(posedge clk);
      #(0.1);
      if (clk_group !== 4'(1 << (n % 4))) begin
        $display("shift edge %0d: group clocks %b, expected only group %0d", n, clk_group, n % 4);
        phase_errors++;
      end
    end
    watch = 1'b0;
    stop_clocks();

    if (samples < 100) begin
      $error("only %0d samples taken", samples);
    end
    if (errors != 0 || phase_errors != 0) begin
      $error("four-state check failed: %0d unknown samples, %0d group phase errors", errors, phase_errors);
    end
    else begin
      $display("four-state check passed: %0d samples, controls, control state and group enables known after reset",
        samples);
    end
    $finish;
  end

endmodule
