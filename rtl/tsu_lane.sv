// Search lane

module tsu_lane #(
  parameter int COMPARE_WIDTH = 4
) (
  input  logic         clk,
  input  logic         rst_n,

  // Batch runs
  input  logic         run_valid,
  input  logic [255:0] run_data,
  input  logic         run_first,
  input  logic         run_last,
  input  logic [31:0]  run_root,
  input  logic [3:0]   run_height,
  output logic         run_free,

  // Node requests
  output logic         req_valid,
  output logic [31:0]  req_node,
  output logic [5:0]   req_slot,
  input  logic         req_credit,

  // Node returns
  input  logic         ret_valid,
  input  logic [5:0]   ret_slot,
  input  logic         ret_error,
  input  logic [511:0] ret_data,

  // Results
  output logic         res_valid,
  output logic [1:0]   res_keep,
  output logic [127:0] res_data,
  output logic [3:0]   res_count,
  output logic         res_pending,
  input  logic         res_grant,

  // Scan
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out
);


  // Result FIFO depth for two records a cycle. The compare reserves the records of a row from its
  // issue until they are written five cycles later. At width 4 a row issues every other cycle, so
  // the FIFO covers two rows in flight, the issuing row and the four records sent in the two
  // cycles before the next write: 4 x 4 = 16. At width 2 a row issues every cycle, so it covers
  // five rows in flight, the issuing row and one beat: 2 x 6 + 2 = 14.
  localparam int RESULT_DEPTH = (COMPARE_WIDTH == 4) ? 16 : 14;

  // Reset register
  logic         reset_n;

  // Input port registers
  logic         run_valid_q;
  logic [255:0] run_data_q;
  logic         run_first_q;
  logic         run_last_q;
  logic [31:0]  run_root_q;
  logic [3:0]   run_height_q;
  logic         req_credit_q;
  logic         ret_valid_q;
  logic [5:0]   ret_slot_q;
  logic         ret_error_q;
  logic [511:0] ret_data_q;
  logic         res_grant_q;
  logic         run_clock;
  logic         ret_clock;
  logic         res_clock;

  // Batch store
  logic         ing_wr_valid;
  logic [5:0]   ing_wr_row;
  logic [255:0] ing_wr_data;
  logic         ing_done;
  logic [6:0]   ing_runs;
  logic [31:0]  ing_root;
  logic [3:0]   ing_height;
  logic         lane_free;
  logic         batch_ready;
  logic [6:0]   batch_runs;
  logic [31:0]  batch_root;
  logic [3:0]   batch_height;
  logic         walk_rd_en;
  logic [5:0]   walk_rd_row;
  logic [255:0] walk_rd_data;
  logic         batch_release;

  // Walk
  logic         req_fire;
  logic [31:0]  req_fire_node;
  logic [5:0]   req_fire_slot;
  logic [5:0]   lookup_slot;
  logic [7:0]   lookup_first;
  logic [7:0]   lookup_last;
  logic         inject_valid;
  logic [5:0]   inject_slot;
  logic [7:0]   inject_last;
  logic         level_root;
  logic         level_leaf;
  logic         compare_busy;

  // Node buffer and compare
  logic         bypass;
  logic         queued_valid;
  logic [5:0]   queued_slot;
  logic         queued_error;
  logic [7:0]   queued_first;
  logic [7:0]   queued_last;
  logic         queued_take;
  logic [511:0] buffer_data;
  logic         node_written;
  logic         queue_busy;
  logic         slot_free;
  logic [5:0]   slot_free_index;
  logic         compare_rd_en;
  logic [5:0]   compare_rd_row;
  logic         entry_valid;
  logic [63:0]  entry_data;
  logic         pipeline_busy;

  // Results
  logic [COMPARE_WIDTH-1:0]       result_valid;
  logic [COMPARE_WIDTH-1:0][49:0] result_data;
  logic [1:0]                     result_pop;
  logic                           results_pending;
  logic                           beat_valid;
  logic [1:0]                     beat_keep;
  logic [49:0]                    beat_first;
  logic [49:0]                    beat_second;
  logic [3:0]                     beats_held;

  // Hold the checks off until the first reset has ended, since the state before it is random
  // The reset arrives through flops that also start random, so a low level counts as the
  // reset only once it has lasted eight cycles. The core reset lasts at least 64.
  bit       checks_armed = 1'b0;
  bit [3:0] reset_cycles = 4'd0;

  always_ff @(posedge clk) begin
    if (reset_n !== 1'b0) begin
      reset_cycles <= 4'd0;
    end else if (reset_cycles < 4'd8) begin
      reset_cycles <= reset_cycles + 4'd1;
    end
    if (reset_n === 1'b1 && reset_cycles == 4'd8) begin
      checks_armed <= 1'b1;
    end
  end

  // Capture the reset next to its pin like every other input
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Capture every input next to its pin
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      run_valid_q  <= 1'b0;
      req_credit_q <= 1'b0;
      ret_valid_q  <= 1'b0;
      res_grant_q  <= 1'b0;
    end else begin
      run_valid_q  <= run_valid;
      req_credit_q <= req_credit;
      ret_valid_q  <= ret_valid;
      res_grant_q  <= res_grant;
    end
  end

  always_ff @(posedge clk) begin
    run_first_q  <= run_first;
    run_last_q   <= run_last;
    run_root_q   <= run_root;
    run_height_q <= run_height;
    ret_slot_q   <= ret_slot;
    ret_error_q  <= ret_error;
  end

  tsu_clock_gate u_run_gate (
    .clk     (clk),
    .enable  (run_valid),
    .scan_en (scan_en),
    .gclk    (run_clock)
  );

  always_ff @(posedge run_clock) begin
    run_data_q <= run_data;
  end

  tsu_clock_gate u_ret_gate (
    .clk     (clk),
    .enable  (ret_valid),
    .scan_en (scan_en),
    .gclk    (ret_clock)
  );

  always_ff @(posedge ret_clock) begin
    ret_data_q <= ret_data;
  end

  // Drive every output from a register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      run_free    <= 1'b0;
      req_valid   <= 1'b0;
      res_valid   <= 1'b0;
      res_keep    <= 2'b01;
      res_count   <= '0;
      res_pending <= 1'b0;
    end else begin
      run_free    <= lane_free & ~run_valid & ~run_valid_q;
      req_valid   <= req_fire;
      res_valid   <= beat_valid;
      res_count   <= beats_held;
      res_pending <= results_pending;
      if (beat_valid) begin
        res_keep <= beat_keep;
      end
    end
  end

  always_ff @(posedge clk) begin
    req_node <= req_fire_node;
    req_slot <= req_fire_slot;
  end

  tsu_clock_gate u_res_gate (
    .clk     (clk),
    .enable  (beat_valid),
    .scan_en (scan_en),
    .gclk    (res_clock)
  );

  always_ff @(posedge res_clock) begin
    res_data[49:0]   <= beat_first;
    res_data[113:64] <= beat_second;
  end

  assign res_data[63:50]   = '0;
  assign res_data[127:114] = '0;

  // Scan chains are stitched after placement
  assign scan_out = 4'd0;

  // Batch store
  tsu_lane_ingest u_ingest (
    .clk          (clk),
    .rst_n        (reset_n),
    .run_valid    (run_valid_q),
    .run_data     (run_data_q),
    .run_first    (run_first_q),
    .run_last     (run_last_q),
    .run_root     (run_root_q),
    .run_height   (run_height_q),
    .ing_wr_valid (ing_wr_valid),
    .ing_wr_row   (ing_wr_row),
    .ing_wr_data  (ing_wr_data),
    .ing_done     (ing_done),
    .ing_runs     (ing_runs),
    .ing_root     (ing_root),
    .ing_height   (ing_height)
  );

  tsu_lane_merge u_merge (
    .clk           (clk),
    .rst_n         (reset_n),
    .ing_wr_valid  (ing_wr_valid),
    .ing_wr_row    (ing_wr_row),
    .ing_wr_data   (ing_wr_data),
    .ing_done      (ing_done),
    .ing_runs      (ing_runs),
    .ing_root      (ing_root),
    .ing_height    (ing_height),
    .lane_free     (lane_free),
    .batch_ready   (batch_ready),
    .batch_runs    (batch_runs),
    .batch_root    (batch_root),
    .batch_height  (batch_height),
    .walk_rd_en    (walk_rd_en),
    .walk_rd_row   (walk_rd_row),
    .walk_rd_data  (walk_rd_data),
    .batch_release (batch_release),
    .scan_en       (scan_en)
  );

  // Walk
  assign compare_busy = pipeline_busy | queue_busy;

  tsu_lane_walk u_walk (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .batch_ready     (batch_ready),
    .batch_runs      (batch_runs),
    .batch_root      (batch_root),
    .batch_height    (batch_height),
    .walk_rd_en      (walk_rd_en),
    .walk_rd_row     (walk_rd_row),
    .first_key       (walk_rd_data[31:0]),
    .batch_release   (batch_release),
    .req_fire        (req_fire),
    .req_node        (req_fire_node),
    .req_slot        (req_fire_slot),
    .req_credit      (req_credit_q),
    .lookup_slot     (lookup_slot),
    .lookup_first    (lookup_first),
    .lookup_last     (lookup_last),
    .slot_free       (slot_free),
    .slot_free_index (slot_free_index),
    .inject_valid    (inject_valid),
    .inject_slot     (inject_slot),
    .inject_last     (inject_last),
    .compare_rd_en   (compare_rd_en),
    .compare_rd_row  (compare_rd_row),
    .entry_valid     (entry_valid),
    .entry_data      (entry_data),
    .compare_busy    (compare_busy),
    .level_root      (level_root),
    .level_leaf      (level_leaf)
  );

  // Node buffer
  tsu_lane_nodebuf u_nodebuf (
    .clk          (clk),
    .rst_n        (reset_n),
    .ret_valid    (ret_valid_q),
    .ret_slot     (ret_slot_q),
    .ret_error    (ret_error_q),
    .ret_data     (ret_data_q),
    .bypass       (bypass),
    .inject_valid (inject_valid),
    .inject_slot  (inject_slot),
    .inject_last  (inject_last),
    .lookup_slot  (lookup_slot),
    .lookup_first (lookup_first),
    .lookup_last  (lookup_last),
    .queued_valid (queued_valid),
    .queued_slot  (queued_slot),
    .queued_error (queued_error),
    .queued_first (queued_first),
    .queued_last  (queued_last),
    .queued_take  (queued_take),
    .buffer_data  (buffer_data),
    .node_written (node_written),
    .queue_busy   (queue_busy)
  );

  // Compare
  tsu_lane_compare #(
    .COMPARE_WIDTH (COMPARE_WIDTH),
    .RESULT_DEPTH  (RESULT_DEPTH)
  ) u_compare (
    .clk              (clk),
    .rst_n            (reset_n),
    .scan_en          (scan_en),
    .level_root       (level_root),
    .level_leaf       (level_leaf),
    .beat_valid       (ret_valid_q),
    .beat_error       (ret_error_q),
    .beat_slot        (ret_slot_q),
    .beat_first       (lookup_first),
    .beat_last        (lookup_last),
    .beat_data        (ret_data_q),
    .bypass           (bypass),
    .queued_valid     (queued_valid),
    .queued_slot      (queued_slot),
    .queued_error     (queued_error),
    .queued_first     (queued_first),
    .queued_last      (queued_last),
    .queued_take      (queued_take),
    .buffer_data      (buffer_data),
    .slot_free        (slot_free),
    .slot_free_index  (slot_free_index),
    .rd_en            (compare_rd_en),
    .rd_row           (compare_rd_row),
    .rd_data          (walk_rd_data),
    .entry_valid      (entry_valid),
    .entry_data       (entry_data),
    .result_valid     (result_valid),
    .result_data      (result_data),
    .result_pop       (result_pop),
    .results_pending  (results_pending),
    .busy             (pipeline_busy)
  );

  // Result FIFO
  tsu_lane_result #(
    .COMPARE_WIDTH (COMPARE_WIDTH),
    .DEPTH         (RESULT_DEPTH)
  ) u_result (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .push_valid      (result_valid),
    .push_data       (result_data),
    .results_pending (results_pending),
    .pop_count       (result_pop),
    .grant           (res_grant_q),
    .held            (beats_held),
    .beat_valid      (beat_valid),
    .beat_keep       (beat_keep),
    .beat_first      (beat_first),
    .beat_second     (beat_second)
  );

  // A node captured at edge n is written into the buffer or taken by the compare at edge n+1
  a_return_latency: assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || !checks_armed) ret_valid |=> node_written);

endmodule
