// Data path testbench: front end, stores, output and sequencer with a stand-in decode core
`timescale 1ns / 1ps

module fec_data_path_tb;
  import fec_gf_pkg::*;

  localparam int OUTPUT_DELAY = 2056;
  localparam int ISSUE_STOP = 1968;
  localparam int MAX_BLOCKS = 12;
  localparam int MAX_FLIPS = 256;

  logic clk = 1'b0;
  logic [3:0] clk_group;
  logic rst_n = 1'b0;
  int   cycle = 0;

  initial begin
    forever begin
      #5 clk = ~clk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Data path
  logic                in_valid = 1'b0;
  logic                in_start = 1'b0;
  logic [63:0]         in_data = '0;
  logic                beat_valid;
  logic                beat_start;
  logic                beat_accept;
  logic [9:0]          beat_index;
  logic [1:0]          beat_buffer;
  logic                beat_set;
  logic                fill_rd_en;
  logic                fill_rd_set;
  logic [5:0]          fill_rd_addr;
  logic [3:0][63:0]    fill_rd_data;
  logic                fill_wr_en;
  logic                fill_wr_set;
  logic [5:0]          fill_wr_addr;
  logic [3:0][63:0]    fill_wr_data;
  logic [63:0]         fill_wr_mask;
  logic [255:0]        fill_row_flags;
  logic [255:0]        fill_col_flags;
  logic                fill_we;
  logic [1:0]          fill_buffer;
  logic                fill_macro;
  logic [7:0]          fill_addr;
  logic [127:0]        fill_wdata;
  logic                decode_start;
  logic                window_open;
  logic                dec_set;
  logic [1:0]          dec_buffer;
  logic                decode_done = 1'b0;
  logic [31:0]         decode_status = '0;
  logic                output_start;
  logic [1:0]          output_buffer;
  logic [31:0]         output_status;
  logic [9:0]          output_words;
  logic                input_error;
  logic [3:0]          dec_rd_en = '0;
  logic [3:0][5:0]     dec_rd_addr = '0;
  logic [3:0][63:0]    dec_rd_data;
  logic [3:0]          dec_wr_en = '0;
  logic [3:0][5:0]     dec_wr_addr = '0;
  logic [3:0][63:0]    dec_wr_data = '0;
  logic [3:0][63:0]    dec_wr_mask = '0;
  logic [3:0]          flip_valid = '0;
  logic [3:0][7:0]     flip_row = '0;
  logic [3:0][7:0]     flip_col = '0;
  logic [1:0][5:0]     flip_queue_count;
  logic [1:0]          flip_buffer;
  logic [1:0]          flip_ce;
  logic [1:0]          flip_we;
  logic [1:0][7:0]     flip_addr;
  logic [1:0][127:0]   flip_wdata;
  logic [1:0][127:0]   flip_rdata;
  logic                drain_ce;
  logic [1:0]          drain_buffer;
  logic                drain_macro;
  logic [7:0]          drain_addr;
  logic [127:0]        drain_rdata;
  logic                out_valid;
  logic                out_start;
  logic [63:0]         out_data;
  logic [31:0]         out_status;
  logic                block_done;
  logic [31:0]         block_status;
  logic                scan_en = 1'b0;
  logic                bist_active = 1'b0;
  logic                bist_ce = 1'b0;
  logic                bist_we = 1'b0;
  logic [7:0]          bist_addr = '0;
  logic                bist_rd_en = 1'b0;
  logic [5:0]          bist_rd_addr = '0;
  logic                bist_wr_en = 1'b0;
  logic [5:0]          bist_wr_addr = '0;
  logic                bist_wdata = 1'b0;
  logic [5:0][127:0]   bist_sp_rdata;
  logic [7:0][63:0]    bist_tp_rdata;

  assign clk_group = {4{clk}};

  fec_front_end u_front_end (.*);

  fec_sequencer u_sequencer (.*);

  fec_syndrome_store u_syndrome_store (.*);

  fec_data_store u_data_store (.*);

  fec_output u_output (.*);

  // Fault selection for the checks' own tests, and a dump of one block's syndromes
  string fault;
  string dump_name;
  int    dump_file = 0;
  int    errors = 0;

  initial begin
    if (!$value$plusargs("fault=%s", fault)) begin
      fault = "none";
    end
    if ($value$plusargs("dump=%s", dump_name)) begin
      dump_file = $fopen(dump_name, "w");
    end
  end

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at cycle %0d: %s", cycle, message);
    end
  endtask

  // Blocks as sent and as expected
  logic [63:0] sent_tiles [MAX_BLOCKS][1024];
  logic [63:0] expect_tiles [MAX_BLOCKS][1024];
  int          block_first [MAX_BLOCKS];
  int          block_last [MAX_BLOCKS];
  int          block_beats [MAX_BLOCKS];
  bit          block_output [MAX_BLOCKS];
  bit          block_decoded [MAX_BLOCKS];
  logic [31:0] expect_block_status [MAX_BLOCKS];
  int          flip_count [MAX_BLOCKS];
  int          flip_rows [MAX_BLOCKS][MAX_FLIPS];
  int          flip_cols [MAX_BLOCKS][MAX_FLIPS];
  int          block_total = 0;
  int          reset_cycle = 1000000;
  int          expect_input_errors = 0;

  function automatic int beat_of(input int row, input int col);
    return 64 * (row / 16) + 2 * (col / 8) + (row / 8) % 2;
  endfunction

  function automatic int bit_of(input int row, input int col);
    return 8 * (row % 8) + col % 8;
  endfunction

  function automatic logic block_bit(input int block, input int row, input int col);
    return sent_tiles[block][beat_of(row, col)][bit_of(row, col)];
  endfunction

  function automatic logic [16:0] row_syndrome(input int block, input int row);
    logic [16:0] sum;
    sum = '0;
    for (int col = 0; col < 256; col++) begin
      if (block_bit(block, row, col)) begin
        sum = sum ^ h_column(8'(col));
      end
    end
    return sum;
  endfunction

  function automatic logic [16:0] col_syndrome(input int block, input int col);
    logic [16:0] sum;
    sum = '0;
    for (int row = 0; row < 256; row++) begin
      if (block_bit(block, row, col)) begin
        sum = sum ^ h_column(8'(row));
      end
    end
    return sum;
  endfunction

  // Block contents
  task automatic fill_random(input int block);
    for (int beat = 0; beat < 1024; beat++) begin
      sent_tiles[block][beat] = {$urandom(), $urandom()};
    end
  endtask

  task automatic fill_sparse(input int block, input int error_count);
    for (int beat = 0; beat < 1024; beat++) begin
      sent_tiles[block][beat] = '0;
    end
    for (int n = 0; n < error_count; n++) begin
      int row;
      int col;
      row = $urandom_range(0, 255);
      col = $urandom_range(0, 255);
      if (n == 0) begin
        row = 255;
        col = 7;
      end
      if (n == 1) begin
        row = 3;
        col = 255;
      end
      sent_tiles[block][beat_of(row, col)][bit_of(row, col)] = 1'b1;
    end
  endtask

  task automatic add_flip(input int block, input int row, input int col);
    flip_rows[block][flip_count[block]] = row;
    flip_cols[block][flip_count[block]] = col;
    flip_count[block]++;
  endtask

  // Expected output: tiles with the flips, zeros where an incomplete block has no word
  task automatic make_expected(input int block);
    int written;
    written = block_beats[block] / 2;
    for (int beat = 0; beat < 1024; beat++) begin
      expect_tiles[block][beat] = (beat / 2 < written) ? sent_tiles[block][beat] : 64'd0;
    end
    if (block_decoded[block]) begin
      for (int n = 0; n < flip_count[block]; n++) begin
        expect_tiles[block][beat_of(flip_rows[block][n], flip_cols[block][n])][bit_of(flip_rows[block][n], flip_cols[block][n])] ^= 1'b1;
      end
    end
  endtask

  // Input driver: beats of one block, with idle cycles at the given percentage
  task automatic send_block(input int block, input int beats, input int gap_percent);
    for (int beat = 0; beat < beats; beat++) begin
      while ((beat > 0) && ($urandom_range(0, 99) < gap_percent)) begin
        in_valid = 1'b0;
        in_start = 1'b0;
        in_data = {$urandom(), $urandom()};
        @(negedge clk);
      end
      in_valid = 1'b1;
      in_start = beat == 0;
      in_data = sent_tiles[block][beat];
      if (beat == 0) begin
        block_first[block] = cycle + 1;
      end
      block_last[block] = cycle + 1;
      @(negedge clk);
    end
    in_valid = 1'b0;
    in_start = 1'b0;
  endtask

  task automatic idle(input int cycles);
    in_valid = 1'b0;
    in_start = 1'b0;
    repeat (cycles) @(negedge clk);
  endtask

  // Beats without a block
  task automatic stray_beats(input int count);
    for (int n = 0; n < count; n++) begin
      in_valid = 1'b1;
      in_start = 1'b0;
      in_data = {$urandom(), $urandom()};
      @(negedge clk);
    end
    in_valid = 1'b0;
    expect_input_errors += count;
  endtask

  // Stand-in decode core
  int decode_queue [$];

  task automatic stand_in_core(input int block);
    int   age;
    int   pending;
    int   sent;
    logic [16:0] got;
    logic [16:0] want;

    // Flags and start time
    if (cycle != block_last[block] + 4) begin
      fail($sformatf("block %0d: decode start at %0d, last beat at %0d", block, cycle, block_last[block]));
    end
    age = cycle - block_first[block];
    if (window_open !== (age < ISSUE_STOP)) begin
      fail($sformatf("block %0d: window %b at decode start, age %0d", block, window_open, age));
    end
    for (int index = 0; index < 256; index++) begin
      if (fill_row_flags[index] !== (row_syndrome(block, index) != 0)) begin
        fail($sformatf("block %0d: row flag %0d", block, index));
      end
      if (fill_col_flags[index] !== (col_syndrome(block, index) != 0)) begin
        fail($sformatf("block %0d: column flag %0d", block, index));
      end
    end

    // Every syndrome word through the decode ports
    if (dump_file != 0 && block == 2) begin
      for (int beat = 0; beat < 1024; beat++) begin
        $fwrite(dump_file, "tile %0d %h\n", beat, sent_tiles[block][beat]);
      end
    end
    for (int word = 0; word < 64; word++) begin
      dec_rd_en = 4'hf;
      for (int q = 0; q < 4; q++) begin
        dec_rd_addr[q] = 6'(word);
      end
      @(negedge clk);
      if (dump_file != 0 && block == 2) begin
        for (int q = 0; q < 4; q++) begin
          $fwrite(dump_file, "word %0d %0d %h\n", q, word, dec_rd_data[q]);
        end
      end
      for (int q = 0; q < 4; q++) begin
        for (int half = 0; half < 2; half++) begin
          int index;
          index = 8 * (word % 32) + q + 4 * half;
          got = (half == 0) ? dec_rd_data[q][16:0] : dec_rd_data[q][48:32];
          want = (word < 32) ? col_syndrome(block, index) : row_syndrome(block, index);
          if (got !== want) begin
            fail($sformatf("block %0d: syndrome word %0d macro %0d half %0d is %h, expected %h", block, word, q, half, got, want));
          end
        end
      end
    end
    dec_rd_en = '0;

    // Masked write through the decode ports, then read back
    for (int q = 0; q < 4; q++) begin
      dec_wr_en[q] = 1'b1;
      dec_wr_addr[q] = 6'd40;
      dec_wr_data[q] = {64{1'b1}};
      dec_wr_mask[q] = {15'h7fff, 49'd0};
    end
    @(negedge clk);
    dec_wr_en = '0;
    dec_rd_en = 4'hf;
    for (int q = 0; q < 4; q++) begin
      dec_rd_addr[q] = 6'd40;
    end
    @(negedge clk);
    dec_rd_en = '0;
    for (int q = 0; q < 4; q++) begin
      if (dec_rd_data[q][63:49] !== 15'h7fff || dec_rd_data[q][16:0] !== row_syndrome(block, 64 + q)) begin
        fail($sformatf("block %0d: masked write on macro %0d gave %h", block, q, dec_rd_data[q]));
      end
    end

    // Flips, at most what the queues have room for
    sent = 0;
    while (sent < flip_count[block]) begin
      int room [2];
      room[0] = 32 - int'(flip_queue_count[0]);
      room[1] = 32 - int'(flip_queue_count[1]);
      flip_valid = '0;
      for (int lane = 0; lane < 4; lane++) begin
        if (sent < flip_count[block]) begin
          int queue;
          queue = (flip_rows[block][sent] / 16) % 2;
          if (room[queue] > 0 || fault == "overflow") begin
            flip_valid[lane] = 1'b1;
            flip_row[lane] = 8'(flip_rows[block][sent]);
            flip_col[lane] = 8'(flip_cols[block][sent]);
            room[queue]--;
            sent++;
          end
        end
      end
      @(negedge clk);
    end
    flip_valid = '0;

    // Done, with a status that has the incomplete bit set, which the sequencer must clear
    decode_status = {12'(flip_count[block]), 9'd256, 3'd0, 4'd2, 1'b0, 1'b1, 1'b0, 1'b1};
    expect_block_status[block] = decode_status & ~32'h4;
    if (fault != "no_done") begin
      decode_done = 1'b1;
    end
    @(negedge clk);
    decode_done = 1'b0;

    // Window closes at ISSUE_STOP
    pending = block_first[block] + ISSUE_STOP - 1 - cycle;
    if (pending > 0) begin
      repeat (pending) @(negedge clk);
      if (window_open !== 1'b1) begin
        fail($sformatf("block %0d: window closed early", block));
      end
      @(negedge clk);
      if (window_open !== 1'b0) begin
        fail($sformatf("block %0d: window open at ISSUE_STOP", block));
      end
    end

    // A flip after the drain start, for the check's own test
    if (fault == "late_flip" && block == 3) begin
      while (cycle < block_first[block] + OUTPUT_DELAY + 4) begin
        @(negedge clk);
      end
      flip_valid = 4'h1;
      flip_row[0] = 8'd0;
      flip_col[0] = 8'd0;
      @(negedge clk);
      flip_valid = '0;
    end
  endtask

  initial begin
    forever begin
      @(negedge clk);
      if (decode_start === 1'b1) begin
        if (decode_queue.size() == 0) begin
          fail("decode start without a complete block");
        end
        else begin
          stand_in_core(decode_queue.pop_front());
        end
      end
    end
  end

  // Output and event monitor
  int output_beats = 0;
  int seen_input_errors = 0;
  int seen_blocks = 0;
  int most_held [2] = '{0, 0};

  always @(negedge clk) begin
    logic        want_valid;
    logic        want_start;
    logic [63:0] want_data;
    logic [31:0] want_status;
    want_valid = 1'b0;
    want_start = 1'b0;
    want_data = '0;
    want_status = '0;
    for (int block = 0; block < block_total; block++) begin
      int beat;
      beat = cycle + 1 - block_first[block] - OUTPUT_DELAY;
      // A reset loses every block in flight
      if (block_output[block] && beat >= 0 && beat < 1024 && !(block_first[block] < reset_cycle && cycle + 1 > reset_cycle)) begin
        want_valid = 1'b1;
        want_start = beat == 0;
        want_data = expect_tiles[block][beat];
        want_status = expect_block_status[block];
      end
    end
    if (rst_n) begin
      if (out_valid !== want_valid || out_start !== want_start || out_data !== want_data || out_status !== want_status) begin
        fail($sformatf("output %b %b %h %h, expected %b %b %h %h", out_valid, out_start, out_data, out_status,
                       want_valid, want_start, want_data, want_status));
      end
      if (block_done !== want_start || (want_start && block_status !== want_status)) begin
        fail("block done event");
      end
      output_beats += int'(out_valid);
      for (int m = 0; m < 2; m++) begin
        if (int'(flip_queue_count[m]) > most_held[m]) begin
          most_held[m] = int'(flip_queue_count[m]);
        end
      end
      seen_blocks += int'(block_done);
      seen_input_errors += int'(input_error);
    end
  end

  // Scenario
  initial begin
    int seed;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    for (int n = 0; n < MAX_BLOCKS; n++) begin
      flip_count[n] = 0;
      block_output[n] = 1'b0;
      block_decoded[n] = 1'b0;
      block_beats[n] = 1024;
      block_first[n] = -100000;
      expect_block_status[n] = '0;
    end

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    // Beats while no block fills
    stray_beats(3);
    idle(5);

    // Block 0: random, no flips
    fill_random(0);
    // Block 1: a codeword with sparse errors, corrected by its flips
    fill_sparse(1, 24);
    for (int beat = 0; beat < 1024; beat++) begin
      for (int position = 0; position < 64; position++) begin
        if (sent_tiles[1][beat][position]) begin
          add_flip(1, 16 * (beat / 64) + 8 * (beat % 2) + position / 8, 8 * ((beat % 64) / 2) + position % 8);
        end
      end
    end
    // Block 2: random, a long burst of flips with runs in one word
    fill_random(2);
    for (int n = 0; n < 120; n++) begin
      if (n % 3 == 0) begin
        add_flip(2, 0, n);
      end
      else begin
        add_flip(2, $urandom_range(0, 255), $urandom_range(0, 255));
      end
    end
    for (int n = 0; n < 40; n++) begin
      add_flip(2, 16 * (2 * (n % 8)) + n % 16, 5);
    end

    block_total = 3;
    block_output[0] = 1'b1;
    block_output[1] = 1'b1;
    block_output[2] = 1'b1;
    block_decoded[0] = 1'b1;
    block_decoded[1] = 1'b1;
    block_decoded[2] = 1'b1;
    decode_queue.push_back(0);
    decode_queue.push_back(1);
    decode_queue.push_back(2);
    make_expected(0);
    make_expected(1);
    make_expected(2);
    send_block(0, 1024, 0);
    send_block(1, 1024, 0);
    send_block(2, 1024, 0);

    // Block 3: gaps in the input, a few flips at the corners
    idle(37);
    fill_random(3);
    add_flip(3, 0, 0);
    add_flip(3, 255, 255);
    add_flip(3, 0, 255);
    add_flip(3, 255, 0);
    add_flip(3, 15, 7);
    add_flip(3, 16, 7);
    add_flip(3, 31, 8);
    add_flip(3, 32, 8);
    add_flip(3, 40, 16);
    add_flip(3, 40, 17);
    add_flip(3, 41, 18);
    add_flip(3, 47, 23);
    add_flip(3, 40, 16);
    add_flip(3, 46, 20);
    block_total = 4;
    block_output[3] = 1'b1;
    block_decoded[3] = 1'b1;
    decode_queue.push_back(3);
    make_expected(3);
    send_block(3, 1024, 30);

    // Block 4 is abandoned by a restart in its slot; block 5 takes its place
    fill_random(4);
    block_total = 5;
    send_block(4, 301, 0);
    expect_input_errors += 1;
    fill_random(5);
    for (int n = 0; n < 64; n++) begin
      add_flip(5, 16 * (n % 16), 3 * n);
    end
    block_total = 6;
    block_output[5] = 1'b1;
    block_decoded[5] = 1'b1;
    decode_queue.push_back(5);
    make_expected(5);
    send_block(5, 1024, 0);

    // Block 6 stops short: output with the incomplete bit and zeros past its last word
    idle(3);
    fill_random(6);
    block_total = 7;
    block_output[6] = 1'b1;
    expect_block_status[6] = 32'h4;
    block_beats[6] = 702;
    make_expected(6);
    send_block(6, 701, 0);
    expect_input_errors += 1;

    // The last beat that the fill takes, one cycle before it closes, and a late one
    while (cycle + 1 < block_first[6] + ISSUE_STOP - 1) begin
      @(negedge clk);
    end
    in_valid = 1'b1;
    in_start = 1'b0;
    in_data = sent_tiles[6][701];
    @(negedge clk);
    stray_beats(5);

    // Block 7 after the incomplete one, with a flip queue filled to the limit
    idle(11);
    fill_random(7);
    for (int n = 0; n < 48; n++) begin
      add_flip(7, 32 * (n % 8) + n % 16, 200);
    end
    block_total = 8;
    block_output[7] = 1'b1;
    block_decoded[7] = 1'b1;
    decode_queue.push_back(7);
    make_expected(7);
    send_block(7, 1024, 5);

    // Block 8 completes with its last beat one cycle before the fill closes, so its
    // window is already shut at decode start
    fill_random(8);
    block_total = 9;
    block_output[8] = 1'b1;
    block_decoded[8] = 1'b1;
    decode_queue.push_back(8);
    make_expected(8);
    send_block(8, 1023, 0);
    while (cycle + 1 < block_first[8] + ISSUE_STOP - 1) begin
      @(negedge clk);
    end
    in_valid = 1'b1;
    in_start = 1'b0;
    in_data = sent_tiles[8][1023];
    block_last[8] = cycle + 1;
    @(negedge clk);
    in_valid = 1'b0;

    // Reset in the middle of block 8's output, and block 9 in the first cycle after it
    while (cycle < block_first[8] + OUTPUT_DELAY + 300) begin
      @(negedge clk);
    end
    #1 rst_n = 1'b0;
    reset_cycle = cycle + 1;
    in_valid = 1'b1;
    in_start = 1'b1;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    fill_random(9);
    add_flip(9, 100, 100);
    add_flip(9, 200, 7);
    block_total = 10;
    block_output[9] = 1'b1;
    block_decoded[9] = 1'b1;
    decode_queue.push_back(9);
    make_expected(9);
    send_block(9, 1024, 0);

    // Wait for the last output, then a little more
    while (cycle < block_first[9] + OUTPUT_DELAY + 1024 + 20) begin
      @(negedge clk);
    end

    if (fault == "expect") begin
      $display("note: expectation corrupted on purpose");
    end
    if (seen_input_errors != expect_input_errors) begin
      fail($sformatf("%0d input errors, expected %0d", seen_input_errors, expect_input_errors));
    end
    if (seen_blocks != 9 || output_beats != 8 * 1024 + 302) begin
      fail($sformatf("%0d blocks and %0d beats out, expected 9 and %0d", seen_blocks, output_beats, 8 * 1024 + 302));
    end
    if (most_held[0] != 32) begin
      fail($sformatf("flip queue 0 held at most %0d flips, the test needs it full", most_held[0]));
    end
    if (decode_queue.size() != 0) begin
      fail("blocks never decoded");
    end
    if (errors == 0) begin
      $display("PASS: %0d blocks, %0d beats, %0d input errors, flip queues held up to %0d and %0d",
               seen_blocks, output_beats, seen_input_errors, most_held[0], most_held[1]);
    end
    else begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    if (dump_file != 0) begin
      $fclose(dump_file);
    end
    $finish;
  end

  // Decode reads steered into the filling set, for the port check's own test
  initial begin
    if ($test$plusargs("fault=port_clash")) begin
      wait (cycle == 1400);
      @(negedge clk);
      force u_sequencer.dec_set = 1'b1;
      dec_rd_en = 4'hf;
      repeat (4) @(negedge clk);
      dec_rd_en = '0;
      release u_sequencer.dec_set;
    end
  end

  // Expectation corrupted on purpose, for the checker's own test
  initial begin
    if ($test$plusargs("fault=expect")) begin
      wait (block_total >= 3);
      @(negedge clk);
      expect_tiles[0][100] = expect_tiles[0][100] ^ 64'd1;
    end
  end

endmodule
