// Reset synchronizer

module tsu_reset_sync #(
  parameter bit EDGE_COPIES = 1'b0,
  parameter int HOLD_CYCLES = 0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n,
  output logic rst_west_n,
  output logic rst_east_n
);

  logic clear_n;
  logic caught_n;
  logic meta_n;
  logic steady_n;
  logic held_n;

  // Keep the reset away from the flops in scan shift
  assign clear_n = rst_n | test_mode;

  // Catch a low pulse of any length on the pin
  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      caught_n <= 1'b0;
    end else begin
      caught_n <= 1'b1;
    end
  end

  // Bring both edges into the clock domain
  // The internal reset must change only at clock edges. An asserting edge that reached the
  // synchronous resets between edges would meet some flops inside their setup window.
  always_ff @(posedge clk) begin
    meta_n   <= caught_n;
    steady_n <= meta_n;
  end

  // Hold the reset for a fixed number of cycles after the release
  if (HOLD_CYCLES > 0) begin : g_hold
    localparam int COUNT_WIDTH = $clog2(HOLD_CYCLES) + 1;

    logic [COUNT_WIDTH-1:0] hold_count;

    always_ff @(posedge clk) begin
      if (!steady_n) begin
        hold_count <= '0;
      end else if (!hold_count[COUNT_WIDTH-1]) begin
        hold_count <= hold_count + 1'b1;
      end
    end

    assign held_n = steady_n & hold_count[COUNT_WIDTH-1];
  end else begin : g_no_hold
    assign held_n = steady_n;
  end

  // With edge copies, a third rank drives the core and each port edge from a flop of its own,
  // placed by name next to its loads. All three change on the same edge.
  if (EDGE_COPIES) begin : g_copies
    logic reset_core;
    logic reset_west;
    logic reset_east;

    always_ff @(posedge clk) begin
      reset_core <= held_n;
      reset_west <= held_n;
      reset_east <= held_n;
    end

    assign rst_sync_n = reset_core | test_mode;
    assign rst_west_n = reset_west | test_mode;
    assign rst_east_n = reset_east | test_mode;
  end else begin : g_single
    assign rst_sync_n = held_n | test_mode;
    assign rst_west_n = rst_sync_n;
    assign rst_east_n = rst_sync_n;
  end

endmodule
