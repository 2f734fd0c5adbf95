// Reset synchronizer

module tsu_reset_sync #(
  parameter bit EDGE_COPIES = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n,
  output logic rst_west_n,
  output logic rst_east_n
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

  // With edge copies, a third rank drives the core and each port edge from a flop of its own,
  // placed by name next to its loads. All three release on the same edge, and all assert at
  // once with the pin.
  if (EDGE_COPIES) begin : g_copies
    logic reset_core;
    logic reset_west;
    logic reset_east;

    always_ff @(posedge clk or negedge clear_n) begin
      if (!clear_n) begin
        reset_core <= 1'b0;
        reset_west <= 1'b0;
        reset_east <= 1'b0;
      end else begin
        reset_core <= second;
        reset_west <= second;
        reset_east <= second;
      end
    end

    assign rst_sync_n = reset_core | test_mode;
    assign rst_west_n = reset_west | test_mode;
    assign rst_east_n = reset_east | test_mode;
  end else begin : g_single
    assign rst_sync_n = second | test_mode;
    assign rst_west_n = rst_sync_n;
    assign rst_east_n = rst_sync_n;
  end

endmodule
