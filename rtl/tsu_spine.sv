// Search unit spine

module tsu_spine (
  input  logic          clk,
  input  logic          clk_reg,
  input  logic          rst_n,
  input  logic          rst_reg_n,
  input  logic          scan_en,
  input  logic          test_mode,

  input  logic          s_axis_query_tvalid,
  output logic          s_axis_query_tready,
  input  logic [255:0]  s_axis_query_tdata,
  input  logic [31:0]   s_axis_query_tkeep,
  input  logic          s_axis_query_tlast,

  output logic          m_axis_result_tvalid,
  input  logic          m_axis_result_tready,
  output logic [127:0]  m_axis_result_tdata,
  output logic [15:0]   m_axis_result_tkeep,

  output logic          m_axi_arvalid,
  input  logic          m_axi_arready,
  output logic [37:0]   m_axi_araddr,
  output logic [8:0]    m_axi_arid,
  output logic [7:0]    m_axi_arlen,
  output logic [2:0]    m_axi_arsize,
  input  logic          m_axi_rvalid,
  output logic          m_axi_rready,
  input  logic [511:0]  m_axi_rdata,
  input  logic [8:0]    m_axi_rid,
  input  logic [1:0]    m_axi_rresp,

  input  logic          reg_req,
  input  logic          reg_write,
  input  logic [15:0]   reg_addr,
  input  logic [31:0]   reg_wdata,
  output logic          reg_ack,
  output logic [31:0]   reg_rdata,

  output logic [7:0]    lane_rst_n,
  output logic [7:0]    lane_run_valid,
  output logic [2047:0] lane_run_data,
  output logic [7:0]    lane_run_first,
  output logic [7:0]    lane_run_last,
  output logic [255:0]  lane_run_root,
  output logic [31:0]   lane_run_height,
  input  logic [7:0]    lane_run_free,
  input  logic [7:0]    lane_req_valid,
  input  logic [255:0]  lane_req_node,
  input  logic [47:0]   lane_req_slot,
  output logic [7:0]    lane_req_credit,
  output logic [7:0]    lane_ret_valid,
  output logic [47:0]   lane_ret_slot,
  output logic [7:0]    lane_ret_error,
  output logic [4095:0] lane_ret_data,
  input  logic [7:0]    lane_res_valid,
  input  logic [15:0]   lane_res_keep,
  input  logic [1023:0] lane_res_data,
  input  logic [31:0]   lane_res_count,
  input  logic [7:0]    lane_res_pending,
  output logic [7:0]    lane_res_grant
);

  localparam logic [43:0] CONFIG_RESET = {1'b0, 32'd0, 4'd1, 7'd64};

  logic         core_rst_n;
  logic         west_rst_n;
  logic         east_rst_n;
  logic         reg_rst_n;
  logic         lane_reset_east;
  logic         lane_reset_column3;
  logic         lane_reset_middle;

  logic         commit_send;
  logic [43:0]  commit_word;
  logic         commit_busy;
  logic [43:0]  config_word;
  logic         config_load;
  logic         config_lost;
  logic [17:0]  status_core;
  logic [17:0]  status_word;

  logic [2:0]   deal_lane;
  logic         deal_ready;
  logic         deal_ready_after;
  logic         claim;
  logic         beat_valid;
  logic [195:0] beat_records;
  logic [43:0]  beat_side;
  logic         run_valid;
  logic [195:0] run_records;
  logic [43:0]  run_side;
  logic [7:0]   result_pop;
  logic         result_pair;
  logic         result_held;
  logic [7:0]   lane_active;
  logic [47:0]  lane_head_age;
  logic         dealer_busy;
  logic         quiet;
  logic         issued;
  logic [8:0]   issued_id;
  logic         retire;
  logic [8:0]   retire_id;
  logic [511:0] outstanding;
  logic [15:0]  stray_count;

  // Resets
  // Each port edge takes its own copy of the core reset for the gates on its ready and valid
  // outputs, so that they hang on short nets. The read-data and query units take their copy
  // whole, because their gates sit inside them. The core reset is held for 64 cycles after
  // its release, because the register side's handshakes need up to three clk_reg cycles to
  // return to idle and every lane must be in reset before the spine leaves it.
  tsu_reset_sync #(
    .EDGE_COPIES (1'b1),
    .HOLD_CYCLES (64)
  ) u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_rst_n),
    .rst_west_n (west_rst_n),
    .rst_east_n (east_rst_n)
  );

  /* verilator lint_off PINCONNECTEMPTY */
  tsu_reset_sync u_reg_reset (
    .clk        (clk_reg),
    .rst_n      (rst_reg_n),
    .test_mode  (test_mode),
    .rst_sync_n (reg_rst_n),
    .rst_west_n (),
    .rst_east_n ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Lane reset west, with the run bus
  tsu_flag_stage u_lane_reset_east (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (1'b1),
    .q     (lane_reset_east)
  );

  tsu_flag_stage u_lane_reset_column3 (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (lane_reset_east),
    .q     (lane_reset_column3)
  );

  tsu_flag_stage u_lane_reset_middle (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (lane_reset_column3),
    .q     (lane_reset_middle)
  );

  assign lane_rst_n = {lane_reset_east, lane_reset_column3, {2{lane_reset_middle}},
                       lane_reset_east, lane_reset_column3, {2{lane_reset_middle}}};

  // Registers and crossings
  tsu_regs u_regs (
    .clk_reg     (clk_reg),
    .rst_n       (reg_rst_n),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .commit_send (commit_send),
    .commit_word (commit_word),
    .commit_busy (commit_busy),
    .status_word (status_word)
  );

  tsu_cfg_sync #(
    .WIDTH       (44),
    .RESET_VALUE (CONFIG_RESET)
  ) u_config_sync (
    .src_clk   (clk_reg),
    .src_rst_n (reg_rst_n),
    .src_send  (commit_send),
    .src_data  (commit_word),
    .src_busy  (commit_busy),
    .dst_clk   (clk),
    .dst_rst_n (core_rst_n),
    .dst_data  (config_word),
    .dst_load  (config_load)
  );

  // Configuration lost on a core reset, until the next commit
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      config_lost <= 1'b1;
    end else if (config_load) begin
      config_lost <= 1'b0;
    end
  end

  assign status_core = {stray_count, config_lost, dealer_busy | result_held};

  // The status copy needs neither the busy flag nor the load pulse
  /* verilator lint_off PINCONNECTEMPTY */
  tsu_cfg_sync #(
    .WIDTH       (18),
    .RESET_VALUE ('0)
  ) u_status_sync (
    .src_clk   (clk),
    .src_rst_n (core_rst_n),
    .src_send  (1'b1),
    .src_data  (status_core),
    .src_busy  (),
    .dst_clk   (clk_reg),
    .dst_rst_n (reg_rst_n),
    .dst_data  (status_word),
    .dst_load  ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Query path
  tsu_query_in u_query_in (
    .clk                 (clk),
    .rst_n               (east_rst_n),
    .scan_en             (scan_en),
    .s_axis_query_tvalid (s_axis_query_tvalid),
    .s_axis_query_tready (s_axis_query_tready),
    .s_axis_query_tdata  (s_axis_query_tdata),
    .s_axis_query_tkeep  (s_axis_query_tkeep),
    .s_axis_query_tlast  (s_axis_query_tlast),
    .config_word         (config_word),
    .deal_lane           (deal_lane),
    .deal_ready          (deal_ready),
    .deal_ready_after    (deal_ready_after),
    .claim               (claim),
    .beat_valid          (beat_valid),
    .beat_records        (beat_records),
    .beat_first          (beat_side[43]),
    .beat_last           (beat_side[42]),
    .beat_lane           (beat_side[41:39]),
    .beat_root           (beat_side[38:7]),
    .beat_height         (beat_side[6:3]),
    .beat_count          (beat_side[2:0])
  );

  tsu_bitonic4 #(
    .SIDE_WIDTH (44)
  ) u_sorter (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .in_valid    (beat_valid),
    .in_records  (beat_records),
    .in_side     (beat_side),
    .out_valid   (run_valid),
    .out_records (run_records),
    .out_side    (run_side)
  );

  tsu_dealer u_dealer (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .claim            (claim),
    .deal_lane        (deal_lane),
    .deal_ready       (deal_ready),
    .deal_ready_after (deal_ready_after),
    .run_valid        (run_valid),
    .run_records      (run_records),
    .run_first        (run_side[43]),
    .run_last         (run_side[42]),
    .run_lane         (run_side[41:39]),
    .run_root         (run_side[38:7]),
    .run_height       (run_side[6:3]),
    .run_count        (run_side[2:0]),
    .result_pop       (result_pop),
    .result_pair      (result_pair),
    .lane_rst_n       (lane_rst_n),
    .lane_run_free    (lane_run_free),
    .lane_run_valid   (lane_run_valid),
    .lane_run_data    (lane_run_data),
    .lane_run_first   (lane_run_first),
    .lane_run_last    (lane_run_last),
    .lane_run_root    (lane_run_root),
    .lane_run_height  (lane_run_height),
    .lane_active      (lane_active),
    .lane_head_age    (lane_head_age),
    .busy             (dealer_busy)
  );

  // Read port
  tsu_node_arb u_node_arb (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .port_rst_n      (west_rst_n),
    .scan_en         (scan_en),
    .quiet           (quiet),
    .lane_rst_n      (lane_rst_n),
    .lane_req_valid  (lane_req_valid),
    .lane_req_node   (lane_req_node),
    .lane_req_slot   (lane_req_slot),
    .lane_req_credit (lane_req_credit),
    .lane_active     (lane_active),
    .lane_head_age   (lane_head_age),
    .m_axi_arvalid   (m_axi_arvalid),
    .m_axi_arready   (m_axi_arready),
    .m_axi_araddr    (m_axi_araddr),
    .m_axi_arid      (m_axi_arid),
    .m_axi_arlen     (m_axi_arlen),
    .m_axi_arsize    (m_axi_arsize),
    .issued          (issued),
    .issued_id       (issued_id),
    .retire          (retire),
    .retire_id       (retire_id),
    .outstanding     (outstanding)
  );

  tsu_node_ret u_node_ret (
    .clk            (clk),
    .rst_n          (west_rst_n),
    .scan_en        (scan_en),
    .m_axi_rvalid   (m_axi_rvalid),
    .m_axi_rready   (m_axi_rready),
    .m_axi_rdata    (m_axi_rdata),
    .m_axi_rid      (m_axi_rid),
    .m_axi_rresp    (m_axi_rresp),
    .outstanding    (outstanding),
    .issued         (issued),
    .issued_id      (issued_id),
    .retire         (retire),
    .retire_id      (retire_id),
    .quiet          (quiet),
    .stray_count    (stray_count),
    .lane_ret_valid (lane_ret_valid),
    .lane_ret_slot  (lane_ret_slot),
    .lane_ret_error (lane_ret_error),
    .lane_ret_data  (lane_ret_data)
  );

  // Result stream
  tsu_result_merge u_result_merge (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .port_rst_n           (east_rst_n),
    .scan_en              (scan_en),
    .lane_rst_n           (lane_rst_n),
    .lane_res_valid       (lane_res_valid),
    .lane_res_keep        (lane_res_keep),
    .lane_res_data        (lane_res_data),
    .lane_res_count       (lane_res_count),
    .lane_res_pending     (lane_res_pending),
    .lane_res_grant       (lane_res_grant),
    .m_axis_result_tvalid (m_axis_result_tvalid),
    .m_axis_result_tready (m_axis_result_tready),
    .m_axis_result_tdata  (m_axis_result_tdata),
    .m_axis_result_tkeep  (m_axis_result_tkeep),
    .result_pop           (result_pop),
    .result_pair          (result_pair),
    .result_held          (result_held)
  );

endmodule
