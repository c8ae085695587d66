diff -ru a/rtl/ila_corr_pass.sv b/rtl/ila_corr_pass.sv
--- a/rtl/ila_corr_pass.sv
+++ b/rtl/ila_corr_pass.sv
@@ -6,6 +6,7 @@
   input  logic [95:0] obs_data,
   input  logic        obs_valid,
   input  logic        enable,
+  input  logic        window_write,
   input  logic [14:0] lag_base,
   input  logic [23:0] int_length,
   input  logic [3:0]  scale,
@@ -56,6 +57,7 @@
   logic        trail_last [TRAIL_STAGES];
 
   logic        enable_q;
+  logic        window_write_q;
   logic [14:0] base_q;
   logic [12:0] hist_q;
   logic [23:0] length_q;
@@ -100,6 +102,13 @@
     end
   end
 
+  // A write to CONTROL, LAG_BASE, INT_LENGTH or SCALE in either of the two cycles before a start would
+  // leave the checked copies older than the registers, so the enable is held off for those cycles.
+  // The write stage has no reset: the write strobe is low throughout a reset.
+  always_ff @(posedge clk) begin
+    window_write_q <= window_write;
+  end
+
   // configuration, two stages with the history check
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -119,7 +128,7 @@
       hist_q <= hist_cycles;
       length_q <= int_length;
       scale_q <= scale;
-      enable_checked <= enable_q;
+      enable_checked <= enable_q & ~window_write & ~window_write_q;
       base_checked <= base_q;
       history_ok <= {hist_q, 3'b000} >= 16'(base_q) + WINDOW_DEPTH;
       length_checked <= length_q;
diff -ru a/rtl/ila_correlator.sv b/rtl/ila_correlator.sv
--- a/rtl/ila_correlator.sv
+++ b/rtl/ila_correlator.sv
@@ -7,6 +7,7 @@
   input  logic [95:0]      obs_data,
   input  logic             obs_valid,
   input  logic             enable,
+  input  logic             window_write,
   input  logic [14:0]      lag_base,
   input  logic [23:0]      int_length,
   input  logic [3:0]       scale,
@@ -56,6 +57,7 @@
     .obs_data(obs_data),
     .obs_valid(obs_valid),
     .enable(enable),
+    .window_write(window_write),
     .lag_base(lag_base),
     .int_length(int_length),
     .scale(scale),
diff -ru a/rtl/ila_pkg.sv b/rtl/ila_pkg.sv
--- a/rtl/ila_pkg.sv
+++ b/rtl/ila_pkg.sv
@@ -45,7 +45,7 @@
   localparam logic [15:0] ADDR_TABLE_ADDR = 16'h0040;
   localparam logic [15:0] ADDR_TABLE_DATA = 16'h0044;
 
-  localparam logic [31:0] ID_VALUE = 32'h1A11_0002;
+  localparam logic [31:0] ID_VALUE = 32'h1A11_0003;
 
   // reset values
   localparam logic [2:0] CHIP_COUNT_M1_RESET = 3'd0;
diff -ru a/rtl/ila_regs.sv b/rtl/ila_regs.sv
--- a/rtl/ila_regs.sv
+++ b/rtl/ila_regs.sv
@@ -19,6 +19,7 @@
   output logic [23:0] int_length,
   output logic [3:0]  scale,
   output logic [31:0] timeout,
+  output logic        window_write,
 
   output logic [11:0] pend_int,
   output logic [7:0]  pend_frac,
@@ -91,6 +92,8 @@
   assign start = req & ~ack & ~busy;
   assign write = start & we;
   assign table_read = start & ~we & (addr == ADDR_TABLE_DATA);
+  assign window_write = write & ((addr == ADDR_CONTROL) | (addr == ADDR_LAG_BASE) | (addr == ADDR_INT_LENGTH) |
+                                 (addr == ADDR_SCALE));
 
   // configuration, clocked only for writes and reset
   ila_clock_gate u_config_gate (
diff -ru a/rtl/ventnor_ila.sv b/rtl/ventnor_ila.sv
--- a/rtl/ventnor_ila.sv
+++ b/rtl/ventnor_ila.sv
@@ -65,6 +65,7 @@
 
   // correlator configuration and banks
   logic         corr_enable;
+  logic         window_write;
   logic [14:0]  lag_base;
   logic [23:0]  int_length;
   logic [3:0]   scale;
@@ -159,6 +160,7 @@
     .obs_data(obs_data),
     .obs_valid(obs_valid),
     .enable(corr_enable),
+    .window_write(window_write),
     .lag_base(lag_base),
     .int_length(int_length),
     .scale(scale),
@@ -255,6 +257,7 @@
     .int_length(int_length),
     .scale(scale),
     .timeout(timeout),
+    .window_write(window_write),
     .pend_int(pend_int),
     .pend_frac(pend_frac),
     .pend_valid(pend_valid),
