// Node return

module tsu_node_ret (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic          m_axi_rvalid,
  output logic          m_axi_rready,
  input  logic [511:0]  m_axi_rdata,
  input  logic [8:0]    m_axi_rid,
  input  logic [1:0]    m_axi_rresp,

  input  logic [511:0]  outstanding,
  input  logic          issued,
  input  logic [8:0]    issued_id,
  output logic          retire,
  output logic [8:0]    retire_id,
  output logic          quiet,
  output logic [15:0]   stray_count,

  output logic [7:0]    lane_ret_valid,
  output logic [47:0]   lane_ret_slot,
  output logic [7:0]    lane_ret_error,
  output logic [4095:0] lane_ret_data
);

  // Hold the checks off until the first reset has ended, since the state before it is random
  // The reset arrives through flops that also start random, so a low level counts as the
  // reset only once it has lasted eight cycles. The core reset lasts at least 64.
  bit       checks_armed = 1'b0;
  bit [3:0] reset_cycles = 4'd0;

  always_ff @(posedge clk) begin
    if (rst_n !== 1'b0) begin
      reset_cycles <= 4'd0;
    end else if (reset_cycles < 4'd8) begin
      reset_cycles <= reset_cycles + 4'd1;
    end
    if (rst_n === 1'b1 && reset_cycles == 4'd8) begin
      checks_armed <= 1'b1;
    end
  end


  localparam int LANES   = 8;
  localparam int PAYLOAD = 6 + 1 + 512;

  logic               accept;
  logic [10:0]        quiet_count;
  logic               known;
  logic               deliver;
  logic [7:0]         hit;
  logic               beat_stray;
  logic [7:0]         lane_hit;
  logic               port_clk;
  logic [521:0]       beat_bank;
  logic [8:0]         beat_id;
  logic               beat_error;
  logic [511:0]       beat_data;
  logic [PAYLOAD-1:0] beat_payload;
  logic [3:0]         stage_middle_valid;
  logic [PAYLOAD-1:0] stage_middle_data;
  logic [1:0]         stage_column3_valid;
  logic [PAYLOAD-1:0] stage_column3_data;

  // Take every beat outside reset
  assign m_axi_rready = rst_n;
  assign accept       = m_axi_rvalid & m_axi_rready;

  // Quiet interval: no reads after a reset until 1,024 cycles pass without a read-data beat
  // Reads issued before the reset can still come back with IDs that new reads would reuse.
  // Each beat dropped in the interval starts the count again, so the interval lasts until
  // the memory has drained.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quiet_count <= '0;
    end else if (quiet && accept) begin
      quiet_count <= '0;
    end else if (!quiet_count[10]) begin
      quiet_count <= quiet_count + 11'd1;
    end
  end

  assign quiet = ~quiet_count[10];

  // Check the ID on the pins against the outstanding reads. The table
  // lags its own set and clear by a cycle, so both are bypassed here.
  assign known = (outstanding[m_axi_rid] & ~(retire && retire_id == m_axi_rid))
               | (issued && issued_id == m_axi_rid);

  assign deliver = accept & ~quiet & known;

  always_comb begin
    for (int n = 0; n < LANES; n++) begin
      hit[n] = deliver & (m_axi_rid[8:6] == 3'(n));
    end
  end

  // Port register, edge 1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_hit   <= '0;
      beat_stray <= 1'b0;
      retire     <= 1'b0;
      retire_id  <= '0;
    end else begin
      lane_hit   <= hit;
      beat_stray <= accept & ~quiet & ~known;
      retire     <= deliver;
      retire_id  <= m_axi_rid;
    end
  end

  // Gate the data on rvalid alone, which arrives well ahead of the check
  tsu_clock_gate u_port_gate (
    .clk     (clk),
    .enable  (accept),
    .scan_en (scan_en),
    .gclk    (port_clk)
  );

  always_ff @(posedge port_clk) begin
    beat_bank <= {m_axi_rid, m_axi_rresp != 2'b00, m_axi_rdata};
  end

  assign {beat_id, beat_error, beat_data} = beat_bank;

  // Count stray beats, saturating
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stray_count <= '0;
    end else if (beat_stray && stray_count != 16'hFFFF) begin
      stray_count <= stray_count + 16'd1;
    end
  end

  // Return bus east: columns 0 and 1 take the port register, column 2 the
  // middle stage (edge 2) and column 3 the column 3 stage (edge 3).
  assign beat_payload = {beat_id[5:0], beat_error, beat_data};

  tsu_bus_stage #(
    .VALID_WIDTH (4),
    .DATA_WIDTH  (PAYLOAD)
  ) u_stage_middle (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .valid_in  ({lane_hit[7:6], lane_hit[3:2]}),
    .data_in   (beat_payload),
    .valid_out (stage_middle_valid),
    .data_out  (stage_middle_data)
  );

  tsu_bus_stage #(
    .VALID_WIDTH (2),
    .DATA_WIDTH  (PAYLOAD)
  ) u_stage_column3 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .valid_in  ({stage_middle_valid[3], stage_middle_valid[1]}),
    .data_in   (stage_middle_data),
    .valid_out (stage_column3_valid),
    .data_out  (stage_column3_data)
  );

  assign lane_ret_valid = {stage_column3_valid[1], stage_middle_valid[2], lane_hit[5:4],
                           stage_column3_valid[0], stage_middle_valid[0], lane_hit[1:0]};

  generate
    for (genvar n = 0; n < LANES; n++) begin : g_port
      localparam int COLUMN = n % 4;
      logic [PAYLOAD-1:0] payload;

      if (COLUMN <= 1) begin : g_near
        assign payload = beat_payload;
      end else if (COLUMN == 2) begin : g_middle
        assign payload = stage_middle_data;
      end else begin : g_far
        assign payload = stage_column3_data;
      end

      assign {lane_ret_slot[6*n +: 6], lane_ret_error[n], lane_ret_data[512*n +: 512]} = payload;
    end
  endgenerate

  // Bus stages per lane column: a beat on the pins in cycle 0 is in the
  // port register after edge 1 and reaches the lane port after 0, 0, 1 and
  // 2 more edges in columns 0 to 3. The lane registers it at the next edge
  // and writes it at the one after, so column 3 writes at edge 5.
  generate
    for (genvar n = 0; n < LANES; n++) begin : g_check
      localparam int COLUMN = n % 4;
      localparam int STAGES = (COLUMN <= 1) ? 0 : COLUMN - 1;

      if (STAGES == 0) begin : g_direct
        assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
          lane_ret_valid[n] == lane_hit[n]);
      end else begin : g_staged
        assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
          lane_ret_valid[n] == $past(lane_hit[n], STAGES));
      end

      assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
        lane_hit[n] |-> $past(accept) && beat_id[8:6] == 3'(n));
    end
  endgenerate

endmodule
