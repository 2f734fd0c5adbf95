// Proof stubs

// The level SRAMs' read data is left free and the clock gates pass the clock. This widens
// the walk's behavior, which is safe since no property reads the SRAM data.
module tsu_sram_256x64 (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);
  (* anyseq *) logic [63:0] free_data;
  assign rdata = free_data;
endmodule

module tsu_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gclk
);
  assign gclk = clk;
endmodule
