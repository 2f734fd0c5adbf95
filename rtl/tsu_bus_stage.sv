// Bus register stage

module tsu_bus_stage #(
  parameter int VALID_WIDTH = 1,
  parameter int DATA_WIDTH  = 64
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [VALID_WIDTH-1:0] valid_in,
  input  logic [DATA_WIDTH-1:0]  data_in,
  output logic [VALID_WIDTH-1:0] valid_out,
  output logic [DATA_WIDTH-1:0]  data_out
);

  logic load;
  logic data_clk;

  assign load = |valid_in;

  // Valid flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_out <= '0;
    end else begin
      valid_out <= valid_in;
    end
  end

  // Load the data with any valid flag, behind a clock gate
  tsu_clock_gate u_gate (
    .clk     (clk),
    .enable  (load),
    .scan_en (scan_en),
    .gclk    (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_out <= data_in;
  end

endmodule
