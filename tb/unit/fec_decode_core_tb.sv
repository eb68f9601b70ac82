// Unit testbench of the decode core: scheduler, engines and update network on model macros
module fec_decode_core_tb;

  parameter int ENGINES = 2;
  // The output unit's flip queue count includes a flip from the cycle after it is presented
  parameter int COUNT_DELAY = 1;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = !clk;

  // Core ports
  logic                         decode_start;
  logic [255:0]                 fill_row_flags;
  logic [255:0]                 fill_col_flags;
  logic                         window_open;
  logic [2:0]                   stall_rows;
  logic [2:0]                   stall_cols;
  logic [1:0][5:0]              flip_queue_count;
  logic                         decode_done;
  logic [31:0]                  decode_status;

  logic [3:0]                   dec_rd_en;
  logic [3:0][5:0]              dec_rd_addr;
  logic [3:0][63:0]             dec_rd_data;
  logic [3:0]                   dec_wr_en;
  logic [3:0][5:0]              dec_wr_addr;
  logic [3:0][63:0]             dec_wr_data;
  logic [3:0][63:0]             dec_wr_mask;

  logic [3:0]                   flip_valid;
  logic [3:0][7:0]              flip_row;
  logic [3:0][7:0]              flip_col;

  // Core internals
  logic [ENGINES-1:0]           issue_valid;
  logic [ENGINES-1:0][7:0]      issue_index;
  logic [3:0]                   issue_read_valid;
  logic [3:0][5:0]              issue_read_address;
  logic [255:0]                 protect;
  logic [ENGINES-1:0]           result_valid;
  logic [ENGINES-1:0][7:0]      result_index;
  logic [ENGINES-1:0]           result_accept;
  logic [ENGINES-1:0]           result_reject;
  logic [ENGINES-1:0][1:0]      result_position_valid;
  logic [ENGINES-1:0][1:0][7:0] result_position;
  logic [ENGINES-1:0][1:0]      result_conflict;
  logic [ENGINES-1:0][16:0]     result_delta;
  logic                         active_rows;
  logic                         target_rows;
  logic [255:0]                 target_flags;
  logic [3:0]                   flag_write_valid;
  logic [3:0][4:0]              flag_write_word;
  logic [3:0][1:0]              flag_write_value;
  logic                         stall_update_valid;
  logic [1:0]                   stall_update_position_valid;
  logic [1:0][7:0]              stall_update_position;
  logic [16:0]                  stall_update_delta;
  logic [3:0]                   stall_flip_valid;
  logic [3:0][7:0]              stall_flip_row;
  logic [3:0][7:0]              stall_flip_col;
  logic [1:0][6:0]              flip_in_flight;
  logic [3:0][5:0]              update_queue_held;
  logic                         update_idle;

  fec_scheduler #(
    .ENGINES (ENGINES)
  ) u_scheduler (
    .clk_group                   ({4{clk}}),
    .rst_n                       (rst_n),
    .scan_en                     (1'b0),
    .decode_start                (decode_start),
    .fill_row_flags              (fill_row_flags),
    .fill_col_flags              (fill_col_flags),
    .window_open                 (window_open),
    .stall_rows                  (stall_rows),
    .stall_cols                  (stall_cols),
    .flip_queue_count            (flip_queue_count),
    .decode_done                 (decode_done),
    .decode_status               (decode_status),
    .issue_valid                 (issue_valid),
    .issue_index                 (issue_index),
    .issue_read_valid            (issue_read_valid),
    .issue_read_address          (issue_read_address),
    .protect                     (protect),
    .result_valid                (result_valid),
    .result_index                (result_index),
    .result_accept               (result_accept),
    .result_reject               (result_reject),
    .result_position_valid       (result_position_valid),
    .result_position             (result_position),
    .result_conflict             (result_conflict),
    .active_rows                 (active_rows),
    .target_rows                 (target_rows),
    .target_flags                (target_flags),
    .flag_write_valid            (flag_write_valid),
    .flag_write_word             (flag_write_word),
    .flag_write_value            (flag_write_value),
    .stall_update_valid          (stall_update_valid),
    .stall_update_position_valid (stall_update_position_valid),
    .stall_update_position       (stall_update_position),
    .stall_update_delta          (stall_update_delta),
    .stall_flip_valid            (stall_flip_valid),
    .stall_flip_row              (stall_flip_row),
    .stall_flip_col              (stall_flip_col),
    .flip_in_flight              (flip_in_flight),
    .update_queue_held           (update_queue_held),
    .update_idle                 (update_idle)
  );

  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    fec_bdd_engine u_engine (
      .clk_group             ({4{clk}}),
      .rst_n                 (rst_n),
      .scan_en               (1'b0),
      .issue_valid           (issue_valid[e]),
      .issue_index           (issue_index[e]),
      .read_data             (dec_rd_data),
      .protect               (protect),
      .result_valid          (result_valid[e]),
      .result_index          (result_index[e]),
      .result_accept         (result_accept[e]),
      .result_reject         (result_reject[e]),
      .result_position_valid (result_position_valid[e]),
      .result_position       (result_position[e]),
      .result_conflict       (result_conflict[e]),
      .result_delta          (result_delta[e])
    );
  end

  fec_update_network #(
    .ENGINES (ENGINES)
  ) u_update_network (
    .clk_group                   ({4{clk}}),
    .rst_n                       (rst_n),
    .scan_en                     (1'b0),
    .active_rows                 (active_rows),
    .target_rows                 (target_rows),
    .target_flags                (target_flags),
    .result_valid                (result_valid),
    .result_index                (result_index),
    .result_accept               (result_accept),
    .result_position_valid       (result_position_valid),
    .result_position             (result_position),
    .result_delta                (result_delta),
    .stall_update_valid          (stall_update_valid),
    .stall_update_position_valid (stall_update_position_valid),
    .stall_update_position       (stall_update_position),
    .stall_update_delta          (stall_update_delta),
    .stall_flip_valid            (stall_flip_valid),
    .stall_flip_row              (stall_flip_row),
    .stall_flip_col              (stall_flip_col),
    .issue_read_valid            (issue_read_valid),
    .issue_read_address          (issue_read_address),
    .dec_rd_en                   (dec_rd_en),
    .dec_rd_addr                 (dec_rd_addr),
    .dec_rd_data                 (dec_rd_data),
    .dec_wr_en                   (dec_wr_en),
    .dec_wr_addr                 (dec_wr_addr),
    .dec_wr_data                 (dec_wr_data),
    .dec_wr_mask                 (dec_wr_mask),
    .flag_write_valid            (flag_write_valid),
    .flag_write_word             (flag_write_word),
    .flag_write_value            (flag_write_value),
    .flip_valid                  (flip_valid),
    .flip_row                    (flip_row),
    .flip_col                    (flip_col),
    .flip_in_flight              (flip_in_flight),
    .update_queue_held           (update_queue_held),
    .idle                        (update_idle)
  );

  // Syndrome macros: read data the cycle after, old contents when written in the same cycle
  logic [63:0] syndrome_memory [4][64];

  always_ff @(posedge clk) begin
    for (int q = 0; q < 4; q++) begin
      if (dec_rd_en[q]) begin
        dec_rd_data[q] <= syndrome_memory[q][dec_rd_addr[q]];
      end else begin
        dec_rd_data[q] <= 64'hdead_beef_dead_beef;
      end
      if (dec_wr_en[q]) begin
        syndrome_memory[q][dec_wr_addr[q]] <= (syndrome_memory[q][dec_wr_addr[q]] & ~dec_wr_mask[q])
                                              | (dec_wr_data[q] & dec_wr_mask[q]);
      end
    end
  end

  // Flip queues: two cycles a flip, count seen COUNT_DELAY cycles after the flip
  int queue_held [2];
  int queue_peak;
  int drain_phase;
  logic [1:0][5:0] count_pipe [4];

  always_ff @(posedge clk) begin
    int arriving [2];
    arriving[0] = 0;
    arriving[1] = 0;
    for (int s = 0; s < 4; s++) begin
      if (flip_valid[s]) begin
        arriving[flip_row[s][4]]++;
      end
    end
    drain_phase <= drain_phase + 1;
    for (int m = 0; m < 2; m++) begin
      int next;
      next = queue_held[m] + arriving[m];
      if (drain_phase % 2 == 1 && queue_held[m] > 0) begin
        next = next - 1;
      end
      if (next > 32) begin
        $error("flip queue %0d overflow: %0d entries", m, next);
      end
      if (next > queue_peak) begin
        queue_peak <= next;
      end
      queue_held[m] <= next;
      count_pipe[0][m] <= 6'(next);
    end
    for (int i = 1; i < 4; i++) begin
      count_pipe[i] <= count_pipe[i - 1];
    end
  end

  assign flip_queue_count = count_pipe[COUNT_DELAY - 1];

  // Result log
  int result_file;
  bit recording;
  int cycle;
  int last_write_cycle;
  int last_flip_cycle;
  int issued_first_half;
  int first_half_end;
  int pace_window;
  int second_half_start;
  int second_half_window_decodes;
  int second_half_end;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    if (recording) begin
      for (int s = 0; s < 4; s++) begin
        if (flip_valid[s]) begin
          $fwrite(result_file, "flip %0d %0d\n", flip_row[s], flip_col[s]);
          last_flip_cycle <= cycle;
        end
      end
      if (dec_wr_en != 4'd0) begin
        last_write_cycle <= cycle;
      end
      if (u_scheduler.half_iterations == 4'd1 && issue_valid != '0) begin
        issued_first_half <= issued_first_half + $countones(issue_valid);
        first_half_end <= cycle;
      end

      // Issue pace of half-iteration 1, from its first decode on
      if (u_scheduler.half_iterations == 4'd2 && issue_valid != '0) begin
        if (second_half_start < 0) begin
          second_half_start <= cycle;
        end
        second_half_end <= cycle;
        if (second_half_start < 0 || cycle - second_half_start < pace_window) begin
          second_half_window_decodes <= second_half_window_decodes + $countones(issue_valid);
        end
      end
    end
  end

  initial begin
    string case_path;
    string result_path;
    int case_file;
    int blocks;
    int k_limit;
    int l_limit;
    int window_cycles;
    int start_cycle;
    int window_cycle;
    int scanned;
    logic [63:0] word;

    if (!$value$plusargs("cases=%s", case_path)) begin
      $fatal(1, "no +cases");
    end
    if (!$value$plusargs("results=%s", result_path)) begin
      $fatal(1, "no +results");
    end
    if (!$value$plusargs("pace_window=%d", pace_window)) begin
      $fatal(1, "no +pace_window");
    end
    case_file = $fopen(case_path, "r");
    result_file = $fopen(result_path, "w");
    scanned = $fscanf(case_file, "%d", blocks);

    decode_start = 1'b0;
    window_open = 1'b0;
    fill_row_flags = '0;
    fill_col_flags = '0;
    stall_rows = '0;
    stall_cols = '0;
    queue_held[0] = 0;
    queue_held[1] = 0;
    queue_peak = 0;
    drain_phase = 0;
    cycle = 0;
    for (int i = 0; i < 4; i++) begin
      count_pipe[i] = '0;
    end
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    repeat (2) @(posedge clk);

    for (int block = 0; block < blocks; block++) begin
      scanned = $fscanf(case_file, "%d %d %d", k_limit, l_limit, window_cycles);
      scanned = $fscanf(case_file, "%h", fill_row_flags);
      scanned = $fscanf(case_file, "%h", fill_col_flags);
      for (int q = 0; q < 4; q++) begin
        for (int w = 0; w < 64; w++) begin
          scanned = $fscanf(case_file, "%h", word);
          syndrome_memory[q][w] = word;
        end
      end
      $fwrite(result_file, "block %0d\n", block);
      queue_peak = 0;
      issued_first_half = 0;
      second_half_start = -1;
      second_half_window_decodes = 0;
      last_write_cycle = 0;
      last_flip_cycle = 0;

      @(negedge clk);
      recording = 1'b1;
      decode_start = 1'b1;
      window_open = 1'b1;
      stall_rows = 3'(k_limit);
      stall_cols = 3'(l_limit);
      start_cycle = cycle;
      window_cycle = -1;
      @(negedge clk);
      decode_start = 1'b0;
      while (!decode_done) begin
        if (cycle - start_cycle >= window_cycles && window_open) begin
          window_open = 1'b0;
          window_cycle = cycle;
        end
        if (cycle - start_cycle > 20000) begin
          $fatal(1, "block %0d: no decode_done", block);
        end
        @(negedge clk);
      end
      $fwrite(result_file, "status %08x\n", decode_status);
      repeat (4) @(negedge clk);
      recording = 1'b0;
      window_open = 1'b0;
      $fwrite(result_file, "row_flags %064x\n", u_scheduler.row_flags);
      $fwrite(result_file, "col_flags %064x\n", u_scheduler.col_flags);
      for (int q = 0; q < 4; q++) begin
        for (int w = 0; w < 64; w++) begin
          $fwrite(result_file, "word %016x\n", syndrome_memory[q][w]);
        end
      end
      $fwrite(result_file, "figure decode_cycles %0d\n", cycle - start_cycle);
      $fwrite(result_file, "figure flip_queue_peak %0d\n", queue_peak);
      $fwrite(result_file, "figure first_half_decodes %0d\n", issued_first_half);
      if (issued_first_half > 0) begin
        $fwrite(result_file, "figure first_half_issue_cycles %0d\n", first_half_end - start_cycle);
      end
      if (second_half_start >= 0) begin
        $fwrite(result_file, "figure second_half_window_decodes %0d\n", second_half_window_decodes);
        $fwrite(result_file, "figure second_half_issue_span %0d\n", second_half_end - second_half_start);
      end
      if (window_cycle >= 0) begin
        $fwrite(result_file, "figure window_to_last_write %0d\n",
                (last_write_cycle > window_cycle) ? last_write_cycle - window_cycle : 0);
        $fwrite(result_file, "figure window_to_last_flip %0d\n",
                (last_flip_cycle > window_cycle) ? last_flip_cycle - window_cycle : 0);
      end
      while (queue_held[0] != 0 || queue_held[1] != 0) begin
        @(negedge clk);
      end
      repeat (4) @(negedge clk);
    end
    $fclose(result_file);
    $finish;
  end

endmodule
