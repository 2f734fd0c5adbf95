// Batch dealer

module tsu_dealer (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic          claim,
  output logic [2:0]    deal_lane,
  output logic          deal_ready,
  output logic          deal_ready_after,

  input  logic          run_valid,
  input  logic [195:0]  run_records,
  input  logic          run_first,
  input  logic          run_last,
  input  logic [2:0]    run_lane,
  input  logic [31:0]   run_root,
  input  logic [3:0]    run_height,
  input  logic [2:0]    run_count,

  input  logic [7:0]    result_pop,
  input  logic          result_pair,

  input  logic [7:0]    lane_rst_n,
  input  logic [7:0]    lane_run_free,
  output logic [7:0]    lane_run_valid,
  output logic [2047:0] lane_run_data,
  output logic [7:0]    lane_run_first,
  output logic [7:0]    lane_run_last,
  output logic [255:0]  lane_run_root,
  output logic [31:0]   lane_run_height,

  output logic [7:0]    lane_active,
  output logic [47:0]   lane_head_age,
  output logic          busy
);

  localparam int LANES   = 8;
  localparam int DEPTH   = 4;
  localparam int PAYLOAD = 196 + 2 + 32 + 4;

  logic [7:0]         free_arrival;
  logic [7:0]         seen_free;
  logic [7:0]         pending;
  logic [2:0]         batches [LANES];
  logic [2:0]         batches_kept [LANES];
  logic [7:0]         usable;
  logic [7:0]         usable_after;
  logic [7:0]         claimed;
  logic [7:0]         finish;
  logic [7:0]         finish_q;
  logic [2:0]         last_claim_q;
  logic [2:0]         pick_idle;
  logic [2:0]         pick_claim;

  logic [2:0]         current_lane_q;
  logic [5:0]         age_next_q;
  logic [5:0]         current_age_q;
  logic [8:0]         batch_total_q;
  logic [2:0]         deal_index;
  logic [7:0]         deal_valid;
  logic [8:0]         total_now;
  logic [5:0]         entry_age;

  logic               push_q;
  logic [2:0]         push_lane_q;
  logic [5:0]         push_age_q;
  logic [8:0]         push_total_q;
  logic               entry_q;
  logic [2:0]         entry_lane_q;
  logic [5:0]         entry_age_q;
  logic [11:0]        entry_mark_q;

  logic [11:0]        dealt_mark [LANES];
  logic [11:0]        received   [LANES];
  logic [5:0]         queue_age  [LANES][DEPTH];
  logic [11:0]        queue_mark [LANES][DEPTH];
  logic [DEPTH-1:0]   queue_valid [LANES];
  logic [1:0]         queue_head [LANES];
  logic [1:0]         queue_tail [LANES];

  logic [7:0]         stage_east_valid;
  logic [PAYLOAD-1:0] stage_east_data;
  logic [5:0]         stage_column3_valid;
  logic [PAYLOAD-1:0] stage_column3_data;
  logic [3:0]         stage_middle_valid;
  logic [PAYLOAD-1:0] stage_middle_data;

  // Lowest set bit of a mask
  function automatic logic [2:0] lowest(input logic [7:0] mask);
    logic [2:0] index;
    index = '0;
    for (int n = 7; n >= 0; n--) begin
      if (mask[n]) begin
        index = 3'(n);
      end
    end
    return index;
  endfunction

  // First set bit of a mask after a given lane, wrapping
  function automatic logic [2:0] next_after(input logic [7:0] mask, input logic [2:0] last);
    logic [7:0] ahead;
    ahead = mask & ~((8'd2 << last) - 8'd1);
    return (ahead != 8'd0) ? lowest(ahead) : lowest(mask);
  endfunction

  // Two or more lanes in a mask
  function automatic logic two_or_more(input logic [7:0] mask);
    return |(mask & (mask - 8'd1));
  endfunction

  // Bring run_free east, reset to busy in every stage
  generate
    for (genvar n = 0; n < LANES; n++) begin : g_free
      localparam int COLUMN = n % 4;
      if (COLUMN == 3) begin : g_near
        assign free_arrival[n] = lane_run_free[n] & lane_rst_n[n];
      end else if (COLUMN == 2) begin : g_column3
        tsu_flag_stage u_column3 (
          .clk   (clk),
          .rst_n (rst_n),
          .d     (lane_run_free[n] & lane_rst_n[n]),
          .q     (free_arrival[n])
        );
      end else begin : g_far
        logic middle;

        tsu_flag_stage u_middle (
          .clk   (clk),
          .rst_n (rst_n),
          .d     (lane_run_free[n] & lane_rst_n[n]),
          .q     (middle)
        );

        tsu_flag_stage u_column3 (
          .clk   (clk),
          .rst_n (rst_n),
          .d     (middle),
          .q     (free_arrival[n])
        );
      end
    end
  endgenerate

  // Lanes that can take a batch now
  always_comb begin
    for (int n = 0; n < LANES; n++) begin
      usable[n]  = seen_free[n] & ~pending[n] & (batches[n] != 3'(DEPTH));
      claimed[n] = claim & (deal_lane == 3'(n));
    end
  end

  assign usable_after = usable & ~(8'd1 << deal_lane);
  assign pick_idle    = next_after(usable, last_claim_q);
  assign pick_claim   = next_after(usable_after, deal_lane);

  // Offer a lane to the next batch; claim arrives late in the cycle, so
  // both outcomes are prepared and claim only selects.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      deal_lane        <= '0;
      deal_ready       <= 1'b0;
      deal_ready_after <= 1'b0;
      last_claim_q     <= '0;
    end else if (claim) begin
      deal_lane        <= pick_claim;
      deal_ready       <= |usable_after;
      deal_ready_after <= two_or_more(usable_after);
      last_claim_q     <= deal_lane;
    end else begin
      deal_lane        <= pick_idle;
      deal_ready       <= |usable;
      deal_ready_after <= two_or_more(usable);
    end
  end

  // Count each lane's batches without a claim first, so that the late claim only selects
  always_comb begin
    for (int n = 0; n < LANES; n++) begin
      batches_kept[n] = batches[n] - 3'(finish_q[n]);
    end
  end

  // Track each lane: seen free, pending fall, batches not finished
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seen_free <= '0;
      pending   <= '0;
      for (int n = 0; n < LANES; n++) begin
        batches[n] <= '0;
      end
    end else begin
      seen_free <= free_arrival;
      pending   <= (pending & seen_free) | claimed;
      for (int n = 0; n < LANES; n++) begin
        batches[n] <= claimed[n] ? batches_kept[n] + 3'd1 : batches_kept[n];
      end
    end
  end

  assign busy = |{batches[0], batches[1], batches[2], batches[3],
                  batches[4], batches[5], batches[6], batches[7]};

  // Deal each run to its lane
  assign deal_index = run_first ? run_lane : current_lane_q;
  assign deal_valid = run_valid ? (8'd1 << deal_index) : 8'd0;
  assign total_now  = (run_first ? 9'd0 : batch_total_q) + 9'(run_count);
  assign entry_age  = run_first ? age_next_q : current_age_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_lane_q <= '0;
      current_age_q  <= '0;
      age_next_q     <= '0;
      batch_total_q  <= '0;
      push_q         <= 1'b0;
      push_lane_q    <= '0;
      push_age_q     <= '0;
      push_total_q   <= '0;
    end else begin
      push_q <= run_valid & run_last;
      if (run_valid) begin
        current_lane_q <= deal_index;
        current_age_q  <= entry_age;
        batch_total_q  <= total_now;
        push_lane_q    <= deal_index;
        push_age_q     <= entry_age;
        push_total_q   <= total_now;
      end
      if (run_valid && run_first) begin
        age_next_q <= age_next_q + 6'd1;
      end
    end
  end

  // Work out the batch's running result mark
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_q      <= 1'b0;
      entry_lane_q <= '0;
      entry_age_q  <= '0;
      entry_mark_q <= '0;
      for (int n = 0; n < LANES; n++) begin
        dealt_mark[n] <= '0;
      end
    end else begin
      entry_q <= push_q;
      if (push_q) begin
        entry_lane_q             <= push_lane_q;
        entry_age_q              <= push_age_q;
        entry_mark_q             <= dealt_mark[push_lane_q] + 12'(push_total_q);
        dealt_mark[push_lane_q]  <= dealt_mark[push_lane_q] + 12'(push_total_q);
      end
    end
  end

  // Batch records per lane, oldest first. A finished batch leaves at the
  // edge after it is found, and the head is not tested in between.
  always_comb begin
    for (int n = 0; n < LANES; n++) begin
      finish[n] = queue_valid[n][queue_head[n]] & ~finish_q[n]
                & (received[n] - queue_mark[n][queue_head[n]] < 12'd2048);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finish_q <= '0;
      for (int n = 0; n < LANES; n++) begin
        received[n]    <= '0;
        queue_valid[n] <= '0;
        queue_head[n]  <= '0;
        queue_tail[n]  <= '0;
      end
    end else begin
      finish_q <= finish;
      for (int n = 0; n < LANES; n++) begin
        received[n] <= received[n] + (result_pop[n] ? (result_pair ? 12'd2 : 12'd1) : 12'd0);
        if (finish_q[n]) begin
          queue_valid[n][queue_head[n]] <= 1'b0;
          queue_head[n]                 <= queue_head[n] + 2'd1;
        end
        if (entry_q && entry_lane_q == 3'(n)) begin
          queue_valid[n][queue_tail[n]] <= 1'b1;
          queue_tail[n]                 <= queue_tail[n] + 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (entry_q) begin
      queue_age[entry_lane_q][queue_tail[entry_lane_q]]  <= entry_age_q;
      queue_mark[entry_lane_q][queue_tail[entry_lane_q]] <= entry_mark_q;
    end
  end

  // Oldest unfinished batch of each lane, for the read arbiter
  always_comb begin
    for (int n = 0; n < LANES; n++) begin
      lane_active[n]          = queue_valid[n][queue_head[n]] & ~finish_q[n];
      lane_head_age[6*n +: 6] = queue_age[n][queue_head[n]];
    end
  end

  // Run bus west: the dealer register feeds column 3, the column 3 stage
  // feeds column 2 and the middle stage feeds columns 1 and 0.
  tsu_bus_stage #(
    .VALID_WIDTH (8),
    .DATA_WIDTH  (PAYLOAD)
  ) u_stage_east (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .valid_in  (deal_valid),
    .data_in   ({run_records, run_first, run_last, run_root, run_height}),
    .valid_out (stage_east_valid),
    .data_out  (stage_east_data)
  );

  tsu_bus_stage #(
    .VALID_WIDTH (6),
    .DATA_WIDTH  (PAYLOAD)
  ) u_stage_column3 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .valid_in  ({stage_east_valid[6:4], stage_east_valid[2:0]}),
    .data_in   (stage_east_data),
    .valid_out (stage_column3_valid),
    .data_out  (stage_column3_data)
  );

  tsu_bus_stage #(
    .VALID_WIDTH (4),
    .DATA_WIDTH  (PAYLOAD)
  ) u_stage_middle (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .valid_in  ({stage_column3_valid[4:3], stage_column3_valid[1:0]}),
    .data_in   (stage_column3_data),
    .valid_out (stage_middle_valid),
    .data_out  (stage_middle_data)
  );

  assign lane_run_valid = {stage_east_valid[7], stage_column3_valid[5], stage_middle_valid[3:2],
                           stage_east_valid[3], stage_column3_valid[2], stage_middle_valid[1:0]};

  // Lane run ports, records widened to 64 bits
  generate
    for (genvar n = 0; n < LANES; n++) begin : g_port
      localparam int COLUMN = n % 4;
      logic [PAYLOAD-1:0] payload;
      logic [195:0]       records;

      if (COLUMN == 3) begin : g_east
        assign payload = stage_east_data;
      end else if (COLUMN == 2) begin : g_column3
        assign payload = stage_column3_data;
      end else begin : g_middle
        assign payload = stage_middle_data;
      end

      assign {records, lane_run_first[n], lane_run_last[n],
              lane_run_root[32*n +: 32], lane_run_height[4*n +: 4]} = payload;

      for (genvar r = 0; r < 4; r++) begin : g_record
        assign lane_run_data[256*n + 64*r +: 64] = {15'd0, records[49*r +: 49]};
      end
    end
  endgenerate

endmodule
