// Lane node compare

module tsu_lane_compare #(
  parameter int COMPARE_WIDTH = 4,
  parameter int RESULT_DEPTH  = 16
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,

  // Level
  input  logic                           level_root,
  input  logic                           level_leaf,

  // Returning node, taken at once when the compare is free
  input  logic                           beat_valid,
  input  logic                           beat_error,
  input  logic [5:0]                     beat_slot,
  input  logic [7:0]                     beat_first,
  input  logic [7:0]                     beat_last,
  input  logic [511:0]                   beat_data,
  output logic                           bypass,

  // Oldest buffered node
  input  logic                           queued_valid,
  input  logic [5:0]                     queued_slot,
  input  logic                           queued_error,
  input  logic [7:0]                     queued_first,
  input  logic [7:0]                     queued_last,
  output logic                           queued_take,
  input  logic [511:0]                   buffer_data,

  // Slot release
  output logic                           slot_free,
  output logic [5:0]                     slot_free_index,

  // Sorted batch rows
  output logic                           rd_en,
  output logic [5:0]                     rd_row,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [255:0]                   rd_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // Next level entries
  output logic                           entry_valid,
  output logic [63:0]                    entry_data,

  // Results
  output logic [COMPARE_WIDTH-1:0]       result_valid,
  output logic [COMPARE_WIDTH-1:0][49:0] result_data,
  input  logic [1:0]                     result_pop,
  output logic                           results_pending,
  output logic                           busy
);

  localparam int W         = COMPARE_WIDTH;
  localparam int SHIFT     = (W == 4) ? 2 : 1;
  localparam int UNIT_BITS = 8 - SHIFT;
  localparam int PARTS     = 4 / W;

  // Sequencer
  logic                 cur_valid;
  logic [UNIT_BITS-1:0] cur_unit;
  logic [UNIT_BITS-1:0] next_unit;
  logic [UNIT_BITS-1:0] cur_last_unit;
  logic [SHIFT-1:0]     cur_last_position;
  logic                 cur_error;
  logic [7:0]           job_first;
  logic [7:0]           job_last;
  logic                 job_error;
  logic [UNIT_BITS-1:0] job_first_unit;
  logic [UNIT_BITS-1:0] job_last_unit;
  logic                 cur_capable;
  logic                 beat_capable;
  logic                 queued_capable;
  logic                 room_ok;
  logic                 issue_cur;
  logic                 issue_direct;
  logic                 issue_queued;
  logic                 issue_job;
  logic                 issue;
  logic [UNIT_BITS-1:0] issue_unit;
  logic                 issue_last;
  logic                 issue_error;
  logic                 issue_capable;
  logic [SHIFT-1:0]     low_position;
  logic [SHIFT-1:0]     high_position;
  logic [2:0]           pending_rows;
  logic [5:0]           committed;
  logic [5:0]           committed_held;
  logic [5:0]           committed_next;
  logic                 issue_reserve;
  logic [2:0]           s1_count;
  logic [W-1:0]         s2_spare;
  logic [2:0]           s2_spare_count;
  logic [5:0]           released;

  // Pipeline valids
  logic                 s1_valid;
  logic                 s2_valid;
  logic                 s3_valid;
  logic                 s4_valid;
  logic                 out_valid;
  logic                 out_capable;

  // Row fetch
  logic [UNIT_BITS-1:0] s1_unit;
  logic [SHIFT-1:0]     s1_low;
  logic [SHIFT-1:0]     s1_high;
  logic                 s1_last;
  logic [W-1:0]         s1_mask;
  logic                 s1_first;
  logic                 s1_direct;
  logic                 s1_error;
  logic                 s1_capable;
  logic [1:0]           s1_offset;
  logic [48:0]          row_record [4];

  // Row register
  logic                 s2_clock;
  logic [31:0]          s2_key [W];
  logic [15:0]          s2_tag [W];
  logic [W-1:0]         s2_record_valid;
  logic [W-1:0]         s2_member;
  logic [W-1:0]         s2_reserved;
  logic [UNIT_BITS-1:0] s2_unit;
  logic                 s2_first;
  logic                 s2_last;
  logic                 s2_error;
  logic                 s2_capable;

  // Node registers and key compare
  logic                 next_clock;
  logic [511:0]         next_node;
  logic                 node_load;
  logic                 node_clock;
  logic [511:0]         node_q;
  logic                 values_clock;
  logic [31:0]          node_values [8];
  logic                 s3_clock;
  logic [14:0]          s3_at_or_below [W];
  logic [7:0]           s3_equal [W];
  logic [15:0]          s3_tag [W];
  logic [W-1:0]         s3_record_valid;
  logic [W-1:0]         s3_member;
  logic [W-1:0]         s3_reserved;
  logic [UNIT_BITS-1:0] s3_unit;
  logic                 s3_first;
  logic                 s3_last;
  logic                 s3_error;
  logic                 s3_capable;

  // Child count and leaf match
  logic [7:0]           s3_match [W];
  logic [31:0]          s3_value [W];
  logic                 s4_clock;
  logic [3:0]           s4_child [W];
  logic [31:0]          s4_value [W];
  logic [W-1:0]         s4_found;
  logic [15:0]          s4_tag [W];
  logic [W-1:0]         s4_record_valid;
  logic [W-1:0]         s4_member;
  logic [W-1:0]         s4_reserved;
  logic [UNIT_BITS-1:0] s4_unit;
  logic                 s4_first;
  logic                 s4_last;
  logic                 s4_error;
  logic                 s4_capable;
  logic [31:0]          s4_base;

  // Entry and results
  logic [1:0]           s4_offset;
  logic [W-1:0]         s4_start;
  logic [3:0]           carry_child;
  logic [3:0]           entry_member;
  logic [3:0]           entry_start;
  logic [15:0]          entry_child;
  logic                 s4_inner;
  logic                 s4_skip;
  logic                 skip_pending;
  logic                 entry_write;
  logic [W-1:0]         result_write;
  logic                 out_clock;
  logic [3:0]           last_child;

  // Count the keys at or below the query, as an adder tree
  function automatic logic [3:0] count_keys(input logic [14:0] bits);
    logic [1:0] pair [8];
    logic [2:0] quad [4];
    logic [3:0] half [2];
    for (int i = 0; i < 7; i++) begin
      pair[i] = {1'b0, bits[2 * i]} + {1'b0, bits[2 * i + 1]};
    end
    pair[7] = {1'b0, bits[14]};
    for (int i = 0; i < 4; i++) begin
      quad[i] = {1'b0, pair[2 * i]} + {1'b0, pair[2 * i + 1]};
    end
    for (int i = 0; i < 2; i++) begin
      half[i] = {1'b0, quad[2 * i]} + {1'b0, quad[2 * i + 1]};
    end
    return half[0] + half[1];
  endfunction

  // Pick the first matching pair
  function automatic logic [7:0] earliest_match(input logic [7:0] bits);
    logic [7:0] one_hot;
    logic       seen;
    seen = 1'b0;
    for (int j = 0; j < 8; j++) begin
      one_hot[j] = bits[j] & ~seen;
      seen       = seen | bits[j];
    end
    return one_hot;
  endfunction

  // Issue the next row of the current node or start a new one. A returning node goes ahead of
  // the buffered ones because it needs no buffer read, so a stream of returns does not hold up
  // the compare. A buffered node is read only in a cycle without a returning node.
  assign cur_capable    = level_leaf | level_root | cur_error;
  assign beat_capable   = level_leaf | level_root;
  assign queued_capable = level_leaf | level_root | queued_error;

  assign issue_cur    = cur_valid & (~cur_capable | room_ok);
  assign issue_direct = ~cur_valid & beat_valid & ~beat_error & (~beat_capable | room_ok);
  assign issue_queued = ~cur_valid & ~issue_direct & queued_valid & (queued_error | ~beat_valid)
                        & (~queued_capable | room_ok);
  assign issue_job    = issue_direct | issue_queued;
  assign issue        = issue_cur | issue_job;
  assign bypass       = issue_direct;
  assign queued_take  = issue_queued;

  assign job_first      = issue_direct ? beat_first : queued_first;
  assign job_last       = issue_direct ? beat_last : queued_last;
  assign job_error      = ~issue_direct & queued_error;
  assign job_first_unit = job_first[7:SHIFT];
  assign job_last_unit  = job_last[7:SHIFT];

  assign slot_free       = issue_job;
  assign slot_free_index = issue_direct ? beat_slot : queued_slot;

  assign next_unit     = cur_unit + UNIT_BITS'(1);
  assign issue_unit    = cur_valid ? next_unit : job_first_unit;
  assign issue_last    = cur_valid ? (next_unit == cur_last_unit) : (job_first_unit == job_last_unit);
  assign issue_error   = cur_valid ? cur_error : job_error;
  assign issue_capable = cur_valid ? cur_capable : (beat_capable | job_error);
  assign low_position  = cur_valid ? '0 : job_first[SHIFT-1:0];
  assign high_position = cur_valid ? cur_last_position : job_last[SHIFT-1:0];

  assign rd_en  = issue;
  assign rd_row = issue_unit[UNIT_BITS-1 -: 6];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cur_valid <= 1'b0;
    end else if (issue_job && !issue_last) begin
      cur_valid <= 1'b1;
    end else if (issue_cur && issue_last) begin
      cur_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_job) begin
      cur_unit          <= job_first_unit;
      cur_last_unit     <= job_last_unit;
      cur_last_position <= job_last[SHIFT-1:0];
      cur_error         <= job_error;
    end else if (issue_cur) begin
      cur_unit <= next_unit;
    end
  end

  // Reserve result FIFO room for every row that can give results, counting the records held in
  // the FIFO and those reserved for rows in flight together. A row reserves the full width when
  // it issues, gives back the records outside its range a cycle later and those in range that
  // give no result a cycle after that. A root row then holds its room for two cycles only.
  for (genvar p = 0; p < W; p++) begin : g_spare
    assign s2_spare[p] = (s2_member[p] & ~(s2_record_valid[p] & (level_leaf | s2_error)))
                         | (s2_reserved[p] & ~s2_record_valid[p]);
  end

  always_comb begin
    s1_count       = '0;
    s2_spare_count = '0;
    for (int p = 0; p < W; p++) begin
      s1_count       = s1_count + {2'd0, s1_mask[p]};
      s2_spare_count = s2_spare_count + {2'd0, s2_spare[p]};
    end
  end

  assign released       = ((s1_valid & s1_capable) ? 6'(W) - {3'd0, s1_count} : 6'd0)
                          + ((s2_valid & s2_capable) ? {3'd0, s2_spare_count} : 6'd0);
  assign committed_held = committed - released - {4'd0, result_pop};
  assign issue_reserve  = issue & issue_capable;
  assign committed_next = committed_held + (issue_reserve ? 6'(W) : 6'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_rows <= '0;
      committed    <= '0;
      room_ok      <= 1'b0;
    end else begin
      pending_rows <= pending_rows + {2'd0, issue_reserve} - {2'd0, out_valid & out_capable};
      committed    <= committed_next;
      room_ok      <= issue_reserve ? (committed_held <= 6'(RESULT_DEPTH - 2 * W))
                                    : (committed_held <= 6'(RESULT_DEPTH - W));
    end
  end

  assign results_pending = (pending_rows != 3'd0);

  // Stage valids
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid    <= 1'b0;
      s2_valid    <= 1'b0;
      s3_valid    <= 1'b0;
      s4_valid    <= 1'b0;
      out_valid   <= 1'b0;
      out_capable <= 1'b0;
    end else begin
      s1_valid    <= issue;
      s2_valid    <= s1_valid;
      s3_valid    <= s2_valid;
      s4_valid    <= s3_valid;
      out_valid   <= s4_valid;
      out_capable <= s4_valid & s4_capable;
    end
  end

  assign busy = cur_valid | s1_valid | s2_valid | s3_valid | s4_valid | out_valid;

  // Row fetch
  always_ff @(posedge clk) begin
    if (issue) begin
      s1_unit    <= issue_unit;
      s1_low     <= low_position;
      s1_high    <= high_position;
      s1_last    <= issue_last;
      s1_first   <= issue_job;
      s1_direct  <= issue_direct;
      s1_error   <= issue_error;
      s1_capable <= issue_capable;
    end
  end

  // Capture the row from the batch SRAM, keeping the records in the node's range
  assign s1_offset = 2'((32'(s1_unit) % PARTS) * W);
  assign s1_mask   = W'({W{1'b1}} << s1_low) & (s1_last ? W'({W{1'b1}} >> (SHIFT'(W - 1) - s1_high)) : '1);

  for (genvar k = 0; k < 4; k++) begin : g_row_record
    assign row_record[k] = rd_data[64 * k +: 49];
  end

  tsu_clock_gate u_s2_gate (
    .clk     (clk),
    .enable  (s1_valid),
    .scan_en (scan_en),
    .gclk    (s2_clock)
  );

  always_ff @(posedge s2_clock) begin
    for (int p = 0; p < W; p++) begin
      s2_key[p]          <= row_record[s1_offset + 2'(p)][31:0];
      s2_tag[p]          <= row_record[s1_offset + 2'(p)][47:32];
      s2_record_valid[p] <= row_record[s1_offset + 2'(p)][48];
      s2_member[p]       <= s1_mask[p] & ~(&row_record[s1_offset + 2'(p)][31:0]);
      s2_reserved[p]     <= s1_mask[p] & (&row_record[s1_offset + 2'(p)][31:0]);
    end
    s2_unit    <= s1_unit;
    s2_first   <= s1_first;
    s2_last    <= s1_last;
    s2_error   <= s1_error;
    s2_capable <= s1_capable;
  end

  // Hold a node taken from the port until its first row reaches the compare
  tsu_clock_gate u_next_gate (
    .clk     (clk),
    .enable  (issue_direct),
    .scan_en (scan_en),
    .gclk    (next_clock)
  );

  always_ff @(posedge next_clock) begin
    next_node <= beat_data;
  end

  // Load the node register one cycle before the first row of each node
  assign node_load = s1_valid & s1_first & ~s1_error;

  tsu_clock_gate u_node_gate (
    .clk     (clk),
    .enable  (node_load),
    .scan_en (scan_en),
    .gclk    (node_clock)
  );

  always_ff @(posedge node_clock) begin
    node_q <= s1_direct ? next_node : buffer_data;
  end

  // Compare each query with every inner key and leaf key
  tsu_clock_gate u_s3_gate (
    .clk     (clk),
    .enable  (s2_valid),
    .scan_en (scan_en),
    .gclk    (s3_clock)
  );

  always_ff @(posedge s3_clock) begin
    for (int p = 0; p < W; p++) begin
      for (int i = 0; i < 15; i++) begin
        s3_at_or_below[p][i] <= (node_q[32 * i +: 32] <= s2_key[p]);
      end
      for (int j = 0; j < 8; j++) begin
        s3_equal[p][j] <= (node_q[64 * j +: 32] == s2_key[p]);
      end
    end
    s3_tag          <= s2_tag;
    s3_record_valid <= s2_record_valid;
    s3_member       <= s2_member;
    s3_reserved     <= s2_reserved;
    s3_unit         <= s2_unit;
    s3_first        <= s2_first;
    s3_last         <= s2_last;
    s3_error        <= s2_error;
    s3_capable      <= s2_capable;
  end

  // Keep the leaf values and child base for the later stages, since the node register moves on
  tsu_clock_gate u_values_gate (
    .clk     (clk),
    .enable  (s2_valid & s2_first & ~s2_error),
    .scan_en (scan_en),
    .gclk    (values_clock)
  );

  always_ff @(posedge values_clock) begin
    for (int j = 0; j < 8; j++) begin
      node_values[j] <= node_q[64 * j + 32 +: 32];
    end
  end

  // Child count and leaf value
  tsu_clock_gate u_s4_gate (
    .clk     (clk),
    .enable  (s3_valid),
    .scan_en (scan_en),
    .gclk    (s4_clock)
  );

  for (genvar p = 0; p < W; p++) begin : g_match
    assign s3_match[p] = earliest_match(s3_equal[p]);
  end

  always_comb begin
    for (int p = 0; p < W; p++) begin
      s3_value[p] = '0;
      for (int j = 0; j < 8; j++) begin
        s3_value[p] = s3_value[p] | ({32{s3_match[p][j]}} & node_values[j]);
      end
    end
  end

  always_ff @(posedge s4_clock) begin
    for (int p = 0; p < W; p++) begin
      s4_child[p] <= count_keys(s3_at_or_below[p]);
      s4_found[p] <= |s3_equal[p];
      s4_value[p] <= s3_value[p];
    end
    s4_tag          <= s3_tag;
    s4_record_valid <= s3_record_valid;
    s4_member       <= s3_member;
    s4_reserved     <= s3_reserved;
    s4_unit         <= s3_unit;
    s4_first        <= s3_first;
    s4_last         <= s3_last;
    s4_error        <= s3_error;
    s4_capable      <= s3_capable;
    s4_base         <= node_values[7];
  end

  // Mark where a new child starts, carrying the last child across rows of one node
  for (genvar p = 0; p < W; p++) begin : g_start
    if (p == 0) begin : g_first
      assign s4_start[p] = s4_member[p] & (s4_first | (s4_child[p] != carry_child));
    end else begin : g_next
      assign s4_start[p] = s4_member[p]
                           & (s4_member[p-1] ? (s4_child[p] != s4_child[p-1])
                                             : (s4_first | (s4_child[p] != carry_child)));
    end
  end

  always_comb begin
    last_child = carry_child;
    for (int p = 0; p < W; p++) begin
      if (s4_member[p]) begin
        last_child = s4_child[p];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (s4_valid && !s4_error) begin
      carry_child <= last_child;
    end
  end

  // Place the compared records at their row positions
  assign s4_offset = 2'((32'(s4_unit) % PARTS) * W);

  always_comb begin
    entry_member = '0;
    entry_start  = '0;
    entry_child  = '0;
    for (int p = 0; p < W; p++) begin
      entry_member[s4_offset + 2'(p)] = s4_member[p];
      entry_start[s4_offset + 2'(p)]  = s4_start[p];
      entry_child[4 * (s4_offset + 2'(p)) +: 4] = s4_child[p];
    end
  end

  // Skip the entry of a row that only continues the open child, since the walk would spend a
  // cycle on each such row before a long child's request. The node's last row is always written,
  // and the next entry written after a skip carries a gap flag from which the walk extends the
  // child up to that entry.
  assign s4_inner    = s4_valid & ~s4_error & ~level_leaf;
  assign s4_skip     = (&s4_member) & ~(|s4_start) & ~s4_last;
  assign entry_write = s4_inner & ~s4_skip & ((|s4_member) | skip_pending);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skip_pending <= 1'b0;
    end else if (s4_inner) begin
      skip_pending <= s4_skip;
    end
  end

  for (genvar p = 0; p < W; p++) begin : g_result
    assign result_write[p] = s4_valid & s4_record_valid[p]
                             & (s4_reserved[p] | (s4_member[p] & (level_leaf | s4_error)));
  end

  // Output registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid  <= 1'b0;
      result_valid <= '0;
    end else begin
      entry_valid  <= entry_write;
      result_valid <= result_write;
    end
  end

  tsu_clock_gate u_out_gate (
    .clk     (clk),
    .enable  (s4_valid),
    .scan_en (scan_en),
    .gclk    (out_clock)
  );

  always_ff @(posedge out_clock) begin
    entry_data <= {s4_offset[1], skip_pending, entry_child, entry_start, entry_member, s4_unit[UNIT_BITS-1 -: 6],
                   s4_base};
    for (int p = 0; p < W; p++) begin
      result_data[p][49]    <= s4_error & ~s4_reserved[p];
      result_data[p][48]    <= ~s4_error & ~s4_reserved[p] & s4_found[p];
      result_data[p][47:32] <= s4_tag[p];
      result_data[p][31:0]  <= (~s4_error & ~s4_reserved[p] & s4_found[p]) ? s4_value[p] : 32'd0;
    end
  end

endmodule
