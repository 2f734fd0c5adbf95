// Lane walk control

module tsu_lane_walk (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Sorted batch
  input  logic         batch_ready,
  input  logic [6:0]   batch_runs,
  input  logic [31:0]  batch_root,
  input  logic [3:0]   batch_height,
  output logic         walk_rd_en,
  output logic [5:0]   walk_rd_row,
  input  logic [31:0]  first_key,
  output logic         batch_release,

  // Node requests
  output logic         req_fire,
  output logic [31:0]  req_node,
  output logic [5:0]   req_slot,
  input  logic         req_credit,

  // Slot ranges and arrivals
  input  logic [5:0]   lookup_slot,
  output logic [7:0]   lookup_first,
  output logic [7:0]   lookup_last,
  input  logic         slot_free,
  input  logic [5:0]   slot_free_index,
  output logic         inject_valid,
  output logic [5:0]   inject_slot,
  output logic [7:0]   inject_last,

  // Compare side
  input  logic         compare_rd_en,
  input  logic [5:0]   compare_rd_row,
  input  logic         entry_valid,
  input  logic [63:0]  entry_data,
  input  logic         compare_busy,
  output logic         level_root,
  output logic         level_leaf
);

  typedef enum logic [2:0] {
    IDLE,
    CHECK_READ,
    CHECK_DATA,
    WALK,
    RELEASE
  } walk_state_t;

  walk_state_t state;
  logic [6:0]  runs;
  logic [31:0] root;
  logic [3:0]  height;
  logic [3:0]  level;
  logic        parity;

  // Level entry bookkeeping
  logic [8:0]  entry_count;
  logic [8:0]  read_count;
  logic [8:0]  write_count;
  logic        read_issue;
  logic        read_inflight;
  logic [63:0] level_rdata [2];
  logic [63:0] read_entry;

  // Entry prefetch
  logic [1:0]  fetched;
  logic [63:0] fetch_head;
  logic [63:0] fetch_next;
  logic [3:0]  head_done;
  logic        head_valid;
  logic        head_pop;
  logic [1:0]  fetched_after_pop;
  logic        fetch_gate_0;
  logic        fetch_gate_1;
  logic        fetch_clock_0;
  logic        fetch_clock_1;
  logic        fill_0;
  logic        fill_1;
  logic        shift_down;

  // Head entry fields
  logic [31:0] head_base;
  logic [5:0]  head_row;
  logic [3:0]  head_member;
  logic [3:0]  head_start;
  logic [3:0]  head_child [4];
  logic        head_gap;
  logic        head_upper;
  logic [7:0]  gap_last;
  logic [3:0]  pending;
  logic [3:0]  pending_start;
  logic        has_start;
  logic [1:0]  start_position;
  logic [3:0]  up_to_start;
  logic [3:0]  extend;
  logic [1:0]  extend_position;
  logic [3:0]  after_start;
  logic [7:0]  extended_last;

  // Open child
  logic        open_valid;
  logic        open_virtual;
  logic [31:0] open_index;
  logic [7:0]  open_first;
  logic [7:0]  open_last;
  logic        entries_drained;
  logic        close_at_start;
  logic        close_at_end;
  logic        close_ready;
  logic        head_step;
  logic        emit;

  // Slots and credits
  logic [63:0] free_map;
  logic [7:0]  group_free;
  logic [2:0]  group_low [8];
  logic [2:0]  free_group;
  logic [5:0]  free_index;
  logic        slot_available;
  logic [3:0]  credits;
  logic [15:0] slot_range [64];

  logic        level_end;
  logic        batch_end;

  // Find the lowest set bit of a byte
  function automatic logic [2:0] lowest_of_8(input logic [7:0] bits);
    logic [2:0] index;
    index = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (bits[i]) begin
        index = 3'(i);
      end
    end
    return index;
  endfunction

  // Find the lowest and highest set bits of a position mask
  function automatic logic [1:0] lowest_of_4(input logic [3:0] bits);
    logic [1:0] index;
    index = 2'd0;
    for (int i = 3; i >= 0; i--) begin
      if (bits[i]) begin
        index = 2'(i);
      end
    end
    return index;
  endfunction

  function automatic logic [1:0] highest_of_4(input logic [3:0] bits);
    logic [1:0] index;
    index = 2'd0;
    for (int i = 0; i < 4; i++) begin
      if (bits[i]) begin
        index = 2'(i);
      end
    end
    return index;
  endfunction

  // Batch state. The root is read only when the first key of the sorted batch is walkable.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state      <= IDLE;
      level      <= 4'd1;
      parity     <= 1'b0;
      level_root <= 1'b0;
      level_leaf <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (batch_ready) begin
            state <= CHECK_READ;
          end
        end
        CHECK_READ: begin
          state <= CHECK_DATA;
        end
        CHECK_DATA: begin
          level      <= 4'd1;
          level_root <= 1'b1;
          level_leaf <= (height == 4'd1);
          state      <= WALK;
        end
        WALK: begin
          if (batch_end) begin
            level_root <= 1'b0;
            level_leaf <= 1'b0;
            state      <= RELEASE;
          end else if (level_end) begin
            level      <= level + 4'd1;
            parity     <= ~parity;
            level_root <= 1'b0;
            level_leaf <= (level + 4'd1 == height);
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE && batch_ready) begin
      runs   <= batch_runs;
      root   <= batch_root;
      height <= batch_height;
    end
  end

  assign batch_release = (state == RELEASE);

  // Share the batch read port with the compare
  assign walk_rd_en  = compare_rd_en | (state == CHECK_READ);
  assign walk_rd_row = (state == CHECK_READ) ? 6'd0 : compare_rd_row;

  // Level end
  assign entries_drained = (read_count == entry_count) & ~read_inflight & (fetched == 2'd0);
  assign level_end       = (state == WALK) & entries_drained & ~open_valid & (&free_map) & ~compare_busy;
  assign batch_end       = level_end & (level_leaf | (write_count == 9'd0));

  // Level SRAMs, one read by the expansion and one written by the compare
  tsu_sram_256x64 u_level_0 (
    .clk   (clk),
    .ce    (parity ? entry_valid : read_issue),
    .we    (parity & entry_valid),
    .addr  (parity ? write_count[7:0] : read_count[7:0]),
    .wdata (entry_data),
    .rdata (level_rdata[0])
  );

  tsu_sram_256x64 u_level_1 (
    .clk   (clk),
    .ce    (parity ? read_issue : entry_valid),
    .we    (~parity & entry_valid),
    .addr  (parity ? read_count[7:0] : write_count[7:0]),
    .wdata (entry_data),
    .rdata (level_rdata[1])
  );

  assign read_entry = parity ? level_rdata[1] : level_rdata[0];

  // Entry counts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_count   <= '0;
      read_count    <= '0;
      write_count   <= '0;
      read_inflight <= 1'b0;
    end else begin
      read_inflight <= read_issue;
      if (state == CHECK_DATA || level_end) begin
        entry_count <= (state == CHECK_DATA) ? 9'd0 : write_count;
        read_count  <= '0;
        write_count <= '0;
      end else begin
        if (read_issue) begin
          read_count <= read_count + 9'd1;
        end
        if (entry_valid) begin
          write_count <= write_count + 9'd1;
        end
      end
    end
  end

  // Read ahead while the prefetch has room for the returning entry
  assign fetched_after_pop = fetched + {1'b0, read_inflight} - {1'b0, head_pop};
  assign read_issue        = (state == WALK) & (read_count != entry_count) & (fetched_after_pop <= 2'd1);

  // Prefetch registers
  assign head_valid = (fetched != 2'd0);
  assign shift_down = head_pop & (fetched == 2'd2);
  assign fill_0     = read_inflight & (fetched_after_pop == 2'd1);
  assign fill_1     = read_inflight & (fetched_after_pop == 2'd2);
  assign fetch_gate_0 = fill_0 | shift_down;
  assign fetch_gate_1 = fill_1;

  tsu_clock_gate u_fetch_gate_0 (
    .clk     (clk),
    .enable  (fetch_gate_0),
    .scan_en (scan_en),
    .gclk    (fetch_clock_0)
  );

  tsu_clock_gate u_fetch_gate_1 (
    .clk     (clk),
    .enable  (fetch_gate_1),
    .scan_en (scan_en),
    .gclk    (fetch_clock_1)
  );

  always_ff @(posedge fetch_clock_0) begin
    fetch_head <= shift_down ? fetch_next : read_entry;
  end

  always_ff @(posedge fetch_clock_1) begin
    fetch_next <= read_entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetched   <= 2'd0;
      head_done <= 4'd0;
    end else begin
      fetched <= fetched_after_pop;
      if (head_pop) begin
        head_done <= 4'd0;
      end else if (head_step) begin
        head_done <= head_done | up_to_start;
      end
    end
  end

  // Unpack the head entry
  assign head_base   = fetch_head[31:0];
  assign head_row    = fetch_head[37:32];
  assign head_member = fetch_head[41:38];
  assign head_start  = fetch_head[45:42];
  for (genvar k = 0; k < 4; k++) begin : g_child
    assign head_child[k] = fetch_head[46 + 4 * k +: 4];
  end
  assign head_gap    = fetch_head[62];
  assign head_upper  = fetch_head[63];

  // Extend the open child over the rows that the compare left out ahead of a gap entry
  assign gap_last = {head_row, head_upper, 1'b0} - 8'd1;

  // Split the head at its next start position
  assign pending         = head_valid ? head_member & ~head_done : 4'd0;
  assign pending_start   = pending & head_start;
  assign has_start       = |pending_start;
  assign start_position  = lowest_of_4(pending_start);
  assign up_to_start     = has_start ? (4'b0010 << start_position) - 4'b0001 : 4'b1111;
  assign extend          = has_start ? pending & ((4'b0001 << start_position) - 4'b0001) : pending;
  assign extend_position = highest_of_4(extend);
  assign after_start     = pending & ~up_to_start;
  assign extended_last   = (|extend) ? {head_row, extend_position}
                           : (head_valid & head_gap & (head_done == 4'd0)) ? gap_last
                           : open_last;

  // A child closes at the next start or at the end of the level
  assign close_at_start = head_valid & has_start & open_valid;
  assign close_at_end   = (state == WALK) & entries_drained & open_valid;
  assign close_ready    = slot_available & (open_virtual | (credits != 4'd0));
  assign head_step      = head_valid & (~close_at_start | close_ready);
  assign head_pop       = head_step & (~has_start | (after_start == 4'd0));
  assign emit           = (close_at_start | close_at_end) & close_ready;

  // Open child
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_valid   <= 1'b0;
      open_virtual <= 1'b0;
    end else if (state == CHECK_DATA) begin
      open_valid   <= 1'b1;
      open_virtual <= &first_key;
    end else if (head_step && has_start) begin
      open_valid   <= 1'b1;
      open_virtual <= 1'b0;
    end else if (emit) begin
      open_valid   <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (state == CHECK_DATA) begin
      open_index <= root;
      open_first <= 8'd0;
      open_last  <= {6'(runs - 7'd1), 2'b11};
    end else if (head_step && has_start) begin
      open_index <= head_base + {28'd0, head_child[start_position]};
      open_first <= {head_row, start_position};
      open_last  <= {head_row, start_position};
    end else if (head_step) begin
      open_last  <= extended_last;
    end
  end

  // Lowest free slot, in two levels of eight
  for (genvar g = 0; g < 8; g++) begin : g_free_group
    assign group_free[g] = |free_map[8 * g +: 8];
    assign group_low[g]  = lowest_of_8(free_map[8 * g +: 8]);
  end

  assign free_group     = lowest_of_8(group_free);
  assign free_index     = {free_group, group_low[free_group]};
  assign slot_available = |group_free;

  // Slot map and credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_map <= '1;
      credits  <= 4'd8;
    end else begin
      for (int s = 0; s < 64; s++) begin
        if (emit && free_index == 6'(s)) begin
          free_map[s] <= 1'b0;
        end else if (slot_free && slot_free_index == 6'(s)) begin
          free_map[s] <= 1'b1;
        end
      end
      credits <= credits - {3'd0, req_fire} + {3'd0, req_credit};
    end
  end

  // Slot ranges
  always_ff @(posedge clk) begin
    if (emit) begin
      slot_range[free_index] <= {open_first, extended_last};
    end
  end

  assign lookup_first = slot_range[lookup_slot][15:8];
  assign lookup_last  = slot_range[lookup_slot][7:0];

  // Request out. A batch with nothing to walk sends its root to the compare as a failed read
  // without a request, so that its reserved queries still get their results.
  assign req_fire = emit & ~open_virtual;
  assign req_node = open_index;
  assign req_slot = free_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_valid <= 1'b0;
    end else begin
      inject_valid <= emit & open_virtual;
    end
  end

  always_ff @(posedge clk) begin
    inject_slot <= free_index;
    inject_last <= open_last;
  end

endmodule
