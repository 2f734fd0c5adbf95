// Lane batch ingest

module tsu_lane_ingest (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         run_valid,
  input  logic [255:0] run_data,
  input  logic         run_first,
  input  logic         run_last,
  input  logic [31:0]  run_root,
  input  logic [3:0]   run_height,
  output logic         ing_wr_valid,
  output logic [5:0]   ing_wr_row,
  output logic [255:0] ing_wr_data,
  output logic         ing_done,
  output logic [6:0]   ing_runs,
  output logic [31:0]  ing_root,
  output logic [3:0]   ing_height
);

  logic [5:0] next_row;

  // Row write, one run a cycle
  assign ing_wr_valid = run_valid;
  assign ing_wr_row   = run_first ? 6'd0 : next_row;
  assign ing_wr_data  = run_data;

  // Row counter
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_row <= '0;
    end else if (run_valid) begin
      next_row <= ing_wr_row + 6'd1;
    end
  end

  // Batch header and length
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ing_done   <= 1'b0;
      ing_runs   <= 7'd1;
      ing_root   <= '0;
      ing_height <= 4'd1;
    end else begin
      ing_done <= run_valid & run_last;
      if (run_valid && run_last) begin
        ing_runs <= {1'b0, ing_wr_row} + 7'd1;
      end
      if (run_valid && run_first) begin
        ing_root   <= run_root;
        ing_height <= run_height;
      end
    end
  end

endmodule
