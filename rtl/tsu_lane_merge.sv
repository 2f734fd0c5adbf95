// Lane batch store and run merge

module tsu_lane_merge (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ing_wr_valid,
  input  logic [5:0]   ing_wr_row,
  input  logic [255:0] ing_wr_data,
  input  logic         ing_done,
  input  logic [6:0]   ing_runs,
  input  logic [31:0]  ing_root,
  input  logic [3:0]   ing_height,
  output logic         lane_free,
  output logic         batch_ready,
  output logic [6:0]   batch_runs,
  output logic [31:0]  batch_root,
  output logic [3:0]   batch_height,
  input  logic         walk_rd_en,
  input  logic [5:0]   walk_rd_row,
  output logic [255:0] walk_rd_data,
  input  logic         batch_release,
  input  logic         scan_en
);

  // Hold the checks off until the first reset has ended, since the state before it is random
  // The reset arrives through flops that also start random, so a low level counts as the
  // reset only once it has lasted eight cycles. The core reset lasts at least 64.
  bit       checks_armed = 1'b0;
  bit [3:0] reset_cycles = 4'd0;

  always_ff @(posedge clk) begin
    if (rst_n !== 1'b0) begin
      reset_cycles <= 4'd0;
    end else if (reset_cycles < 4'd8) begin
      reset_cycles <= reset_cycles + 4'd1;
    end
    if (rst_n === 1'b1 && reset_cycles == 4'd8) begin
      checks_armed <= 1'b1;
    end
  end


  typedef enum logic [1:0] {
    IDLE,
    LAUNCH,
    RUN
  } pass_state_t;

  // Batch bookkeeping, SRAM select 0 is u_batch_a
  pass_state_t state;
  logic        pass_active;
  logic        ingesting;
  logic        fill_sel;
  logic        sorted_sel;
  logic        source_sel;
  logic        pending_valid;
  logic        pending_sel;
  logic [6:0]  pending_runs;
  logic [31:0] pending_root;
  logic [3:0]  pending_height;
  logic        start_batch;
  logic        pass_setup;
  logic [5:0]  setup_rows;

  // Pass sequence
  logic [5:0]  run_rows;
  logic [7:0]  rows_left;
  logic [7:0]  right_span;
  logic [7:0]  next_remaining [2];
  logic        more_passes;
  logic        pass_over;
  logic        merge_end;

  // Input run streams, index 0 for the left run of each pair and 1 for the right.
  // Each stream holds two rows and a head record and refills a row as soon as one
  // is drained, so the compare loop never waits on an SRAM read.
  logic [6:0]   stream_row [2];
  logic [6:0]   stream_next [2];
  logic         read_wanted [2];
  logic         read_starved [2];
  logic         read_grant [2];
  logic         arriving [2];
  logic [1:0]   slot_full [2];
  logic         fill_slot [2];
  logic         drain_slot [2];
  logic [1:0]   record_index [2];
  logic [255:0] slot_row [2][2];
  logic [63:0]  follow_record [2];
  logic         follow_valid [2];
  logic         load_head [2];
  logic         head_valid [2];
  logic [63:0]  head_record [2];
  logic [7:0]   remaining [2];
  logic         has_records [2];
  logic         last_record [2];

  // Select and write back
  logic         advance;
  logic         left_first;
  logic         take [2];
  logic [1:0]   write_index;
  logic         write_pending;
  logic [5:0]   write_row;
  logic [255:0] out_row;

  // SRAM ports
  logic         merge_read;
  logic [5:0]   read_row;
  logic         read_b;
  logic [255:0] read_data;
  logic [255:0] write_data;
  logic [255:0] rdata_a;
  logic [255:0] rdata_b;
  logic         sram_ce [2];
  logic         sram_we [2];
  logic [5:0]   sram_addr [2];

  // Head clock
  logic         head_clk;

  assign pass_active = state != IDLE;
  assign lane_free   = ~pass_active & ~pending_valid & ~ingesting & ~ing_wr_valid;

  // Start the waiting batch once the walk has let go of its SRAM
  assign start_batch = pending_valid & ~batch_ready & ~pass_active;

  // Decide the next pass
  assign pass_over   = (state == RUN) & ~has_records[0] & ~has_records[1];
  assign more_passes = {run_rows, 1'b0} < batch_runs;
  assign pass_setup  = (start_batch & (pending_runs != 7'd1)) | (pass_over & more_passes);
  assign setup_rows  = start_batch ? 6'd1 : {run_rows[4:0], 1'b0};

  // Batch bookkeeping
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state          <= IDLE;
      ingesting      <= 1'b0;
      fill_sel       <= 1'b0;
      sorted_sel     <= 1'b0;
      source_sel     <= 1'b0;
      pending_valid  <= 1'b0;
      pending_sel    <= 1'b0;
      pending_runs   <= 7'd1;
      pending_root   <= '0;
      pending_height <= 4'd1;
      batch_ready    <= 1'b0;
      batch_runs     <= 7'd1;
      batch_root     <= '0;
      batch_height   <= 4'd1;
      run_rows       <= 6'd1;
    end else begin
      // Track the ingest into the free SRAM
      if (ing_wr_valid) begin
        ingesting <= 1'b1;
      end
      if (ing_done) begin
        ingesting      <= 1'b0;
        pending_valid  <= 1'b1;
        pending_sel    <= fill_sel;
        pending_runs   <= ing_runs;
        pending_root   <= ing_root;
        pending_height <= ing_height;
      end

      // Free the walked SRAM
      if (batch_release) begin
        batch_ready <= 1'b0;
      end

      // Take the waiting batch; a single run is already sorted
      if (start_batch) begin
        pending_valid <= 1'b0;
        batch_runs    <= pending_runs;
        batch_root    <= pending_root;
        batch_height  <= pending_height;
        if (pending_runs == 7'd1) begin
          batch_ready <= 1'b1;
          sorted_sel  <= pending_sel;
          fill_sel    <= ~pending_sel;
        end else begin
          state      <= LAUNCH;
          source_sel <= pending_sel;
        end
      end

      // Step through the passes
      if (pass_setup) begin
        run_rows <= setup_rows;
      end
      if (state == LAUNCH) begin
        state <= RUN;
      end
      if (pass_over) begin
        if (more_passes) begin
          state      <= LAUNCH;
          source_sel <= ~source_sel;
        end else begin
          state       <= IDLE;
          batch_ready <= 1'b1;
          sorted_sel  <= ~source_sel;
          fill_sel    <= source_sel;
        end
      end
    end
  end

  // Size the next pair of runs from the rows left in the pass
  assign right_span        = rows_left - {2'b00, run_rows};
  assign next_remaining[0] = {clip_rows(rows_left, run_rows), 2'b00};
  assign next_remaining[1] = {clip_rows(right_span, run_rows), 2'b00};

  function automatic logic [5:0] clip_rows(logic [7:0] span, logic [5:0] limit);
    logic [5:0] rows;
    if (span[7]) begin
      rows = '0;
    end else if (span[6:0] > {1'b0, limit}) begin
      rows = limit;
    end else begin
      rows = span[5:0];
    end
    return rows;
  endfunction

  // Count down the rows of the pass, going negative after the last pair
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rows_left <= '0;
    end else if (pass_setup) begin
      rows_left <= {1'b0, start_batch ? pending_runs : batch_runs};
    end else if ((state == LAUNCH) || merge_end) begin
      rows_left <= rows_left - {1'b0, run_rows, 1'b0};
    end
  end

  // Choose one stream read a cycle, an empty stream first
  always_comb begin
    for (int side = 0; side < 2; side++) begin
      read_wanted[side]  = pass_active
                         & (stream_row[side] < batch_runs)
                         & ~(slot_full[side][0] & slot_full[side][1])
                         & ~(arriving[side] & (slot_full[side][0] | slot_full[side][1]));
      read_starved[side] = ~slot_full[side][0] & ~slot_full[side][1] & ~arriving[side];
    end
  end

  assign read_grant[0] = read_wanted[0] & (read_starved[0] | ~read_wanted[1] | ~read_starved[1]);
  assign read_grant[1] = read_wanted[1] & ~read_grant[0];
  assign merge_read    = read_grant[0] | read_grant[1];
  assign read_row      = read_grant[0] ? stream_row[0][5:0] : stream_row[1][5:0];

  // Step each stream to its next row, skipping the other stream's run
  assign stream_next[0] = ((stream_row[0] | {1'b0, run_rows}) + 7'd1) & ~{1'b0, run_rows};
  assign stream_next[1] = (stream_row[1] + 7'd1) | {1'b0, run_rows};

  // Find the record that follows each head
  always_comb begin
    for (int side = 0; side < 2; side++) begin
      follow_valid[side] = slot_full[side][drain_slot[side]] | arriving[side];
      if (slot_full[side][drain_slot[side]]) begin
        follow_record[side] = slot_row[side][drain_slot[side]][{record_index[side], 6'd0} +: 64];
      end else begin
        follow_record[side] = read_data[63:0];
      end
      load_head[side]   = take[side] | ~head_valid[side];
      has_records[side] = remaining[side] != 8'd0;
      last_record[side] = remaining[side] == 8'd1;
    end
  end

  // Stream state
  always_ff @(posedge clk) begin
    for (int side = 0; side < 2; side++) begin
      if (!rst_n) begin
        stream_row[side]   <= '0;
        arriving[side]     <= 1'b0;
        slot_full[side]    <= '0;
        fill_slot[side]    <= 1'b0;
        drain_slot[side]   <= 1'b0;
        record_index[side] <= '0;
        head_valid[side]   <= 1'b0;
        remaining[side]    <= '0;
      end else begin
        arriving[side] <= read_grant[side];

        // Advance the read pointer
        if (pass_setup) begin
          stream_row[side] <= (side == 0) ? 7'd0 : {1'b0, setup_rows};
        end else if (read_grant[side]) begin
          stream_row[side] <= stream_next[side];
        end

        // Fill a slot with the arriving row
        if (arriving[side]) begin
          slot_full[side][fill_slot[side]] <= 1'b1;
          fill_slot[side]                  <= ~fill_slot[side];
        end

        // Move the next record into the head and free a drained slot
        if (load_head[side]) begin
          head_valid[side] <= follow_valid[side];
          if (follow_valid[side]) begin
            record_index[side] <= record_index[side] + 2'd1;
          end
          if (slot_full[side][drain_slot[side]] && (record_index[side] == 2'd3)) begin
            slot_full[side][drain_slot[side]] <= 1'b0;
            drain_slot[side]                  <= ~drain_slot[side];
          end
        end

        // Count the records of the current pair; the next pair is loaded with the
        // last take of this one, so pairs follow each other without a gap
        if ((state == LAUNCH) || merge_end) begin
          remaining[side] <= next_remaining[side];
        end else if (take[side]) begin
          remaining[side] <= remaining[side] - 8'd1;
        end
      end
    end
  end

  // Row slots, loaded only when a row arrives
  for (genvar side = 0; side < 2; side++) begin : g_stream
    for (genvar slot = 0; slot < 2; slot++) begin : g_slot
      logic         slot_clk;
      logic [255:0] row;

      tsu_clock_gate u_slot_gate (
        .clk     (clk),
        .enable  (arriving[side] & (fill_slot[side] == 1'(slot))),
        .scan_en (scan_en),
        .gclk    (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        row <= read_data;
      end

      assign slot_row[side][slot] = row;
    end
  end

  // Head records, clocked only while a pass runs
  tsu_clock_gate u_head_gate (
    .clk     (clk),
    .enable  (pass_active),
    .scan_en (scan_en),
    .gclk    (head_clk)
  );

  always_ff @(posedge head_clk) begin
    for (int side = 0; side < 2; side++) begin
      if (load_head[side]) begin
        head_record[side] <= follow_record[side];
      end
    end
  end

  // Compare the heads and take the lower key; ties go either way
  assign advance    = (has_records[0] | has_records[1])
                    & (~has_records[0] | head_valid[0])
                    & (~has_records[1] | head_valid[1]);
  assign left_first = head_record[0][31:0] <= head_record[1][31:0];
  assign take[0]    = advance & has_records[0] & (~has_records[1] | left_first);
  assign take[1]    = advance & has_records[1] & ~(has_records[0] & left_first);
  assign merge_end  = (take[0] & last_record[0] & ~has_records[1])
                    | (take[1] & last_record[1] & ~has_records[0]);

  // Collect four records into an output row
  for (genvar slot = 0; slot < 4; slot++) begin : g_out
    logic        out_clk;
    logic [63:0] record;

    tsu_clock_gate u_out_gate (
      .clk     (clk),
      .enable  (advance & (write_index == 2'(slot))),
      .scan_en (scan_en),
      .gclk    (out_clk)
    );

    always_ff @(posedge out_clk) begin
      record <= take[0] ? head_record[0] : head_record[1];
    end

    assign out_row[64*slot +: 64] = record;
  end

  // Write each full row to the other SRAM in the next cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index   <= '0;
      write_pending <= 1'b0;
      write_row     <= '0;
    end else begin
      write_pending <= advance & (write_index == 2'd3);
      if (advance) begin
        write_index <= write_index + 2'd1;
      end
      if (pass_setup) begin
        write_row <= '0;
      end else if (write_pending) begin
        write_row <= write_row + 6'd1;
      end
    end
  end

  // Route the merge, ingest and walk onto the two SRAMs
  always_comb begin
    for (int sram = 0; sram < 2; sram++) begin
      sram_ce[sram] = (merge_read & (source_sel == sram[0]))
                    | (write_pending & (source_sel != sram[0]))
                    | (ing_wr_valid & (fill_sel == sram[0]))
                    | (walk_rd_en & (sorted_sel == sram[0]));
      sram_we[sram] = (write_pending & (source_sel != sram[0]))
                    | (ing_wr_valid & (fill_sel == sram[0]));
      if (pass_active) begin
        sram_addr[sram] = (source_sel == sram[0]) ? read_row : write_row;
      end else begin
        sram_addr[sram] = (fill_sel == sram[0]) ? ing_wr_row : walk_rd_row;
      end
    end
  end

  assign write_data = pass_active ? out_row : ing_wr_data;

  tsu_sram_64x256 u_batch_a (
    .clk   (clk),
    .ce    (sram_ce[0]),
    .we    (sram_we[0]),
    .addr  (sram_addr[0]),
    .wdata (write_data),
    .rdata (rdata_a)
  );

  tsu_sram_64x256 u_batch_b (
    .clk   (clk),
    .ce    (sram_ce[1]),
    .we    (sram_we[1]),
    .addr  (sram_addr[1]),
    .wdata (write_data),
    .rdata (rdata_b)
  );

  // Steer the read data from the SRAM read in the last cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_b <= 1'b0;
    end else begin
      read_b <= sram_ce[1] & ~sram_we[1];
    end
  end

  assign read_data    = read_b ? rdata_b : rdata_a;
  assign walk_rd_data = read_data;

  // Port rules of the batch store
  a_walk_holds_batch : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    walk_rd_en |-> batch_ready);
  a_ingest_into_free : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    ing_wr_valid |-> ~pass_active & ~pending_valid & ~(batch_ready & (fill_sel == sorted_sel)));
  a_pass_ends_on_row : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    pass_over |-> write_pending);

endmodule
