--- a/rtl/tsu_dealer.sv
+++ b/rtl/tsu_dealer.sv
@@ -7,8 +7,8 @@
 
   input  logic          claim,
   output logic [2:0]    deal_lane,
-  output logic          deal_ready,
-  output logic          deal_ready_after,
+  output logic          deal_open,
+  output logic          deal_open_after,
 
   input  logic          run_valid,
   input  logic [195:0]  run_records,
@@ -53,6 +53,17 @@
   logic [2:0]         last_claim_q;
   logic [2:0]         pick_idle;
   logic [2:0]         pick_claim;
+  logic               deal_ready;
+  logic               deal_ready_after;
+
+  logic [5:0]         back_30;
+  logic [5:0]         back_31;
+  logic [5:0]         back_32;
+  logic [7:0]         reach_30;
+  logic [7:0]         reach_31;
+  logic [7:0]         reach_32;
+  logic               window_ready_q;
+  logic               window_after_q;
 
   logic [2:0]         current_lane_q;
   logic [5:0]         age_next_q;
@@ -176,6 +187,60 @@
     end
   end
 
+  // Hold the unfinished batches within 32 numbers of each other
+  // The read arbiter orders lanes by a 6-bit difference of batch numbers, which holds only
+  // while every unfinished batch lies within 32 numbers of the others. A claim is offered only
+  // while the claim that it would make stays within 31 numbers of each lane's oldest batch.
+  // Claims are numbered as the runs will number their batches, and no unfinished batch is ever
+  // more than 32 numbers below the next claim, so the distances of 30 to 32 are found by
+  // equality with three counts kept 30, 31 and 32 below it. A head still counts in the cycle
+  // in which it finishes, and a claim in this cycle moves both windows on by one.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      back_30 <= 6'd34;
+      back_31 <= 6'd33;
+      back_32 <= 6'd32;
+    end else if (claim) begin
+      back_30 <= back_30 + 6'd1;
+      back_31 <= back_31 + 6'd1;
+      back_32 <= back_32 + 6'd1;
+    end
+  end
+
+  always_comb begin
+    for (int n = 0; n < LANES; n++) begin
+      logic       head_valid;
+      logic [5:0] head_age;
+      logic       at_32;
+      logic       at_31;
+      logic       at_30;
+      head_valid  = queue_valid[n][queue_head[n]];
+      head_age    = queue_age[n][queue_head[n]];
+      at_32       = head_age == back_32;
+      at_31       = head_age == back_31;
+      at_30       = head_age == back_30;
+      reach_32[n] = head_valid & at_32;
+      reach_31[n] = head_valid & (at_32 | at_31);
+      reach_30[n] = head_valid & (at_32 | at_31 | at_30);
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      window_ready_q <= 1'b0;
+      window_after_q <= 1'b0;
+    end else if (claim) begin
+      window_ready_q <= ~|reach_31;
+      window_after_q <= ~|reach_30;
+    end else begin
+      window_ready_q <= ~|reach_32;
+      window_after_q <= ~|reach_31;
+    end
+  end
+
+  assign deal_open       = deal_ready & window_ready_q;
+  assign deal_open_after = deal_ready_after & window_after_q;
+
   // Count each lane's batches without a claim first, so that the late claim only selects
   always_comb begin
     for (int n = 0; n < LANES; n++) begin
--- a/rtl/tsu_spine.sv
+++ b/rtl/tsu_spine.sv
@@ -266,8 +266,8 @@
     .scan_en          (scan_en),
     .claim            (claim),
     .deal_lane        (deal_lane),
-    .deal_ready       (deal_ready),
-    .deal_ready_after (deal_ready_after),
+    .deal_open        (deal_ready),
+    .deal_open_after  (deal_ready_after),
     .run_valid        (run_valid),
     .run_records      (run_records),
     .run_first        (run_side[43]),
