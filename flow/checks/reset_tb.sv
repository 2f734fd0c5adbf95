// Four-state reset check of tsu

`timescale 1ns/1ps

module reset_tb;

  localparam int HOLD_CYCLES    = 300;
  localparam int RELEASE_CYCLES = 1300;
  localparam int ASSERT_CYCLES  = 40;

  // Edges of the internal resets, from edge 1 after the pin falls and from edge R with the pin high
  localparam int CORE_CLOSED = 3;
  localparam int CORE_OPEN   = 67;
  localparam int REG_CLOSED  = 2;
  localparam int REG_OPEN    = 2;

  logic         clk;
  logic         clk_reg;
  logic         rst_n;
  logic         rst_reg_n;
  logic         scan_en;
  logic         test_mode;
  logic [39:0]  scan_in;
  wire  [39:0]  scan_out;

  logic         s_axis_query_tvalid;
  wire          s_axis_query_tready;
  logic [255:0] s_axis_query_tdata;
  logic [31:0]  s_axis_query_tkeep;
  logic         s_axis_query_tlast;

  wire          m_axis_result_tvalid;
  logic         m_axis_result_tready;
  wire  [127:0] m_axis_result_tdata;
  wire  [15:0]  m_axis_result_tkeep;

  wire          m_axi_arvalid;
  logic         m_axi_arready;
  wire  [37:0]  m_axi_araddr;
  wire  [8:0]   m_axi_arid;
  wire  [7:0]   m_axi_arlen;
  wire  [2:0]   m_axi_arsize;
  logic         m_axi_rvalid;
  wire          m_axi_rready;
  logic [511:0] m_axi_rdata;
  logic [8:0]   m_axi_rid;
  logic [1:0]   m_axi_rresp;

  logic         reg_req;
  logic         reg_write;
  logic [15:0]  reg_addr;
  logic [31:0]  reg_wdata;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;

  tsu dut (
    .clk                  (clk),
    .clk_reg              (clk_reg),
    .rst_n                (rst_n),
    .rst_reg_n            (rst_reg_n),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .scan_in              (scan_in),
    .scan_out             (scan_out),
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
    .reg_rdata            (reg_rdata)
  );

  // Checked outputs and their rules
  localparam int OUTPUTS = 11;

  string       names [OUTPUTS] = '{
    "s_axis_query_tready", "m_axis_result_tvalid", "m_axi_arvalid", "m_axi_rready", "reg_ack",
    "m_axi_arlen", "m_axi_arsize", "scan_out", "m_axi_arid", "m_axi_araddr", "m_axis_result_tkeep"
  };
  string       rules [OUTPUTS] = '{
    "0 while closed, known after", "0 while closed, known after", "0 while closed, known after",
    "0 while closed, known after", "0 while closed, known after", "known", "known", "known",
    "known with arvalid", "known with arvalid", "known with tvalid"
  };
  int unsigned samples [OUTPUTS];
  int unsigned unknown [OUTPUTS];
  int unsigned wrong [OUTPUTS];
  real         first_bad [OUTPUTS];

  // Count the edges of each domain
  int core_low;
  int core_high;
  int reg_low;
  int reg_high;
  int core_opened;

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      core_low  <= core_low + 1;
      core_high <= -1;
    end else if (rst_n === 1'b1 && core_low > 0) begin
      core_high <= core_high + 1;
    end
  end

  always @(posedge clk_reg) begin
    if (rst_reg_n === 1'b0) begin
      reg_low  <= reg_low + 1;
      reg_high <= -1;
    end else if (rst_reg_n === 1'b1 && reg_low > 0) begin
      reg_high <= reg_high + 1;
    end
  end

  // Check the outputs of a domain once its internal reset has been asserted, and require 0 while it is held
  function automatic bit core_judged();
    return core_low >= CORE_CLOSED;
  endfunction

  function automatic bit core_closed();
    return core_low >= CORE_CLOSED && core_high < CORE_OPEN;
  endfunction

  function automatic bit reg_judged();
    return reg_low >= REG_CLOSED;
  endfunction

  function automatic bit reg_closed();
    return reg_low >= REG_CLOSED && reg_high < REG_OPEN;
  endfunction

  // Check one sample of one output
  function automatic void sample(int index, logic [511:0] value, int width, bit qualified, bit closed);
    logic [511:0] mask;

    mask = (512'd1 << width) - 512'd1;
    if (!qualified) begin
      return;
    end
    samples[index]++;
    if ($isunknown(value & mask)) begin
      unknown[index]++;
      if (first_bad[index] < 0.0) begin
        first_bad[index] = $realtime;
      end
    end else if (closed && (value & mask) != '0) begin
      wrong[index]++;
      if (first_bad[index] < 0.0) begin
        first_bad[index] = $realtime;
      end
    end
  endfunction

  task automatic sample_outputs();
    sample(0, 512'(s_axis_query_tready), 1, core_judged(), core_closed());
    sample(1, 512'(m_axis_result_tvalid), 1, core_judged(), core_closed());
    sample(2, 512'(m_axi_arvalid), 1, core_judged(), core_closed());
    sample(3, 512'(m_axi_rready), 1, core_judged(), core_closed());
    sample(4, 512'(reg_ack), 1, reg_judged(), reg_closed());
    sample(5, 512'(m_axi_arlen), 8, core_judged(), 1'b0);
    sample(6, 512'(m_axi_arsize), 3, core_judged(), 1'b0);
    sample(7, 512'(scan_out), 40, core_judged(), 1'b0);
    sample(8, 512'(m_axi_arid), 9, core_judged() && m_axi_arvalid === 1'b1, 1'b0);
    sample(9, 512'(m_axi_araddr), 38, core_judged() && m_axi_arvalid === 1'b1, 1'b0);
    sample(10, 512'(m_axis_result_tkeep), 16, core_judged() && m_axis_result_tvalid === 1'b1, 1'b0);

    // Note the edge at which the read-data port opens
    if (core_opened < 0 && core_high >= 0 && m_axi_rready === 1'b1) begin
      core_opened = core_high;
    end
  endtask

  // Run the clocks, asynchronous to each other
  initial begin
    clk = 1'b0;
    forever begin
      #0.5 clk = ~clk;
    end
  end

  initial begin
    clk_reg = 1'b0;
    #0.3;
    forever begin
      #5.0 clk_reg = ~clk_reg;
    end
  end

  // Start from unknown inputs and state, assert both resets, release them, then idle
  initial begin
    int failed;

    for (int index = 0; index < OUTPUTS; index++) begin
      first_bad[index] = -1.0;
    end
    core_low    = 0;
    core_high   = -1;
    reg_low     = 0;
    reg_high    = -1;
    core_opened = -1;

    // Keep the design assertions off until the resets have reached all units, because the
    // lane resets come through spine registers that are still unknown at first
    $assertoff(0, dut);
    {rst_n, rst_reg_n, scan_en, test_mode, scan_in} = 'x;
    {s_axis_query_tvalid, s_axis_query_tdata, s_axis_query_tkeep, s_axis_query_tlast} = 'x;
    {m_axis_result_tready, m_axi_arready, m_axi_rvalid, m_axi_rdata, m_axi_rid, m_axi_rresp} = 'x;
    {reg_req, reg_write, reg_addr, reg_wdata} = 'x;
    $display("reset: inputs and state unknown from time 0");

    // Assert both resets between clock edges, with the handshake inputs idle
    #2.2;
    rst_n                = 1'b0;
    rst_reg_n            = 1'b0;
    scan_en              = 1'b0;
    test_mode            = 1'b0;
    s_axis_query_tvalid  = 1'b0;
    m_axis_result_tready = 1'b1;
    m_axi_arready        = 1'b1;
    m_axi_rvalid         = 1'b0;
    reg_req              = 1'b0;
    $display("reset: both resets asserted at %0.1f ns, data inputs left unknown", $realtime);

    // Sample each core cycle while the resets are held
    // Each synchronizer has plain flops that start unknown. The outputs of a domain are checked
    // only from the edge at which its internal reset is asserted.
    #1.0;
    for (int cycle = 0; cycle < HOLD_CYCLES; cycle++) begin
      @(posedge clk);
      #0.25;
      sample_outputs();
      if (cycle == ASSERT_CYCLES) begin
        $asserton(0, dut);
      end
    end

    #0.1;
    rst_n     = 1'b1;
    rst_reg_n = 1'b1;
    $display("reset: both resets released at %0.1f ns after %0d core cycles", $realtime, HOLD_CYCLES);
    $display("reset: core ports closed from edge %0d to edge R+%0d, register port from edge %0d to edge R+%0d",
             CORE_CLOSED, CORE_OPEN, REG_CLOSED, REG_OPEN);

    if ($test$plusargs("force_unknown")) begin
      force m_axi_arvalid = 1'bx;
      $display("reset: self-test forces m_axi_arvalid unknown");
    end

    // Sample each core cycle through the hold of the core reset, the quiet interval and beyond
    repeat (RELEASE_CYCLES) begin
      @(posedge clk);
      #0.25;
      sample_outputs();
    end

    // Report each output
    failed = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      automatic bit bad = unknown[index] != 0 || wrong[index] != 0;
      failed += bad;
      if (bad) begin
        $display("reset: %s (%s): %0d samples, %0d unknown, %0d not 0 while closed, first at %0.2f ns: FAIL",
                 names[index], rules[index], samples[index], unknown[index], wrong[index], first_bad[index]);
      end else if (samples[index] == 0) begin
        $display("reset: %s (%s): no samples, its valid never rose", names[index], rules[index]);
      end else begin
        $display("reset: %s (%s): %0d samples, %0d unknown: PASS", names[index], rules[index], samples[index],
                 unknown[index]);
      end
    end

    // Check the edge at which the core reset is released
    if (core_opened == CORE_OPEN) begin
      $display("reset: m_axi_rready rose at edge R+%0d, as the core reset is released: PASS", core_opened);
    end else if (core_opened < 0) begin
      $display("reset: m_axi_rready never rose after the release: FAIL");
      failed++;
    end else begin
      $display("reset: m_axi_rready rose at edge R+%0d, not at R+%0d: FAIL", core_opened, CORE_OPEN);
      failed++;
    end
    $display("reset: result %s, %0d of %0d checks failed", failed == 0 ? "PASS" : "FAIL", failed, OUTPUTS + 1);
    $finish;
  end

endmodule
