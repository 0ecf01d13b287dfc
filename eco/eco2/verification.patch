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
@@ -508,6 +511,89 @@
   endtask
 
   // ==========================================================================
+  // Busy as the status snapshot loads it
+  // ==========================================================================
+
+  // The check needs three names inside fuzhou_mmse: u_apb_regs.status_idle,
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
+  longint        window_loads[$];
+  busy_window_t  busy_windows[$];
+  int            windows_queued;
+
+  // Probes of those names. Only the wrapper in tests/eco2_busy drives them
+  // and sets busy_probe, because the same bench also runs on the routed
+  // netlist, which keeps none of the names. Every other check of busy goes
+  // through APB.
+  bit   busy_probe;
+  logic probe_status_idle;
+  logic probe_core_busy;
+  logic probe_wr_evt_valid;
+
+  // Loads at this edge, and the window of the estimate whose last row is written
+  task automatic check_busy_snapshot();
+    busy_window_t window;
+    if (!busy_probe)
+      return;
+    if (probe_status_idle === 1'b1) begin
+      snapshot_loads++;
+      if (probe_core_busy !== 1'b1)
+        snapshot_zero_at = cycle;
+    end
+    if (probe_wr_evt_valid !== 1'b1)
+      return;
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
+    if (!busy_probe)
+      return;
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
 
@@ -736,6 +822,12 @@
     logic [31:0] data;
     reference = new();
     stim_clear();
+    snapshot_loads = 0;
+    snapshot_zero_at = -1;
+    busy_loads_checked = 0;
+    busy_loads_counted = 0;
+    busy_windows_checked = 0;
+    clear_busy_windows();
     cycle = 0;
     checking = 0;
     apb_checking = 0;
@@ -816,6 +908,14 @@
     $display("Run %s: %0d padded layers, %0d symbol parts at -32768", test_name, reference.padded_checks,
              reference.saturated_parts);
     $display("Run %s: %0d clipped estimates", test_name, reference.clipped_estimates);
+    if (busy_probe) begin
+      $display("Run %s: busy checked at %0d of %0d snapshot loads, across %0d estimates written", test_name,
+               busy_loads_checked, snapshot_loads, busy_windows_checked);
+      if (busy_loads_checked == 0)
+        fail("busy probes connected, but no snapshot load checked");
+    end else begin
+      $display("Run %s: snapshot busy check not run, probes not connected", test_name);
+    end
     foreach (reference.changes[i])
       $display("Run %s: configuration %h to %h reached the core between cycles %0d and %0d", test_name,
                reference.changes[i].old_config, reference.changes[i].new_config, reference.changes[i].low,
@@ -2217,28 +2317,307 @@
              edges, meet);
   endtask
 
+  // ==========================================================================
+  // Busy through incomplete estimates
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
+  // COUNT_FILTERS once the snapshot is younger than the given edge
+  task automatic filters_after(input longint edge_cycle, input logic [31:0] expected, input string label);
+    while (cycle < edge_cycle + pclk_in_cycles(12) + 4)
+      @(posedge clk);
+    apb_expect(ADDR_COUNT_FILTERS, expected, {"COUNT_FILTERS ", label});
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
+  task automatic test_incomplete();
+    column_set_t column;
+    column_set_t other;
+    column_set_t older;
+    longint serial;
+    longint first;
+    longint fourth;
+    longint limit;
+    logic [31:0] written;
+    logic [31:0] status;
+    int reads;
+    int index[3];
+    configure(1'b1, 1'b1, MOD_QAM16);
+    status_after(cycle, STATUS_READY, "STATUS before any column");
+
+    // One column at a time, the link idle in between
+    column = make_channel(60, 4, 0);
+    apb_read(ADDR_COUNT_FILTERS, written);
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
+    // The last row comes at least FILTER_LATENCY after the fourth column.
+    // Every read that ends before then must find busy 1.
+    reads = 0;
+    while (cycle < fourth + filter_latency_reg) begin
+      apb_read(ADDR_STATUS, status);
+      if (cycle < fourth + filter_latency_reg) begin
+        reads++;
+        if (status !== STATUS_BUSY)
+          fail($sformatf("STATUS reads %h after the fourth column, before the filter can be written", status));
+      end
+    end
+    if (reads == 0)
+      fail("no STATUS read between the fourth column and the filter");
+
+    // Written in time, then idle
+    limit = fourth + filter_latency_reg + H_ENTRY_ALLOWANCE;
+    filters_after(limit, written + 1, "after an estimate sent a column at a time");
+    status_after(limit, STATUS_READY, "STATUS after the filter is written");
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
+      apb_read(ADDR_COUNT_FILTERS, written);
+      other = make_channel(61 + count, 4, 0);
+      for (int k = 0; k < 4; k++)
+        serial = push_column(other[k], -1, -1);
+      wait_serial_h(serial);
+      limit = h_accept_cycle[serial] + filter_latency_reg + H_ENTRY_ALLOWANCE;
+      filters_after(limit, written + 1, $sformatf("after an estimate that dropped %0d columns", count));
+      status_after(limit, STATUS_READY,
+                   $sformatf("STATUS after an estimate that dropped %0d columns of another block", count));
+      void'(push_vector(61 + count, make_vector(other, stim_modulation), serial - 3));
+      void'(push_vector(60 + count, random_vector(), -1));
+      wait_outputs();
+    end
+
+    // Dropped after one to three columns by a block index of 273 or more
+    index = '{NUM_BLOCKS, 400, 511};
+    apb_read(ADDR_COUNT_FILTERS, written);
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
+    filters_after(h_accept_cycle[serial] + filter_latency_reg + H_ENTRY_ALLOWANCE, written,
+                  "after estimates dropped by a column of block 273 or more");
+
+    // Their blocks hold no filter, whatever an earlier test wrote
+    for (int count = 1; count <= 3; count++)
+      void'(push_vector(65 + count, random_vector(), -1));
+    wait_outputs();
+
+    // Third pending estimate, its fourth column sent after both pending
+    // filters are written
+    older = make_channel(70, 4, 0);
+    other = make_channel(70, 4, 0);
+    column = make_channel(70, 4, 0);
+    apb_read(ADDR_COUNT_FILTERS, written);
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
+    filters_after(limit, written + 2, "after two pending estimates");
+    status_after(limit, STATUS_BUSY, "STATUS with three discarded columns of a third pending estimate");
+    status_held(pclk_in_cycles(60), STATUS_BUSY, "STATUS held with three discarded columns");
+    send_column(column[3], serial);
+    status_after(h_accept_cycle[serial], STATUS_READY, "STATUS after the fourth discarded column");
+    void'(push_vector(70, make_vector(other, stim_modulation), first));
+    wait_outputs();
+    filters_after(cycle, written + 2, "after two estimates and a discarded one");
+
+    // Third pending estimate cut short by a block index of 273 or more
+    older = make_channel(71, 4, 0);
+    other = make_channel(71, 4, 0);
+    column = make_channel(71, 4, 0);
+    apb_read(ADDR_COUNT_FILTERS, written);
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
+    filters_after(limit, written + 2, "after two pending estimates and a cut discard");
+    status_after(limit, STATUS_READY, "STATUS after a discard ended by a column of block 300");
+    void'(push_vector(71, make_vector(other, stim_modulation), first));
+    wait_outputs();
+    check_status("incomplete estimates");
+  endtask
+
+  // ==========================================================================
+  // Core reset in an incomplete estimate
+  // ==========================================================================
+
+  // Software waits at most this long for busy 0 before it resets the core
+  localparam real ABANDON_WAIT_NS = 50000.0;
+
+  // After a core reset: busy 0, no filter from the lost columns, a vector of
+  // the block without a filter, and a new estimate of the block taken whole
+  task automatic after_reset(input int block, input string label);
+    wait_cycles(2);
+    if (release_edge < cycle - 2)
+      fail({"rst_n release not seen ", label});
+    status_after(release_edge + 64, STATUS_READY, {"STATUS after a core reset ", label});
+    filters_after(release_edge + filter_latency_reg + H_ENTRY_ALLOWANCE, 32'h0, {"after a core reset ", label});
+    stim_clear();
+    void'(push_block_vector(block));
+    wait_outputs();
+    void'(push_estimate(block, make_channel(block, 4, 0)));
+    void'(push_block_vector(block));
+    wait_outputs();
+    filters_after(cycle, 32'h1, {"for one estimate after a core reset ", label});
+    check_status({"core reset ", label});
+  endtask
+
+  task automatic test_incomplete_reset();
+    column_set_t column;
+    longint serial;
+    longint loads;
+    logic [31:0] written;
+    logic [31:0] status;
+    realtime start;
+    int reads;
+    configure(1'b1, 1'b1, MOD_QAM64);
+
+    // Core reset three columns into an estimate
+    column = make_channel(80, 4, 0);
+    for (int k = 0; k < 3; k++) begin
+      send_column(column[k], serial);
+      status_after(h_accept_cycle[serial], STATUS_BUSY, $sformatf("STATUS after column %0d", k));
+    end
+    core_reset_pulse(20);
+    after_reset(80, "in an estimate");
+
+    // Estimate abandoned after two columns. Busy never reads 0 through the
+    // wait, then a core reset clears it.
+    column = make_channel(81, 4, 0);
+    for (int k = 0; k < 2; k++)
+      send_column(column[k], serial);
+    status_after(h_accept_cycle[serial], STATUS_BUSY, "STATUS after two columns");
+    apb_read(ADDR_COUNT_FILTERS, written);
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
+    if (h_valid === 1'b1)
+      fail("H link active in the wait for an abandoned estimate");
+    apb_expect(ADDR_COUNT_FILTERS, written, "COUNT_FILTERS after the wait for an abandoned estimate");
+    $display("Abandoned estimate: %0d STATUS reads in %0.0f ns", reads, $realtime - start);
+    if (busy_probe)
+      $display("Abandoned estimate: %0d snapshot loads in the wait", snapshot_loads - loads);
+    core_reset_pulse(20);
+    after_reset(81, "after an abandoned estimate");
+  endtask
+
+  // ==========================================================================
+  // Test selection
+  // ==========================================================================
+
+  string parts[$];
+
+  // A run chains tests joined by '+', as in core_reset+incomplete_reset
+  function automatic void split_tests(input string names);
+    int start;
+    start = 0;
+    for (int i = 0; i <= names.len(); i++)
+      if (i == names.len() || names[i] == "+") begin
+        parts.push_back(names.substr(start, i - 1));
+        start = i + 1;
+      end
+  endfunction
+
+  task automatic run_test(input string name);
+    case (name)
+      "workload":         test_workload();
+      "latency":          test_latency();
+      "stalls":           test_stalls();
+      "padded":           test_padded();
+      "collinear":        test_collinear();
+      "reestimate":       test_reestimate();
+      "adjacent":         test_adjacent();
+      "modulation":       test_modulation();
+      "errors":           test_errors();
+      "core_reset":       test_core_reset();
+      "apb_reset":        test_apb_reset();
+      "registers":        test_registers();
+      "incomplete":       test_incomplete();
+      "incomplete_reset": test_incomplete_reset();
+      default:            fail({"unknown test ", name});
+    endcase
+  endtask
+
+  // Idle core and counters checked after each test of a chain
   initial begin
     int run_seed;
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
     if ($value$plusargs("seed=%d", run_seed))
       void'($urandom(run_seed));
+    split_tests(test_name);
     start_run();
-    case (test_name)
-      "workload":   test_workload();
-      "latency":    test_latency();
-      "stalls":     test_stalls();
-      "padded":     test_padded();
-      "collinear":  test_collinear();
-      "reestimate": test_reestimate();
-      "adjacent":   test_adjacent();
-      "modulation": test_modulation();
-      "errors":     test_errors();
-      "core_reset": test_core_reset();
-      "apb_reset":  test_apb_reset();
-      "registers":  test_registers();
-      default:      fail({"unknown test ", test_name});
-    endcase
+    foreach (parts[i]) begin
+      run_test(parts[i]);
+      if (i < parts.size() - 1)
+        check_status({parts[i], " end"});
+    end
     check_status("end");
     finish_run();
   end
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
diff -ruN a/tests/eco2_busy/fzm_busy_tb.sv b/tests/eco2_busy/fzm_busy_tb.sv
--- a/tests/eco2_busy/fzm_busy_tb.sv
+++ b/tests/eco2_busy/fzm_busy_tb.sv
@@ -0,0 +1,17 @@
+// ============================================================================
+// fzm_busy_tb.sv : bench with the status snapshot's busy term probed
+// ============================================================================
+
+module fzm_busy_tb;
+
+  fzm_tb bench ();
+
+  initial bench.busy_probe = 1'b1;
+
+  always_comb begin
+    bench.probe_status_idle  = bench.dut.u_apb_regs.status_idle;
+    bench.probe_core_busy    = bench.dut.core_busy;
+    bench.probe_wr_evt_valid = bench.dut.wr_evt_valid;
+  end
+
+endmodule
