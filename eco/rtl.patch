--- a/rtl/ila_pkg.sv
+++ b/rtl/ila_pkg.sv
@@ -45,7 +45,7 @@
   localparam logic [15:0] ADDR_TABLE_ADDR = 16'h0040;
   localparam logic [15:0] ADDR_TABLE_DATA = 16'h0044;
 
-  localparam logic [31:0] ID_VALUE = 32'h1A11_0001;
+  localparam logic [31:0] ID_VALUE = 32'h1A11_0002;
 
   // reset values
   localparam logic [2:0] CHIP_COUNT_M1_RESET = 3'd0;
@@ -62,4 +62,8 @@
   localparam int STATUS_REJECTED = 9;
   localparam int STATUS_DROPPED = 10;
 
+  // counter clear bits
+  localparam int COUNTERS_CLEAR_DROPPED = 0;
+  localparam int COUNTERS_CLEAR_TIMEOUT = 16;
+
 endpackage
--- a/rtl/ila_regs.sv
+++ b/rtl/ila_regs.sv
@@ -83,6 +83,9 @@
   logic        sticky_dropped;
   logic [15:0] dropped_count;
   logic [15:0] timeout_count;
+  logic        counters_write;
+  logic        dropped_clear;
+  logic        timeout_clear;
 
   // access decode
   assign start = req & ~ack & ~busy;
@@ -230,15 +233,24 @@
     end
   end
 
+  // an event in the cycle of its field's clear is counted after the clear
+  assign counters_write = write & (addr == ADDR_COUNTERS);
+  assign dropped_clear = counters_write & wdata[COUNTERS_CLEAR_DROPPED];
+  assign timeout_clear = counters_write & wdata[COUNTERS_CLEAR_TIMEOUT];
+
   always_ff @(posedge clk) begin
     if (rst) begin
       dropped_count <= 16'd0;
       timeout_count <= 16'd0;
     end else begin
-      if (frame_dropped && dropped_count != 16'hFFFF) begin
+      if (dropped_clear) begin
+        dropped_count <= {15'd0, frame_dropped};
+      end else if (frame_dropped && dropped_count != 16'hFFFF) begin
         dropped_count <= dropped_count + 16'd1;
       end
-      if (solved_timed_out && timeout_count != 16'hFFFF) begin
+      if (timeout_clear) begin
+        timeout_count <= {15'd0, solved_timed_out};
+      end else if (solved_timed_out && timeout_count != 16'hFFFF) begin
         timeout_count <= timeout_count + 16'd1;
       end
     end
