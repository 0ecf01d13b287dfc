diff -ruN a/rtl/fuzhou_mmse.sv b/rtl/fuzhou_mmse.sv
--- a/rtl/fuzhou_mmse.sv
+++ b/rtl/fuzhou_mmse.sv
@@ -117,6 +117,7 @@
   logic                   wr_evt_valid;
   logic [BLOCK_W-1:0]     wr_evt_block;
   logic [1:0]             wr_evt_mod;
+  logic                   wr_evt_sat;
 
   // Lookup
   logic [BLOCK_W-1:0]     lk_block;
@@ -150,6 +151,8 @@
   logic [15:0]            count_zero;
   logic [15:0]            count_dropped;
   logic [15:0]            count_recip_sat;
+  logic                   error_filter_sat;
+  logic [15:0]            count_filter_sat;
 
   assign cfg_run      = cfg_valid & cfg_enable;
   assign wr_evt_valid = g_wr_valid & g_wr_ready & g_wr_last;
@@ -216,6 +219,7 @@
     .wr_evt_valid    (wr_evt_valid),
     .wr_evt_block    (wr_evt_block),
     .wr_evt_mod      (wr_evt_mod),
+    .wr_evt_sat      (wr_evt_sat),
     .lk_block        (lk_block),
     .lk_written      (lk_written),
     .lk_pending      (lk_pending),
@@ -231,7 +235,9 @@
     .count_vectors   (count_vectors),
     .count_zero      (count_zero),
     .count_dropped   (count_dropped),
-    .count_recip_sat (count_recip_sat)
+    .count_recip_sat (count_recip_sat),
+    .error_filter_sat (error_filter_sat),
+    .count_filter_sat (count_filter_sat)
   );
 
   fzm_filter_engine #(
@@ -252,6 +258,7 @@
     .g_wr_mod      (g_wr_mod),
     .g_wr_ready    (g_wr_ready),
     .recip_sat_evt (recip_sat_evt),
+    .wr_evt_sat    (wr_evt_sat),
     .busy          (engine_busy)
   );
 
@@ -339,7 +346,9 @@
     .count_vectors   (count_vectors),
     .count_zero      (count_zero),
     .count_dropped   (count_dropped),
-    .count_recip_sat (count_recip_sat)
+    .count_recip_sat (count_recip_sat),
+    .error_filter_sat (error_filter_sat),
+    .count_filter_sat (count_filter_sat)
   );
 
   // Scan chains are stitched after placement
diff -ruN a/rtl/fzm_apb_regs.sv b/rtl/fzm_apb_regs.sv
--- a/rtl/fzm_apb_regs.sv
+++ b/rtl/fzm_apb_regs.sv
@@ -34,11 +34,13 @@
   input  logic [15:0] count_vectors,
   input  logic [15:0] count_zero,
   input  logic [15:0] count_dropped,
-  input  logic [15:0] count_recip_sat
+  input  logic [15:0] count_recip_sat,
+  input  logic        error_filter_sat,
+  input  logic [15:0] count_filter_sat
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h464D_0001;
-  localparam int          STATUS_W = 1 + 6 + 5 * 16;
+  localparam logic [31:0] ID_VALUE = 32'h464D_0002;
+  localparam int          STATUS_W = 1 + 16 + 1 + 6 + 5 * 16;
 
   // Register indices (byte offset / 4)
   localparam logic [3:0] REG_ID              = 4'h0;
@@ -52,7 +54,7 @@
   localparam logic [3:0] REG_COUNT_ZERO      = 4'h8;
   localparam logic [3:0] REG_COUNT_DROPPED   = 4'h9;
   localparam logic [3:0] REG_COUNT_RECIP_SAT = 4'hA;
-  localparam logic [3:0] REG_UNMAPPED        = 4'hB;
+  localparam logic [3:0] REG_COUNT_FILTER_SAT = 4'hB;
   localparam logic [3:0] REG_FILTER_LATENCY  = 4'hC;
   localparam logic [3:0] REG_APPLY_LATENCY   = 4'hD;
   localparam logic [3:0] REG_ENGINE_INTERVAL = 4'hE;
@@ -108,6 +110,8 @@
   logic [15:0]         copy_zero;
   logic [15:0]         copy_dropped;
   logic [15:0]         copy_recip_sat;
+  logic                copy_error_filter_sat;
+  logic [15:0]         copy_filter_sat;
 
   // ==========================================================================
   // APB clock domain
@@ -122,7 +126,7 @@
 
   // Address decode
   assign register_index = paddr[5:2];
-  assign mapped         = (paddr[11:6] == 6'd0) & (register_index != REG_UNMAPPED);
+  assign mapped         = paddr[11:6] == 6'd0;
   assign writable       = (register_index == REG_CONTROL)
                         | (register_index == REG_MODULATION)
                         | (register_index == REG_CLEAR);
@@ -157,12 +161,13 @@
       REG_CONTROL:         read_data = {30'd0, control_unbias, control_enable};
       REG_MODULATION:      read_data = {30'd0, modulation};
       REG_STATUS:          read_data = {30'd0, copy_busy, core_ready};
-      REG_ERRORS:          read_data = {26'd0, copy_errors};
+      REG_ERRORS:          read_data = {25'd0, copy_error_filter_sat, copy_errors};
       REG_COUNT_FILTERS:   read_data = {16'd0, copy_filters};
       REG_COUNT_VECTORS:   read_data = {16'd0, copy_vectors};
       REG_COUNT_ZERO:      read_data = {16'd0, copy_zero};
       REG_COUNT_DROPPED:   read_data = {16'd0, copy_dropped};
       REG_COUNT_RECIP_SAT: read_data = {16'd0, copy_recip_sat};
+      REG_COUNT_FILTER_SAT: read_data = {16'd0, copy_filter_sat};
       REG_FILTER_LATENCY:  read_data = {16'd0, 16'(FILTER_LATENCY)};
       REG_APPLY_LATENCY:   read_data = {16'd0, 16'(APPLY_LATENCY)};
       REG_ENGINE_INTERVAL: read_data = {16'd0, 16'(ENGINE_INTERVAL)};
@@ -281,7 +286,8 @@
     end
   end
 
-  assign {copy_busy, copy_errors, copy_filters, copy_vectors,
+  assign {copy_error_filter_sat, copy_filter_sat,
+          copy_busy, copy_errors, copy_filters, copy_vectors,
           copy_zero, copy_dropped, copy_recip_sat} = status_copy;
 
   // ==========================================================================
@@ -357,7 +363,8 @@
   );
 
   always_ff @(posedge status_data_clock) begin
-    status_data <= {core_busy, errors, count_filters, count_vectors,
+    status_data <= {error_filter_sat, count_filter_sat,
+                    core_busy, errors, count_filters, count_vectors,
                     count_zero, count_dropped, count_recip_sat};
   end
 
diff -ruN a/rtl/fzm_cmac_lane.sv b/rtl/fzm_cmac_lane.sv
--- a/rtl/fzm_cmac_lane.sv
+++ b/rtl/fzm_cmac_lane.sv
@@ -34,7 +34,8 @@
   output logic [4:0]             result_dest,
   output logic signed [23:0]     result_i,
   output logic signed [15:0]     result_q,
-  output logic                   result_nonzero
+  output logic                   result_nonzero,
+  output logic [1:0]             clipped
 );
 
   // ==========================================================================
@@ -304,6 +305,49 @@
   assign result_dest    = write_control.dest;
   assign result_nonzero = nonzero_sum;
 
+  // --------------------------------------------------------------------------
+  // Clip flags
+  // --------------------------------------------------------------------------
+
+  // Repeats the rounding of round_saturate, which synthesis shares, and
+  // compares the rounded value against the stored range.
+  function automatic logic round_clips(input logic signed [35:0] value,
+                                       input logic [4:0] shift,
+                                       input logic wide);
+    logic signed [39:0] widened;
+    logic signed [39:0] shifted;
+    logic [39:0]        below;
+    logic               increment;
+    logic signed [39:0] rounded;
+    widened   = 40'(value) <<< 4;
+    shifted   = widened >>> shift;
+    below     = widened & ((40'd1 << shift) - 40'd1);
+    increment = !value[35] || (below != '0);
+    rounded   = (shifted + (increment ? 40'sd1 : 40'sd0)) >>> 1;
+    if (wide) begin
+      return (rounded > 40'sd8388607) || (rounded < -40'sd8388608);
+    end
+    return (rounded > 40'sd32767) || (rounded < -40'sd32768);
+  endfunction
+
+  logic clip_i;
+  logic clip_q;
+
+  // The divisor register stores only I, so a Q clip of a divisor or gain
+  // operation is not counted.
+  assign clip_i = round_clips(sum_i, shift_3, write_control.wide);
+  assign clip_q = round_clips(sum_q, shift_3, 1'b0) && (write_control.dest != DEST_RECIP);
+
+  // One bit per context, loaded with the write of the result
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      clipped <= '0;
+    end else begin
+      clipped[0] <= result_valid && !context_3 && (clip_i || clip_q);
+      clipped[1] <= result_valid && context_3 && (clip_i || clip_q);
+    end
+  end
+
   // ==========================================================================
   // Lane control
   // ==========================================================================
diff -ruN a/rtl/fzm_filter_engine.sv b/rtl/fzm_filter_engine.sv
--- a/rtl/fzm_filter_engine.sv
+++ b/rtl/fzm_filter_engine.sv
@@ -26,6 +26,7 @@
   input  logic         g_wr_ready,
 
   output logic         recip_sat_evt,
+  output logic         wr_evt_sat,
   output logic         busy
 );
 
@@ -143,6 +144,7 @@
   logic [LANES-1:0][23:0]   result_i;
   logic [LANES-1:0][15:0]   result_q;
   logic [LANES-1:0]         result_nonzero;
+  logic [LANES-1:0][1:0]    lane_clipped;
   logic [LANES-1:0][31:0]   forward_data;
   logic [15:0]              recip_result;
   logic signed [5:0]        recip_exponent;
@@ -176,7 +178,8 @@
       .result_dest    (result_dest[lane]),
       .result_i       (result_i[lane]),
       .result_q       (result_q[lane]),
-      .result_nonzero (result_nonzero[lane])
+      .result_nonzero (result_nonzero[lane]),
+      .clipped        (lane_clipped[lane])
     );
   end
 
@@ -455,4 +458,34 @@
     row_context <= write_context;
   end
 
+  // ==========================================================================
+  // Clip flags
+  // ==========================================================================
+
+  logic [1:0] clipped_now;
+  logic [1:0] clip_clear;
+  logic [1:0] context_clipped;
+
+  always_comb begin
+    clipped_now = '0;
+    for (int lane = 0; lane < LANES; lane++) begin
+      clipped_now = clipped_now | lane_clipped[lane];
+    end
+  end
+
+  assign clip_clear = est_take ? (2'b01 << next_context) : 2'b00;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      context_clipped <= '0;
+    end else begin
+      context_clipped <= (context_clipped & ~clip_clear) | clipped_now;
+    end
+  end
+
+  // The flag is read at the last row's handshake, not copied when that row is
+  // loaded, because the last operation's clip reaches its context at the same
+  // edge as the load. Clips still held in the lanes are added for that reason.
+  assign wr_evt_sat = context_clipped[row_context] | clipped_now[row_context];
+
 endmodule
diff -ruN a/rtl/fzm_sequencer.sv b/rtl/fzm_sequencer.sv
--- a/rtl/fzm_sequencer.sv
+++ b/rtl/fzm_sequencer.sv
@@ -19,6 +19,7 @@
   input  logic                 wr_evt_valid,
   input  logic [BLOCK_W-1:0]   wr_evt_block,
   input  logic [1:0]           wr_evt_mod,
+  input  logic                 wr_evt_sat,
 
   input  logic [BLOCK_W-1:0]   lk_block,
   output logic                 lk_written,
@@ -37,7 +38,9 @@
   output logic [15:0]          count_vectors,
   output logic [15:0]          count_zero,
   output logic [15:0]          count_dropped,
-  output logic [15:0]          count_recip_sat
+  output logic [15:0]          count_recip_sat,
+  output logic                 error_filter_sat,
+  output logic [15:0]          count_filter_sat
 );
 
   localparam int GROUPS       = (NUM_BLOCKS + 7) / 8;
@@ -67,6 +70,7 @@
   logic                    event_rx_index;
   logic                    event_no_filter;
   logic                    event_clear;
+  logic                    event_clipped;
   logic [5:0]              error_events;
 
   // Written events arrive late from the G buffer's write handshake, so each
@@ -200,6 +204,7 @@
       event_rx_index  <= 1'b0;
       event_no_filter <= 1'b0;
       event_clear     <= 1'b0;
+      event_clipped   <= 1'b0;
     end else begin
       event_third     <= first_third;
       event_drop      <= drop_evt_valid;
@@ -211,6 +216,7 @@
       event_rx_index  <= err_rx_index;
       event_no_filter <= err_no_filter;
       event_clear     <= clear_evt;
+      event_clipped   <= wr_evt_valid & wr_evt_sat;
     end
   end
 
@@ -226,6 +232,14 @@
     end
   end
 
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      error_filter_sat <= 1'b0;
+    end else begin
+      error_filter_sat <= (error_filter_sat & ~event_clear) | event_clipped;
+    end
+  end
+
   // Counters
   fzm_event_counter u_count_filters (
     .clk     (clk),
@@ -274,4 +288,13 @@
     .count   (count_recip_sat)
   );
 
+  fzm_event_counter u_count_filter_sat (
+    .clk     (clk),
+    .rst_n   (rst_n),
+    .scan_en (scan_en),
+    .clear   (event_clear),
+    .step    (event_clipped),
+    .count   (count_filter_sat)
+  );
+
 endmodule
