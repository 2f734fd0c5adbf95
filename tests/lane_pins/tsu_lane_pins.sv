// Lane result pins watch

module tsu_lane_pins (
  input logic        clk,
  input logic [7:0]  lane_rst_n,
  input logic [7:0]  lane_res_valid,
  input logic [15:0] lane_res_keep,
  input logic [7:0]  lane_res_pending
);

  bit [7:0] pending_seen = '0;
  int       beats [8] = '{default: 0};
  int       pending_cycles [8] = '{default: 0};

  // Check each lane's result pins at every edge
  // Every result reaches the lane's buffer through the compare while it holds a row of the
  // root level, of the leaf level or of an error node, and res_pending is 1 in those cycles.
  // A lane therefore gives no result beat before res_pending has been 1 since its reset.
  always @(posedge clk) begin
    for (int n = 0; n < 8; n++) begin
      if (lane_rst_n[n] !== 1'b1) begin
        pending_seen[n] = 1'b0;
      end else begin
        if (lane_res_pending[n] === 1'b1) begin
          pending_seen[n] = 1'b1;
          pending_cycles[n]++;
        end
        if (lane_res_valid[n] === 1'b1) begin
          beats[n]++;
          if (!pending_seen[n]) begin
            $fatal(1, "lane pins: lane %0d gave a result beat (res_keep %02b) at %0t without res_pending at 1 in any cycle since its reset",
                   n, lane_res_keep[2*n +: 2], $time);
          end
          if (lane_res_keep[2*n +: 2] != 2'b01 && lane_res_keep[2*n +: 2] != 2'b11) begin
            $fatal(1, "lane pins: lane %0d gave a result beat with res_keep %02b at %0t", n,
                   lane_res_keep[2*n +: 2], $time);
          end
        end
      end
    end
  end

  // Report each lane, and fail where a lane gave no beat to judge
  final begin
    for (int n = 0; n < 8; n++) begin
      $display("lane pins: lane %0d gave %0d result beats, res_pending at 1 in %0d cycles", n, beats[n],
               pending_cycles[n]);
      if (beats[n] == 0) begin
        $display("lane pins: FAIL, lane %0d gave no result beat, so its pins were not judged", n);
      end
    end
  end

endmodule

bind tsu tsu_lane_pins u_lane_pins (
  .clk              (clk),
  .lane_rst_n       (lane_rst_n),
  .lane_res_valid   (lane_res_valid),
  .lane_res_keep    (lane_res_keep),
  .lane_res_pending (lane_res_pending)
);
