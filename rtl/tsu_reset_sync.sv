// Reset synchronizer

module tsu_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic clear_n;
  logic first;
  logic second;

  // Keep the reset away from the flops in scan shift
  assign clear_n = rst_n | test_mode;

  // Assert at once, release on the second edge
  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      first  <= 1'b0;
      second <= 1'b0;
    end else begin
      first  <= 1'b1;
      second <= first;
    end
  end

  assign rst_sync_n = second | test_mode;

endmodule
