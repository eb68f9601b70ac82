`timescale 1ns/1ps

// Control outputs through the resets, from an unknown start
module four_state_tb;

  localparam realtime CORE_PERIOD = 1.2047;
  localparam realtime TEST_PERIOD = 1.25;
  localparam realtime APB_PERIOD = 10.0;
  localparam realtime MODE_SETTLE = 10.0;
  localparam realtime EDGE_MARGIN = 0.2;

  // Reset timing. A reset is held for eight pclk cycles, which covers the
  // minimum of four cycles in both domains. Samples while held start after
  // four edges of the domain's own clock, since the logic resets
  // synchronously. A domain leaves reset two edges after its pin rises.
  localparam realtime HOLD_TIME = 8 * APB_PERIOD;
  localparam int SETTLE_EDGES = 4;
  localparam int RELEASE_EDGES = 2;
  localparam int AFTER_EDGES = 4;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n;
  logic        presetn;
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
  realtime pclk_changed = 0.0;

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

  always @(pclk) begin
    pclk_changed = $realtime;
  end

  localparam int CORE = 0;
  localparam int APB = 1;

  task automatic rise(int domain);
    if (domain == CORE) @(posedge clk);
    else @(posedge pclk);
  endtask

  task automatic fall(int domain);
    if (domain == CORE) @(negedge clk);
    else @(negedge pclk);
  endtask

  // Reset pins change a quarter core cycle after a falling clk edge and away
  // from every pclk edge, so no synchronizer sees a pin change on its clock
  // edge and the release edges below count exactly.
  task automatic between_edges();
    do begin
      @(negedge clk);
      #(CORE_PERIOD / 4);
    end while ($realtime - pclk_changed < EDGE_MARGIN ||
               pclk_changed + APB_PERIOD / 2 - $realtime < EDGE_MARGIN);
  endtask

  // Control outputs
  // In the functional mode with no input beat the interface gives every core
  // control output as 0 (between blocks, outside BIST), and apb_pready as 0
  // while the APB domain is in reset. It gives apb_pslverr no value outside a
  // transfer, so only its being known is checked. The data outputs and
  // scan_out are no control outputs and are not judged.
  int errors = 0;
  int output_checks = 0;

  function automatic void check_output(string where, string name, logic value, logic expected, bit fixed);
    output_checks++;
    known: assert (!$isunknown(value))
      else begin
        errors++;
        if (errors <= 20) $error("%s: %s is unknown (%b)", where, name, value);
      end
    if (fixed && !$isunknown(value)) begin
      valued: assert (value === expected)
        else begin
          errors++;
          if (errors <= 20) $error("%s: %s is %b, the interface gives %b", where, name, value, expected);
        end
    end
  endfunction

  // Reset sequences
  localparam int SEQUENCES = 4;
  localparam int HELD = 0;
  localparam int FIRST = 1;
  localparam int AFTER = 2;

  string sequence_name[SEQUENCES] = '{"power-up", "rst_n alone", "presetn alone", "both resets"};
  bit    pulses[SEQUENCES][2] = '{'{1'b1, 1'b1}, '{1'b1, 1'b0}, '{1'b0, 1'b1}, '{1'b1, 1'b1}};
  int    taken[SEQUENCES][2][3];
  int    wrong[SEQUENCES][2][3];

  task automatic sample(int index, int domain, int point, int edge_count, bit in_reset);
    string where = $sformatf("%s, %s domain, ", sequence_name[index], domain == CORE ? "core" : "APB");
    int errors_before = errors;
    if (point == HELD) begin
      where = {where, "reset held"};
    end
    else begin
      where = {where, $sformatf("edge %0d after the pin rose", edge_count)};
    end
    if (domain == CORE) begin
      check_output(where, "out_valid", out_valid, 1'b0, 1'b1);
      check_output(where, "out_start", out_start, 1'b0, 1'b1);
      check_output(where, "bist_done", bist_done, 1'b0, 1'b1);
      check_output(where, "bist_fail", bist_fail, 1'b0, 1'b1);
    end
    else begin
      check_output(where, "apb_pready", apb_pready, 1'b0, in_reset);
      check_output(where, "apb_pslverr", apb_pslverr, 1'b0, 1'b0);
    end
    taken[index][domain][point]++;
    if (errors != errors_before) begin
      wrong[index][domain][point]++;
    end
  endtask

  // Each domain's outputs at every falling edge of its own clock while the
  // reset is held, once the domain's reset has been taken
  task automatic held_samples(int index, int domain, realtime hold_end);
    if (pulses[index][domain]) begin
      repeat (SETTLE_EDGES) rise(domain);
    end
    forever begin
      fall(domain);
      if ($realtime >= hold_end) break;
      sample(index, domain, HELD, 0, pulses[index][domain]);
    end
  endtask

  // Then after each of the first edges once the pins rose. The sample after
  // the second edge is the first cycle out of reset.
  task automatic release_samples(int index, int domain);
    bit pulsed = pulses[index][domain];
    for (int edge_count = 1; edge_count <= AFTER_EDGES; edge_count++) begin
      rise(domain);
      fall(domain);
      if (pulsed && edge_count == RELEASE_EDGES) begin
        sample(index, domain, FIRST, edge_count, 1'b0);
      end
      else begin
        sample(index, domain, AFTER, edge_count, pulsed && edge_count < RELEASE_EDGES);
      end
    end
  endtask

  task automatic reset_sequence(int index);
    realtime hold_end;
    if (index != 0) begin
      between_edges();
      if (pulses[index][CORE]) rst_n = 1'b0;
      if (pulses[index][APB]) presetn = 1'b0;
    end
    hold_end = $realtime + HOLD_TIME;
    fork
      held_samples(index, CORE, hold_end);
      held_samples(index, APB, hold_end);
    join
    between_edges();
    rst_n = 1'b1;
    presetn = 1'b1;
    fork
      release_samples(index, CORE);
      release_samples(index, APB);
    join
  endtask

  function automatic void check_sample_counts();
    for (int index = 0; index < SEQUENCES; index++) begin
      for (int domain = CORE; domain <= APB; domain++) begin
        string name = $sformatf("%s, %s domain", sequence_name[index], domain == CORE ? "core" : "APB");
        $display("samples %s: %0d held, %0d first cycle out of reset, %0d after; %0d, %0d and %0d of them failed",
          name, taken[index][domain][HELD], taken[index][domain][FIRST], taken[index][domain][AFTER],
          wrong[index][domain][HELD], wrong[index][domain][FIRST], wrong[index][domain][AFTER]);
        held_taken: assert (taken[index][domain][HELD] > 0)
          else begin
            errors++;
            $error("%s: no sample while the reset was held", name);
          end
        first_taken: assert (taken[index][domain][FIRST] == int'(pulses[index][domain]))
          else begin
            errors++;
            $error("%s: %0d samples in the first cycle out of reset", name, taken[index][domain][FIRST]);
          end
        after_taken: assert (taken[index][domain][AFTER] > 0)
          else begin
            errors++;
            $error("%s: no sample after the pin rose", name);
          end
      end
    end
  endfunction

  // Every clock edge after the first release
  // Besides the control outputs, the RTL run reads a few control registers
  // inside. An if statement in the RTL takes an unknown condition as false,
  // so a register left unknown by a missing reset can stay hidden from the
  // outputs there. A netlist keeps no such names.
  bit watch = 1'b0;
  int watch_samples = 0;

  function automatic void check_known(string where, string name, logic [63:0] value);
    watched: assert (!$isunknown(value))
      else begin
        errors++;
        if (errors <= 20) $error("%0t %s: %s is unknown (%h)", $realtime, where, name, value);
      end
  endfunction

  function automatic void report_unknown(string where);
    check_known(where, "out_valid", out_valid);
    check_known(where, "out_start", out_start);
    check_known(where, "apb_pready", apb_pready);
    check_known(where, "apb_pslverr", apb_pslverr);
    check_known(where, "bist_done", bist_done);
    check_known(where, "bist_fail", bist_fail);
`ifndef GATE_LEVEL
    check_known(where, "group enables", dut.u_clock_root.group_enable);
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
`endif
  endfunction

  always @(posedge clk) begin
    if (watch) begin
      watch_samples++;
      report_unknown("clk");
    end
  end

  always @(posedge pclk) begin
    if (watch) begin
      watch_samples++;
      report_unknown("pclk");
    end
  end

`ifndef GATE_LEVEL
  // Test modes of the RTL
  wire [3:0] group_enable = dut.u_clock_root.group_enable;
  wire [3:0] clk_group = dut.u_clock_root.clk_group;
  int phase_errors = 0;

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

  task automatic test_modes();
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
    if (phase_errors != 0) begin
      $error("%0d group phase errors", phase_errors);
    end
  endtask
`endif

  initial begin
    // Power-up. The reset pins leave their unknown state low before the
    // first clock edge. Pins that start low give the synchronizers no
    // falling edge, so their outputs would stay unknown until the first
    // clock edge, and there an if statement that takes the unknown reset as
    // false loads the functional value and hides a missing reset.
    #(MODE_SETTLE);
    rst_n = 1'b0;
    presetn = 1'b0;
    #(MODE_SETTLE);
    clk_run = 1'b1;
    pclk_run = 1'b1;
    reset_sequence(0);

    // Each reset alone while the other domain runs, then both
    watch = 1'b1;
    for (int index = 1; index < SEQUENCES; index++) begin
      reset_sequence(index);
    end
    #(4 * APB_PERIOD);

`ifndef GATE_LEVEL
    test_modes();
    errors += phase_errors;
`endif
    watch = 1'b0;
    clk_run = 1'b0;
    pclk_run = 1'b0;

    check_sample_counts();
    $display("samples taken: %0d output checks in the reset sequences, %0d clock edges watched",
      output_checks, watch_samples);
    if (watch_samples < 100) begin
      errors++;
      $error("only %0d clock edges watched", watch_samples);
    end
    if (errors != 0) begin
      $error("four-state check failed: %0d unknown, wrong or missing samples", errors);
    end
    else begin
      $display("four-state check passed: control outputs known and at their interface values in every reset sequence");
    end
    $finish;
  end

endmodule
