diff -ruN a/rtl/fuzhou_mmse.sv b/rtl/fuzhou_mmse.sv
--- a/rtl/fuzhou_mmse.sv
+++ b/rtl/fuzhou_mmse.sv
@@ -141,6 +141,7 @@
   logic                   err_rx_index;
   logic                   err_no_filter;
   logic                   h_port_busy;
+  logic                   h_estimate_open;
   logic                   h_buffer_busy;
   logic                   engine_busy;
   logic                   apply_busy;
@@ -158,7 +159,8 @@
   assign wr_evt_valid = g_wr_valid & g_wr_ready & g_wr_last;
   assign wr_evt_block = g_wr_block;
   assign wr_evt_mod   = g_wr_mod;
-  assign core_busy    = h_port_busy | h_buffer_busy | engine_busy | apply_busy;
+  // An incomplete estimate in the H port makes the core busy as well
+  assign core_busy    = h_port_busy | h_estimate_open | h_buffer_busy | engine_busy | apply_busy;
 
   // ==========================================================================
   // Units
@@ -186,7 +188,8 @@
     .drop_evt_valid (drop_evt_valid),
     .drop_evt_block (drop_evt_block),
     .err_h_index    (err_h_index),
-    .busy           (h_port_busy)
+    .busy           (h_port_busy),
+    .estimate_open  (h_estimate_open)
   );
 
   fzm_h_buffer u_h_buffer (
diff -ruN a/rtl/fzm_apb_regs.sv b/rtl/fzm_apb_regs.sv
--- a/rtl/fzm_apb_regs.sv
+++ b/rtl/fzm_apb_regs.sv
@@ -39,7 +39,7 @@
   input  logic [15:0] count_filter_sat
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h464D_0002;
+  localparam logic [31:0] ID_VALUE = 32'h464D_0003;
   localparam int          STATUS_W = 1 + 16 + 1 + 6 + 5 * 16;
 
   // Register indices (byte offset / 4)
diff -ruN a/rtl/fzm_h_port.sv b/rtl/fzm_h_port.sv
--- a/rtl/fzm_h_port.sv
+++ b/rtl/fzm_h_port.sv
@@ -30,7 +30,9 @@
   output logic                   drop_evt_valid,
   output logic [BLOCK_W-1:0]     drop_evt_block,
   output logic                   err_h_index,
-  output logic                   busy
+  output logic                   busy,
+  // An estimate has columns accepted and its fourth column not yet
+  output logic                   estimate_open
 );
 
   localparam int ENTRY_W = HW_UNBIAS + 1;
@@ -191,4 +193,8 @@
   assign wr_commit   = entry_tags[read_slot][2];
   assign busy        = wr_valid;
 
+  // Open from the acceptance of an estimate's first column until its fourth
+  // column is accepted, it is dropped or discarded, or the core is reset
+  assign estimate_open = in_estimate;
+
 endmodule
