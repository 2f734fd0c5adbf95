// Walk proof properties

  // Proof of the two WALK terms of read_issue and level_end

  // Start in reset and check from the first reset on
  logic past_valid = 1'b0;
  logic reset_done = 1'b0;
  logic past_rst_n;
  logic past_busy;
  logic past_leaf;

  always_ff @(posedge clk) begin
    past_valid <= 1'b1;
    past_rst_n <= rst_n;
    past_busy  <= compare_busy;
    past_leaf  <= level_leaf;
    if (!rst_n) reset_done <= 1'b1;
  end

  // Compare side of the lane (tsu_lane_compare.sv, tsu_lane_nodebuf.sv)
  // E1: entry_valid and out_valid are both registered from s4_valid, and busy includes out_valid.
  // E2: entry_valid is registered from entry_write, which needs s4_valid and level_leaf at 0.
  // E3: the compare and the node queue are idle while the walk is outside WALK.
  always_comb begin
    if (!past_valid) assume (!rst_n);
    if (rst_n && entry_valid) assume (compare_busy);
    if (past_valid && rst_n && entry_valid) assume (past_rst_n && past_busy && !past_leaf);
    if (reset_done && rst_n && state != WALK) assume (!compare_busy);
  end

  // Mutated terms
  logic read_issue_mutant;
  logic level_end_mutant;

  assign read_issue_mutant = (read_count != entry_count) & (fetched_after_pop <= 2'd1);
  assign level_end_mutant  = entries_drained & ~open_valid & (&free_map) & ~compare_busy;

  always_comb begin
    if (reset_done && rst_n) begin
      // read_issue without its WALK term is read_issue
      p_read_issue: assert (read_issue_mutant == read_issue);

      // Where level_end without its WALK term differs, the counts it loads equal their hold values
      if (level_end_mutant && !level_end && state != CHECK_DATA)
        p_level_end: assert (entry_count == write_count && read_count == 9'd0 && write_count == 9'd0
                             && !read_issue && !entry_valid);

      // Invariants behind both
      p_counts_idle: assert (state == WALK || (read_count == 9'd0 && entry_count == 9'd0 && write_count == 9'd0));
      p_leaf_writes: assert (!(state == WALK && level_leaf) || write_count == 9'd0);
      p_walk_idle: assert (state == WALK || (!open_valid && fetched == 2'd0 && !read_inflight));
      p_emit_walk: assert (!emit || state == WALK);
    end
  end

  // Reach the cases that the properties speak of
  always_comb begin
    if (reset_done && rst_n) begin
      c_release: cover (state == RELEASE && level == 4'd3);
      c_level_end_differs: cover (level_end_mutant && !level_end && state == IDLE && parity);
      c_leaf_end: cover (batch_end && level_leaf && level == 4'd2);
    end
  end
