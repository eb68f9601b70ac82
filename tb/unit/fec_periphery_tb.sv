// Unit testbench of the clock root, resets, registers, memory wrappers and memory BIST
`timescale 1ns/1ps

module fec_periphery_tb;

  localparam real FUNC_HALF_NS = 0.60235;
  localparam real TEST_HALF_NS = 0.625;
  localparam real PCLK_HALF_NS = 5.0;
  localparam real ANSWER_DELAYS [4] = '{1.0, 4.0, 7.0, 8.5};
  localparam real CORE_RESET_LEADS [16] = '{0.5, 1.5, 2.5, 3.5, 4.5, 5.5, 6.5, 6.75, 7.0, 7.25, 7.5, 7.75, 8.0, 9.0,
                                            10.5, 12.0};

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONFIG = 12'h004;
  localparam logic [11:0] ADDR_STATE = 12'h008;
  localparam logic [11:0] ADDR_BLOCKS = 12'h010;
  localparam logic [11:0] ADDR_FAILED = 12'h014;
  localparam logic [11:0] ADDR_FLIPS = 12'h018;
  localparam logic [11:0] ADDR_INPUT_ERRORS = 12'h01C;
  localparam logic [11:0] ADDR_LAST_STATUS = 12'h020;
  localparam logic [11:0] ADDR_CLEAR = 12'h024;

  // Clocks and mode pins
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic clk_run = 1'b0;
  logic pclk_run = 1'b0;
  real  clk_half = FUNC_HALF_NS;

  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic bist_en = 1'b0;

  always begin
    wait (clk_run);
    #(clk_half) clk = 1'b1;
    #(clk_half) clk = 1'b0;
  end

  always begin
    wait (pclk_run);
    #(PCLK_HALF_NS) pclk = 1'b1;
    #(PCLK_HALF_NS) pclk = 1'b0;
  end

  // Clock root and resets
  logic [3:0] clk_group;
  logic       clk_apb;
  logic       core_rst_n;
  logic       apb_rst_n;

  fec_clock_root u_root (
    .clk       (clk),
    .pclk      (pclk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .clk_group (clk_group),
    .clk_apb   (clk_apb)
  );

  fec_reset_sync u_core_reset (
    .clk         (clk),
    .async_rst_n (rst_n),
    .rst_n       (core_rst_n)
  );

  fec_reset_sync u_apb_reset (
    .clk         (clk_apb),
    .async_rst_n (presetn),
    .rst_n       (apb_rst_n)
  );

  // Registers
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        block_done = 1'b0;
  logic [31:0] block_status = '0;
  logic        input_error = 1'b0;
  logic [2:0]  stall_rows;
  logic [2:0]  stall_cols;

  fec_apb_regs u_regs (
    .clk_apb      (clk_apb),
    .apb_rst_n    (apb_rst_n),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .clk_group    ({4{clk_group[1]}}),
    .rst_n        (core_rst_n),
    .scan_en      (1'b0),
    .block_done   (block_done),
    .block_status (block_status),
    .input_error  (input_error),
    .stall_rows   (stall_rows),
    .stall_cols   (stall_cols)
  );

  // Memory BIST and the fourteen macros
  logic         bist_active;
  logic         sp_ce;
  logic         sp_we;
  logic [7:0]   sp_addr;
  logic         sp_wdata;
  logic         tp_rd_en;
  logic [5:0]   tp_rd_addr;
  logic         tp_wr_en;
  logic [5:0]   tp_wr_addr;
  logic         tp_wdata;
  logic [767:0] sp_rdata;
  logic [511:0] tp_rdata;
  logic         bist_done;
  logic         bist_fail;

  fec_mbist u_mbist (
    .clk_group   ({4{clk_group[2]}}),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
    .bist_en     (bist_en),
    .bist_active (bist_active),
    .sp_ce       (sp_ce),
    .sp_we       (sp_we),
    .sp_addr     (sp_addr),
    .sp_wdata    (sp_wdata),
    .tp_rd_en    (tp_rd_en),
    .tp_rd_addr  (tp_rd_addr),
    .tp_wr_en    (tp_wr_en),
    .tp_wr_addr  (tp_wr_addr),
    .tp_wdata    (tp_wdata),
    .sp_rdata    (sp_rdata),
    .tp_rdata    (tp_rdata),
    .bist_done   (bist_done),
    .bist_fail   (bist_fail)
  );

  logic         func_ce [6];
  logic         func_we [6];
  logic [7:0]   func_addr [6];
  logic [127:0] func_wdata [6];
  logic         func_rd_en [8];
  logic [5:0]   func_rd_addr [8];
  logic         func_wr_en [8];
  logic [5:0]   func_wr_addr [8];
  logic [63:0]  func_wr_data [8];
  logic [63:0]  func_wr_mask [8];

  for (genvar m = 0; m < 6; m++) begin : g_sp
    fec_sram_sp256x128 u_sram (
      .clk         (clk_group[0]),
      .ce          (func_ce[m]),
      .we          (func_we[m]),
      .addr        (func_addr[m]),
      .wdata       (func_wdata[m]),
      .rdata       (sp_rdata[128*m +: 128]),
      .bist_active (bist_active),
      .bist_ce     (sp_ce),
      .bist_we     (sp_we),
      .bist_addr   (sp_addr),
      .bist_wdata  (sp_wdata)
    );
  end

  for (genvar m = 0; m < 8; m++) begin : g_tp
    fec_sram_tp64x64 u_sram (
      .clk          (clk_group[m % 4]),
      .rd_en        (func_rd_en[m]),
      .rd_addr      (func_rd_addr[m]),
      .rd_data      (tp_rdata[64*m +: 64]),
      .wr_en        (func_wr_en[m]),
      .wr_addr      (func_wr_addr[m]),
      .wr_data      (func_wr_data[m]),
      .wr_mask      (func_wr_mask[m]),
      .bist_active  (bist_active),
      .bist_rd_en   (tp_rd_en),
      .bist_rd_addr (tp_rd_addr),
      .bist_wr_en   (tp_wr_en),
      .bist_wr_addr (tp_wr_addr),
      .bist_wdata   (tp_wdata)
    );
  end

  // Failure count
  int errors = 0;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      $display("ERROR at %0t: %s", $time, what);
    end
  endtask

  // Watchdog
  initial begin
    #20ms;
    $display("ERROR: watchdog expired");
    $fatal(1, "PERIPHERY FAIL");
  end

  // APB output rules, checked at every APB clock edge
  always @(posedge clk_apb) begin
    if (!test_mode) begin
      if (apb_pready) begin
        check(apb_psel && apb_penable, "pready outside an access phase");
      end
      if (apb_pslverr) begin
        check(apb_pready, "pslverr without pready");
      end
      if (!(apb_pready && !apb_pwrite && !apb_pslverr)) begin
        check(apb_prdata == 32'd0, $sformatf("prdata %h outside a read's last cycle", apb_prdata));
      end
      if (!apb_rst_n) begin
        check(!apb_pready, "pready while the APB domain is in reset");
      end
    end
  end

  // APB master
  int last_wait;

  task automatic apb_transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit error);
    int waits;
    @(posedge pclk);
    #1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = wdata;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    waits = 0;
    forever begin
      @(posedge pclk);
      if (apb_pready) begin
        break;
      end
      waits++;
      if (waits > 100) begin
        check(1'b0, $sformatf("no pready for %h", addr));
        break;
      end
    end
    rdata = apb_prdata;
    error = apb_pslverr;
    last_wait = waits;
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] rdata, output bit error);
    apb_transfer(1'b0, addr, 32'd0, rdata, error);
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] wdata, output bit error);
    logic [31:0] unused;
    apb_transfer(1'b1, addr, wdata, unused, error);
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] value, input string what);
    logic [31:0] data;
    bit error;
    apb_read(addr, data, error);
    check(!error, $sformatf("%s: unexpected pslverr", what));
    check(data == value, $sformatf("%s: read %h, expected %h", what, data, value));
  endtask

  task automatic expect_error(input bit write, input logic [11:0] addr, input string what);
    logic [31:0] data;
    bit error;
    apb_transfer(write, addr, 32'hFFFF_FFFF, data, error);
    check(error, $sformatf("%s: no pslverr", what));
    check(data == 32'd0, $sformatf("%s: error read returned %h", what, data));
  endtask

  task automatic wait_state(input logic [31:0] value);
    logic [31:0] data;
    bit error;
    for (int tries = 0; tries < 50; tries++) begin
      apb_read(ADDR_STATE, data, error);
      if (data == value) begin
        return;
      end
    end
    check(1'b0, $sformatf("STATE never reached %h, last %h", value, data));
  endtask

  // Core events, driven away from the core clock edge
  task automatic send_block(input logic [31:0] status);
    @(negedge clk);
    block_done = 1'b1;
    block_status = status;
    @(negedge clk);
    block_done = 1'b0;
    block_status = '0;
  endtask

  task automatic send_input_error();
    @(negedge clk);
    input_error = 1'b1;
    @(negedge clk);
    input_error = 1'b0;
  endtask

  // Mode changes with both clocks stopped low
  task automatic stop_clocks();
    clk_run = 1'b0;
    pclk_run = 1'b0;
    #(3 * PCLK_HALF_NS);
  endtask

  task automatic start_clocks(input real half);
    clk_half = half;
    #10;
    clk_run = 1'b1;
    pclk_run = 1'b1;
  endtask

  // Group clock edges seen at each core clock edge
  logic [3:0] group_seen;
  int         apb_edges;

  always @(posedge clk_group[0]) group_seen[0] = 1'b1;
  always @(posedge clk_group[1]) group_seen[1] = 1'b1;
  always @(posedge clk_group[2]) group_seen[2] = 1'b1;
  always @(posedge clk_group[3]) group_seen[3] = 1'b1;
  always @(posedge clk_apb) apb_edges++;

  // Starts at the next rising edge of clk, which is the first after start_clocks
  task automatic record_groups(input int edges, output logic [3:0] seen [64]);
    group_seen = 4'd0;
    for (int n = 0; n < edges; n++) begin
      @(posedge clk);
      #0.1;
      seen[n] = group_seen;
      group_seen = 4'd0;
    end
  endtask

  // Tests
  logic [31:0] data;
  bit          error;
  logic [3:0]  seen [64];
  int          expected_blocks;
  int          expected_failed;
  longint      expected_flips;
  int          cycles;
  bit          fault_run;

  task automatic test_reset_and_id();
    rst_n = 1'b0;
    presetn = 1'b0;
    start_clocks(FUNC_HALF_NS);
    repeat (4) @(posedge pclk);
    check(bist_done == 1'b0 && bist_fail == 1'b0, "BIST outputs not 0 in functional mode");
    check(!$isunknown({apb_prdata, apb_pready, apb_pslverr, stall_rows, stall_cols}), "register outputs unknown in reset");
    check(!$isunknown({bist_active, sp_ce, sp_we, tp_rd_en, tp_wr_en, bist_done, bist_fail}), "BIST outputs unknown in reset");
    check(!$isunknown({clk_group, clk_apb}), "clocks unknown in reset");
    rst_n = 1'b1;
    presetn = 1'b1;
    @(posedge apb_rst_n);
    wait_state(32'd3);
    expect_read(ADDR_ID, 32'h4D46_0100, "ID");
    check(last_wait == 0, "APB register with wait states");
    expect_read(ADDR_ID | 12'h003, 32'h4D46_0100, "ID with low address bits set");
    expect_read(ADDR_CONFIG, 32'h0000_0033, "CONFIG after reset");
    expect_read(ADDR_BLOCKS, 32'd0, "BLOCKS after reset");
    check(last_wait >= 2 && last_wait <= 12, $sformatf("core register took %0d wait cycles", last_wait));
    $display("A core register read takes %0d wait cycles", last_wait);
    expect_read(ADDR_CLEAR, 32'd0, "CLEAR reads 0");
    check(stall_rows == 3'd3 && stall_cols == 3'd3, "stall limits after reset");
  endtask

  task automatic test_config();
    int core_cycles;
    apb_write(ADDR_CONFIG, 32'h0000_0075, error);
    check(!error, "CONFIG write error");
    expect_read(ADDR_CONFIG, 32'h0000_0044, "CONFIG clamp to 4");
    wait_state(32'd3);
    check(stall_rows == 3'd4 && stall_cols == 3'd4, $sformatf("stall %0d %0d after CONFIG 0x75", stall_rows, stall_cols));

    // Time to reach the core, from the write's access phase
    @(posedge pclk);
    #1;
    apb_psel = 1'b1;
    apb_pwrite = 1'b1;
    apb_paddr = ADDR_CONFIG;
    apb_pwdata = 32'hFFFF_FF12;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    @(posedge pclk);
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    core_cycles = 0;
    while (!(stall_rows == 3'd2 && stall_cols == 3'd1) && core_cycles < 100) begin
      @(posedge clk);
      core_cycles++;
    end
    check(core_cycles <= 10 + 4 * 9, $sformatf("CONFIG took %0d core cycles to arrive", core_cycles));
    $display("CONFIG reached the core %0d core cycles after its access phase", core_cycles);
    expect_read(ADDR_CONFIG, 32'h0000_0012, "CONFIG other bits ignored");
    apb_write(ADDR_CONFIG, 32'h0000_0040, error);
    wait_state(32'd3);
    check(stall_rows == 3'd0 && stall_cols == 3'd4, "stall 0 and 4");
    apb_write(ADDR_CONFIG, 32'h0000_0021, error);
    wait_state(32'd3);
    check(stall_rows == 3'd1 && stall_cols == 3'd2, "stall 1 and 2");
  endtask

  task automatic test_errors();
    expect_error(1'b0, 12'h00C, "read of a hole");
    check(last_wait == 0, "error with wait states");
    expect_error(1'b0, 12'h028, "read past the map");
    expect_error(1'b0, 12'hFFC, "read of the last word");
    expect_error(1'b1, 12'h800, "write past the map");
    expect_error(1'b1, ADDR_ID, "write of ID");
    expect_error(1'b1, ADDR_STATE, "write of STATE");
    expect_error(1'b1, ADDR_BLOCKS, "write of BLOCKS");
    expect_error(1'b1, ADDR_FAILED, "write of FAILED");
    expect_error(1'b1, ADDR_FLIPS, "write of FLIPS");
    expect_error(1'b1, ADDR_INPUT_ERRORS, "write of INPUT_ERRORS");
    expect_error(1'b1, ADDR_LAST_STATUS, "write of LAST_STATUS");
    expect_read(ADDR_ID, 32'h4D46_0100, "ID after write attempt");
    expect_read(ADDR_CONFIG, 32'h0000_0021, "CONFIG after error accesses");
  endtask

  task automatic test_counters();
    logic [31:0] statuses [5];
    statuses[0] = {12'd17, 8'd0, 12'h001};
    statuses[1] = {12'd0, 8'd0, 12'h000};
    statuses[2] = {12'd4095, 8'd0, 12'h0F2};
    statuses[3] = {12'd3, 8'd0, 12'h041};
    statuses[4] = {12'd250, 8'd5, 12'h008};
    expected_blocks = 0;
    expected_failed = 0;
    expected_flips = 0;
    foreach (statuses[i]) begin
      send_block(statuses[i]);
      expected_blocks++;
      expected_failed += (statuses[i][0] ? 0 : 1);
      expected_flips += 64'(statuses[i][31:20]);
    end
    send_input_error();
    send_input_error();
    send_input_error();
    expect_read(ADDR_BLOCKS, expected_blocks, "BLOCKS");
    expect_read(ADDR_FAILED, expected_failed, "FAILED");
    expect_read(ADDR_FLIPS, expected_flips[31:0], "FLIPS");
    expect_read(ADDR_INPUT_ERRORS, 32'd3, "INPUT_ERRORS");
    expect_read(ADDR_LAST_STATUS, statuses[4], "LAST_STATUS");

    // Back-to-back events
    for (int i = 0; i < 40; i++) begin
      @(negedge clk);
      block_done = 1'b1;
      block_status = {12'd1, 20'd0};
      input_error = 1'b1;
    end
    @(negedge clk);
    block_done = 1'b0;
    input_error = 1'b0;
    block_status = '0;
    expect_read(ADDR_BLOCKS, expected_blocks + 40, "BLOCKS after a burst");
    expect_read(ADDR_FAILED, expected_failed + 40, "FAILED after a burst");
    expect_read(ADDR_FLIPS, expected_flips[31:0] + 40, "FLIPS after a burst");
    expect_read(ADDR_INPUT_ERRORS, 32'd43, "INPUT_ERRORS after a burst");
    expect_read(ADDR_LAST_STATUS, {12'd1, 20'd0}, "LAST_STATUS after a burst");

    // CLEAR with bit 0 low changes nothing
    apb_write(ADDR_CLEAR, 32'hFFFF_FFFE, error);
    check(!error, "CLEAR write error");
    check(last_wait >= 2, "CLEAR did not cross to the core");
    expect_read(ADDR_BLOCKS, expected_blocks + 40, "BLOCKS after CLEAR of 0");

    // CLEAR clears the four counters and keeps LAST_STATUS
    apb_write(ADDR_CLEAR, 32'h0000_0001, error);
    check(!error, "CLEAR write error");
    expect_read(ADDR_BLOCKS, 32'd0, "BLOCKS after CLEAR");
    expect_read(ADDR_FAILED, 32'd0, "FAILED after CLEAR");
    expect_read(ADDR_FLIPS, 32'd0, "FLIPS after CLEAR");
    expect_read(ADDR_INPUT_ERRORS, 32'd0, "INPUT_ERRORS after CLEAR");
    expect_read(ADDR_LAST_STATUS, {12'd1, 20'd0}, "LAST_STATUS kept by CLEAR");
  endtask

  // Back-to-back block events, one a core cycle. Every 2,048th block succeeds,
  // and each carries a flip count that steps by 37 and an input error.
  int     long_events;
  longint long_flips;
  int     long_failed;
  logic [31:0] long_status;

  task automatic send_long_events(input int count);
    for (int i = 0; i < count; i++) begin
      long_status = {12'((long_events * 37) % 4096), 8'd0, 11'd0, 1'((long_events % 2048) == 5)};
      @(negedge clk);
      block_done = 1'b1;
      block_status = long_status;
      input_error = 1'b1;
      long_flips += 64'(long_status[31:20]);
      long_failed += (long_status[0] ? 0 : 1);
      long_events++;
    end
    @(negedge clk);
    block_done = 1'b0;
    block_status = '0;
    input_error = 1'b0;
  endtask

  task automatic expect_long_counts(input string when);
    logic [31:0] blocks;
    logic [31:0] failed;
    apb_read(ADDR_BLOCKS, blocks, error);
    check(!error && blocks == long_events, $sformatf("BLOCKS %s: read %h, expected %h", when, blocks, long_events));
    apb_read(ADDR_FAILED, failed, error);
    check(!error && failed == long_failed, $sformatf("FAILED %s: read %h, expected %h", when, failed, long_failed));
    expect_read(ADDR_FLIPS, long_flips[31:0], $sformatf("FLIPS %s", when));
    expect_read(ADDR_INPUT_ERRORS, long_events, $sformatf("INPUT_ERRORS %s", when));
    expect_read(ADDR_LAST_STATUS, long_status, $sformatf("LAST_STATUS %s", when));
    $display("BLOCKS %0d (%h), FAILED %0d (%h) %s", blocks, blocks, failed, failed, when);
  endtask

  // BLOCKS and FAILED past 16,384, where bit 14 sets
  task automatic test_long_counts();
    apb_write(ADDR_CLEAR, 32'h1, error);
    check(!error, "CLEAR write error");
    long_events = 0;
    long_flips = 0;
    long_failed = 0;

    send_long_events(16383);
    expect_long_counts("at 16,383 blocks");
    check(long_events == 32'h3FFF, "long count test lost its first stop");

    send_long_events(1);
    expect_long_counts("at 16,384 blocks");

    send_long_events(16);
    expect_long_counts("at 16,400 blocks");
    check(long_events == 32'h4010 && long_failed == 32'h4007, "long count test lost its last stop");

    // CLEAR takes bit 14 down with the rest, and counting starts again from 0
    apb_write(ADDR_CLEAR, 32'h1, error);
    check(!error, "CLEAR write error");
    expect_read(ADDR_BLOCKS, 32'd0, "BLOCKS after CLEAR at 16,400");
    expect_read(ADDR_FAILED, 32'd0, "FAILED after CLEAR at 16,400");
    expect_read(ADDR_FLIPS, 32'd0, "FLIPS after CLEAR at 16,400");
    expect_read(ADDR_INPUT_ERRORS, 32'd0, "INPUT_ERRORS after CLEAR at 16,400");
    expect_read(ADDR_LAST_STATUS, long_status, "LAST_STATUS kept by CLEAR at 16,400");
    send_block({12'd6, 20'd0});
    expect_read(ADDR_BLOCKS, 32'd1, "BLOCKS of one block after CLEAR");
    expect_read(ADDR_FAILED, 32'd1, "FAILED of one block after CLEAR");
    expect_read(ADDR_FLIPS, 32'd6, "FLIPS of one block after CLEAR");
    expect_read(ADDR_LAST_STATUS, {12'd6, 20'd0}, "LAST_STATUS of one block after CLEAR");
  endtask

  task automatic test_flips_saturation();
    // 1,048,833 blocks of 4,095 flips pass 2^32 - 1
    apb_write(ADDR_CLEAR, 32'h1, error);
    @(negedge clk);
    block_done = 1'b1;
    block_status = {12'd4095, 20'd1};
    repeat (1048833) @(negedge clk);
    block_done = 1'b0;
    block_status = '0;
    expect_read(ADDR_FLIPS, 32'hFFFF_FFFF, "FLIPS saturates");
    expect_read(ADDR_BLOCKS, 32'd1048833, "BLOCKS over a million blocks");
    expect_read(ADDR_FAILED, 32'd0, "FAILED with success");
    send_block({12'd5, 20'd1});
    expect_read(ADDR_FLIPS, 32'hFFFF_FFFF, "FLIPS stays saturated");
    apb_write(ADDR_CLEAR, 32'h1, error);
    expect_read(ADDR_FLIPS, 32'd0, "FLIPS cleared from saturation");
  endtask

  // Block events that the core can count
  int core_events;
  int events_since_core_reset;

  always @(posedge clk) begin
    if (!core_rst_n) begin
      events_since_core_reset = 0;
    end
    else if (block_done) begin
      core_events++;
      events_since_core_reset++;
    end
  end

  task automatic test_core_reset();
    int events;

    // A fetch caught by the core reset ends with an error
    send_block({12'd9, 20'd1});
    @(posedge pclk);
    #1;
    apb_psel = 1'b1;
    apb_paddr = ADDR_BLOCKS;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    rst_n = 1'b0;
    cycles = 0;
    do begin
      @(posedge pclk);
      cycles++;
    end while (!apb_pready && cycles < 100);
    check(apb_pready, "fetch hung in a core reset");
    check(apb_pslverr, "fetch during a core reset without error");
    check(apb_prdata == 32'd0, "fetch during a core reset returned data");
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;

    // During the core reset
    wait_state(32'd0);
    expect_error(1'b0, ADDR_BLOCKS, "BLOCKS read in core reset");
    check(last_wait == 0, "core reset error with wait states");
    expect_error(1'b1, ADDR_CLEAR, "CLEAR write in core reset");
    expect_read(ADDR_ID, 32'h4D46_0100, "ID in core reset");
    apb_write(ADDR_CONFIG, 32'h0000_0043, error);
    check(!error, "CONFIG write in core reset");
    expect_read(ADDR_CONFIG, 32'h0000_0043, "CONFIG in core reset");
    check(stall_rows == 3'd3 && stall_cols == 3'd3, "stall limits not back to 3 in core reset");
    send_block({12'd1, 20'd0});
    send_input_error();

    // Event in the first core cycle after the reset ends
    @(negedge clk);
    rst_n = 1'b1;
    @(posedge core_rst_n);
    @(negedge clk);
    block_done = 1'b1;
    block_status = {12'd7, 20'd0};
    input_error = 1'b1;
    @(negedge clk);
    block_done = 1'b0;
    block_status = '0;
    input_error = 1'b0;

    // Access right after the reset: an error or the value, but an answer
    apb_read(ADDR_BLOCKS, data, error);
    check(error ? (data == 32'd0) : (data == 32'd1), $sformatf("first read after core reset: error %0d data %h", error, data));
    wait_state(32'd3);
    check(stall_rows == 3'd3 && stall_cols == 3'd4, $sformatf("CONFIG not resent after core reset: %0d %0d", stall_rows, stall_cols));
    expect_read(ADDR_BLOCKS, 32'd1, "BLOCKS counts only the event after core reset");
    expect_read(ADDR_FAILED, 32'd1, "FAILED after core reset");
    expect_read(ADDR_FLIPS, 32'd7, "FLIPS after core reset");
    expect_read(ADDR_INPUT_ERRORS, 32'd1, "INPUT_ERRORS after core reset");
    expect_read(ADDR_LAST_STATUS, {12'd7, 20'd0}, "LAST_STATUS after core reset");

    // Core reset in mid-traffic, with events running through it
    events = 0;
    fork
      begin
        for (int i = 0; i < 400; i++) begin
          @(negedge clk);
          block_done = (i % 3 == 0);
          block_status = {12'd2, 20'd1};
          if (i == 100) begin
            rst_n = 1'b0;
          end
          if (i == 140) begin
            rst_n = 1'b1;
          end
        end
        @(negedge clk);
        block_done = 1'b0;
        block_status = '0;
      end
      begin
        repeat (6) apb_read(ADDR_BLOCKS, data, error);
      end
    join
    // Only events seen with the synchronized reset high count
    wait_state(32'd3);
    check(events_since_core_reset > 50, "too few events after the mid-traffic core reset");
    expect_read(ADDR_BLOCKS, events_since_core_reset, "BLOCKS after mid-traffic core reset");
    expect_read(ADDR_FLIPS, 2 * events_since_core_reset, "FLIPS after mid-traffic core reset");
  endtask


  // A core reset while a served answer crosses back. From the core's acknowledge until the
  // APB side takes the answer, the fetched value and its error flag must not change, because
  // the APB side samples them without a synchronizer.
  bit          answer_watch;
  bit          answer_error;
  logic [31:0] answer_data;
  int          answer_changes;
  int          answer_reset_edges;
  string       answer_trial;

  always @(u_regs.fetch_error or u_regs.fetch_data) begin
    if (answer_watch) begin
      answer_changes++;
      check(u_regs.fetch_error === answer_error,
            $sformatf("%s: fetch_error went from %b to %b before the APB side took it", answer_trial,
                      answer_error, u_regs.fetch_error));
      check(u_regs.fetch_data === answer_data,
            $sformatf("%s: fetch_data went from %h to %h before the APB side took it", answer_trial,
                      answer_data, u_regs.fetch_data));
      answer_error = u_regs.fetch_error;
      answer_data = u_regs.fetch_data;
    end
  end

  always @(posedge clk) begin
    if (answer_watch && !core_rst_n) begin
      answer_reset_edges++;
    end
  end

  always @(posedge clk_apb) begin
    if (answer_watch && u_regs.fetch_active && u_regs.fetch_idle) begin
      answer_watch = 1'b0;
    end
  end

  task automatic core_reset_in_answer(input int edges, input real delay);
    logic [31:0] served;
    logic [31:0] read_data;
    bit          read_error;

    answer_trial = $sformatf("core reset %0.1f ns after pclk edge %0d of the answer", delay, edges);
    repeat (3) send_block({12'd1, 20'd1});
    fork
      apb_read(ADDR_BLOCKS, read_data, read_error);
      begin
        @(u_regs.fetch_ack);
        #0.05;
        answer_error = u_regs.fetch_error;
        answer_data = u_regs.fetch_data;
        served = answer_data;
        check(!answer_error && served == events_since_core_reset,
              $sformatf("%s: served %h with error %b, expected %h", answer_trial, served,
                        answer_error, events_since_core_reset));
        answer_changes = 0;
        answer_reset_edges = 0;
        answer_watch = 1'b1;
        repeat (edges) @(posedge pclk);
        #(delay);
        rst_n = 1'b0;
      end
    join

    // The trial counts only if the core was clocked in reset before the answer was taken
    check(!answer_watch, $sformatf("%s: answer never taken", answer_trial));
    check(answer_reset_edges > 0, $sformatf("%s: no core edge in reset before the answer was taken",
                                            answer_trial));
    check(read_error ? (read_data == 32'd0) : (read_data == served),
          $sformatf("%s: read ended with pslverr %0d and %h, served %h", answer_trial, read_error,
                    read_data, served));
    $display("%s: pslverr %0d, read %h, served %h, %0d changes", answer_trial, read_error, read_data,
             served, answer_changes);
    answer_watch = 1'b0;

    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    wait_state(32'd3);
  endtask

  // Right after the acknowledge, then through the first and second pclk edges of its crossing
  task automatic test_core_reset_in_answer();
    core_reset_in_answer(0, 0.3);
    foreach (ANSWER_DELAYS[i]) begin
      core_reset_in_answer(1, ANSWER_DELAYS[i]);
      core_reset_in_answer(2, ANSWER_DELAYS[i]);
    end
  endtask

  // CONFIG crossing. The core takes config_sent_rows and config_sent_cols without a
  // synchronizer, so they must hold while config_req_core and config_ack differ. A toggle
  // of config_req stays outstanding from the core edge that first sees it until the core
  // loads, or until an edge in reset, where it is dropped without a load. The core may
  // load only while a toggle is outstanding, and one toggle at most may be outstanding.
  // Watched for the whole run.
  int         config_toggles;
  int         config_loads;
  int         config_sent_changes;
  logic       config_req_seen;
  logic [5:0] config_sent_seen;
  logic       config_request_last;
  logic [5:0] config_sent_last;
  bit         config_outstanding;
  bit         config_mark;
  realtime    config_marked_toggle;
  string      config_trial = "outside the CONFIG trials";
  bit         core_in_reset;
  realtime    core_reset_time;
  realtime    core_exit_time;

  always @(u_regs.config_req) begin
    if (!$isunknown({config_req_seen, u_regs.config_req})) begin
      config_toggles++;
      if (config_mark) begin
        config_marked_toggle = $realtime;
        config_mark = 1'b0;
      end
    end
    config_req_seen = u_regs.config_req;
  end

  always @(u_regs.config_sent_rows or u_regs.config_sent_cols) begin : config_sent_watch
    logic [5:0] sent;
    sent = {u_regs.config_sent_rows, u_regs.config_sent_cols};
    if (!$isunknown({config_sent_seen, sent}) && sent != config_sent_seen) begin
      config_sent_changes++;
      if (!$isunknown({u_regs.config_req_core, u_regs.config_ack})) begin
        check(u_regs.config_req_core == u_regs.config_ack,
              $sformatf("%s: config_sent went from K %0d L %0d to K %0d L %0d while the core may load it (config_req_core %b, config_ack %b)",
                        config_trial, config_sent_seen[5:3], config_sent_seen[2:0], sent[5:3], sent[2:0],
                        u_regs.config_req_core, u_regs.config_ack));
      end
    end
    config_sent_seen = sent;
  end

  // Values just before each core edge against those just after it
  always @(posedge u_regs.clk_group[3]) begin : config_core_edge
    realtime    edge_time;
    logic       reset_n;
    logic       request;
    logic       acknowledge;
    logic [5:0] sent;
    logic [5:0] stall;
    edge_time = $realtime;
    reset_n = u_regs.rst_n;
    request = u_regs.config_req_core;
    acknowledge = u_regs.config_ack;
    sent = {u_regs.config_sent_rows, u_regs.config_sent_cols};
    stall = {stall_rows, stall_cols};
    #0.1;
    if (!$isunknown({reset_n, request, acknowledge, config_request_last})) begin
      // The same rule as the watch above, which would miss a pclk edge in this core edge's time step
      if (request != acknowledge) begin
        check(sent === config_sent_last && {u_regs.config_sent_rows, u_regs.config_sent_cols} === sent,
              $sformatf("%s: config_sent K %0d L %0d at the last core edge, K %0d L %0d at this one, K %0d L %0d after it, while the core may load it",
                        config_trial, config_sent_last[5:3], config_sent_last[2:0], sent[5:3], sent[2:0],
                        u_regs.config_sent_rows, u_regs.config_sent_cols));
      end

      if (request != config_request_last) begin
        check(!config_outstanding,
              $sformatf("%s: a second CONFIG request toggle reached the core before it answered the first",
                        config_trial));
        config_outstanding = 1'b1;
      end

      if (!reset_n) begin
        if (!core_in_reset) begin
          core_reset_time = edge_time;
        end
        core_in_reset = 1'b1;
        config_outstanding = 1'b0;
      end
      else begin
        if (core_in_reset) begin
          core_exit_time = edge_time;
        end
        core_in_reset = 1'b0;
        if (u_regs.config_ack !== acknowledge || {stall_rows, stall_cols} !== stall) begin
          config_loads++;
          check(config_outstanding,
                $sformatf("%s: core loaded K %0d L %0d with no CONFIG request toggle outstanding", config_trial,
                          stall_rows, stall_cols));
          check({stall_rows, stall_cols} === sent,
                $sformatf("%s: core loaded K %0d L %0d while config_sent held K %0d L %0d", config_trial,
                          stall_rows, stall_cols, sent[5:3], sent[2:0]));
          config_outstanding = 1'b0;
        end
      end
    end
    config_request_last = request;
    config_sent_last = sent;
  end

  // Polls STATE until both bits are set. Whenever bit 1 is set, the core must hold the
  // value now in CONFIG.
  task automatic expect_config_reached(input logic [31:0] value, input string what);
    logic [31:0] state;
    bit          state_error;
    int          reads;
    reads = 0;
    do begin
      apb_read(ADDR_STATE, state, state_error);
      reads++;
      check(!state_error, $sformatf("%s: STATE read ended with pslverr", what));
      if (state[1]) begin
        check(stall_rows == value[2:0] && stall_cols == value[6:4],
              $sformatf("%s: STATE %h with stall K %0d L %0d, CONFIG %h", what, state, stall_rows, stall_cols,
                        value));
      end
    end while (state != 32'd3 && reads < 50);
    check(state == 32'd3, $sformatf("%s: STATE %h after %0d reads", what, state, reads));
    expect_read(ADDR_CONFIG, value, $sformatf("%s: CONFIG", what));
    check(stall_rows == value[2:0] && stall_cols == value[6:4],
          $sformatf("%s: stall K %0d L %0d, CONFIG %h", what, stall_rows, stall_cols, value));
  endtask

  // One CONFIG write, and a second if needed, leaves an odd number of transfers behind
  task automatic config_request_at_one(input logic [31:0] value);
    apb_write(ADDR_CONFIG, value, error);
    expect_config_reached(value, $sformatf("%s, before", config_trial));
    if (u_regs.config_req !== 1'b1) begin
      apb_write(ADDR_CONFIG, value, error);
      expect_config_reached(value, $sformatf("%s, before", config_trial));
    end
  endtask

  // A short core reset with the request toggle at 1. The APB side sends a CONFIG write, or
  // takes its first edge in reset, at the pclk edge that comes lead ns after rst_n falls.
  task automatic config_near_core_exit(input bit apb_reset, input real lead, input logic [31:0] value,
                                       output bit during_reset);
    realtime     start_time;
    realtime     event_time;
    real         offset;
    logic [31:0] expected;
    logic [31:0] state;

    config_trial = $sformatf("%s, core reset %0.2f ns ahead", apb_reset ? "APB reset" : "CONFIG write", lead);
    config_request_at_one(32'h0000_0014);
    check(u_regs.config_req === 1'b1, $sformatf("%s: request toggle at %b before the trial", config_trial,
                                                u_regs.config_req));
    start_time = $realtime;
    config_mark = !apb_reset;
    fork
      if (!apb_reset) begin
        apb_write(ADDR_CONFIG, value, error);
        check(!error, $sformatf("%s: CONFIG write error", config_trial));
      end
      else begin
        repeat (2) @(posedge pclk);
        #(2 * PCLK_HALF_NS - 0.5);
        presetn = 1'b0;
        @(posedge pclk);
        event_time = $realtime;
        repeat (3) @(posedge pclk);
        #1;
        presetn = 1'b1;
      end
      begin
        @(posedge pclk);
        #(4 * PCLK_HALF_NS - lead);
        check(u_regs.config_req === 1'b1 && u_regs.config_req_core === 1'b1,
              $sformatf("%s: request toggle not at 1 as the core reset falls", config_trial));
        rst_n = 1'b0;
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        @(posedge core_rst_n);
        repeat (2) @(posedge clk);
        #0.5;
      end
    join

    // STATE bit 1 is 0 in the first cycle after the APB reset, since the default waits to be sent
    if (apb_reset) begin
      @(posedge apb_rst_n);
      #1;
      apb_psel = 1'b1;
      apb_pwrite = 1'b0;
      apb_paddr = ADDR_STATE;
      @(posedge pclk);
      #1;
      apb_penable = 1'b1;
      @(posedge pclk);
      state = apb_prdata;
      check(apb_pready && !apb_pslverr && state[1] == 1'b0,
            $sformatf("%s: STATE %h in the first cycle after the APB reset", config_trial, state));
      #1;
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      expected = 32'h0000_0033;
    end
    else begin
      event_time = config_marked_toggle;
      check(!config_mark, $sformatf("%s: the write was never sent", config_trial));
      expected = value;
    end
    check(core_exit_time > start_time && core_reset_time > start_time,
          $sformatf("%s: the core saw no edge in reset", config_trial));

    expect_config_reached(expected, config_trial);
    during_reset = (event_time >= core_reset_time) && (event_time < core_exit_time);
    offset = (event_time - core_exit_time);
    $display("%s: %s %0.2f ns %s the core's first edge out of reset%s, CONFIG %h, stall K %0d L %0d",
             config_trial, apb_reset ? "first APB edge in reset" : "sent", offset < 0.0 ? -offset : offset,
             offset < 0.0 ? "before" : "after", during_reset ? ", inside the core reset" : "", expected, stall_rows,
             stall_cols);
    config_trial = "outside the CONFIG trials";
  endtask

  // The lead sweeps the APB side's change from before the core reset to after its exit
  task automatic test_config_across_core_reset();
    logic [31:0] values [4];
    int          toggles;
    int          loads;
    int          changes;
    int          sends_in_reset;
    int          apb_resets_in_reset;
    bit          during_reset;

    values = '{32'h0000_0040, 32'h0000_0021, 32'h0000_0004, 32'h0000_0012};
    toggles = config_toggles;
    loads = config_loads;
    changes = config_sent_changes;
    sends_in_reset = 0;
    apb_resets_in_reset = 0;
    foreach (CORE_RESET_LEADS[i]) begin
      config_near_core_exit(1'b0, CORE_RESET_LEADS[i], values[i % 4], during_reset);
      sends_in_reset += during_reset;
    end
    foreach (CORE_RESET_LEADS[i]) begin
      config_near_core_exit(1'b1, CORE_RESET_LEADS[i], 32'd0, during_reset);
      apb_resets_in_reset += during_reset;
    end

    toggles = config_toggles - toggles;
    loads = config_loads - loads;
    changes = config_sent_changes - changes;
    check(toggles > 0 && loads > 0 && changes > 0,
          $sformatf("CONFIG crossing trials saw %0d toggles, %0d loads, %0d field changes", toggles, loads, changes));
    check(sends_in_reset > 0 && apb_resets_in_reset > 0,
          $sformatf("CONFIG crossing trials: %0d sends and %0d APB resets inside a core reset", sends_in_reset,
                    apb_resets_in_reset));
    $display("CONFIG crossing trials: %0d toggles, %0d loads, %0d field changes, %0d sends and %0d APB resets inside a core reset",
             toggles, loads, changes, sends_in_reset, apb_resets_in_reset);
  endtask

  // Each CONFIG write flips the transfer toggle, so calls with one and with two
  // writes catch the APB reset with the toggle at either level
  task automatic test_apb_reset(input int writes);
    int events_before;
    apb_write(ADDR_CLEAR, 32'h1, error);
    for (int i = 0; i < writes; i++) begin
      apb_write(ADDR_CONFIG, 32'h0000_0024, error);
      wait_state(32'd3);
    end
    check(stall_rows == 3'd4 && stall_cols == 3'd2, "stall before APB reset");
    events_before = core_events;

    // Reset in the middle of a fetch, while the core counts
    fork
      begin
        for (int i = 0; i < 300; i++) begin
          @(negedge clk);
          block_done = (i % 2 == 0);
          block_status = {12'd1, 20'd1};
        end
        @(negedge clk);
        block_done = 1'b0;
        block_status = '0;
      end
      begin
        @(posedge pclk);
        #1;
        apb_psel = 1'b1;
        apb_paddr = ADDR_BLOCKS;
        @(posedge pclk);
        #1;
        apb_penable = 1'b1;
        @(posedge pclk);
        #1;
        presetn = 1'b0;
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        repeat (5) @(posedge pclk);
        check(stall_rows == 3'd4 && stall_cols == 3'd2, "core lost its CONFIG during an APB reset");
        #1;
        presetn = 1'b1;

        // Setup phase sampled at the first edge out of reset
        @(posedge apb_rst_n);
        #1;
        apb_psel = 1'b1;
        apb_pwrite = 1'b0;
        apb_paddr = ADDR_ID;
        @(posedge pclk);
        check(apb_rst_n, "setup phase not in the first cycle after reset");
        #1;
        apb_penable = 1'b1;
        @(posedge pclk);
        check(apb_pready && !apb_pslverr && apb_prdata == 32'h4D46_0100, "ID in the first cycle after APB reset");
        #1;
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_read(ADDR_BLOCKS, data, error);
        check(!error, "BLOCKS fetch right after APB reset");
      end
    join
    expect_read(ADDR_CONFIG, 32'h0000_0033, "CONFIG after APB reset");
    wait_state(32'd3);
    check(stall_rows == 3'd3 && stall_cols == 3'd3, "default CONFIG not sent after APB reset");
    expect_read(ADDR_BLOCKS, core_events - events_before, "core kept counting through an APB reset");
    expect_read(ADDR_FLIPS, core_events - events_before, "FLIPS through an APB reset");
  endtask

  // APB reset asserted in the last cycle of a transfer
  task automatic test_apb_reset_in_access();
    @(posedge pclk);
    #1;
    apb_psel = 1'b1;
    apb_paddr = ADDR_ID;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    check(apb_pready && apb_prdata == 32'h4D46_0100, "ID read before the APB reset");
    presetn = 1'b0;
    #1;
    check(!apb_pready && !apb_pslverr && apb_prdata == 32'd0, "APB outputs not low as the reset is asserted");
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    repeat (3) @(posedge pclk);
    #1;
    presetn = 1'b1;

    // A transfer begun before the synchronized reset ends is refused
    @(posedge pclk);
    #1;
    check(!apb_rst_n, "APB reset released too early for the refused transfer");
    apb_psel = 1'b1;
    apb_paddr = ADDR_CONFIG;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    cycles = 0;
    do begin
      @(posedge pclk);
      cycles++;
    end while (!apb_pready && cycles < 10);
    check(apb_pready && apb_pslverr && apb_prdata == 32'd0, "transfer begun in the APB reset not refused");
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    wait_state(32'd3);
    expect_read(ADDR_CONFIG, 32'h0000_0033, "CONFIG after a reset in an access phase");
  endtask

  task automatic test_clock_root();
    int pclk_edges;

    // Shift: group n mod 4 at edge n after scan_en rises
    stop_clocks();
    test_mode = 1'b1;
    scan_en = 1'b1;
    start_clocks(TEST_HALF_NS);
    apb_edges = 0;
    record_groups(16, seen);
    for (int n = 0; n < 16; n++) begin
      check(seen[n] == (4'b0001 << (n % 4)), $sformatf("shift edge %0d clocked groups %b", n, seen[n]));
    end
    check(apb_edges == 4, $sformatf("APB domain saw %0d edges in 16 shift edges", apb_edges));

    // Shift stopped mid-rotation, capture, then shift again from group 0
    record_groups(6, seen);
    stop_clocks();
    scan_en = 1'b0;
    start_clocks(TEST_HALF_NS);
    apb_edges = 0;
    record_groups(3, seen);
    for (int n = 0; n < 3; n++) begin
      check(seen[n] == 4'b1111, $sformatf("capture edge %0d clocked groups %b", n, seen[n]));
    end
    check(apb_edges == 3, "APB domain not on the test clock in capture");
    stop_clocks();
    scan_en = 1'b1;
    start_clocks(TEST_HALF_NS);
    record_groups(8, seen);
    for (int n = 0; n < 8; n++) begin
      check(seen[n] == (4'b0001 << (n % 4)), $sformatf("second shift edge %0d clocked groups %b", n, seen[n]));
    end

    // Functional: every group on every edge, APB domain on pclk
    stop_clocks();
    scan_en = 1'b0;
    test_mode = 1'b0;
    start_clocks(FUNC_HALF_NS);
    record_groups(8, seen);
    for (int n = 0; n < 8; n++) begin
      check(seen[n] == 4'b1111, $sformatf("functional edge %0d clocked groups %b", n, seen[n]));
    end
    apb_edges = 0;
    pclk_edges = 0;
    repeat (10) begin
      @(posedge pclk);
      pclk_edges++;
    end
    #1;
    check(apb_edges == pclk_edges, "APB domain not on pclk in functional mode");
    expect_read(ADDR_ID, 32'h4D46_0100, "ID after the clock mode tests");
  endtask

  task automatic test_wrappers();
    // Functional ports of one macro of each kind
    @(negedge clk);
    func_ce[2] = 1'b1;
    func_we[2] = 1'b1;
    func_addr[2] = 8'd77;
    func_wdata[2] = {4{32'hA5C3_0F1E}};
    func_wr_en[5] = 1'b1;
    func_wr_addr[5] = 6'd9;
    func_wr_data[5] = 64'h0123_4567_89AB_CDEF;
    func_wr_mask[5] = '1;
    @(negedge clk);
    func_we[2] = 1'b0;
    func_wr_data[5] = 64'hFFFF_FFFF_FFFF_FFFF;
    func_wr_mask[5] = 64'h0000_FFFF_0000_00F0;
    func_rd_en[5] = 1'b1;
    func_rd_addr[5] = 6'd9;
    @(negedge clk);
    check(sp_rdata[2*128 +: 128] == {4{32'hA5C3_0F1E}}, "data macro read back");
    check(tp_rdata[5*64 +: 64] == 64'h0123_4567_89AB_CDEF, "syndrome macro read during write not old");
    func_ce[2] = 1'b0;
    func_wr_en[5] = 1'b0;
    @(negedge clk);
    check(tp_rdata[5*64 +: 64] == 64'h0123_FFFF_89AB_CDFF, "syndrome macro masked write");
    func_rd_en[5] = 1'b0;
  endtask

  task automatic run_bist(output bit fail, output int length);
    stop_clocks();
    test_mode = 1'b1;
    bist_en = 1'b1;
    start_clocks(TEST_HALF_NS);
    length = 0;
    while (!bist_done && length < 5000) begin
      @(posedge clk);
      length++;
    end
    check(bist_done, "BIST did not finish");
    fail = bist_fail;
    repeat (20) @(posedge clk);
    check(bist_done, "bist_done did not stay high");
    check(bist_fail == fail, "bist_fail changed after done");
  endtask

  task automatic test_mbist();
    bit fail;
    int length;
    bit expect_fail;
    expect_fail = $test$plusargs("bist_fault");

    run_bist(fail, length);
    $display("BIST finished after %0d cycles, fail %0d", length, fail);
    check(length > 2560 && length < 2600, $sformatf("BIST took %0d cycles", length));
    check(fail == expect_fail, $sformatf("BIST fail %0d, expected %0d", fail, expect_fail));

    // Kept while bist_en stays high, cleared when it falls
    stop_clocks();
    bist_en = 1'b0;
    #1;
    check(!bist_done && !bist_fail, "BIST outputs not 0 outside BIST mode");
    start_clocks(TEST_HALF_NS);
    repeat (10) @(posedge clk);
    check(!bist_done && !bist_fail, "BIST outputs not 0 in capture mode");

    // Restart
    run_bist(fail, length);
    check(fail == expect_fail, "second BIST run");

    // Back to functional mode, the wrappers pass the functional ports from the first edge
    stop_clocks();
    bist_en = 1'b0;
    test_mode = 1'b0;
    #1;
    check(!bist_active && !bist_done && !bist_fail, "BIST outputs not 0 in functional mode");
    start_clocks(FUNC_HALF_NS);
    test_wrappers();
  endtask

  initial begin
    foreach (func_ce[m]) begin
      func_ce[m] = 1'b0;
      func_we[m] = 1'b0;
      func_addr[m] = '0;
      func_wdata[m] = '0;
    end
    foreach (func_rd_en[m]) begin
      func_rd_en[m] = 1'b0;
      func_rd_addr[m] = '0;
      func_wr_en[m] = 1'b0;
      func_wr_addr[m] = '0;
      func_wr_data[m] = '0;
      func_wr_mask[m] = '0;
    end
    fault_run = $test$plusargs("bist_fault");

    if (!fault_run) begin
      test_reset_and_id();
      test_config();
      test_errors();
      test_counters();
      test_long_counts();
      test_core_reset();
      test_core_reset_in_answer();
      test_config_across_core_reset();
      test_apb_reset(1);
      test_apb_reset(2);
      test_apb_reset_in_access();
      test_clock_root();
      test_wrappers();
      test_flips_saturation();
    end
    else begin
      rst_n = 1'b0;
      presetn = 1'b0;
      start_clocks(FUNC_HALF_NS);
      repeat (4) @(posedge pclk);
      rst_n = 1'b1;
      presetn = 1'b1;
      repeat (4) @(posedge pclk);
    end
    test_mbist();

    if (errors == 0) begin
      $display("PERIPHERY PASS");
      $finish;
    end
    else begin
      $display("%0d errors", errors);
      $fatal(1, "PERIPHERY FAIL");
    end
  end

endmodule
