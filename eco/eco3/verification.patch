diff --git a/tb/fzm_tb.sv b/tb/fzm_tb.sv
index 485ff0f..72e10e6 100644
--- a/tb/fzm_tb.sv
+++ b/tb/fzm_tb.sv
@@ -135,6 +135,7 @@ module fzm_tb;
     logic [127:0]  word;
     longint        wait_rx;
     longint        wait_eq;
+    longint        at_cycle;
     bit            sync;
   } h_item_t;
 
@@ -176,6 +177,8 @@ module fzm_tb;
       return 0;
     if (item.wait_eq >= 0 && !eq_take_cycle.exists(item.wait_eq))
       return 0;
+    if (cycle < item.at_cycle - 1)
+      return 0;
     return 1;
   endfunction
 
@@ -256,6 +259,7 @@ module fzm_tb;
     item.word = word;
     item.wait_rx = wait_rx;
     item.wait_eq = wait_eq;
+    item.at_cycle = 0;
     item.sync = 0;
     h_queue.push_back(item);
     h_pushed++;
@@ -339,6 +343,10 @@ module fzm_tb;
   longint  hold_from;
   longint  reset_acted_at;
   longint  release_edge;
+  longint  links_closed_at;
+  int      reset_held_columns;
+  int      reset_held_vectors;
+  int      reset_lost_transfers;
   logic    prev_eq_valid;
   logic    prev_eq_ready;
   logic [159:0] prev_eq_data;
@@ -377,6 +385,14 @@ module fzm_tb;
         fail($sformatf("core in reset: h_ready %b rx_ready %b eq_valid %b", h_ready, rx_ready, eq_valid));
     end
 
+    // Input links after a low sample of rst_n
+    if (cycle == links_closed_at && (h_ready !== 1'b0 || rx_ready !== 1'b0))
+      fail($sformatf("h_ready %b rx_ready %b in the cycle after rst_n was sampled low", h_ready, rx_ready));
+    if (cycle == links_closed_at && h_valid === 1'b1)
+      reset_held_columns++;
+    if (cycle == links_closed_at && rx_valid === 1'b1)
+      reset_held_vectors++;
+
     // Links closed without enable
     if (reference.links_off(cycle) && (h_ready !== 1'b0 || rx_ready !== 1'b0))
       fail($sformatf("enable is 0 in the core: h_ready %b rx_ready %b", h_ready, rx_ready));
@@ -460,21 +476,31 @@ module fzm_tb;
       h_accept_cycle[h_serial_now] = cycle;
       last_activity = cycle;
     end
+    reference.h_link_edge(cycle, h_valid === 1'b1, h_ready === 1'b1);
   endtask
 
-  // Core reset acts from the second edge at which rst_n is sampled low
+  // The unit reset registers take rst_n at one edge and reset the core at the
+  // next, so a single low sample is enough. A transfer at that next edge
+  // would be lost with the core's state.
   task automatic track_core_reset();
+    if (rst_low_edges == 1) begin
+      if (h_fire)
+        fail("H column accepted at the edge after rst_n was sampled low, lost in the reset");
+      if (rx_fire)
+        fail("vector accepted at the edge after rst_n was sampled low, lost in the reset");
+      reference.core_reset(cycle);
+      clear_busy_windows();
+      reset_acted_at = cycle;
+      zero_from = cycle + 1;
+      zero_until = NEVER;
+    end
     if (rst_n === 1'b0) begin
+      if (rst_low_edges == 0 && (h_fire || rx_fire))
+        reset_lost_transfers++;
       rst_low_edges++;
-      if (rst_low_edges == 2) begin
-        reference.core_reset(cycle);
-        clear_busy_windows();
-        reset_acted_at = cycle;
-        zero_from = cycle + 1;
-        zero_until = NEVER;
-      end
+      links_closed_at = cycle + 1;
     end else begin
-      if (rst_low_edges >= 2) begin
+      if (rst_low_edges >= 1) begin
         zero_until = cycle + 1;
         release_edge = cycle;
         reference.configuration_sent(shadow_config());
@@ -848,6 +874,10 @@ module fzm_tb;
     zero_until = NEVER;
     hold_from = NEVER;
     reset_acted_at = -10;
+    links_closed_at = -1;
+    reset_held_columns = 0;
+    reset_held_vectors = 0;
+    reset_lost_transfers = 0;
     presetn_history = '0;
     shadow_control = CONTROL_RESET;
     shadow_modulation = '0;
@@ -907,7 +937,8 @@ module fzm_tb;
              reference.open_configs, reference.resolved_configs);
     $display("Run %s: %0d padded layers, %0d symbol parts at -32768", test_name, reference.padded_checks,
              reference.saturated_parts);
-    $display("Run %s: %0d clipped estimates", test_name, reference.clipped_estimates);
+    $display("Run %s: %0d clipped estimates, %0d abandoned", test_name, reference.clipped_estimates,
+             reference.abandoned_estimates);
     if (busy_probe) begin
       $display("Run %s: busy checked at %0d of %0d snapshot loads, across %0d estimates written", test_name,
                busy_loads_checked, snapshot_loads, busy_windows_checked);
@@ -2498,9 +2529,6 @@ module fzm_tb;
   // Core reset in an incomplete estimate
   // ==========================================================================
 
-  // Software waits at most this long for busy 0 before it resets the core
-  localparam real ABANDON_WAIT_NS = 50000.0;
-
   // After a core reset: busy 0, no filter from the lost columns, a vector of
   // the block without a filter, and a new estimate of the block taken whole
   task automatic after_reset(input int block, input string label);
@@ -2525,8 +2553,9 @@ module fzm_tb;
     longint loads;
     logic [31:0] written;
     logic [31:0] status;
-    realtime start;
+    longint last;
     int reads;
+    int abandoned;
     configure(1'b1, 1'b1, MOD_QAM64);
 
     // Core reset three columns into an estimate
@@ -2538,35 +2567,351 @@ module fzm_tb;
     core_reset_pulse(20);
     after_reset(80, "in an estimate");
 
-    // Estimate abandoned after two columns. Busy never reads 0 through the
-    // wait, then a core reset clears it.
+    // Estimate abandoned after two columns. Busy reads 1 up to the drop and
+    // 0 after it, then a core reset follows.
     column = make_channel(81, 4, 0);
     for (int k = 0; k < 2; k++)
       send_column(column[k], serial);
-    status_after(h_accept_cycle[serial], STATUS_BUSY, "STATUS after two columns");
+    last = h_accept_cycle[serial];
+    status_after(last, STATUS_BUSY, "STATUS after two columns");
     apb_read(ADDR_COUNT_FILTERS, written);
     loads = snapshot_loads;
+    abandoned = reference.abandoned_estimates;
     reads = 0;
-    start = $realtime;
-    while ($realtime - start < ABANDON_WAIT_NS) begin
+    while (cycle < last + ABANDON_CYCLES) begin
       apb_read(ADDR_STATUS, status);
+      if (cycle >= last + ABANDON_CYCLES)
+        break;
       reads++;
       if (status !== STATUS_BUSY) begin
-        fail($sformatf("STATUS reads %h %0.0f ns into the wait for an abandoned estimate", status,
-                       $realtime - start));
+        fail($sformatf("STATUS reads %h %0d cycles after the last column of an abandoned estimate", status,
+                       cycle - last));
         break;
       end
     end
     if (h_valid === 1'b1)
       fail("H link active in the wait for an abandoned estimate");
-    apb_expect(ADDR_COUNT_FILTERS, written, "COUNT_FILTERS after the wait for an abandoned estimate");
-    $display("Abandoned estimate: %0d STATUS reads in %0.0f ns", reads, $realtime - start);
+    status_after(last + ABANDON_CYCLES, STATUS_READY, "STATUS after an abandoned estimate is dropped");
+    apb_expect(ADDR_COUNT_FILTERS, written, "COUNT_FILTERS after an abandoned estimate");
+    apb_expect(ADDR_COUNT_DROPPED, saturated(reference.count_dropped), "COUNT_DROPPED after an abandoned estimate");
+    apb_expect(ADDR_ERRORS, {25'b0, reference.errors}, "ERRORS after an abandoned estimate");
+    if (reference.abandoned_estimates != abandoned + 1)
+      fail("the reference did not drop the abandoned estimate");
+    $display("Abandoned estimate: %0d STATUS reads with busy 1", reads);
     if (busy_probe)
-      $display("Abandoned estimate: %0d snapshot loads in the wait", snapshot_loads - loads);
+      $display("Abandoned estimate: %0d snapshot loads before the drop", snapshot_loads - loads);
     core_reset_pulse(20);
     after_reset(81, "after an abandoned estimate");
   endtask
 
+  // ==========================================================================
+  // Core reset beside the input links
+  // ==========================================================================
+
+  // Ends the run when the vector's output has not been taken by the limit
+  task automatic wait_output_until(input longint serial, input longint limit, input string label);
+    while (!eq_take_cycle.exists(serial) && cycle < limit)
+      @(posedge clk);
+    if (!eq_take_cycle.exists(serial)) begin
+      fail($sformatf("%s: no output by cycle %0d", label, limit));
+      report_hang();
+      finish_run();
+    end
+  endtask
+
+  // rst_n is low at one edge, and a column and a vector are offered in the
+  // cycle after it. Both must be held over the reset and accepted once the
+  // configuration is back.
+  task automatic test_reset_edge();
+    column_set_t column;
+    longint first;
+    longint held;
+    longint probe;
+    longint low_edge;
+    configure(1'b1, 1'b1, MOD_QAM64);
+    wait_idle();
+
+    // Idle links, both ready
+    drive_point();
+    if (h_ready !== 1'b1 || rx_ready !== 1'b1 || h_valid === 1'b1 || rx_valid === 1'b1)
+      fail($sformatf("links before the reset: h_valid %b h_ready %b rx_valid %b rx_ready %b", h_valid, h_ready,
+                     rx_valid, rx_ready));
+
+    // Single low sample, words offered right after it
+    low_edge = cycle + 1;
+    stim_clear();
+    column = make_channel(139, 4, 0);
+    first = push_estimate(139, column);
+    h_queue[0].at_cycle = low_edge + 1;
+    held = push_vector(179, random_vector(), -1);
+    rx_queue[0].at_cycle = low_edge + 1;
+    rst_n = 1'b0;
+    drive_point();
+    rst_n = 1'b1;
+    @(posedge clk);
+    if (h_valid !== 1'b1 || rx_valid !== 1'b1)
+      fail("column and vector not offered in the cycle after the low sample");
+
+    // Held words accepted after the configuration returns
+    wait_serial_h(first);
+    wait_serial_rx(held);
+    if (h_accept_cycle[first] <= low_edge + 1 || h_accept_cycle[first] > low_edge + 65)
+      fail($sformatf("column offered beside the reset accepted at cycle %0d, rst_n low at %0d", h_accept_cycle[first],
+                     low_edge));
+    if (rx_accept_cycle[held] <= low_edge + 1 || rx_accept_cycle[held] > low_edge + 65)
+      fail($sformatf("vector offered beside the reset accepted at cycle %0d, rst_n low at %0d", rx_accept_cycle[held],
+                     low_edge));
+    $display("One-cycle reset: held column accepted %0d cycles and held vector %0d cycles after the low sample",
+             h_accept_cycle[first] - low_edge, rx_accept_cycle[held] - low_edge);
+
+    // The four columns make one written estimate
+    probe = push_block_vector(139);
+    wait_output_until(probe, cycle + 1000, "vector of the estimate sent across the reset");
+    wait_output_until(held, cycle + 10, "vector held over the reset");
+    wait_idle();
+    repeat (13) @(posedge pclk);
+    apb_expect(ADDR_COUNT_FILTERS, 32'h1, "COUNT_FILTERS after a one-cycle reset");
+    apb_expect(ADDR_COUNT_VECTORS, 32'h2, "COUNT_VECTORS after a one-cycle reset");
+    apb_expect(ADDR_COUNT_ZERO, 32'h1, "COUNT_ZERO after a one-cycle reset");
+    apb_expect(ADDR_COUNT_DROPPED, 32'h0, "COUNT_DROPPED after a one-cycle reset");
+    apb_expect(ADDR_ERRORS, 32'h1 << ERR_NO_FILTER, "ERRORS after a one-cycle reset");
+    check_status("one-cycle reset beside the links");
+
+    // Resets that act as a word reaches the empty output register, which
+    // loads at edge a + 12 for a vector accepted at edge a. eq_data must
+    // hold through each of them.
+    for (int offset = 9; offset <= 13; offset++) begin
+      void'(push_estimate(200 + offset, make_channel(200 + offset, 4, 0)));
+      wait_idle();
+      probe = push_block_vector(200 + offset);
+      wait_serial_rx(probe);
+      drive_point();
+      while (cycle + 1 < rx_accept_cycle[probe] + offset)
+        drive_point();
+      rst_n = 1'b0;
+      drive_point();
+      rst_n = 1'b1;
+    end
+    wait_idle();
+  endtask
+
+  // Resets of one to four cycles at random points of random traffic. Each
+  // round draws its blocks from a pool of its own, so that words held over a
+  // reset meet no estimate of the next round.
+  task automatic test_reset_traffic();
+    int block;
+    int low_cycles;
+    int resets[4];
+    configure(1'b1, 1'b1, MOD_QAM16);
+    stim_random_percent = 25;
+    h_percent = 60;
+    rx_percent = 70;
+    eq_percent = 60;
+    resets = '{0, 0, 0, 0};
+
+    for (int round = 0; round < 12; round++) begin
+      for (int i = 0; i < 12; i++) begin
+        block = 20 * round + random_range(0, 19);
+        void'(push_estimate(block, make_channel(block, 4, random_percent(20) ? 1 : 0)));
+        repeat (random_range(1, 3))
+          void'(push_block_vector(block));
+      end
+      wait_cycles(random_range(20, 900));
+      low_cycles = (round < 4) ? round + 1 : random_range(1, 4);
+      resets[low_cycles - 1]++;
+
+      // Every other reset has its first low sample at the end of a cycle
+      // with rx_ready 1
+      drive_point();
+      for (int wait_count = 0; round % 2 == 1 && rx_ready !== 1'b1 && wait_count < 2000; wait_count++)
+        drive_point();
+      rst_n = 1'b0;
+      repeat (low_cycles) drive_point();
+      rst_n = 1'b1;
+
+      // Words on the links stay offered, the rest is withdrawn
+      h_queue.delete();
+      rx_queue.delete();
+      stim_clear();
+    end
+
+    // Traffic after the last reset
+    for (int i = 0; i < 12; i++) begin
+      block = 250 + random_range(0, 22);
+      void'(push_estimate(block, make_channel(block, 4, 0)));
+      void'(push_block_vector(block));
+    end
+    wait_outputs();
+    $display("Resets in traffic: %0d, %0d, %0d and %0d of one to four cycles", resets[0], resets[1], resets[2],
+             resets[3]);
+    $display("Resets in traffic: %0d columns and %0d vectors held, %0d transfers lost at the first low edge",
+             reset_held_columns, reset_held_vectors, reset_lost_transfers);
+  endtask
+
+  // ==========================================================================
+  // Abandoned estimates
+  // ==========================================================================
+
+  // A column that waits for the given edge before it is offered
+  function automatic longint push_column_at(input logic [127:0] word, input longint at_cycle);
+    longint serial;
+    serial = push_column(word, -1, -1);
+    h_queue[$].at_cycle = at_cycle;
+    return serial;
+  endfunction
+
+  task automatic expect_counts(input logic [31:0] dropped, input logic [31:0] zero, input logic [31:0] errors,
+                               input string label);
+    repeat (13) @(posedge pclk);
+    apb_expect(ADDR_COUNT_DROPPED, dropped, {"COUNT_DROPPED ", label});
+    apb_expect(ADDR_COUNT_ZERO, zero, {"COUNT_ZERO ", label});
+    apb_expect(ADDR_ERRORS, errors, {"ERRORS ", label});
+    check_status(label);
+  endtask
+
+  // Blocks b and c hold written filters. A new estimate of b stops after
+  // some columns, a vector of b waits for it and a vector of c queues behind.
+  task automatic abandoned_trial(input int block_b, input int block_c, input int count);
+    column_set_t column;
+    longint serial;
+    longint last;
+    longint waiting;
+    longint behind;
+    string label;
+    label = $sformatf("estimate abandoned after %0d columns", count);
+
+    // Written filters
+    void'(push_estimate(block_b, make_channel(block_b, 4, 0)));
+    void'(push_estimate(block_c, make_channel(block_c, 4, 0)));
+    void'(push_block_vector(block_b));
+    void'(push_block_vector(block_c));
+    wait_idle();
+    clear_status();
+
+    // Columns, then an idle H link
+    column = make_channel(block_b, 4, 0);
+    for (int k = 0; k < count; k++)
+      serial = push_column(column[k], -1, -1);
+    waiting = push_vector(block_b, make_vector(column, stim_modulation), serial);
+    rx_queue[$].at_cycle = NEVER;
+    wait_serial_h(serial);
+    last = h_accept_cycle[serial];
+    rx_queue[0].at_cycle = last + 3;
+    behind = push_vector(block_c, make_vector(stim_columns[block_c], stim_modulation), -1);
+    wait_serial_rx(waiting);
+    if (rx_accept_cycle[waiting] != last + 3 || rx_waiting[waiting] != WAIT_YES)
+      fail($sformatf("%s: vector of block %0d accepted %0d cycles after the last column, waiting %0d", label,
+                     block_b, rx_accept_cycle[waiting] - last, rx_waiting[waiting]));
+    status_after(last + ABANDON_CYCLES - 140, STATUS_BUSY, {"STATUS before the drop, ", label});
+
+    // Drop, then both outputs
+    wait_output_until(waiting, last + ABANDON_CYCLES + 30, {"vector waiting for an ", label});
+    wait_output_until(behind, last + ABANDON_CYCLES + 60, {"vector behind the one waiting for an ", label});
+    if (eq_offer_cycle[waiting] < last + ABANDON_CYCLES)
+      fail($sformatf("%s: output of the waiting vector %0d cycles after the last column", label,
+                     eq_offer_cycle[waiting] - last));
+    $display("Abandoned after %0d columns: output %0d and next vector %0d cycles after the last column", count,
+             eq_offer_cycle[waiting] - last, rx_accept_cycle[behind] - last);
+
+    // The drop cleared the written filter of b
+    void'(push_vector(block_b, random_vector(), -1));
+    wait_outputs();
+    expect_counts(32'h1, 32'h2, (32'h1 << ERR_DISAGREE) | (32'h1 << ERR_NO_FILTER), label);
+    clear_status();
+  endtask
+
+  // Each column offered a set number of idle cycles after the one before
+  task automatic spaced_estimate(input column_set_t column, input int gap, output longint first,
+                                 output longint last);
+    longint serial;
+    send_column(column[0], first);
+    last = first;
+    for (int k = 1; k < 4; k++) begin
+      serial = push_column_at(column[k], h_accept_cycle[last] + gap + 1);
+      wait_serial_h(serial);
+      if (h_accept_cycle[serial] != h_accept_cycle[last] + gap + 1)
+        fail($sformatf("column %0d accepted %0d cycles after the one before, planned %0d", k,
+                       h_accept_cycle[serial] - h_accept_cycle[last], gap + 1));
+      last = serial;
+    end
+  endtask
+
+  task automatic test_abandoned();
+    column_set_t column;
+    column_set_t other;
+    longint first;
+    longint last;
+    longint serial;
+    longint probe;
+    configure(1'b1, 1'b1, MOD_QAM16);
+
+    for (int count = 1; count <= 3; count++)
+      abandoned_trial(80 + 2 * count, 81 + 2 * count, count);
+
+    // Gaps of one cycle less than the limit
+    column = make_channel(100, 4, 0);
+    spaced_estimate(column, ABANDON_CYCLES - 1, first, last);
+    stim_columns[100] = column;
+    probe = push_vector(100, make_vector(column, stim_modulation), first);
+    wait_output_until(probe, cycle + 2 * ABANDON_CYCLES, "vector of an estimate with gaps under the limit");
+    expect_counts(32'h0, 32'h0, 32'h0, "gaps of one cycle under the limit");
+
+    // A gap of exactly the limit before the third column, whose columns then
+    // start a second estimate that a column of another block drops
+    column = make_channel(101, 4, 0);
+    for (int k = 0; k < 2; k++)
+      serial = push_column(column[k], -1, -1);
+    wait_serial_h(serial);
+    last = h_accept_cycle[serial];
+    status_after(last + ABANDON_CYCLES - 140, STATUS_BUSY, "STATUS before a gap of the limit ends");
+    serial = push_column_at(column[2], last + ABANDON_CYCLES + 1);
+    void'(push_column(column[3], -1, -1));
+    wait_serial_h(serial);
+    if (h_accept_cycle[serial] != last + ABANDON_CYCLES + 1)
+      fail($sformatf("third column accepted %0d cycles after the second", h_accept_cycle[serial] - last));
+    other = make_channel(102, 4, 0);
+    first = push_estimate(102, other);
+    probe = push_vector(101, make_vector(column, stim_modulation), serial);
+    void'(push_block_vector(102));
+    wait_output_until(probe, cycle + 1000, "vector after a gap of the limit");
+    expect_counts(32'h2, 32'h1, (32'h1 << ERR_DISAGREE) | (32'h1 << ERR_NO_FILTER), "a gap of the limit");
+    clear_status();
+
+    // Column held on the link with enable 0 for longer than the limit
+    column = make_channel(103, 4, 0);
+    for (int k = 0; k < 2; k++)
+      serial = push_column(column[k], -1, -1);
+    first = serial - 1;
+    wait_serial_h(serial);
+    h_hold = 1;
+    serial = push_column(column[2], -1, -1);
+    void'(push_column(column[3], -1, -1));
+    apb_write(ADDR_CONTROL, 32'h2, 1'b0);
+    wait_cycles(int'(pclk_in_cycles(12)) + 4);
+    h_hold = 0;
+    wait_cycles(ABANDON_CYCLES + 200);
+    if (h_valid !== 1'b1 || h_accept_cycle.exists(serial))
+      fail("third column not held on the link with enable 0");
+    apb_write(ADDR_CONTROL, 32'h3, 1'b0);
+    wait_serial_h(serial + 1);
+    stim_columns[103] = column;
+    stim_first[103] = first;
+    probe = push_block_vector(103);
+    wait_output_until(probe, cycle + 1000, "vector of an estimate held with enable 0");
+    expect_counts(32'h0, 32'h0, 32'h0, "a column held with enable 0");
+    clear_status();
+
+    // Third pending estimate abandoned after its first column, counted once
+    void'(push_estimate(104, make_channel(104, 4, 0)));
+    void'(push_estimate(104, make_channel(104, 4, 0)));
+    column = make_channel(104, 4, 0);
+    send_column(column[0], serial);
+    wait_cycles(ABANDON_CYCLES + 100);
+    probe = push_block_vector(104);
+    wait_output_until(probe, cycle + 1000, "vector after an abandoned third pending estimate");
+    expect_counts(32'h1, 32'h0, 32'h1 << ERR_THIRD_PENDING, "third pending estimate abandoned");
+  endtask
+
   // ==========================================================================
   // Test selection
   // ==========================================================================
@@ -2600,6 +2945,9 @@ module fzm_tb;
       "registers":        test_registers();
       "incomplete":       test_incomplete();
       "incomplete_reset": test_incomplete_reset();
+      "reset_edge":       test_reset_edge();
+      "reset_traffic":    test_reset_traffic();
+      "abandoned":        test_abandoned();
       default:            fail({"unknown test ", name});
     endcase
   endtask
diff --git a/tb/fzm_tb_pkg.sv b/tb/fzm_tb_pkg.sv
index 6263c2c..1cab10e 100644
--- a/tb/fzm_tb_pkg.sv
+++ b/tb/fzm_tb_pkg.sv
@@ -27,7 +27,7 @@ package fzm_tb_pkg;
   localparam logic [11:0] ADDR_ENGINE_INTERVAL = 12'h038;
   localparam logic [11:0] ADDR_LANES           = 12'h03C;
 
-  localparam logic [31:0] ID_VALUE      = 32'h464D_0003;
+  localparam logic [31:0] ID_VALUE      = 32'h464D_0004;
   localparam logic [31:0] CONTROL_RESET = 32'h0000_0002;
 
   // ERRORS bits
diff --git a/tb/fzm_tb_reference_pkg.sv b/tb/fzm_tb_reference_pkg.sv
index a2ff7f1..e63bb38 100644
--- a/tb/fzm_tb_reference_pkg.sv
+++ b/tb/fzm_tb_reference_pkg.sv
@@ -9,6 +9,9 @@ package fzm_tb_reference_pkg;
 
   localparam longint NEVER = 64'sh3FFF_FFFF_FFFF_FFFF;
 
+  // Edges without h_valid after which an estimate in progress is dropped
+  localparam int ABANDON_CYCLES = 1024;
+
   typedef enum int {EST_OPEN, EST_COMPLETE, EST_DROPPED} estimate_state_e;
   typedef enum int {BIND_INDEX, BIND_NO_FILTER, BIND_ESTIMATE} binding_e;
   typedef enum int {WAIT_NO, WAIT_YES, WAIT_UNKNOWN} wait_e;
@@ -74,6 +77,7 @@ package fzm_tb_reference_pkg;
     int          open_estimate;
     int          discard_block;
     int          discard_left;
+    longint      h_valid_cycle;
 
     // Vectors awaiting their output
     vector_t     outstanding[$];
@@ -95,6 +99,7 @@ package fzm_tb_reference_pkg;
     int          saturated_parts;
     int          resolved_configs;
     int          clipped_estimates;
+    int          abandoned_estimates;
 
     function new();
       filter_latency = 0;
@@ -105,6 +110,7 @@ package fzm_tb_reference_pkg;
       saturated_parts = 0;
       resolved_configs = 0;
       clipped_estimates = 0;
+      abandoned_estimates = 0;
       configured = 0;
       config_base = '0;
       core_reset(0);
@@ -142,6 +148,7 @@ package fzm_tb_reference_pkg;
       open_estimate = -1;
       discard_block = -1;
       discard_left = 0;
+      h_valid_cycle = cycle;
       last_take_cycle = cycle;
       configured = 0;
       clear_status();
@@ -427,6 +434,39 @@ package fzm_tb_reference_pkg;
       block_last[block] = open_estimate;
     endfunction
 
+    // Called at every edge. An estimate with one to three columns is dropped
+    // at the first edge at which h_valid has been 0 for ABANDON_CYCLES edges
+    // and the skid buffer has room. With enable 1 in the core that room shows
+    // as h_ready 1. With enable 0 the buffer is taken to be empty, since no
+    // test fills the H buffer and then clears enable.
+    function void h_link_edge(input longint cycle, input bit valid, input bit ready);
+      config_t first;
+      config_t second;
+      int change_index;
+      if (valid) begin
+        h_valid_cycle = cycle;
+        return;
+      end
+      if (open_estimate < 0 && discard_left == 0)
+        return;
+      if (cycle - h_valid_cycle < ABANDON_CYCLES)
+        return;
+      if (!ready && configured) begin
+        config_at(cycle, first, second, change_index);
+        if (config_enable(first) != config_enable(second))
+          ambiguous(cycle, "estimate abandoned while enable changes in the core");
+        if (config_enable(first) && config_enable(second))
+          return;
+      end
+
+      // A third pending estimate was counted at its first column
+      abandoned_estimates++;
+      discard_left = 0;
+      if (open_estimate >= 0)
+        drop_estimate(open_estimate, cycle);
+      open_estimate = -1;
+    endfunction
+
     // ========================================================================
     // Vector binding at the rx handshake
     // ========================================================================
