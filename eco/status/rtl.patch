diff --git a/rtl/tsu_cfg_sync.sv b/rtl/tsu_cfg_sync.sv
index 32abd92..c4266d9 100644
--- a/rtl/tsu_cfg_sync.sv
+++ b/rtl/tsu_cfg_sync.sv
@@ -2,7 +2,8 @@
 
 module tsu_cfg_sync #(
   parameter int               WIDTH       = 32,
-  parameter logic [WIDTH-1:0] RESET_VALUE = '0
+  parameter logic [WIDTH-1:0] RESET_VALUE = '0,
+  parameter bit               DROP_FIRST  = 1'b0
 ) (
   input  logic             src_clk,
   input  logic             src_rst_n,
@@ -23,6 +24,8 @@ module tsu_cfg_sync #(
   logic             request_seen;
   logic             acknowledge;
   logic             take;
+  logic             drop;
+  logic             load;
 
   // Sending side
   assign start    = src_send & ~request & ~acknowledge_seen;
@@ -63,6 +66,24 @@ module tsu_cfg_sync #(
 
   assign take = request_seen & ~acknowledge;
 
+  // Drop the first word after a reset of the receiving side
+  // A handshake that was started before or during that reset carries a word as old as the
+  // reset. The flag lets the first handshake be acknowledged without a load, so the word
+  // loaded next was taken after the sending side saw that acknowledge.
+  if (DROP_FIRST) begin : g_drop
+    always_ff @(posedge dst_clk) begin
+      if (!dst_rst_n) begin
+        drop <= 1'b1;
+      end else if (take) begin
+        drop <= 1'b0;
+      end
+    end
+  end else begin : g_no_drop
+    assign drop = 1'b0;
+  end
+
+  assign load = take & ~drop;
+
   always_ff @(posedge dst_clk) begin
     if (!dst_rst_n) begin
       acknowledge <= 1'b0;
@@ -70,8 +91,8 @@ module tsu_cfg_sync #(
       dst_data    <= RESET_VALUE;
     end else begin
       acknowledge <= request_seen;
-      dst_load    <= take;
-      if (take) begin
+      dst_load    <= load;
+      if (load) begin
         dst_data <= held_data;
       end
     end
diff --git a/rtl/tsu_spine.sv b/rtl/tsu_spine.sv
index a47a110..8e1b78a 100644
--- a/rtl/tsu_spine.sv
+++ b/rtl/tsu_spine.sv
@@ -206,7 +206,8 @@ module tsu_spine (
   /* verilator lint_off PINCONNECTEMPTY */
   tsu_cfg_sync #(
     .WIDTH       (34),
-    .RESET_VALUE ('0)
+    .RESET_VALUE ('0),
+    .DROP_FIRST  (1'b1)
   ) u_status_sync (
     .src_clk   (clk),
     .src_rst_n (core_rst_n),
