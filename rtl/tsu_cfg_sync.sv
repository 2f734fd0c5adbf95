// Four-phase word crossing

module tsu_cfg_sync #(
  parameter int               WIDTH       = 32,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             src_clk,
  input  logic             src_rst_n,
  input  logic             src_send,
  input  logic [WIDTH-1:0] src_data,
  output logic             src_busy,

  input  logic             dst_clk,
  input  logic             dst_rst_n,
  output logic [WIDTH-1:0] dst_data,
  output logic             dst_load
);

  logic             request;
  logic [WIDTH-1:0] held_data;
  logic             start;
  logic             acknowledge_seen;
  logic             request_seen;
  logic             acknowledge;
  logic             take;

  // Sending side
  assign start    = src_send & ~request & ~acknowledge_seen;
  assign src_busy = request | acknowledge_seen;

  always_ff @(posedge src_clk) begin
    if (!src_rst_n) begin
      request <= 1'b0;
    end else if (start) begin
      request <= 1'b1;
    end else if (acknowledge_seen) begin
      request <= 1'b0;
    end
  end

  // Hold the word without reset, so that a reset of the sending side
  // cannot change it while the receiving side may still take it.
  always_ff @(posedge src_clk) begin
    if (start && src_rst_n) begin
      held_data <= src_data;
    end
  end

  tsu_sync2 u_acknowledge_sync (
    .clk   (src_clk),
    .rst_n (src_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  // Receiving side
  tsu_sync2 u_request_sync (
    .clk   (dst_clk),
    .rst_n (dst_rst_n),
    .d     (request),
    .q     (request_seen)
  );

  assign take = request_seen & ~acknowledge;

  always_ff @(posedge dst_clk) begin
    if (!dst_rst_n) begin
      acknowledge <= 1'b0;
      dst_load    <= 1'b0;
      dst_data    <= RESET_VALUE;
    end else begin
      acknowledge <= request_seen;
      dst_load    <= take;
      if (take) begin
        dst_data <= held_data;
      end
    end
  end

endmodule
