// Query stream ingest

module tsu_query_in (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         s_axis_query_tvalid,
  output logic         s_axis_query_tready,
  input  logic [255:0] s_axis_query_tdata,
  input  logic [31:0]  s_axis_query_tkeep,
  input  logic         s_axis_query_tlast,

  input  logic [43:0]  config_word,

  input  logic [2:0]   deal_lane,
  input  logic         deal_ready,
  input  logic         deal_ready_after,
  output logic         claim,

  output logic         beat_valid,
  output logic [195:0] beat_records,
  output logic         beat_first,
  output logic         beat_last,
  output logic [2:0]   beat_lane,
  output logic [31:0]  beat_root,
  output logic [3:0]   beat_height,
  output logic [2:0]   beat_count
);

  logic [31:0]  root_q;
  logic [3:0]   height_q;
  logic         enable_next;
  logic [6:0]   batch_beats;
  logic         ready_q;
  logic         boundary_q;
  logic [6:0]   beats_left_q;
  logic         final_beat_q;
  logic         taken;
  logic         close_now;
  logic         step;
  logic         count_final;
  logic         closes;
  logic [6:0]   next_left;
  logic         open_idle;
  logic         open_after;
  logic         ready_next;
  logic         port_valid;
  logic [328:0] port_bank;
  logic [255:0] port_data;
  logic [31:0]  port_keep;
  logic         port_first;
  logic         port_last;
  logic [2:0]   port_lane;
  logic [31:0]  port_root;
  logic [3:0]   port_height;
  logic [195:0] records;
  logic [2:0]   count;
  logic [239:0] format_bank;

  // Configuration in force
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      root_q      <= '0;
      height_q    <= 4'd1;
      batch_beats <= 7'd64;
    end else begin
      root_q      <= config_word[42:11];
      height_q    <= config_word[10:7];
      batch_beats <= config_word[6:0];
    end
  end

  assign enable_next = config_word[43];

  // Accept a beat
  assign s_axis_query_tready = ready_q & rst_n;
  assign taken = s_axis_query_tvalid & s_axis_query_tready;
  assign claim = taken & boundary_q;

  // Close an open batch once ENABLE has fallen
  // Intake stops after the beat of the cycle in which ENABLE falls. The open batch is then
  // closed by one beat of pads, as tlast would close it, so every query taken is answered.
  assign close_now = ~ready_q & ~boundary_q & ~enable_next;
  assign step      = taken | close_now;

  // Count beats into batches
  assign count_final = boundary_q ? (batch_beats == 7'd1) : final_beat_q;
  assign closes      = s_axis_query_tlast | count_final | close_now;
  assign next_left   = (boundary_q ? batch_beats : beats_left_q) - 7'd1;

  // Work out tready for the next cycle; mid-batch it stays up while ENABLE is 1 because the
  // pipeline behind never stalls.
  assign open_idle  = enable_next & deal_ready;
  assign open_after = enable_next & deal_ready_after;

  always_comb begin
    if (step) begin
      if (!closes) begin
        ready_next = enable_next;
      end else if (boundary_q) begin
        ready_next = open_after;
      end else begin
        ready_next = open_idle;
      end
    end else begin
      ready_next = boundary_q ? open_idle : enable_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q      <= 1'b0;
      boundary_q   <= 1'b1;
      beats_left_q <= '0;
      final_beat_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
      if (step) begin
        boundary_q   <= closes;
        beats_left_q <= next_left;
        final_beat_q <= next_left == 7'd1;
      end
    end
  end

  // Port register
  tsu_bus_stage #(
    .VALID_WIDTH (1),
    .DATA_WIDTH  (329)
  ) u_port (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .valid_in  (step),
    .data_in   ({s_axis_query_tdata, s_axis_query_tkeep & {32{~close_now}}, boundary_q, closes, deal_lane,
                 root_q, height_q}),
    .valid_out (port_valid),
    .data_out  (port_bank)
  );

  assign {port_data, port_keep, port_first, port_last, port_lane, port_root, port_height} = port_bank;

  // Replace absent and invalid records by pads
  always_comb begin
    count = '0;
    for (int r = 0; r < 4; r++) begin
      logic present;
      logic valid;
      present = &port_keep[8*r +: 8];
      valid   = present & port_data[64*r + 48];
      records[49*r +: 32]      = valid ? port_data[64*r +: 32] : 32'hFFFF_FFFF;
      records[49*r + 32 +: 16] = port_data[64*r + 32 +: 16];
      records[49*r + 48]       = valid;
      count = count + {2'd0, valid};
    end
  end

  tsu_bus_stage #(
    .VALID_WIDTH (1),
    .DATA_WIDTH  (240)
  ) u_format (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .valid_in  (port_valid),
    .data_in   ({records, port_first, port_last, port_lane, port_root, port_height, count}),
    .valid_out (beat_valid),
    .data_out  (format_bank)
  );

  assign {beat_records, beat_first, beat_last, beat_lane, beat_root, beat_height, beat_count} = format_bank;

endmodule
