// Result merge

module tsu_result_merge (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          port_rst_n,
  input  logic          scan_en,

  input  logic [7:0]    lane_rst_n,
  input  logic [7:0]    lane_res_valid,
  input  logic [15:0]   lane_res_keep,
  input  logic [1023:0] lane_res_data,
  input  logic [31:0]   lane_res_count,
  input  logic [7:0]    lane_res_pending,
  output logic [7:0]    lane_res_grant,

  output logic          m_axis_result_tvalid,
  input  logic          m_axis_result_tready,
  output logic [127:0]  m_axis_result_tdata,
  output logic [15:0]   m_axis_result_tkeep,

  output logic [7:0]    result_pop,
  output logic          result_pair,
  output logic          result_held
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


  localparam int LANES = 8;
  localparam int BEAT  = 101;

  // Cycles from a grant to its beat at the buffer, equal for every lane: the grant register
  // and two stages to the lane pin, two registers in the lane and two stages back east
  localparam int FLIGHT = 7;

  // Buffer entries for a grant every cycle: the beats in flight, the one that leaves this
  // cycle and the one granted now
  localparam int DEPTH = FLIGHT + 2;

  // Lane side
  logic [7:0]        lane_valid;
  logic [BEAT-1:0]   lane_beat [LANES];
  logic [4:0]        lane_report [LANES];

  // Return path, shared by the lanes behind each stage
  logic [3:0]        middle_valid_in;
  logic [BEAT-1:0]   middle_beat_in;
  logic [3:0]        middle_valid;
  logic [BEAT-1:0]   middle_beat;
  logic [5:0]        column3_valid_in;
  logic [BEAT-1:0]   column3_beat_in;
  logic [5:0]        column3_valid;
  logic [BEAT-1:0]   column3_beat;
  logic [7:0]        arrive_valid;
  logic [BEAT-1:0]   arrive_beat;
  logic              arrive;

  // Counts east
  logic [19:0]       report_middle;
  logic [29:0]       report_column3;
  logic [3:0]        count_q [LANES];
  logic [7:0]        pending_q;

  // Grants
  logic [2:0]        unreflected [LANES];
  logic [2:0]        unreflected_kept [LANES];
  logic [7:0]        confirmed;
  logic [7:0]        holding;
  logic [7:0]        candidates;
  logic [2:0]        pick;
  logic [2:0]        last_q;
  logic              room;
  logic [7:0]        grant;
  logic [7:0]        grant_q;
  logic [FLIGHT-1:0] flight_valid;
  logic [2:0]        flight_lane [FLIGHT];
  logic              due;
  logic [7:0]        due_lane;
  logic [3:0]        reserved;
  logic [3:0]        reserved_kept;
  logic              bubble_q;
  logic [5:0]        grant_column3;
  logic [3:0]        grant_middle;
  logic [1:0]        hold_column2 [2];
  logic [1:0]        hold_column3 [4];

  // Buffer and output register
  logic [BEAT-1:0]   entries [DEPTH];
  logic [DEPTH-1:0]  write_slot;
  logic [DEPTH-1:0]  read_slot;
  logic [3:0]        fill;
  logic [BEAT-1:0]   head;
  logic              taken;
  logic              out_free;
  logic              read;
  logic              out_valid_q;
  logic              out_clk;
  logic [BEAT-1:0]   out_beat_q;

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

  // Take the lane ports, dropping a lane in reset. Only the defined result bits travel.
  generate
    for (genvar n = 0; n < LANES; n++) begin : g_lane
      assign lane_valid[n]  = lane_res_valid[n] & lane_rst_n[n];
      assign lane_report[n] = {lane_res_pending[n], lane_res_count[4*n +: 4]} & {5{lane_rst_n[n]}};
      assign lane_beat[n]   = {lane_res_keep[2*n + 1],
                               lane_res_data[128*n + 64 +: 50],
                               lane_res_data[128*n +: 50]};

      // Check the lane's beat format; the dropped bits must be zero
      assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
        lane_valid[n] |-> lane_res_keep[2*n] && lane_res_data[128*n + 50 +: 14] == 14'd0);

      assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
        lane_valid[n] && lane_res_keep[2*n + 1] |-> lane_res_data[128*n + 114 +: 14] == 14'd0);
    end
  endgenerate

  // Bring the results east on one path. Beats arrive in grant order, so at most one lane
  // answers into each stage in a cycle, and the stage takes whichever lane is valid.
  assign middle_valid_in = {lane_valid[5], lane_valid[4], lane_valid[1], lane_valid[0]};
  assign middle_beat_in  = ({BEAT{lane_valid[0]}} & lane_beat[0])
                         | ({BEAT{lane_valid[1]}} & lane_beat[1])
                         | ({BEAT{lane_valid[4]}} & lane_beat[4])
                         | ({BEAT{lane_valid[5]}} & lane_beat[5]);

  tsu_bus_stage #(
    .VALID_WIDTH (4),
    .DATA_WIDTH  (BEAT)
  ) u_middle (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .valid_in  (middle_valid_in),
    .data_in   (middle_beat_in),
    .valid_out (middle_valid),
    .data_out  (middle_beat)
  );

  assign column3_valid_in = {lane_valid[6], middle_valid[3:2], lane_valid[2], middle_valid[1:0]};
  assign column3_beat_in  = ({BEAT{|middle_valid}} & middle_beat)
                          | ({BEAT{lane_valid[2]}} & lane_beat[2])
                          | ({BEAT{lane_valid[6]}} & lane_beat[6]);

  tsu_bus_stage #(
    .VALID_WIDTH (6),
    .DATA_WIDTH  (BEAT)
  ) u_column3 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .valid_in  (column3_valid_in),
    .data_in   (column3_beat_in),
    .valid_out (column3_valid),
    .data_out  (column3_beat)
  );

  assign arrive_valid = {lane_valid[7], column3_valid[5:3], lane_valid[3], column3_valid[2:0]};
  assign arrive       = |arrive_valid;
  assign arrive_beat  = ({BEAT{|column3_valid}} & column3_beat)
                      | ({BEAT{lane_valid[3]}} & lane_beat[3])
                      | ({BEAT{lane_valid[7]}} & lane_beat[7]);

  // Bring the counts and pending flags east through the same stages, so that each count
  // reflects the grants of the same cycle for every lane
  tsu_flag_stage #(
    .WIDTH (20)
  ) u_report_middle (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({lane_report[5], lane_report[4], lane_report[1], lane_report[0]}),
    .q     (report_middle)
  );

  tsu_flag_stage #(
    .WIDTH (30)
  ) u_report_column3 (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({lane_report[6], report_middle[19:10], lane_report[2], report_middle[9:0]}),
    .q     (report_column3)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_q <= '0;
      for (int n = 0; n < LANES; n++) begin
        count_q[n] <= '0;
      end
    end else begin
      {pending_q[0], count_q[0]} <= report_column3[4:0];
      {pending_q[1], count_q[1]} <= report_column3[9:5];
      {pending_q[2], count_q[2]} <= report_column3[14:10];
      {pending_q[3], count_q[3]} <= lane_report[3];
      {pending_q[4], count_q[4]} <= report_column3[19:15];
      {pending_q[5], count_q[5]} <= report_column3[24:20];
      {pending_q[6], count_q[6]} <= report_column3[29:25];
      {pending_q[7], count_q[7]} <= lane_report[7];
    end
  end

  // Grant one lane a cycle. A count does not yet show the grants of the last FLIGHT cycles,
  // so a lane is sure to have a beat when its count exceeds them. When no lane is sure, a lane
  // that reported a beat or results on the way is granted anyway. A lone lane then gets every
  // cycle, and a grant that finds it empty is answered by no beat and only costs a cycle that
  // no other lane could use.
  always_comb begin
    for (int n = 0; n < LANES; n++) begin
      confirmed[n] = count_q[n] > {1'b0, unreflected[n]};
      holding[n]   = (count_q[n] != 4'd0) | pending_q[n];
      due_lane[n]  = due & (flight_lane[FLIGHT-1] == 3'(n));
    end
  end

  // Work out the counts without this cycle's grant first, so that the grant only selects
  always_comb begin
    for (int n = 0; n < LANES; n++) begin
      unreflected_kept[n] = unreflected[n] - {2'd0, due_lane[n]};
    end
  end

  assign reserved_kept = reserved - {3'd0, bubble_q} - {3'd0, read};

  assign candidates = (|confirmed) ? confirmed : holding;
  assign pick       = next_after(candidates, last_q);
  assign room       = reserved < 4'(DEPTH);
  assign grant      = (room & (|candidates)) ? (8'd1 << pick) : 8'd0;
  assign due        = flight_valid[FLIGHT-1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_q       <= '0;
      grant_q      <= '0;
      flight_valid <= '0;
      reserved     <= '0;
      bubble_q     <= 1'b0;
      for (int n = 0; n < LANES; n++) begin
        unreflected[n] <= '0;
      end
      for (int k = 0; k < FLIGHT; k++) begin
        flight_lane[k] <= '0;
      end
    end else begin
      if (|grant) begin
        last_q <= pick;
      end
      grant_q        <= grant;
      flight_valid   <= {flight_valid[FLIGHT-2:0], |grant};
      flight_lane[0] <= pick;
      for (int k = 1; k < FLIGHT; k++) begin
        flight_lane[k] <= flight_lane[k-1];
      end
      for (int n = 0; n < LANES; n++) begin
        unreflected[n] <= grant[n] ? unreflected_kept[n] + 3'd1 : unreflected_kept[n];
      end
      // Free the slot of a grant that brought no beat a cycle late, which keeps the lane
      // pins out of this count
      bubble_q <= due & ~arrive;
      reserved <= (|grant) ? reserved_kept + 4'd1 : reserved_kept;
    end
  end

  // Check that a beat arrives only in the cycle that its grant is due
  a_arrive_due: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    (arrive_valid & ~due_lane) == 8'd0);

  // Send the grants west, to columns 0 and 1 through both stages and to the nearer lanes
  // through hold registers in place of the stages that their beats skip
  tsu_flag_stage #(
    .WIDTH (6)
  ) u_grant_column3 (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({grant_q[6:4], grant_q[2:0]}),
    .q     (grant_column3)
  );

  tsu_flag_stage #(
    .WIDTH (4)
  ) u_grant_middle (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({grant_column3[4:3], grant_column3[1:0]}),
    .q     (grant_middle)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_column2[0] <= '0;
      hold_column2[1] <= '0;
      for (int k = 0; k < 4; k++) begin
        hold_column3[k] <= '0;
      end
    end else begin
      hold_column2[0] <= {grant_column3[5], grant_column3[2]};
      hold_column2[1] <= hold_column2[0];
      hold_column3[0] <= {grant_q[7], grant_q[3]};
      for (int k = 1; k < 4; k++) begin
        hold_column3[k] <= hold_column3[k-1];
      end
    end
  end

  assign lane_res_grant = {hold_column3[3][1], hold_column2[1][1], grant_middle[3:2],
                           hold_column3[3][0], hold_column2[1][0], grant_middle[1:0]};

  // Buffer the beats in arrival order
  generate
    for (genvar e = 0; e < DEPTH; e++) begin : g_entry
      logic            entry_clk;
      logic [BEAT-1:0] stored;

      tsu_clock_gate u_gate (
        .clk     (clk),
        .enable  (arrive & write_slot[e]),
        .scan_en (scan_en),
        .gclk    (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        stored <= arrive_beat;
      end

      assign entries[e] = stored;
    end
  endgenerate

  always_comb begin
    head = '0;
    for (int e = 0; e < DEPTH; e++) begin
      head = head | ({BEAT{read_slot[e]}} & entries[e]);
    end
  end

  assign taken    = m_axis_result_tvalid & m_axis_result_tready;
  assign out_free = ~out_valid_q | taken;
  assign read     = out_free & (fill != 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot  <= DEPTH'(1);
      read_slot   <= DEPTH'(1);
      fill        <= '0;
      out_valid_q <= 1'b0;
    end else begin
      if (arrive) begin
        write_slot <= {write_slot[DEPTH-2:0], write_slot[DEPTH-1]};
      end
      if (read) begin
        read_slot <= {read_slot[DEPTH-2:0], read_slot[DEPTH-1]};
      end
      fill <= fill + 4'(arrive) - 4'(read);
      if (out_free) begin
        out_valid_q <= read;
      end
    end
  end

  // Check that the grants never reserve more than the buffer holds
  a_no_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    fill <= 4'(DEPTH) && reserved <= 4'(DEPTH));

  // Output register, cleared in reset so that tdata is never unknown
  tsu_clock_gate u_out_gate (
    .clk     (clk),
    .enable  (read | ~rst_n),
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

  assign m_axis_result_tvalid = out_valid_q & port_rst_n;
  assign m_axis_result_tdata  = {14'd0, out_beat_q[99:50], 14'd0, out_beat_q[49:0]};
  assign m_axis_result_tkeep  = out_beat_q[100] ? 16'hFFFF : 16'h00FF;
  assign result_held          = out_valid_q | (fill != 4'd0);

  // Count the results of each lane for batch completion
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_pop  <= '0;
      result_pair <= 1'b0;
    end else begin
      result_pop  <= arrive_valid;
      result_pair <= arrive_beat[100];
    end
  end

endmodule
