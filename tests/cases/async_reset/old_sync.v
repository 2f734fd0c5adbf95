// Reset synchronizer with an asynchronous assertion

module reset_case_lane (clk, rst_n, run, open, done);
  input clk;
  input rst_n;
  input run;
  output open;
  output done;
  wire state_next;
  wire state_q_n;

  AND2x2_ASAP7_75t_L state_gate (.A(run), .B(rst_n), .Y(state_next));
  DFFHQNx1_ASAP7_75t_L state (.CLK(clk), .D(state_next), .QN(state_q_n));
  INVx1_ASAP7_75t_L done_driver (.A(state_q_n), .Y(done));
  BUFx2_ASAP7_75t_L open_driver (.A(rst_n), .Y(open));
endmodule

module reset_case (clk, clk_reg, rst_n, rst_reg_n, test_mode, scan_en, run, ready, lane_open, lane_done);
  input clk;
  input clk_reg;
  input rst_n;
  input rst_reg_n;
  input test_mode;
  input scan_en;
  input run;
  output ready;
  output lane_open;
  output lane_done;
  wire one;
  wire core_clear_n;
  wire core_first_q_n;
  wire core_first_q;
  wire core_second_q_n;
  wire core_second_q;
  wire core_rst_n;
  wire state_next;
  wire state_q_n;
  wire chain_q_n;
  wire gated_clk;
  wire reg_clear_n;
  wire reg_caught_q_n;
  wire reg_caught_q;
  wire reg_meta_q_n;
  wire reg_meta_q;
  wire reg_steady_q_n;

  TIEHIx1_ASAP7_75t_L tie (.H(one));

  // Core reset, with the clear on both ranks
  OR2x2_ASAP7_75t_L core_clear (.A(rst_n), .B(test_mode), .Y(core_clear_n));
  DFFASRHQNx1_ASAP7_75t_L core_first (.CLK(clk), .D(one), .RESETN(core_clear_n), .SETN(one), .QN(core_first_q_n));
  INVx1_ASAP7_75t_L core_first_inverter (.A(core_first_q_n), .Y(core_first_q));
  DFFASRHQNx1_ASAP7_75t_L core_second (.CLK(clk), .D(core_first_q), .RESETN(core_clear_n), .SETN(one),
    .QN(core_second_q_n));
  INVx1_ASAP7_75t_L core_second_inverter (.A(core_second_q_n), .Y(core_second_q));
  OR2x2_ASAP7_75t_L core_sync (.A(core_second_q), .B(test_mode), .Y(core_rst_n));

  // Loads of the core reset
  AND2x2_ASAP7_75t_L state_gate (.A(run), .B(core_rst_n), .Y(state_next));
  DFFHQNx1_ASAP7_75t_L state (.CLK(clk), .D(state_next), .QN(state_q_n));
  SDFHx1_ASAP7_75t_L chain (.CLK(clk), .D(run), .SE(core_rst_n), .SI(core_second_q), .QN(chain_q_n));
  ICGx1_ASAP7_75t_L gate (.CLK(clk), .ENA(core_rst_n), .SE(scan_en), .GCLK(gated_clk));
  AND2x2_ASAP7_75t_L ready_gate (.A(run), .B(core_rst_n), .Y(ready));
  reset_case_lane lane (.clk(gated_clk), .rst_n(core_rst_n), .run(run), .open(lane_open), .done(lane_done));

  // Register reset, caught in one flop and synchronized by two plain flops
  OR2x2_ASAP7_75t_L reg_clear (.A(rst_reg_n), .B(test_mode), .Y(reg_clear_n));
  DFFASRHQNx1_ASAP7_75t_L reg_caught (.CLK(clk_reg), .D(one), .RESETN(reg_clear_n), .SETN(one),
    .QN(reg_caught_q_n));
  INVx1_ASAP7_75t_L reg_caught_inverter (.A(reg_caught_q_n), .Y(reg_caught_q));
  DFFHQNx1_ASAP7_75t_L reg_meta (.CLK(clk_reg), .D(reg_caught_q), .QN(reg_meta_q_n));
  INVx1_ASAP7_75t_L reg_meta_inverter (.A(reg_meta_q_n), .Y(reg_meta_q));
  DFFHQNx1_ASAP7_75t_L reg_steady (.CLK(clk_reg), .D(reg_meta_q), .QN(reg_steady_q_n));
endmodule
