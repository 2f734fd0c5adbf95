// 256x64 SRAM model

module fakeram_256x64 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [63:0]  wd_in,
  output logic [63:0]  rd_out
);

  logic [63:0]  mem [0:255];
  logic         may_write;
  logic         address_unknown;

  // Treat an unknown enable or address as a possible write to every word it could reach
  assign may_write       = (ce_in !== 1'b0) && (we_in !== 1'b0);
  assign address_unknown = (^addr_in === 1'bx);

  // Write or read one word; read data is undefined after a write or an idle cycle
  always_ff @(posedge clk) begin
    if (may_write) begin
      if (address_unknown) begin
        for (int word = 0; word < 256; word++) begin
          mem[word] <= 'x;
        end
      end else if ((ce_in === 1'b1) && (we_in === 1'b1)) begin
        mem[addr_in] <= wd_in;
      end else begin
        mem[addr_in] <= 'x;
      end
    end
    if ((ce_in === 1'b1) && (we_in === 1'b0) && !address_unknown) begin
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
