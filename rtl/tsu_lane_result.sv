// Lane result FIFO

module tsu_lane_result #(
  parameter int COMPARE_WIDTH = 4,
  parameter int DEPTH         = 16
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,

  // Results from the compare
  input  logic [COMPARE_WIDTH-1:0]       push_valid,
  input  logic [COMPARE_WIDTH-1:0][49:0] push_data,
  input  logic                           results_pending,
  output logic [1:0]                     pop_count,

  // Result beats
  input  logic                           grant,
  output logic [3:0]                     held,
  output logic                           beat_valid,
  output logic [1:0]                     beat_keep,
  output logic [49:0]                    beat_first,
  output logic [49:0]                    beat_second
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


  localparam int W         = COMPARE_WIDTH;
  localparam int BANK_BITS = (W == 4) ? 2 : 1;
  localparam int ROWS      = DEPTH / W;
  localparam int ROW_BITS  = $clog2(ROWS);

  // Records are spread over one bank per compare position, record n in bank n mod W
  logic [49:0]          store [W][ROWS];
  logic [BANK_BITS-1:0] tail_bank;
  logic [ROW_BITS-1:0]  tail_row;
  logic [BANK_BITS-1:0] head_bank;
  logic [ROW_BITS-1:0]  head_row;
  logic [5:0]           count;
  logic [5:0]           count_next;

  // Push side
  logic [2:0]           push_count;
  logic [2:0]           prefix [W];
  logic [BANK_BITS-1:0] bank_offset [W];
  logic                 bank_write [W];
  logic [ROW_BITS-1:0]  bank_row [W];
  logic [49:0]          bank_data [W];

  // Pop side
  logic [BANK_BITS-1:0] head_bank_next;
  logic [ROW_BITS-1:0]  head_row_next;
  logic [ROW_BITS-1:0]  read_row [W];
  logic [49:0]          bank_out [W];
  logic [49:0]          first_record;
  logic [49:0]          second_record;
  logic                 pair;

  // Step a row index with wrap
  function automatic logic [ROW_BITS-1:0] next_row(input logic [ROW_BITS-1:0] row);
    return (row == ROW_BITS'(ROWS - 1)) ? '0 : row + ROW_BITS'(1);
  endfunction

  // Count the pushed records and their order
  always_comb begin
    push_count = '0;
    for (int k = 0; k < W; k++) begin
      prefix[k]  = push_count;
      push_count = push_count + {2'd0, push_valid[k]};
    end
  end

  // Route the k-th pushed record to the bank k places after the tail
  always_comb begin
    for (int b = 0; b < W; b++) begin
      bank_offset[b] = BANK_BITS'(b) - tail_bank;
      bank_write[b]  = (3'(bank_offset[b]) < push_count);
      bank_row[b]    = (BANK_BITS'(b) < tail_bank) ? next_row(tail_row) : tail_row;
      bank_data[b]   = '0;
      for (int k = 0; k < W; k++) begin
        bank_data[b] = bank_data[b] | ({50{push_valid[k] & (prefix[k] == 3'(bank_offset[b]))}} & push_data[k]);
      end
    end
  end

  for (genvar b = 0; b < W; b++) begin : g_bank
    for (genvar r = 0; r < ROWS; r++) begin : g_row
      logic        entry_clock;
      logic [49:0] record;

      tsu_clock_gate u_entry_gate (
        .clk     (clk),
        .enable  (bank_write[b] & (bank_row[b] == ROW_BITS'(r))),
        .scan_en (scan_en),
        .gclk    (entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        record <= bank_data[b];
      end

      assign store[b][r] = record;
    end
  end

  // Keep the row of the oldest record of each bank, so the output reads through two small muxes
  assign head_bank_next = head_bank + BANK_BITS'(pop_count);
  assign head_row_next  = ({1'b0, head_bank} + {1'b0, pop_count} >= 3'(W)) ? next_row(head_row) : head_row;

  for (genvar b = 0; b < W; b++) begin : g_bank_out
    assign bank_out[b] = store[b][read_row[b]];
  end

  // Answer a grant with two records when there are two, and with a lone record only when no
  // more are on the way
  assign first_record  = bank_out[head_bank];
  assign second_record = bank_out[head_bank + BANK_BITS'(1)];
  assign pair          = (count >= 6'd2);
  assign beat_valid    = grant & (pair | ((count == 6'd1) & ~results_pending));
  assign beat_keep     = pair ? 2'b11 : 2'b01;
  assign beat_first    = first_record;
  assign beat_second   = pair ? second_record : 50'd0;
  assign pop_count     = beat_valid ? (pair ? 2'd2 : 2'd1) : 2'd0;

  // Count the beats held after this cycle by the same rule
  assign count_next = count + {3'd0, push_count} - {4'd0, pop_count};
  assign held       = 4'(count_next[5:1]) + {3'd0, count_next[0] & ~results_pending};

  // Pointers and count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_bank <= '0;
      tail_row  <= '0;
      head_bank <= '0;
      head_row  <= '0;
      count     <= '0;
      for (int b = 0; b < W; b++) begin
        read_row[b] <= '0;
      end
    end else begin
      tail_bank <= tail_bank + BANK_BITS'(push_count);
      if ({1'b0, tail_bank} + push_count >= 3'(W)) begin
        tail_row <= next_row(tail_row);
      end
      head_bank <= head_bank_next;
      head_row  <= head_row_next;
      for (int b = 0; b < W; b++) begin
        read_row[b] <= (BANK_BITS'(b) < head_bank_next) ? next_row(head_row_next) : head_row_next;
      end
      count <= count_next;
    end
  end

  // The compare reserves room before it issues a row
  a_no_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    count_next <= 6'(DEPTH));

endmodule
