// Search unit top

module tsu (
  input  logic         clk,
  input  logic         clk_reg,
  input  logic         rst_n,
  input  logic         rst_reg_n,
  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [39:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [39:0]  scan_out,

  input  logic         s_axis_query_tvalid,
  output logic         s_axis_query_tready,
  input  logic [255:0] s_axis_query_tdata,
  input  logic [31:0]  s_axis_query_tkeep,
  input  logic         s_axis_query_tlast,

  output logic         m_axis_result_tvalid,
  input  logic         m_axis_result_tready,
  output logic [127:0] m_axis_result_tdata,
  output logic [15:0]  m_axis_result_tkeep,

  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  output logic [37:0]  m_axi_araddr,
  output logic [8:0]   m_axi_arid,
  output logic [7:0]   m_axi_arlen,
  output logic [2:0]   m_axi_arsize,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,
  input  logic [511:0] m_axi_rdata,
  input  logic [8:0]   m_axi_rid,
  input  logic [1:0]   m_axi_rresp,

  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata
);

  logic [7:0]    lane_rst_n;
  logic [7:0]    lane_run_valid;
  logic [2047:0] lane_run_data;
  logic [7:0]    lane_run_first;
  logic [7:0]    lane_run_last;
  logic [255:0]  lane_run_root;
  logic [31:0]   lane_run_height;
  logic [7:0]    lane_run_free;
  logic [7:0]    lane_req_valid;
  logic [255:0]  lane_req_node;
  logic [47:0]   lane_req_slot;
  logic [7:0]    lane_req_credit;
  logic [7:0]    lane_ret_valid;
  logic [47:0]   lane_ret_slot;
  logic [7:0]    lane_ret_error;
  logic [4095:0] lane_ret_data;
  logic [7:0]    lane_res_valid;
  logic [15:0]   lane_res_keep;
  logic [1023:0] lane_res_data;
  logic [31:0]   lane_res_count;
  logic [7:0]    lane_res_pending;
  logic [7:0]    lane_res_grant;

  // Spine chains are stitched after placement
  assign scan_out[39:32] = '0;

  tsu_spine u_spine (
    .clk                  (clk),
    .clk_reg              (clk_reg),
    .rst_n                (rst_n),
    .rst_reg_n            (rst_reg_n),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .s_axis_query_tvalid  (s_axis_query_tvalid),
    .s_axis_query_tready  (s_axis_query_tready),
    .s_axis_query_tdata   (s_axis_query_tdata),
    .s_axis_query_tkeep   (s_axis_query_tkeep),
    .s_axis_query_tlast   (s_axis_query_tlast),
    .m_axis_result_tvalid (m_axis_result_tvalid),
    .m_axis_result_tready (m_axis_result_tready),
    .m_axis_result_tdata  (m_axis_result_tdata),
    .m_axis_result_tkeep  (m_axis_result_tkeep),
    .m_axi_arvalid        (m_axi_arvalid),
    .m_axi_arready        (m_axi_arready),
    .m_axi_araddr         (m_axi_araddr),
    .m_axi_arid           (m_axi_arid),
    .m_axi_arlen          (m_axi_arlen),
    .m_axi_arsize         (m_axi_arsize),
    .m_axi_rvalid         (m_axi_rvalid),
    .m_axi_rready         (m_axi_rready),
    .m_axi_rdata          (m_axi_rdata),
    .m_axi_rid            (m_axi_rid),
    .m_axi_rresp          (m_axi_rresp),
    .reg_req              (reg_req),
    .reg_write            (reg_write),
    .reg_addr             (reg_addr),
    .reg_wdata            (reg_wdata),
    .reg_ack              (reg_ack),
    .reg_rdata            (reg_rdata),
    .lane_rst_n           (lane_rst_n),
    .lane_run_valid       (lane_run_valid),
    .lane_run_data        (lane_run_data),
    .lane_run_first       (lane_run_first),
    .lane_run_last        (lane_run_last),
    .lane_run_root        (lane_run_root),
    .lane_run_height      (lane_run_height),
    .lane_run_free        (lane_run_free),
    .lane_req_valid       (lane_req_valid),
    .lane_req_node        (lane_req_node),
    .lane_req_slot        (lane_req_slot),
    .lane_req_credit      (lane_req_credit),
    .lane_ret_valid       (lane_ret_valid),
    .lane_ret_slot        (lane_ret_slot),
    .lane_ret_error       (lane_ret_error),
    .lane_ret_data        (lane_ret_data),
    .lane_res_valid       (lane_res_valid),
    .lane_res_keep        (lane_res_keep),
    .lane_res_data        (lane_res_data),
    .lane_res_count       (lane_res_count),
    .lane_res_pending     (lane_res_pending),
    .lane_res_grant       (lane_res_grant)
  );

  tsu_lane u_lane0 (
    .clk         (clk),
    .rst_n       (lane_rst_n[0]),
    .run_valid   (lane_run_valid[0]),
    .run_data    (lane_run_data[255:0]),
    .run_first   (lane_run_first[0]),
    .run_last    (lane_run_last[0]),
    .run_root    (lane_run_root[31:0]),
    .run_height  (lane_run_height[3:0]),
    .run_free    (lane_run_free[0]),
    .req_valid   (lane_req_valid[0]),
    .req_node    (lane_req_node[31:0]),
    .req_slot    (lane_req_slot[5:0]),
    .req_credit  (lane_req_credit[0]),
    .ret_valid   (lane_ret_valid[0]),
    .ret_slot    (lane_ret_slot[5:0]),
    .ret_error   (lane_ret_error[0]),
    .ret_data    (lane_ret_data[511:0]),
    .res_valid   (lane_res_valid[0]),
    .res_keep    (lane_res_keep[1:0]),
    .res_data    (lane_res_data[127:0]),
    .res_count   (lane_res_count[3:0]),
    .res_pending (lane_res_pending[0]),
    .res_grant   (lane_res_grant[0]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[3:0]),
    .scan_out    (scan_out[3:0])
  );

  tsu_lane u_lane1 (
    .clk         (clk),
    .rst_n       (lane_rst_n[1]),
    .run_valid   (lane_run_valid[1]),
    .run_data    (lane_run_data[511:256]),
    .run_first   (lane_run_first[1]),
    .run_last    (lane_run_last[1]),
    .run_root    (lane_run_root[63:32]),
    .run_height  (lane_run_height[7:4]),
    .run_free    (lane_run_free[1]),
    .req_valid   (lane_req_valid[1]),
    .req_node    (lane_req_node[63:32]),
    .req_slot    (lane_req_slot[11:6]),
    .req_credit  (lane_req_credit[1]),
    .ret_valid   (lane_ret_valid[1]),
    .ret_slot    (lane_ret_slot[11:6]),
    .ret_error   (lane_ret_error[1]),
    .ret_data    (lane_ret_data[1023:512]),
    .res_valid   (lane_res_valid[1]),
    .res_keep    (lane_res_keep[3:2]),
    .res_data    (lane_res_data[255:128]),
    .res_count   (lane_res_count[7:4]),
    .res_pending (lane_res_pending[1]),
    .res_grant   (lane_res_grant[1]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[7:4]),
    .scan_out    (scan_out[7:4])
  );

  tsu_lane u_lane2 (
    .clk         (clk),
    .rst_n       (lane_rst_n[2]),
    .run_valid   (lane_run_valid[2]),
    .run_data    (lane_run_data[767:512]),
    .run_first   (lane_run_first[2]),
    .run_last    (lane_run_last[2]),
    .run_root    (lane_run_root[95:64]),
    .run_height  (lane_run_height[11:8]),
    .run_free    (lane_run_free[2]),
    .req_valid   (lane_req_valid[2]),
    .req_node    (lane_req_node[95:64]),
    .req_slot    (lane_req_slot[17:12]),
    .req_credit  (lane_req_credit[2]),
    .ret_valid   (lane_ret_valid[2]),
    .ret_slot    (lane_ret_slot[17:12]),
    .ret_error   (lane_ret_error[2]),
    .ret_data    (lane_ret_data[1535:1024]),
    .res_valid   (lane_res_valid[2]),
    .res_keep    (lane_res_keep[5:4]),
    .res_data    (lane_res_data[383:256]),
    .res_count   (lane_res_count[11:8]),
    .res_pending (lane_res_pending[2]),
    .res_grant   (lane_res_grant[2]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[11:8]),
    .scan_out    (scan_out[11:8])
  );

  tsu_lane u_lane3 (
    .clk         (clk),
    .rst_n       (lane_rst_n[3]),
    .run_valid   (lane_run_valid[3]),
    .run_data    (lane_run_data[1023:768]),
    .run_first   (lane_run_first[3]),
    .run_last    (lane_run_last[3]),
    .run_root    (lane_run_root[127:96]),
    .run_height  (lane_run_height[15:12]),
    .run_free    (lane_run_free[3]),
    .req_valid   (lane_req_valid[3]),
    .req_node    (lane_req_node[127:96]),
    .req_slot    (lane_req_slot[23:18]),
    .req_credit  (lane_req_credit[3]),
    .ret_valid   (lane_ret_valid[3]),
    .ret_slot    (lane_ret_slot[23:18]),
    .ret_error   (lane_ret_error[3]),
    .ret_data    (lane_ret_data[2047:1536]),
    .res_valid   (lane_res_valid[3]),
    .res_keep    (lane_res_keep[7:6]),
    .res_data    (lane_res_data[511:384]),
    .res_count   (lane_res_count[15:12]),
    .res_pending (lane_res_pending[3]),
    .res_grant   (lane_res_grant[3]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[15:12]),
    .scan_out    (scan_out[15:12])
  );

  tsu_lane u_lane4 (
    .clk         (clk),
    .rst_n       (lane_rst_n[4]),
    .run_valid   (lane_run_valid[4]),
    .run_data    (lane_run_data[1279:1024]),
    .run_first   (lane_run_first[4]),
    .run_last    (lane_run_last[4]),
    .run_root    (lane_run_root[159:128]),
    .run_height  (lane_run_height[19:16]),
    .run_free    (lane_run_free[4]),
    .req_valid   (lane_req_valid[4]),
    .req_node    (lane_req_node[159:128]),
    .req_slot    (lane_req_slot[29:24]),
    .req_credit  (lane_req_credit[4]),
    .ret_valid   (lane_ret_valid[4]),
    .ret_slot    (lane_ret_slot[29:24]),
    .ret_error   (lane_ret_error[4]),
    .ret_data    (lane_ret_data[2559:2048]),
    .res_valid   (lane_res_valid[4]),
    .res_keep    (lane_res_keep[9:8]),
    .res_data    (lane_res_data[639:512]),
    .res_count   (lane_res_count[19:16]),
    .res_pending (lane_res_pending[4]),
    .res_grant   (lane_res_grant[4]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[19:16]),
    .scan_out    (scan_out[19:16])
  );

  tsu_lane u_lane5 (
    .clk         (clk),
    .rst_n       (lane_rst_n[5]),
    .run_valid   (lane_run_valid[5]),
    .run_data    (lane_run_data[1535:1280]),
    .run_first   (lane_run_first[5]),
    .run_last    (lane_run_last[5]),
    .run_root    (lane_run_root[191:160]),
    .run_height  (lane_run_height[23:20]),
    .run_free    (lane_run_free[5]),
    .req_valid   (lane_req_valid[5]),
    .req_node    (lane_req_node[191:160]),
    .req_slot    (lane_req_slot[35:30]),
    .req_credit  (lane_req_credit[5]),
    .ret_valid   (lane_ret_valid[5]),
    .ret_slot    (lane_ret_slot[35:30]),
    .ret_error   (lane_ret_error[5]),
    .ret_data    (lane_ret_data[3071:2560]),
    .res_valid   (lane_res_valid[5]),
    .res_keep    (lane_res_keep[11:10]),
    .res_data    (lane_res_data[767:640]),
    .res_count   (lane_res_count[23:20]),
    .res_pending (lane_res_pending[5]),
    .res_grant   (lane_res_grant[5]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[23:20]),
    .scan_out    (scan_out[23:20])
  );

  tsu_lane u_lane6 (
    .clk         (clk),
    .rst_n       (lane_rst_n[6]),
    .run_valid   (lane_run_valid[6]),
    .run_data    (lane_run_data[1791:1536]),
    .run_first   (lane_run_first[6]),
    .run_last    (lane_run_last[6]),
    .run_root    (lane_run_root[223:192]),
    .run_height  (lane_run_height[27:24]),
    .run_free    (lane_run_free[6]),
    .req_valid   (lane_req_valid[6]),
    .req_node    (lane_req_node[223:192]),
    .req_slot    (lane_req_slot[41:36]),
    .req_credit  (lane_req_credit[6]),
    .ret_valid   (lane_ret_valid[6]),
    .ret_slot    (lane_ret_slot[41:36]),
    .ret_error   (lane_ret_error[6]),
    .ret_data    (lane_ret_data[3583:3072]),
    .res_valid   (lane_res_valid[6]),
    .res_keep    (lane_res_keep[13:12]),
    .res_data    (lane_res_data[895:768]),
    .res_count   (lane_res_count[27:24]),
    .res_pending (lane_res_pending[6]),
    .res_grant   (lane_res_grant[6]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[27:24]),
    .scan_out    (scan_out[27:24])
  );

  tsu_lane u_lane7 (
    .clk         (clk),
    .rst_n       (lane_rst_n[7]),
    .run_valid   (lane_run_valid[7]),
    .run_data    (lane_run_data[2047:1792]),
    .run_first   (lane_run_first[7]),
    .run_last    (lane_run_last[7]),
    .run_root    (lane_run_root[255:224]),
    .run_height  (lane_run_height[31:28]),
    .run_free    (lane_run_free[7]),
    .req_valid   (lane_req_valid[7]),
    .req_node    (lane_req_node[255:224]),
    .req_slot    (lane_req_slot[47:42]),
    .req_credit  (lane_req_credit[7]),
    .ret_valid   (lane_ret_valid[7]),
    .ret_slot    (lane_ret_slot[47:42]),
    .ret_error   (lane_ret_error[7]),
    .ret_data    (lane_ret_data[4095:3584]),
    .res_valid   (lane_res_valid[7]),
    .res_keep    (lane_res_keep[15:14]),
    .res_data    (lane_res_data[1023:896]),
    .res_count   (lane_res_count[31:28]),
    .res_pending (lane_res_pending[7]),
    .res_grant   (lane_res_grant[7]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[31:28]),
    .scan_out    (scan_out[31:28])
  );

endmodule
