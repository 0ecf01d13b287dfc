diff --git a/rtl/fuzhou_mmse.sv b/rtl/fuzhou_mmse.sv
index 0629051..bb38fcd 100644
--- a/rtl/fuzhou_mmse.sv
+++ b/rtl/fuzhou_mmse.sv
@@ -49,7 +49,8 @@ module fuzhou_mmse
 
   // Each unit samples rst_n in a register of its own, so the core is reset
   // from the second edge that samples rst_n low and the reset net of every
-  // unit starts at a flip-flop.
+  // unit starts at a flip-flop. The ready registers of the two input links
+  // also take the pin, so that they close at the first such edge.
   logic rst_h_port_n;
   logic rst_h_buffer_n;
   logic rst_sequencer_n;
@@ -169,6 +170,7 @@ module fuzhou_mmse
   fzm_h_port u_h_port (
     .clk            (clk),
     .rst_n          (rst_h_port_n),
+    .rst_n_pin      (rst_n),
     .scan_en        (scan_en),
     .h_valid        (h_valid),
     .h_ready        (h_ready),
@@ -285,6 +287,7 @@ module fuzhou_mmse
   fzm_apply u_apply (
     .clk            (clk),
     .rst_n          (rst_apply_n),
+    .rst_n_pin      (rst_n),
     .scan_en        (scan_en),
     .cfg_run        (cfg_run),
     .rx_valid       (rx_valid),
diff --git a/rtl/fzm_apb_regs.sv b/rtl/fzm_apb_regs.sv
index 8deb06d..05242ca 100644
--- a/rtl/fzm_apb_regs.sv
+++ b/rtl/fzm_apb_regs.sv
@@ -39,7 +39,7 @@ module fzm_apb_regs #(
   input  logic [15:0] count_filter_sat
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h464D_0003;
+  localparam logic [31:0] ID_VALUE = 32'h464D_0004;
   localparam int          STATUS_W = 1 + 16 + 1 + 6 + 5 * 16;
 
   // Register indices (byte offset / 4)
diff --git a/rtl/fzm_apply.sv b/rtl/fzm_apply.sv
index 1df7e17..8ace518 100644
--- a/rtl/fzm_apply.sv
+++ b/rtl/fzm_apply.sv
@@ -8,6 +8,8 @@ module fzm_apply
 (
   input  logic                   clk,
   input  logic                   rst_n,
+  // The rst_n pin itself, ahead of the unit's reset register
+  input  logic                   rst_n_pin,
   input  logic                   scan_en,
   input  logic                   cfg_run,
 
@@ -189,7 +191,9 @@ module fzm_apply
       stage      <= {stage[STAGES-2:0], start};
       port_full  <= accept | (port_full & ~stage[PORT_FREE]);
       in_flight  <= in_flight + 2'(accept) - 2'(word_in);
-      rx_ready   <= cfg_run & ~accept & (~port_full | stage[PORT_FREE]) & space;
+      // An edge that samples the rst_n pin low also closes the link, so no
+      // vector is accepted in the cycle before the unit's reset acts
+      rx_ready   <= rst_n_pin & cfg_run & ~accept & (~port_full | stage[PORT_FREE]) & space;
       rd_valid   <= start_live | ((stage[1] | stage[3] | stage[5]) & ~slot_zero);
       capture    <= rd_valid;
       swap       <= capture;
@@ -473,7 +477,9 @@ module fzm_apply
   assign word = {layer_result, layer_word[2], layer_word[1], layer_word[0]};
 
   assign take      = eq_valid & eq_ready;
-  assign out_load  = (~eq_valid | take) & (skid_valid | word_in);
+  // No load at an edge where the unit's reset acts, so that eq_data holds
+  // while eq_valid falls
+  assign out_load  = rst_n & (~eq_valid | take) & (skid_valid | word_in);
   assign skid_load = word_in & ((eq_valid & ~take & ~skid_valid) | (take & skid_valid));
 
   always_ff @(posedge clk) begin
diff --git a/rtl/fzm_h_port.sv b/rtl/fzm_h_port.sv
index fac6b39..bca7d0c 100644
--- a/rtl/fzm_h_port.sv
+++ b/rtl/fzm_h_port.sv
@@ -7,6 +7,8 @@ module fzm_h_port
 (
   input  logic                   clk,
   input  logic                   rst_n,
+  // The rst_n pin itself, ahead of the unit's reset register
+  input  logic                   rst_n_pin,
   input  logic                   scan_en,
 
   input  logic                   h_valid,
@@ -46,6 +48,9 @@ module fzm_h_port
   logic                 continues;
   logic                 ends_partial;
   logic                 last_column;
+  logic                 abandon;
+  logic                 push;
+  logic [H_IDLE_W-1:0]  idle_count;
 
   logic [1:0]           column;
   logic [BLOCK_W-1:0]   current_block;
@@ -57,6 +62,7 @@ module fzm_h_port
   logic                 tag_rollback;
   logic                 tag_commit;
   logic [2:0]           spare_in;
+  logic [2:0]           tags_in;
   logic                 pop;
 
   logic [ENTRY_W-1:0]   entry_data [2];
@@ -85,6 +91,25 @@ module fzm_h_port
   assign tag_commit   = last_column & ~current_third;
   assign spare_in     = starts ? {cfg_unbias, cfg_mod} : 3'b000;
 
+  // An estimate in progress that no column has followed for H_IDLE_LIMIT
+  // consecutive cycles with h_valid 0 is abandoned: it takes a skid buffer
+  // entry that rolls its columns back, and is dropped like a partial
+  // estimate ended by another block's column. No word is accepted in that
+  // cycle, since h_valid is 0.
+  assign abandon = in_estimate & ~h_valid & (idle_count == H_IDLE_W'(H_IDLE_LIMIT - 1)) & (count != 2'd2);
+  assign push    = accept | abandon;
+  assign tags_in = abandon ? 3'b010 : {tag_commit, tag_rollback, tag_write};
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      idle_count <= '0;
+    end else if (h_valid | ~in_estimate | abandon) begin
+      idle_count <= '0;
+    end else if (idle_count != H_IDLE_W'(H_IDLE_LIMIT - 1)) begin
+      idle_count <= idle_count + 1'b1;
+    end
+  end
+
   // Estimate state
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -97,6 +122,8 @@ module fzm_h_port
       end else begin
         column <= 2'd0;
       end
+    end else if (abandon) begin
+      column <= 2'd0;
     end
   end
 
@@ -128,7 +155,7 @@ module fzm_h_port
       err_h_index   <= 1'b0;
     end else begin
       first_valid   <= accept & starts;
-      end_partial_q <= accept & ends_partial;
+      end_partial_q <= (accept & ends_partial) | abandon;
       err_h_index   <= accept & ~index_ok;
     end
   end
@@ -142,14 +169,15 @@ module fzm_h_port
 
   // Skid buffer entries
   // Every accepted word takes an entry, even one that leaves no command, so
-  // that the ready path does not wait for the index checks.
+  // that the ready path does not wait for the index checks. An abandoned
+  // estimate takes one for its rollback.
   for (genvar slot = 0; slot < 2; slot++) begin : g_entry
     logic               entry_clock;
     logic               entry_load;
     logic [ENTRY_W-1:0] data_q;
     logic [2:0]         tags_q;
 
-    assign entry_load = accept & (write_slot == 1'(slot));
+    assign entry_load = push & (write_slot == 1'(slot));
 
     fzm_clock_gate u_gate (
       .clk         (clk),
@@ -160,7 +188,7 @@ module fzm_h_port
 
     always_ff @(posedge entry_clock) begin
       data_q <= {spare_in, h_data[HW_MOD_LSB-1:0]};
-      tags_q <= {tag_commit, tag_rollback, tag_write};
+      tags_q <= tags_in;
     end
 
     assign entry_data[slot] = data_q;
@@ -169,7 +197,12 @@ module fzm_h_port
 
   // Skid buffer pointers
   assign pop        = wr_valid & wr_ready;
-  assign count_next = count + {1'b0, accept} - {1'b0, pop};
+  // Written out for the three counts, with no adder. With the adder on the
+  // path from h_valid to h_ready, the macro's Liberty view gave h_valid a
+  // setup time 14 ps below that of the routed netlist.
+  assign count_next[1] = (count[1] & ~(pop & ~push)) | (count[0] & push & ~pop);
+  assign count_next[0] = (count[0] & (push ~^ pop)) | (count[1] & pop & ~push) |
+                         (~count[1] & ~count[0] & push & ~pop);
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -178,10 +211,12 @@ module fzm_h_port
       count      <= 2'd0;
       h_ready    <= 1'b0;
     end else begin
-      write_slot <= write_slot ^ accept;
+      write_slot <= write_slot ^ push;
       read_slot  <= read_slot ^ pop;
       count      <= count_next;
-      h_ready    <= cfg_run & (count_next != 2'd2);
+      // An edge that samples the rst_n pin low also closes the link, so no
+      // word is accepted in the cycle before the unit's reset acts
+      h_ready    <= rst_n_pin & cfg_run & (count_next != 2'd2);
     end
   end
 
@@ -194,7 +229,8 @@ module fzm_h_port
   assign busy        = wr_valid;
 
   // Open from the acceptance of an estimate's first column until its fourth
-  // column is accepted, it is dropped or discarded, or the core is reset
+  // column is accepted, it is dropped, discarded or abandoned, or the core
+  // is reset
   assign estimate_open = in_estimate;
 
 endmodule
diff --git a/rtl/fzm_pkg.sv b/rtl/fzm_pkg.sv
index 1ce790b..9d18e8c 100644
--- a/rtl/fzm_pkg.sv
+++ b/rtl/fzm_pkg.sv
@@ -33,4 +33,9 @@ package fzm_pkg;
   // Fixed delay from est_take to the first column at the engine
   localparam int HB_READ_LATENCY = 3;
 
+  // An estimate in progress is dropped after this many consecutive cycles
+  // in which no H column is offered
+  localparam int H_IDLE_LIMIT = 1024;
+  localparam int H_IDLE_W     = 10;
+
 endpackage
