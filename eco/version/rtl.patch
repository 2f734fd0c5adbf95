--- a/rtl/tsu_regs.sv
+++ b/rtl/tsu_regs.sv
@@ -23,6 +23,11 @@
   localparam logic [15:0] ADDR_BATCH_SIZE = 16'h000C;
   localparam logic [15:0] ADDR_STATUS     = 16'h0010;
   localparam logic [15:0] ADDR_ERRORS     = 16'h0014;
+  localparam logic [15:0] ADDR_VERSION    = 16'h0018;
+
+  // Release 1.4
+  localparam logic [7:0]  VERSION_MAJOR   = 8'd1;
+  localparam logic [7:0]  VERSION_MINOR   = 8'd4;
 
   logic        ack_q;
   logic        access;
@@ -111,6 +116,7 @@
       ADDR_BATCH_SIZE: read_value = {23'd0, batch_size_q};
       ADDR_STATUS:     read_value = {status_word[17:2], 14'd0, status_word[1:0]};
       ADDR_ERRORS:     read_value = {16'd0, status_word[33:18]};
+      ADDR_VERSION:    read_value = {16'd0, VERSION_MAJOR, VERSION_MINOR};
       default:         read_value = '0;
     endcase
   end
