// Four-record bitonic sorter

module tsu_bitonic4 #(
  parameter int SIDE_WIDTH = 44
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  in_valid,
  input  logic [195:0]          in_records,
  input  logic [SIDE_WIDTH-1:0] in_side,

  output logic                  out_valid,
  output logic [195:0]          out_records,
  output logic [SIDE_WIDTH-1:0] out_side
);

  localparam int RECORD = 49;
  localparam int WIDTH  = 4 * RECORD + SIDE_WIDTH;

  logic [RECORD-1:0]     a0, a1, a2, a3;
  logic [RECORD-1:0]     b0, b1, b2, b3;
  logic [RECORD-1:0]     c0, c1, c2, c3;
  logic [RECORD-1:0]     d0, d1, d2, d3;
  logic [RECORD-1:0]     e0, e1, e2, e3;
  logic [SIDE_WIDTH-1:0] side_1;
  logic [SIDE_WIDTH-1:0] side_2;
  logic                  valid_1;
  logic                  valid_2;
  logic                  swap_01;
  logic                  swap_23;
  logic                  swap_02;
  logic                  swap_13;
  logic                  last_01;
  logic                  last_23;

  assign {a3, a2, a1, a0} = in_records;

  // Stage 1: pair 0-1 ascending, pair 2-3 descending
  assign swap_01 = a1[31:0] < a0[31:0];
  assign swap_23 = a2[31:0] < a3[31:0];

  tsu_bus_stage #(
    .VALID_WIDTH (1),
    .DATA_WIDTH  (WIDTH)
  ) u_stage_1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .valid_in  (in_valid),
    .data_in   ({in_side,
                 swap_23 ? a2 : a3,
                 swap_23 ? a3 : a2,
                 swap_01 ? a0 : a1,
                 swap_01 ? a1 : a0}),
    .valid_out (valid_1),
    .data_out  ({side_1, b3, b2, b1, b0})
  );

  // Stage 2: half cleaner over the bitonic four
  assign swap_02 = b2[31:0] < b0[31:0];
  assign swap_13 = b3[31:0] < b1[31:0];

  tsu_bus_stage #(
    .VALID_WIDTH (1),
    .DATA_WIDTH  (WIDTH)
  ) u_stage_2 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .valid_in  (valid_1),
    .data_in   ({side_1,
                 swap_13 ? b1 : b3,
                 swap_02 ? b0 : b2,
                 swap_13 ? b3 : b1,
                 swap_02 ? b2 : b0}),
    .valid_out (valid_2),
    .data_out  ({side_2, c3, c2, c1, c0})
  );

  // Stage 3: sort each half
  assign last_01 = c1[31:0] < c0[31:0];
  assign last_23 = c3[31:0] < c2[31:0];

  assign d0 = last_01 ? c1 : c0;
  assign d1 = last_01 ? c0 : c1;
  assign d2 = last_23 ? c3 : c2;
  assign d3 = last_23 ? c2 : c3;

  tsu_bus_stage #(
    .VALID_WIDTH (1),
    .DATA_WIDTH  (WIDTH)
  ) u_stage_3 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .valid_in  (valid_2),
    .data_in   ({side_2, d3, d2, d1, d0}),
    .valid_out (out_valid),
    .data_out  ({out_side, e3, e2, e1, e0})
  );

  assign out_records = {e3, e2, e1, e0};

endmodule
