// Lane node buffer

module tsu_lane_nodebuf (
  input  logic         clk,
  input  logic         rst_n,

  // Returning nodes
  input  logic         ret_valid,
  input  logic [5:0]   ret_slot,
  input  logic         ret_error,
  input  logic [511:0] ret_data,
  input  logic         bypass,

  // Batch without a walkable query
  input  logic         inject_valid,
  input  logic [5:0]   inject_slot,
  input  logic [7:0]   inject_last,

  // Slot ranges
  output logic [5:0]   lookup_slot,
  input  logic [7:0]   lookup_first,
  input  logic [7:0]   lookup_last,

  // Oldest buffered node for the compare
  output logic         queued_valid,
  output logic [5:0]   queued_slot,
  output logic         queued_error,
  output logic [7:0]   queued_first,
  output logic [7:0]   queued_last,
  input  logic         queued_take,
  output logic [511:0] buffer_data,
  output logic         node_written,
  output logic         queue_busy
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


  // Arrivals
  logic         arrive;
  logic [5:0]   arrive_slot;
  logic         arrive_error;
  logic         buffered_arrival;
  logic         buffer_write;
  logic         buffer_read;

  // Buffered nodes in arrival order: the queued register, a head register and a queue behind them
  logic         head_valid;
  logic [5:0]   head_slot;
  logic         head_error;
  logic [6:0]   order [64];
  logic [5:0]   order_write;
  logic [5:0]   order_read;
  logic [6:0]   order_count;
  logic         order_empty;
  logic         queued_free;
  logic         queued_from_head;
  logic         queued_from_arrival;
  logic         head_free;
  logic         head_from_order;
  logic         head_from_arrival;
  logic         order_push;

  assign arrive       = ret_valid | inject_valid;
  assign arrive_slot  = inject_valid ? inject_slot : ret_slot;
  assign arrive_error = ret_error | inject_valid;
  assign order_empty  = (order_count == 7'd0);

  // Store every returning node that the compare does not take at once
  assign buffered_arrival = arrive & ~bypass;
  assign buffer_write     = ret_valid & ~bypass;
  assign buffer_read      = queued_take & ~queued_error;
  assign node_written     = bypass | buffer_write;

  tsu_sram_64x256 u_lo (
    .clk   (clk),
    .ce    (buffer_write | buffer_read),
    .we    (buffer_write),
    .addr  (buffer_write ? ret_slot : queued_slot),
    .wdata (ret_data[255:0]),
    .rdata (buffer_data[255:0])
  );

  tsu_sram_64x256 u_hi (
    .clk   (clk),
    .ce    (buffer_write | buffer_read),
    .we    (buffer_write),
    .addr  (buffer_write ? ret_slot : queued_slot),
    .wdata (ret_data[511:256]),
    .rdata (buffer_data[511:256])
  );

  // Move buffered arrivals forward in order. A returning node has the range lookup in its own
  // cycle, so the head waits for a cycle without one.
  assign queued_free         = ~queued_valid | queued_take;
  assign queued_from_head    = queued_free & head_valid & ~arrive;
  assign queued_from_arrival = queued_free & ~head_valid & order_empty & buffered_arrival;
  assign head_free           = ~head_valid | queued_from_head;
  assign head_from_order     = head_free & ~order_empty;
  assign head_from_arrival   = head_free & order_empty & buffered_arrival & ~queued_from_arrival;
  assign order_push          = buffered_arrival & ~queued_from_arrival & ~head_from_arrival;
  assign lookup_slot         = ret_valid ? ret_slot : head_slot;
  assign queue_busy          = queued_valid | head_valid | ~order_empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queued_valid <= 1'b0;
    end else if (queued_from_head || queued_from_arrival) begin
      queued_valid <= 1'b1;
    end else if (queued_take) begin
      queued_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (queued_from_head) begin
      queued_slot  <= head_slot;
      queued_error <= head_error;
      queued_first <= lookup_first;
      queued_last  <= lookup_last;
    end else if (queued_from_arrival) begin
      queued_slot  <= arrive_slot;
      queued_error <= arrive_error;
      queued_first <= inject_valid ? 8'd0 : lookup_first;
      queued_last  <= inject_valid ? inject_last : lookup_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (head_from_order || head_from_arrival) begin
      head_valid <= 1'b1;
    end else if (queued_from_head) begin
      head_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (head_from_order) begin
      head_slot  <= order[order_read][5:0];
      head_error <= order[order_read][6];
    end else if (head_from_arrival) begin
      head_slot  <= arrive_slot;
      head_error <= arrive_error;
    end
  end

  // Arrival queue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_write <= '0;
      order_read  <= '0;
      order_count <= '0;
    end else begin
      if (order_push) begin
        order_write <= order_write + 6'd1;
      end
      if (head_from_order) begin
        order_read <= order_read + 6'd1;
      end
      order_count <= order_count + {6'd0, order_push} - {6'd0, head_from_order};
    end
  end

  always_ff @(posedge clk) begin
    if (order_push) begin
      order[order_write] <= {arrive_error, arrive_slot};
    end
  end

  // The buffer has one port, and the walk injects only while no read is outstanding
  a_single_port: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) !(buffer_write && buffer_read));
  a_single_arrival: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) !(ret_valid && inject_valid));
  a_bypass_node: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) bypass |-> ret_valid && !ret_error);

endmodule
