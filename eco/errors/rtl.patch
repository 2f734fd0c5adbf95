--- a/rtl/tsu_regs.sv
+++ b/rtl/tsu_regs.sv
@@ -14,7 +14,7 @@
   output logic        commit_send,
   output logic [43:0] commit_word,
   input  logic        commit_busy,
-  input  logic [17:0] status_word
+  input  logic [33:0] status_word
 );
 
   localparam logic [15:0] ADDR_CONTROL    = 16'h0000;
@@ -22,6 +22,7 @@
   localparam logic [15:0] ADDR_HEIGHT     = 16'h0008;
   localparam logic [15:0] ADDR_BATCH_SIZE = 16'h000C;
   localparam logic [15:0] ADDR_STATUS     = 16'h0010;
+  localparam logic [15:0] ADDR_ERRORS     = 16'h0014;
 
   logic        ack_q;
   logic        access;
@@ -109,6 +110,7 @@
       ADDR_HEIGHT:     read_value = {28'd0, height_q};
       ADDR_BATCH_SIZE: read_value = {23'd0, batch_size_q};
       ADDR_STATUS:     read_value = {status_word[17:2], 14'd0, status_word[1:0]};
+      ADDR_ERRORS:     read_value = {16'd0, status_word[33:18]};
       default:         read_value = '0;
     endcase
   end
--- a/rtl/tsu_result_merge.sv
+++ b/rtl/tsu_result_merge.sv
@@ -21,7 +21,8 @@
 
   output logic [7:0]    result_pop,
   output logic          result_pair,
-  output logic          result_held
+  output logic          result_held,
+  output logic [15:0]   error_count
 );
 
   // Hold the checks off until the first reset has ended, since the state before it is random
@@ -113,6 +114,11 @@
   logic              out_clk;
   logic [BEAT-1:0]   out_beat_q;
 
+  // Error records
+  logic [1:0]        errors_taken;
+  logic [1:0]        errors_taken_q;
+  logic [16:0]       error_sum;
+
   // Lowest set bit of a mask
   function automatic logic [2:0] lowest(input logic [7:0] mask);
     logic [2:0] index;
@@ -415,6 +421,27 @@
   assign m_axis_result_tkeep  = out_beat_q[100] ? 16'hFFFF : 16'h00FF;
   assign result_held          = out_valid_q | (fill != 4'd0);
 
+  // Count the error records of each beat taken
+  // The counter runs on the free clock, because the output register's clock stops while the
+  // buffer is empty and a beat can be taken then. The records taken are registered first,
+  // which keeps tready's late arrival out of the adder.
+  assign errors_taken = {taken & out_beat_q[100] & out_beat_q[99], taken & out_beat_q[49]};
+  assign error_sum    = {1'b0, error_count} + 17'(errors_taken_q[0]) + 17'(errors_taken_q[1]);
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      errors_taken_q <= '0;
+      error_count    <= '0;
+    end else begin
+      errors_taken_q <= errors_taken;
+      if (error_sum[16]) begin
+        error_count <= 16'hFFFF;
+      end else begin
+        error_count <= error_sum[15:0];
+      end
+    end
+  end
+
   // Count the results of each lane for batch completion
   always_ff @(posedge clk) begin
     if (!rst_n) begin
--- a/rtl/tsu_spine.sv
+++ b/rtl/tsu_spine.sv
@@ -78,8 +78,8 @@
   logic [43:0]  config_word;
   logic         config_load;
   logic         config_lost;
-  logic [17:0]  status_core;
-  logic [17:0]  status_word;
+  logic [33:0]  status_core;
+  logic [33:0]  status_word;
 
   logic [2:0]   deal_lane;
   logic         deal_ready;
@@ -104,6 +104,7 @@
   logic [8:0]   retire_id;
   logic [511:0] outstanding;
   logic [15:0]  stray_count;
+  logic [15:0]  error_count;
 
   // Resets
   // Each port edge takes its own copy of the core reset for the gates on its ready and valid
@@ -199,12 +200,12 @@
     end
   end
 
-  assign status_core = {stray_count, config_lost, dealer_busy | result_held};
+  assign status_core = {error_count, stray_count, config_lost, dealer_busy | result_held};
 
   // The status copy needs neither the busy flag nor the load pulse
   /* verilator lint_off PINCONNECTEMPTY */
   tsu_cfg_sync #(
-    .WIDTH       (18),
+    .WIDTH       (34),
     .RESET_VALUE ('0)
   ) u_status_sync (
     .src_clk   (clk),
@@ -357,7 +358,8 @@
     .m_axis_result_tkeep  (m_axis_result_tkeep),
     .result_pop           (result_pop),
     .result_pair          (result_pair),
-    .result_held          (result_held)
+    .result_held          (result_held),
+    .error_count          (error_count)
   );
 
 endmodule
