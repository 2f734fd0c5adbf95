// Node read arbiter

module tsu_node_arb (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic         scan_en,

  input  logic         quiet,

  input  logic [7:0]   lane_rst_n,
  input  logic [7:0]   lane_req_valid,
  input  logic [255:0] lane_req_node,
  input  logic [47:0]  lane_req_slot,
  output logic [7:0]   lane_req_credit,

  input  logic [7:0]   lane_active,
  input  logic [47:0]  lane_head_age,

  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  output logic [37:0]  m_axi_araddr,
  output logic [8:0]   m_axi_arid,
  output logic [7:0]   m_axi_arlen,
  output logic [2:0]   m_axi_arsize,

  output logic         issued,
  output logic [8:0]   issued_id,
  input  logic         retire,
  input  logic [8:0]   retire_id,
  output logic [511:0] outstanding
);

  localparam int LANES = 8;
  localparam int DEPTH = 8;

  logic [7:0]  arrive_valid;
  logic [37:0] arrive_entry [LANES];
  logic [37:0] entries [LANES][DEPTH];
  logic [2:0]  write_pointer [LANES];
  logic [2:0]  read_pointer [LANES];
  logic [3:0]  fill [LANES];
  logic [7:0]  waiting;

  logic [55:0] age_column3;
  logic [55:0] age_middle;
  logic [7:0]  active;
  logic [5:0]  age [LANES];
  logic [7:0]  older [LANES];

  logic [7:0]  first_waiting;
  logic [7:0]  winner;
  logic [37:0] grant_entry;
  logic [2:0]  grant_lane;
  logic        grant;

  logic        out_valid_q;
  logic [37:0] out_entry_q;
  logic [2:0]  out_lane_q;
  logic        skid_valid_q;
  logic [37:0] skid_entry_q;
  logic [2:0]  skid_lane_q;
  logic        taken;
  logic        out_free;

  // Requests west: columns 0 and 1 write the queues directly, column 2
  // through the middle stage, column 3 through both stages.
  generate
    for (genvar n = 0; n < LANES; n++) begin : g_arrive
      localparam int COLUMN = n % 4;
      logic        lane_valid;
      logic [37:0] lane_entry;

      assign lane_valid = lane_req_valid[n] & lane_rst_n[n];
      assign lane_entry = {lane_req_node[32*n +: 32], lane_req_slot[6*n +: 6]};

      if (COLUMN <= 1) begin : g_near
        assign arrive_valid[n] = lane_valid;
        assign arrive_entry[n] = lane_entry;
      end else if (COLUMN == 2) begin : g_middle
        logic        middle_valid;
        logic [37:0] middle_entry;

        always_ff @(posedge clk) begin
          if (!rst_n) begin
            middle_valid <= 1'b0;
          end else begin
            middle_valid <= lane_valid;
          end
          if (lane_valid) begin
            middle_entry <= lane_entry;
          end
        end

        assign arrive_valid[n] = middle_valid;
        assign arrive_entry[n] = middle_entry;
      end else begin : g_far
        logic        column3_valid;
        logic [37:0] column3_entry;
        logic        middle_valid;
        logic [37:0] middle_entry;

        always_ff @(posedge clk) begin
          if (!rst_n) begin
            column3_valid <= 1'b0;
            middle_valid  <= 1'b0;
          end else begin
            column3_valid <= lane_valid;
            middle_valid  <= column3_valid;
          end
          if (lane_valid) begin
            column3_entry <= lane_entry;
          end
          if (column3_valid) begin
            middle_entry <= column3_entry;
          end
        end

        assign arrive_valid[n] = middle_valid;
        assign arrive_entry[n] = middle_entry;
      end
    end
  endgenerate

  // Request queues, eight entries per lane, with a registered non-empty flag so that the
  // grant starts from a flop. The flag takes the arriving request last, because it comes
  // from a lane pin.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= '0;
      for (int n = 0; n < LANES; n++) begin
        write_pointer[n] <= '0;
        read_pointer[n]  <= '0;
        fill[n]          <= '0;
      end
    end else begin
      for (int n = 0; n < LANES; n++) begin
        if (arrive_valid[n]) begin
          write_pointer[n] <= write_pointer[n] + 3'd1;
        end
        if (winner[n]) begin
          read_pointer[n] <= read_pointer[n] + 3'd1;
        end
        fill[n]    <= fill[n] + 4'(arrive_valid[n]) - 4'(winner[n]);
        waiting[n] <= arrive_valid[n] | (fill[n] > {3'd0, winner[n]});
      end
    end
  end

  // Gate each entry's clock on its write instead of an enable mux per bit
  generate
    for (genvar n = 0; n < LANES; n++) begin : g_queue
      for (genvar e = 0; e < DEPTH; e++) begin : g_entry
        logic        entry_clk;
        logic [37:0] stored;

        tsu_clock_gate u_gate (
          .clk     (clk),
          .enable  (arrive_valid[n] && write_pointer[n] == 3'(e)),
          .scan_en (scan_en),
          .gclk    (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
          stored <= arrive_entry[n];
        end

        assign entries[n][e] = stored;
      end
    end
  endgenerate

  // Batch age from the dealer, two stages west
  tsu_flag_stage #(
    .WIDTH (56)
  ) u_age_column3 (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({lane_active, lane_head_age}),
    .q     (age_column3)
  );

  tsu_flag_stage #(
    .WIDTH (56)
  ) u_age_middle (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (age_column3),
    .q     (age_middle)
  );

  assign active = age_middle[55:48];

  always_comb begin
    for (int n = 0; n < LANES; n++) begin
      age[n] = age_middle[6*n +: 6];
    end
  end

  // Order the lanes by their oldest unfinished batch; older[j][i] is set
  // when lane j goes before lane i. Lanes without a batch go last.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < LANES; i++) begin
        older[i] <= '0;
      end
    end else begin
      for (int i = 0; i < LANES; i++) begin
        older[i][i] <= 1'b0;
        for (int j = i + 1; j < LANES; j++) begin
          logic first;
          if (active[i] && active[j]) begin
            first = age[j] - age[i] < 6'd32;
          end else begin
            first = ~active[j];
          end
          older[i][j] <= first;
          older[j][i] <= ~first;
        end
      end
    end
  end

  // Grant the waiting lane that no older waiting lane beats
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      logic beaten;
      beaten = 1'b0;
      for (int j = 0; j < LANES; j++) begin
        beaten = beaten | (waiting[j] & older[j][i]);
      end
      first_waiting[i] = waiting[i] & ~beaten;
      winner[i]        = first_waiting[i] & ~skid_valid_q & ~quiet;
    end
  end

  // Select the entry without the skid and quiet terms, to keep them off the long select path.
  // The entry is used only when a lane is granted, and then both selections agree.
  always_comb begin
    grant_entry = '0;
    grant_lane  = '0;
    for (int n = 0; n < LANES; n++) begin
      grant_entry = grant_entry | ({38{first_waiting[n]}} & entries[n][read_pointer[n]]);
      grant_lane  = grant_lane | ({3{first_waiting[n]}} & 3'(n));
    end
  end

  assign grant = |winner;

  // Read request register with a skid entry, so that arready reaches
  // only these two registers and never the queues.
  assign taken    = m_axi_arvalid & m_axi_arready;
  assign out_free = ~out_valid_q | taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q  <= 1'b0;
      out_entry_q  <= '0;
      out_lane_q   <= '0;
      skid_valid_q <= 1'b0;
    end else if (out_free) begin
      if (skid_valid_q) begin
        out_valid_q  <= 1'b1;
        out_entry_q  <= skid_entry_q;
        out_lane_q   <= skid_lane_q;
        skid_valid_q <= 1'b0;
      end else begin
        out_valid_q <= grant;
        if (grant) begin
          out_entry_q <= grant_entry;
          out_lane_q  <= grant_lane;
        end
      end
    end else if (grant) begin
      skid_valid_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (grant && !out_free) begin
      skid_entry_q <= grant_entry;
      skid_lane_q  <= grant_lane;
    end
  end

  assign m_axi_arvalid = out_valid_q & port_rst_n;
  assign m_axi_araddr  = {out_entry_q[37:6], 6'd0};
  assign m_axi_arid    = {out_lane_q, out_entry_q[5:0]};
  assign m_axi_arlen   = 8'd0;
  assign m_axi_arsize  = 3'd6;

  // Outstanding reads, set in the cycle after the memory takes the
  // request, so that arready drives one flop instead of 512; the return
  // check bypasses the table for that cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued    <= 1'b0;
      issued_id <= '0;
    end else begin
      issued    <= taken;
      issued_id <= m_axi_arid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else begin
      for (int k = 0; k < 512; k++) begin
        if (issued && issued_id == 9'(k)) begin
          outstanding[k] <= 1'b1;
        end else if (retire && retire_id == 9'(k)) begin
          outstanding[k] <= 1'b0;
        end
      end
    end
  end

  // Request credits east: the west register feeds columns 0 and 1, the
  // middle stage column 2, and the column 3 stage column 3.
  generate
    for (genvar n = 0; n < LANES; n++) begin : g_credit
      localparam int COLUMN = n % 4;
      if (COLUMN <= 1) begin : g_near
        tsu_flag_stage u_west (
          .clk   (clk),
          .rst_n (rst_n),
          .d     (winner[n]),
          .q     (lane_req_credit[n])
        );
      end else if (COLUMN == 2) begin : g_middle
        tsu_flag_stage u_middle (
          .clk   (clk),
          .rst_n (rst_n),
          .d     (winner[n]),
          .q     (lane_req_credit[n])
        );
      end else begin : g_far
        logic middle;

        tsu_flag_stage u_middle (
          .clk   (clk),
          .rst_n (rst_n),
          .d     (winner[n]),
          .q     (middle)
        );

        tsu_flag_stage u_column3 (
          .clk   (clk),
          .rst_n (rst_n),
          .d     (middle),
          .q     (lane_req_credit[n])
        );
      end
    end
  endgenerate

endmodule
