// Result merge

module tsu_result_merge (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic [7:0]    lane_rst_n,
  input  logic [7:0]    lane_res_valid,
  input  logic [15:0]   lane_res_keep,
  input  logic [1023:0] lane_res_data,
  output logic [7:0]    lane_res_credit,

  output logic          m_axis_result_tvalid,
  input  logic          m_axis_result_tready,
  output logic [127:0]  m_axis_result_tdata,
  output logic [15:0]   m_axis_result_tkeep,

  output logic [7:0]    result_pop,
  output logic          result_pair,
  output logic          result_held
);

  localparam int LANES = 8;
  localparam int DEPTH = 8;
  localparam int BEAT  = 101;

  logic [7:0]      arrive_valid;
  logic [BEAT-1:0] arrive_beat [LANES];
  logic [BEAT-1:0] entries [LANES][DEPTH];
  logic [2:0]      write_pointer [LANES];
  logic [2:0]      read_pointer [LANES];
  logic [3:0]      fill [LANES];
  logic [7:0]      waiting;
  logic [2:0]      last_served_q;
  logic [2:0]      pick;
  logic [7:0]      pop;
  logic [BEAT-1:0] head;
  logic            out_valid_q;
  logic            taken;
  logic            out_free;
  logic            load;
  logic            out_clk;
  logic [BEAT-1:0] out_beat_q;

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

  // Results east: column 3 writes the queues directly, column 2 through
  // the column 3 stage, columns 1 and 0 through both stages. Only the
  // defined result bits travel.
  generate
    for (genvar n = 0; n < LANES; n++) begin : g_arrive
      localparam int COLUMN = n % 4;
      logic            lane_valid;
      logic [BEAT-1:0] lane_beat;

      assign lane_valid = lane_res_valid[n] & lane_rst_n[n];
      assign lane_beat  = {lane_res_keep[2*n + 1],
                           lane_res_data[128*n + 64 +: 50],
                           lane_res_data[128*n +: 50]};

      // Check the lane's beat format; the dropped bits must be zero
      assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        lane_valid |-> lane_res_keep[2*n] && lane_res_data[128*n + 50 +: 14] == 14'd0);

      assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        lane_valid && lane_res_keep[2*n + 1] |-> lane_res_data[128*n + 114 +: 14] == 14'd0);

      if (COLUMN == 3) begin : g_near
        assign arrive_valid[n] = lane_valid;
        assign arrive_beat[n]  = lane_beat;
      end else if (COLUMN == 2) begin : g_column3
        tsu_bus_stage #(
          .VALID_WIDTH (1),
          .DATA_WIDTH  (BEAT)
        ) u_column3 (
          .clk       (clk),
          .rst_n     (rst_n),
          .scan_en   (scan_en),
          .valid_in  (lane_valid),
          .data_in   (lane_beat),
          .valid_out (arrive_valid[n]),
          .data_out  (arrive_beat[n])
        );
      end else begin : g_far
        logic            middle_valid;
        logic [BEAT-1:0] middle_beat;

        tsu_bus_stage #(
          .VALID_WIDTH (1),
          .DATA_WIDTH  (BEAT)
        ) u_middle (
          .clk       (clk),
          .rst_n     (rst_n),
          .scan_en   (scan_en),
          .valid_in  (lane_valid),
          .data_in   (lane_beat),
          .valid_out (middle_valid),
          .data_out  (middle_beat)
        );

        tsu_bus_stage #(
          .VALID_WIDTH (1),
          .DATA_WIDTH  (BEAT)
        ) u_column3 (
          .clk       (clk),
          .rst_n     (rst_n),
          .scan_en   (scan_en),
          .valid_in  (middle_valid),
          .data_in   (middle_beat),
          .valid_out (arrive_valid[n]),
          .data_out  (arrive_beat[n])
        );
      end
    end
  endgenerate

  // Result queues, eight beats per lane, with a registered non-empty flag
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int n = 0; n < LANES; n++) begin
        write_pointer[n] <= '0;
        read_pointer[n]  <= '0;
        fill[n]          <= '0;
      end
      waiting <= '0;
    end else begin
      for (int n = 0; n < LANES; n++) begin
        if (arrive_valid[n]) begin
          write_pointer[n] <= write_pointer[n] + 3'd1;
        end
        if (pop[n]) begin
          read_pointer[n] <= read_pointer[n] + 3'd1;
        end
        fill[n]    <= fill[n] + 4'(arrive_valid[n]) - 4'(pop[n]);
        waiting[n] <= fill[n] + 4'(arrive_valid[n]) - 4'(pop[n]) != 4'd0;
      end
    end
  end

  generate
    for (genvar n = 0; n < LANES; n++) begin : g_queue
      for (genvar e = 0; e < DEPTH; e++) begin : g_entry
        logic entry_clk;

        tsu_clock_gate u_gate (
          .clk     (clk),
          .enable  (arrive_valid[n] && write_pointer[n] == 3'(e)),
          .scan_en (scan_en),
          .gclk    (entry_clk)
        );

        logic [BEAT-1:0] stored;

        always_ff @(posedge entry_clk) begin
          stored <= arrive_beat[n];
        end

        assign entries[n][e] = stored;
      end
    end
  endgenerate

  // Serve the lanes in turn, one beat a cycle; a lone lane gets every cycle
  assign taken    = m_axis_result_tvalid & m_axis_result_tready;
  assign out_free = ~out_valid_q | taken;
  assign pick     = next_after(waiting, last_served_q);
  assign load     = out_free & (|waiting);
  assign pop      = load ? (8'd1 << pick) : 8'd0;
  assign head     = entries[pick][read_pointer[pick]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q   <= 1'b0;
      last_served_q <= '0;
    end else begin
      if (out_free) begin
        out_valid_q <= load;
      end
      if (load) begin
        last_served_q <= pick;
      end
    end
  end

  // Output register, cleared in reset so that tdata is never unknown
  tsu_clock_gate u_out_gate (
    .clk     (clk),
    .enable  (load | ~rst_n),
    .scan_en (scan_en),
    .gclk    (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (!rst_n) begin
      out_beat_q <= '0;
    end else begin
      out_beat_q <= head;
    end
  end

  assign m_axis_result_tvalid = out_valid_q & rst_n;
  assign m_axis_result_tdata  = {14'd0, out_beat_q[99:50], 14'd0, out_beat_q[49:0]};
  assign m_axis_result_tkeep  = out_beat_q[100] ? 16'hFFFF : 16'h00FF;
  assign result_held          = out_valid_q;

  // Count the results of each lane for batch completion
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_pop  <= '0;
      result_pair <= 1'b0;
    end else begin
      result_pop  <= pop;
      result_pair <= head[100];
    end
  end

  // Result credits west: the east register feeds column 3, the column 3
  // stage column 2, and the middle stage columns 1 and 0.
  generate
    for (genvar n = 0; n < LANES; n++) begin : g_credit
      localparam int COLUMN = n % 4;
      if (COLUMN == 3) begin : g_near
        tsu_flag_stage u_east (
          .clk   (clk),
          .rst_n (rst_n),
          .d     (pop[n]),
          .q     (lane_res_credit[n])
        );
      end else if (COLUMN == 2) begin : g_column3
        tsu_flag_stage u_column3 (
          .clk   (clk),
          .rst_n (rst_n),
          .d     (pop[n]),
          .q     (lane_res_credit[n])
        );
      end else begin : g_far
        logic column3;

        tsu_flag_stage u_column3 (
          .clk   (clk),
          .rst_n (rst_n),
          .d     (pop[n]),
          .q     (column3)
        );

        tsu_flag_stage u_middle (
          .clk   (clk),
          .rst_n (rst_n),
          .d     (column3),
          .q     (lane_res_credit[n])
        );
      end
    end
  endgenerate

endmodule
