// Compare proof properties

  // The walk proof assumes two facts of the compare, proved here
  // E1: entry_valid is 1 only while the compare is busy.
  // E2: entry_valid follows a cycle out of reset, busy, with level_leaf at 0.

  // Start in reset and check from the first reset on
  logic past_valid = 1'b0;
  logic reset_done = 1'b0;
  logic past_rst_n;
  logic past_busy;
  logic past_leaf;

  always_ff @(posedge clk) begin
    past_valid <= 1'b1;
    past_rst_n <= rst_n;
    past_busy  <= busy;
    past_leaf  <= level_leaf;
    if (!rst_n) reset_done <= 1'b1;
  end

  always_comb begin
    if (!past_valid) assume (!rst_n);
    if (reset_done && rst_n) begin
      p_e1: assert (!entry_valid || busy);
      p_e2: assert (!entry_valid || (past_rst_n && past_busy && !past_leaf));
    end
  end

  always_comb begin
    if (reset_done && rst_n) c_entry: cover (entry_valid && level_root);
  end
