// Register block

module tsu_regs (
  input  logic        clk_reg,
  input  logic        rst_n,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        commit_send,
  output logic [43:0] commit_word,
  input  logic        commit_busy,
  input  logic [17:0] status_word
);

  localparam logic [15:0] ADDR_CONTROL    = 16'h0000;
  localparam logic [15:0] ADDR_ROOT       = 16'h0004;
  localparam logic [15:0] ADDR_HEIGHT     = 16'h0008;
  localparam logic [15:0] ADDR_BATCH_SIZE = 16'h000C;
  localparam logic [15:0] ADDR_STATUS     = 16'h0010;

  logic        ack_q;
  logic        access;
  logic        write;
  logic        enable_q;
  logic [31:0] root_q;
  logic [3:0]  height_q;
  logic [8:0]  batch_size_q;
  logic [3:0]  height_in;
  logic [8:0]  batch_size_in;
  logic [31:0] batch_rounded;
  logic [31:0] read_value;

  assign access = reg_req & ~ack_q;
  assign write  = access & reg_write;

  // Handshake
  always_ff @(posedge clk_reg) begin
    if (!rst_n) begin
      ack_q <= 1'b0;
    end else if (access) begin
      ack_q <= 1'b1;
    end else if (!reg_req) begin
      ack_q <= 1'b0;
    end
  end

  assign reg_ack = ack_q & rst_n;

  // Clamp the written height and batch size
  always_comb begin
    if (reg_wdata == 32'd0) begin
      height_in = 4'd1;
    end else if (reg_wdata > 32'd8) begin
      height_in = 4'd8;
    end else begin
      height_in = reg_wdata[3:0];
    end
  end

  assign batch_rounded = {reg_wdata[31:2], 2'b00};

  always_comb begin
    if (batch_rounded < 32'd4) begin
      batch_size_in = 9'd4;
    end else if (batch_rounded > 32'd256) begin
      batch_size_in = 9'd256;
    end else begin
      batch_size_in = batch_rounded[8:0];
    end
  end

  // Stored values
  always_ff @(posedge clk_reg) begin
    if (!rst_n) begin
      enable_q     <= 1'b0;
      root_q       <= '0;
      height_q     <= 4'd1;
      batch_size_q <= 9'd256;
    end else if (write) begin
      if (reg_addr == ADDR_CONTROL) begin
        enable_q <= reg_wdata[0];
      end
      if (reg_addr == ADDR_ROOT) begin
        root_q <= reg_wdata;
      end
      if (reg_addr == ADDR_HEIGHT) begin
        height_q <= height_in;
      end
      if (reg_addr == ADDR_BATCH_SIZE) begin
        batch_size_q <= batch_size_in;
      end
    end
  end

  // Start a commit with the enable just written
  assign commit_send = write & (reg_addr == ADDR_CONTROL) & reg_wdata[1] & ~commit_busy;
  assign commit_word = {reg_wdata[0], root_q, height_q, batch_size_q[8:2]};

  // Read data
  always_comb begin
    case (reg_addr)
      ADDR_CONTROL:    read_value = {30'd0, commit_busy, enable_q};
      ADDR_ROOT:       read_value = root_q;
      ADDR_HEIGHT:     read_value = {28'd0, height_q};
      ADDR_BATCH_SIZE: read_value = {23'd0, batch_size_q};
      ADDR_STATUS:     read_value = {status_word[17:2], 14'd0, status_word[1:0]};
      default:         read_value = '0;
    endcase
  end

  always_ff @(posedge clk_reg) begin
    if (!rst_n) begin
      reg_rdata <= '0;
    end else if (access && !reg_write) begin
      reg_rdata <= read_value;
    end
  end

endmodule
