diff -ruN a/tb/fzm_tb.sv b/tb/fzm_tb.sv
--- a/tb/fzm_tb.sv
+++ b/tb/fzm_tb.sv
@@ -361,7 +361,9 @@
   task automatic monitor_edge();
     if (checking)
       check_ports();
+    check_busy_snapshot();
     track_transfers();
+    track_busy_windows();
     track_core_reset();
     watchdogs();
   endtask
@@ -466,6 +468,7 @@
       rst_low_edges++;
       if (rst_low_edges == 2) begin
         reference.core_reset(cycle);
+        clear_busy_windows();
         reset_acted_at = cycle;
         zero_from = cycle + 1;
         zero_until = NEVER;
@@ -508,6 +511,80 @@
   endtask
 
   // ==========================================================================
+  // Busy as the status snapshot loads it
+  // ==========================================================================
+
+  // The check reads three internal names of fuzhou_mmse: u_apb_regs.status_idle,
+  // the enable of the clock gate u_apb_regs.u_status_data_gate, so that the
+  // snapshot u_apb_regs.status_data loads at each edge where it is 1, the
+  // busy term core_busy that it loads, and wr_evt_valid, the write of an
+  // estimate's last filter row. Values are taken before the edge, as the
+  // snapshot register takes them.
+
+  typedef struct {
+    longint first_cycle;
+    longint loads_before;
+  } busy_window_t;
+
+  longint        snapshot_loads;
+  longint        snapshot_zero_at;
+  longint        busy_loads_checked;
+  longint        busy_loads_counted;
+  longint        busy_windows_checked;
+  longint        filters_written;
+  longint        last_write_cycle;
+  longint        window_loads[$];
+  busy_window_t  busy_windows[$];
+  int            windows_queued;
+
+  // Loads at this edge, and the window of the estimate whose last row is written
+  task automatic check_busy_snapshot();
+    busy_window_t window;
+    if (dut.u_apb_regs.status_idle === 1'b1) begin
+      snapshot_loads++;
+      if (dut.core_busy !== 1'b1)
+        snapshot_zero_at = cycle;
+    end
+    if (dut.wr_evt_valid !== 1'b1)
+      return;
+    filters_written++;
+    last_write_cycle = cycle;
+    if (busy_windows.size() == 0) begin
+      fail("last filter row written with no complete estimate in the core");
+      return;
+    end
+    window = busy_windows.pop_front();
+    if (snapshot_zero_at > window.first_cycle)
+      fail($sformatf("status snapshot loaded busy 0 at cycle %0d, first column at %0d, last row at %0d",
+                     snapshot_zero_at, window.first_cycle, cycle));
+    busy_loads_checked += snapshot_loads - ((window.loads_before > busy_loads_counted) ? window.loads_before
+                                                                                     : busy_loads_counted);
+    busy_loads_counted = snapshot_loads;
+    busy_windows_checked++;
+  endtask
+
+  // Windows follow the reference, which lists complete estimates in engine order
+  task automatic track_busy_windows();
+    busy_window_t window;
+    int index;
+    while (window_loads.size() < reference.estimates.size())
+      window_loads.push_back(snapshot_loads);
+    while (windows_queued < reference.engine_order.size()) begin
+      index = reference.engine_order[windows_queued];
+      window.first_cycle = reference.estimates[index].first_cycle;
+      window.loads_before = window_loads[index];
+      busy_windows.push_back(window);
+      windows_queued++;
+    end
+  endtask
+
+  function automatic void clear_busy_windows();
+    window_loads.delete();
+    busy_windows.delete();
+    windows_queued = 0;
+  endfunction
+
+  // ==========================================================================
   // APB master and monitor
   // ==========================================================================
 
@@ -736,6 +813,14 @@
     logic [31:0] data;
     reference = new();
     stim_clear();
+    snapshot_loads = 0;
+    snapshot_zero_at = -1;
+    busy_loads_checked = 0;
+    busy_loads_counted = 0;
+    busy_windows_checked = 0;
+    filters_written = 0;
+    last_write_cycle = -1;
+    clear_busy_windows();
     cycle = 0;
     checking = 0;
     apb_checking = 0;
@@ -816,6 +901,8 @@
     $display("Run %s: %0d padded layers, %0d symbol parts at -32768", test_name, reference.padded_checks,
              reference.saturated_parts);
     $display("Run %s: %0d clipped estimates", test_name, reference.clipped_estimates);
+    $display("Run %s: busy checked at %0d of %0d snapshot loads, across %0d estimates written", test_name,
+             busy_loads_checked, snapshot_loads, busy_windows_checked);
     foreach (reference.changes[i])
       $display("Run %s: configuration %h to %h reached the core between cycles %0d and %0d", test_name,
                reference.changes[i].old_config, reference.changes[i].new_config, reference.changes[i].low,
@@ -2217,6 +2304,249 @@
              edges, meet);
   endtask
 
+  // ==========================================================================
+  // Run 13: busy through incomplete estimates
+  // ==========================================================================
+
+  localparam logic [31:0] STATUS_READY = 32'h1;
+  localparam logic [31:0] STATUS_BUSY  = 32'h3;
+
+  // STATUS once the snapshot is younger than the given edge
+  task automatic status_after(input longint edge_cycle, input logic [31:0] expected, input string label);
+    while (cycle < edge_cycle + pclk_in_cycles(12) + 4)
+      @(posedge clk);
+    apb_expect(ADDR_STATUS, expected, label);
+  endtask
+
+  // STATUS read back to back for a number of core cycles
+  task automatic status_held(input longint cycles, input logic [31:0] expected, input string label);
+    longint end_cycle;
+    end_cycle = cycle + cycles;
+    while (cycle < end_cycle) begin
+      if (h_valid === 1'b1)
+        fail({label, ": H link not idle"});
+      apb_expect(ADDR_STATUS, expected, label);
+    end
+  endtask
+
+  task automatic send_column(input logic [127:0] word, output longint serial);
+    serial = push_column(word, -1, -1);
+    wait_serial_h(serial);
+  endtask
+
+  // Last rows written up to a count by a given edge
+  task automatic wait_written(input longint count, input longint limit, input string label);
+    while (filters_written < count && cycle <= limit)
+      @(posedge clk);
+    if (filters_written != count)
+      fail($sformatf("%s: %0d filters written by cycle %0d, %0d expected", label, filters_written, cycle, count));
+  endtask
+
+  task automatic test_incomplete();
+    column_set_t column;
+    column_set_t other;
+    column_set_t older;
+    longint serial;
+    longint first;
+    longint fourth;
+    longint written;
+    longint limit;
+    logic [31:0] status;
+    int index[3];
+    configure(1'b1, 1'b1, MOD_QAM16);
+    status_after(cycle, STATUS_READY, "STATUS before any column");
+
+    // One column at a time, the link idle in between
+    column = make_channel(60, 4, 0);
+    written = filters_written;
+    for (int k = 0; k < 4; k++) begin
+      send_column(column[k], serial);
+      if (k == 0)
+        first = serial;
+      if (k < 3) begin
+        status_after(h_accept_cycle[serial], STATUS_BUSY, $sformatf("STATUS after column %0d", k));
+        status_held(pclk_in_cycles(60), STATUS_BUSY, $sformatf("STATUS held after column %0d", k));
+      end
+    end
+    fourth = h_accept_cycle[serial];
+
+    // Busy until the last row is written, then idle
+    while (cycle < fourth + pclk_in_cycles(12) + 4)
+      @(posedge clk);
+    apb_read(ADDR_STATUS, status);
+    if (filters_written == written && status !== STATUS_BUSY)
+      fail($sformatf("STATUS reads %h after the fourth column, before the filter is written", status));
+    wait_written(written + 1, fourth + filter_latency_reg + H_ENTRY_ALLOWANCE, "estimate sent a column at a time");
+    status_after(last_write_cycle, STATUS_READY, "STATUS after the filter is written");
+    void'(push_vector(60, make_vector(column, stim_modulation), first));
+    wait_outputs();
+
+    // Dropped after one and three columns by an estimate of another block
+    for (int count = 1; count <= 3; count += 2) begin
+      column = make_channel(60 + count, 4, 0);
+      for (int k = 0; k < count; k++) begin
+        send_column(column[k], serial);
+        status_after(h_accept_cycle[serial], STATUS_BUSY, $sformatf("STATUS after column %0d of %0d", k, count));
+      end
+      written = filters_written;
+      other = make_channel(61 + count, 4, 0);
+      for (int k = 0; k < 4; k++)
+        serial = push_column(other[k], -1, -1);
+      wait_serial_h(serial);
+      wait_written(written + 1, h_accept_cycle[serial] + filter_latency_reg + H_ENTRY_ALLOWANCE,
+                   "estimate after a dropped one");
+      status_after(last_write_cycle, STATUS_READY,
+                   $sformatf("STATUS after an estimate that dropped %0d columns of another block", count));
+      void'(push_vector(61 + count, make_vector(other, stim_modulation), serial - 3));
+      void'(push_vector(60 + count, random_vector(), -1));
+      wait_outputs();
+    end
+
+    // Dropped after one to three columns by a block index of 273 or more
+    index = '{NUM_BLOCKS, 400, 511};
+    written = filters_written;
+    for (int count = 1; count <= 3; count++) begin
+      column = make_channel(65 + count, 4, 0);
+      for (int k = 0; k < count; k++) begin
+        send_column(column[k], serial);
+        status_after(h_accept_cycle[serial], STATUS_BUSY, $sformatf("STATUS after column %0d of %0d", k, count));
+      end
+      send_column(with_block(column[count], index[count - 1]), serial);
+      status_after(h_accept_cycle[serial], STATUS_READY,
+                   $sformatf("STATUS after %0d columns and a column of block %0d", count, index[count - 1]));
+    end
+    while (cycle <= h_accept_cycle[serial] + filter_latency_reg + H_ENTRY_ALLOWANCE)
+      @(posedge clk);
+    if (filters_written != written)
+      fail($sformatf("%0d filters written for dropped estimates", filters_written - written));
+
+    // Third pending estimate, its fourth column sent after both pending
+    // filters are written
+    older = make_channel(70, 4, 0);
+    other = make_channel(70, 4, 0);
+    column = make_channel(70, 4, 0);
+    written = filters_written;
+    for (int k = 0; k < 4; k++)
+      void'(push_column(older[k], -1, -1));
+    for (int k = 0; k < 4; k++)
+      first = push_column(other[k], -1, -1);
+    first -= 3;
+    for (int k = 0; k < 3; k++)
+      serial = push_column(column[k], -1, -1);
+    wait_serial_h(serial);
+
+    // Discarded columns hold busy once both filters are written
+    limit = h_accept_cycle[first + 3] + filter_latency_reg + H_ENTRY_ALLOWANCE + engine_interval_reg;
+    wait_written(written + 2, limit, "two pending estimates");
+    status_after(last_write_cycle, STATUS_BUSY, "STATUS with three discarded columns of a third pending estimate");
+    status_held(pclk_in_cycles(60), STATUS_BUSY, "STATUS held with three discarded columns");
+    send_column(column[3], serial);
+    status_after(h_accept_cycle[serial], STATUS_READY, "STATUS after the fourth discarded column");
+    void'(push_vector(70, make_vector(other, stim_modulation), first));
+    wait_outputs();
+    if (filters_written != written + 2)
+      fail($sformatf("%0d filters written for two estimates and a discarded one", filters_written - written));
+
+    // Third pending estimate cut short by a block index of 273 or more
+    older = make_channel(71, 4, 0);
+    other = make_channel(71, 4, 0);
+    column = make_channel(71, 4, 0);
+    written = filters_written;
+    for (int k = 0; k < 4; k++)
+      void'(push_column(older[k], -1, -1));
+    for (int k = 0; k < 4; k++)
+      serial = push_column(other[k], -1, -1);
+    first = serial - 3;
+    for (int k = 0; k < 2; k++)
+      void'(push_column(column[k], -1, -1));
+    serial = push_column(with_block(column[2], 300), -1, -1);
+    wait_serial_h(serial);
+    limit = h_accept_cycle[first + 3] + filter_latency_reg + H_ENTRY_ALLOWANCE + engine_interval_reg;
+    wait_written(written + 2, limit, "two pending estimates");
+    status_after(last_write_cycle, STATUS_READY, "STATUS after a discard ended by a column of block 300");
+    void'(push_vector(71, make_vector(other, stim_modulation), first));
+    wait_outputs();
+    check_status("incomplete estimates");
+  endtask
+
+  // ==========================================================================
+  // Run 14: core reset in an incomplete estimate
+  // ==========================================================================
+
+  // Software waits at most this long for busy 0 before it resets the core
+  localparam real ABANDON_WAIT_NS = 50000.0;
+
+  // After a core reset: busy 0, no filter from the lost columns, a vector of
+  // the block without a filter, and a new estimate of the block taken whole
+  task automatic after_reset(input int block, input longint written, input string label);
+    wait_cycles(2);
+    if (release_edge < cycle - 2)
+      fail({"rst_n release not seen ", label});
+    status_after(release_edge + 64, STATUS_READY, {"STATUS after a core reset ", label});
+    while (cycle < release_edge + filter_latency_reg + H_ENTRY_ALLOWANCE + pclk_in_cycles(12) + 4)
+      @(posedge clk);
+    if (filters_written != written)
+      fail($sformatf("filter written after a core reset %s", label));
+    apb_expect(ADDR_COUNT_FILTERS, 32'h0, {"COUNT_FILTERS after a core reset ", label});
+    stim_clear();
+    void'(push_block_vector(block));
+    wait_outputs();
+    void'(push_estimate(block, make_channel(block, 4, 0)));
+    void'(push_block_vector(block));
+    wait_outputs();
+    if (filters_written != written + 1)
+      fail($sformatf("%0d filters written for one estimate after a core reset %s", filters_written - written,
+                     label));
+    check_status({"core reset ", label});
+  endtask
+
+  task automatic test_incomplete_reset();
+    column_set_t column;
+    longint serial;
+    longint written;
+    longint loads;
+    logic [31:0] status;
+    realtime start;
+    int reads;
+    configure(1'b1, 1'b1, MOD_QAM64);
+
+    // Core reset three columns into an estimate
+    column = make_channel(80, 4, 0);
+    written = filters_written;
+    for (int k = 0; k < 3; k++) begin
+      send_column(column[k], serial);
+      status_after(h_accept_cycle[serial], STATUS_BUSY, $sformatf("STATUS after column %0d", k));
+    end
+    core_reset_pulse(20);
+    after_reset(80, written, "in an estimate");
+
+    // Estimate abandoned after two columns. Busy never reads 0 through the
+    // wait, then a core reset clears it.
+    column = make_channel(81, 4, 0);
+    for (int k = 0; k < 2; k++)
+      send_column(column[k], serial);
+    status_after(h_accept_cycle[serial], STATUS_BUSY, "STATUS after two columns");
+    written = filters_written;
+    loads = snapshot_loads;
+    reads = 0;
+    start = $realtime;
+    while ($realtime - start < ABANDON_WAIT_NS) begin
+      apb_read(ADDR_STATUS, status);
+      reads++;
+      if (status !== STATUS_BUSY) begin
+        fail($sformatf("STATUS reads %h %0.0f ns into the wait for an abandoned estimate", status,
+                       $realtime - start));
+        break;
+      end
+    end
+    if (h_valid === 1'b1 || filters_written != written)
+      fail("H link or engine active in the wait for an abandoned estimate");
+    $display("Abandoned estimate: %0d STATUS reads and %0d snapshot loads in %0.0f ns", reads,
+             snapshot_loads - loads, $realtime - start);
+    core_reset_pulse(20);
+    after_reset(81, written, "after an abandoned estimate");
+  endtask
+
   initial begin
     int run_seed;
     if (!$value$plusargs("test=%s", test_name))
@@ -2237,6 +2567,8 @@
       "core_reset": test_core_reset();
       "apb_reset":  test_apb_reset();
       "registers":  test_registers();
+      "incomplete": test_incomplete();
+      "incomplete_reset": test_incomplete_reset();
       default:      fail({"unknown test ", test_name});
     endcase
     check_status("end");
diff -ruN a/tb/fzm_tb_pkg.sv b/tb/fzm_tb_pkg.sv
--- a/tb/fzm_tb_pkg.sv
+++ b/tb/fzm_tb_pkg.sv
@@ -27,7 +27,7 @@
   localparam logic [11:0] ADDR_ENGINE_INTERVAL = 12'h038;
   localparam logic [11:0] ADDR_LANES           = 12'h03C;
 
-  localparam logic [31:0] ID_VALUE      = 32'h464D_0002;
+  localparam logic [31:0] ID_VALUE      = 32'h464D_0003;
   localparam logic [31:0] CONTROL_RESET = 32'h0000_0002;
 
   // ERRORS bits
