// ============================================================================
// fzm_tb.sv : self-checking top-level testbench of fuzhou_mmse
// ============================================================================

module fzm_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import fzm_model_pkg::*;
  import fzm_tb_pkg::*;
  import fzm_tb_reference_pkg::*;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic          clk;
  logic          rst_n;
  logic          h_valid;
  logic          h_ready;
  logic [127:0]  h_data;
  logic          rx_valid;
  logic          rx_ready;
  logic [95:0]   rx_data;
  logic [8:0]    rx_block;
  logic          eq_valid;
  logic          eq_ready;
  logic [159:0]  eq_data;
  logic          pclk;
  logic          presetn;
  logic          psel;
  logic          penable;
  logic          pwrite;
  logic [11:0]   paddr;
  logic [31:0]   pwdata;
  logic [31:0]   prdata;
  logic          pready;
  logic          pslverr;
  logic          scan_en;
  logic [15:0]   scan_in;
  logic [15:0]   scan_out;

  fuzhou_mmse dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .h_valid  (h_valid),
    .h_ready  (h_ready),
    .h_data   (h_data),
    .rx_valid (rx_valid),
    .rx_ready (rx_ready),
    .rx_data  (rx_data),
    .rx_block (rx_block),
    .eq_valid (eq_valid),
    .eq_ready (eq_ready),
    .eq_data  (eq_data),
    .pclk     (pclk),
    .presetn  (presetn),
    .psel     (psel),
    .penable  (penable),
    .pwrite   (pwrite),
    .paddr    (paddr),
    .pwdata   (pwdata),
    .prdata   (prdata),
    .pready   (pready),
    .pslverr  (pslverr),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  localparam real PCLK_PERIOD_NS = 5.0;
  localparam real PCLK_DRIVE_NS  = 1.0;

  real period_ns;

  // pclk starts off the core clock's edges, since the two are asynchronous
  initial begin
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        pclk = 1'b0;
        #0.2;
        forever #(PCLK_PERIOD_NS / 2.0) pclk = ~pclk;
      end
    join
  end

  // Core cycles for a number of pclk cycles, rounded up
  function automatic longint pclk_in_cycles(input int count);
    return longint'($ceil(real'(count) * PCLK_PERIOD_NS / period_ns));
  endfunction

  // ==========================================================================
  // Run state
  // ==========================================================================

  fzm_tb_reference reference;

  longint  cycle;
  bit      checking;
  bit      apb_checking;
  longint  run_limit;
  longint  last_activity;
  string   test_name;

  // Constants of the core, read over APB
  int      filter_latency_reg;
  int      apply_latency_reg;
  int      engine_interval_reg;
  int      lanes_reg;

  // APB side registers as written
  logic [31:0] shadow_control;
  logic [31:0] shadow_modulation;

  // Figures and statistics
  longint  exact_latency_count;
  int      max_apply_latency;
  longint  h_stalled_cycles;

  // ==========================================================================
  // Link sources and the output sink
  // ==========================================================================

  typedef struct {
    longint        serial;
    logic [127:0]  word;
    longint        wait_rx;
    longint        wait_eq;
    bit            sync;
  } h_item_t;

  typedef struct {
    longint        serial;
    logic [95:0]   data;
    int            block;
    longint        wait_h;
    longint        at_cycle;
    bit            sync;
  } rx_item_t;

  h_item_t  h_queue[$];
  rx_item_t rx_queue[$];
  longint   h_pushed;
  longint   rx_pushed;
  longint   h_serial_now;
  longint   rx_serial_now;
  int       h_percent;
  int       rx_percent;
  int       eq_percent;
  int       eq_force;
  bit       h_hold;

  // Transfer records by serial
  longint   h_accept_cycle[longint];
  longint   rx_accept_cycle[longint];
  longint   eq_offer_cycle[longint];
  longint   eq_take_cycle[longint];
  wait_e    rx_waiting[longint];

  // Transfers at the last edge
  bit       h_fire;
  bit       rx_fire;
  bit       eq_fire;

  function automatic bit h_gates_open(input h_item_t item);
    if (item.wait_rx >= 0 && !rx_accept_cycle.exists(item.wait_rx))
      return 0;
    if (item.wait_eq >= 0 && !eq_take_cycle.exists(item.wait_eq))
      return 0;
    return 1;
  endfunction

  function automatic bit rx_gates_open(input rx_item_t item);
    if (item.wait_h >= 0 && !h_accept_cycle.exists(item.wait_h))
      return 0;
    if (cycle < item.at_cycle - 1)
      return 0;
    return 1;
  endfunction

  // Inputs change a quarter period after the edge, and ready is read there
  always begin
    @(posedge clk);
    #(period_ns * 0.25);
    drive_links();
  end

  task automatic drive_links();
    bit h_next;
    bit rx_next;
    bit h_sync;
    bit rx_sync;

    // Words taken at the last edge
    if (h_valid && h_fire)
      h_valid = 1'b0;
    if (rx_valid && rx_fire)
      rx_valid = 1'b0;

    // Next words
    h_next = 0;
    rx_next = 0;
    h_sync = 0;
    rx_sync = 0;
    if (!h_valid && h_queue.size() > 0 && !h_hold && h_gates_open(h_queue[0])) begin
      if (h_queue[0].sync)
        h_sync = 1;
      else
        h_next = random_percent(h_percent);
    end
    if (!rx_valid && rx_queue.size() > 0 && rx_gates_open(rx_queue[0])) begin
      if (rx_queue[0].sync)
        rx_sync = 1;
      else
        rx_next = random_percent(rx_percent);
    end

    // Pair offered with both links ready
    if (h_sync && rx_sync && h_ready === 1'b1 && rx_ready === 1'b1) begin
      h_next = 1;
      rx_next = 1;
    end

    if (h_next) begin
      h_valid = 1'b1;
      h_data = h_queue[0].word;
      h_serial_now = h_queue[0].serial;
      void'(h_queue.pop_front());
    end
    if (rx_next) begin
      rx_valid = 1'b1;
      rx_data = rx_queue[0].data;
      rx_block = 9'(rx_queue[0].block);
      rx_serial_now = rx_queue[0].serial;
      void'(rx_queue.pop_front());
    end

    if (eq_force >= 0)
      eq_ready = 1'(eq_force);
    else
      eq_ready = random_percent(eq_percent);
  endtask

  function automatic longint push_column(input logic [127:0] word, input longint wait_rx, input longint wait_eq);
    h_item_t item;
    item.serial = h_pushed;
    item.word = word;
    item.wait_rx = wait_rx;
    item.wait_eq = wait_eq;
    item.sync = 0;
    h_queue.push_back(item);
    h_pushed++;
    return item.serial;
  endfunction

  function automatic longint push_vector(input int block, input logic [95:0] data, input longint wait_h);
    rx_item_t item;
    item.serial = rx_pushed;
    item.data = data;
    item.block = block;
    item.wait_h = wait_h;
    item.at_cycle = 0;
    item.sync = 0;
    rx_queue.push_back(item);
    rx_pushed++;
    return item.serial;
  endfunction

  // ==========================================================================
  // Stimulus bookkeeping for the ordering contract
  // ==========================================================================

  column_set_t stim_columns[NUM_BLOCKS];
  longint      stim_first[NUM_BLOCKS];
  longint      stim_last_vector[NUM_BLOCKS];
  longint      stim_first_vector[NUM_BLOCKS];
  longint      stim_previous_vector[NUM_BLOCKS];
  int          stim_modulation;
  int          stim_random_percent;

  function automatic void stim_clear();
    for (int b = 0; b < NUM_BLOCKS; b++) begin
      stim_first[b] = -1;
      stim_last_vector[b] = -1;
      stim_first_vector[b] = -1;
      stim_previous_vector[b] = -1;
    end
  endfunction

  // A new estimate waits for the last vector of the old one, and for an output
  // of the one before it, so that a block never meets a third pending estimate
  function automatic longint push_estimate(input int block, input column_set_t column);
    longint first;
    longint wait_eq;
    wait_eq = (stim_first[block] >= 0) ? stim_previous_vector[block] : -1;
    first = push_column(column[0], stim_last_vector[block], wait_eq);
    for (int k = 1; k < 4; k++)
      void'(push_column(column[k], -1, -1));
    stim_columns[block] = column;
    stim_first[block] = first;
    stim_previous_vector[block] = stim_first_vector[block];
    stim_first_vector[block] = -1;
    return first;
  endfunction

  // A vector of the block's latest estimate, offered after its first column
  function automatic longint push_block_vector(input int block);
    longint serial;
    logic [95:0] data;
    if (block < NUM_BLOCKS && stim_first[block] >= 0 && !random_percent(stim_random_percent))
      data = make_vector(stim_columns[block], stim_modulation);
    else
      data = random_vector();
    serial = push_vector(block, data, (block < NUM_BLOCKS) ? stim_first[block] : -1);
    if (block < NUM_BLOCKS) begin
      stim_last_vector[block] = serial;
      if (stim_first_vector[block] < 0)
        stim_first_vector[block] = serial;
    end
    return serial;
  endfunction

  // ==========================================================================
  // Core clock monitor
  // ==========================================================================

  int      rst_low_edges;
  longint  zero_from;
  longint  zero_until;
  longint  hold_from;
  longint  reset_acted_at;
  longint  release_edge;
  logic    prev_eq_valid;
  logic    prev_eq_ready;
  logic [159:0] prev_eq_data;

  function automatic void fail(input string text);
    reference.mismatch(cycle, text);
  endfunction

  always @(posedge clk) begin
    cycle = cycle + 1;
    h_fire = (h_valid === 1'b1) && (h_ready === 1'b1);
    rx_fire = (rx_valid === 1'b1) && (rx_ready === 1'b1);
    eq_fire = (eq_valid === 1'b1) && (eq_ready === 1'b1);
    monitor_edge();
    prev_eq_valid = eq_valid;
    prev_eq_ready = eq_ready;
    prev_eq_data = eq_data;
  end

  task automatic monitor_edge();
    if (checking)
      check_ports();
    track_transfers();
    track_core_reset();
    watchdogs();
  endtask

  task automatic check_ports();
    longint blocked;

    // Ports while the core is in reset
    if (cycle >= zero_from && cycle <= zero_until) begin
      if (h_ready !== 1'b0 || rx_ready !== 1'b0 || eq_valid !== 1'b0)
        fail($sformatf("core in reset: h_ready %b rx_ready %b eq_valid %b", h_ready, rx_ready, eq_valid));
    end

    // Links closed without enable
    if (reference.links_off(cycle) && (h_ready !== 1'b0 || rx_ready !== 1'b0))
      fail($sformatf("enable is 0 in the core: h_ready %b rx_ready %b", h_ready, rx_ready));

    // No vector accepted while one waits
    blocked = reference.rx_blocked_until();
    if (cycle <= blocked && rx_ready !== 1'b0)
      fail("rx_ready is 1 while a vector waits for its estimate");

    // Output word holds. A core reset may drop a word on offer, but never
    // changes eq_data.
    if (cycle >= hold_from) begin
      if (prev_eq_valid === 1'b1 && prev_eq_ready !== 1'b1 && cycle != reset_acted_at + 1) begin
        if (eq_valid !== 1'b1)
          fail("eq_valid fell before the word was taken");
        if (eq_data !== prev_eq_data)
          fail("eq_data changed before the word was taken");
      end
      if (eq_valid !== 1'b1 && eq_data !== prev_eq_data)
        fail("eq_data changed while eq_valid is 0");
    end

    // Control outputs are never unknown
    if (cycle >= hold_from && $isunknown({h_ready, rx_ready, eq_valid}))
      fail($sformatf("unknown control output: h_ready %b rx_ready %b eq_valid %b", h_ready, rx_ready, eq_valid));
    if (h_valid === 1'b1 && h_ready === 1'b0)
      h_stalled_cycles++;
  endtask

  task automatic track_transfers();
    longint latency;
    vector_t vector;

    // Output side
    if (eq_valid === 1'b1 && checking) begin
      if (reference.idle()) begin
        fail($sformatf("output offered with no vector outstanding: %h", eq_data));
      end else begin
        if (!reference.outstanding[0].offered) begin
          reference.outstanding[0].offered = 1;
          reference.outstanding[0].offer_cycle = cycle;
          eq_offer_cycle[reference.outstanding[0].serial] = cycle;
          latency = cycle - reference.outstanding[0].accept_cycle;
          if (latency < apply_latency_reg)
            fail($sformatf("output %0d cycles after its vector, APPLY_LATENCY is %0d", latency, apply_latency_reg));
          if (reference.uncontended(0, apply_latency_reg)) begin
            exact_latency_count++;
            if (latency > max_apply_latency)
              max_apply_latency = int'(latency);
            if (latency != apply_latency_reg)
              fail($sformatf("uncontended output %0d cycles after its vector, APPLY_LATENCY is %0d", latency,
                             apply_latency_reg));
          end
          void'(reference.check_output(eq_data, cycle));
        end
        if (eq_fire) begin
          eq_take_cycle[reference.outstanding[0].serial] = cycle;
          reference.output_taken(cycle);
          last_activity = cycle;
        end
      end
    end else if (checking && !reference.idle() && !reference.outstanding[0].offered) begin
      if (cycle == reference.outstanding[0].accept_cycle + apply_latency_reg &&
          reference.uncontended(0, apply_latency_reg))
        fail($sformatf("no output at APPLY_LATENCY for the vector of block %0d accepted at cycle %0d",
                       reference.outstanding[0].block, reference.outstanding[0].accept_cycle));
    end

    // Received vectors
    if (rx_fire) begin
      vector = reference.vector_accepted(rx_data, int'(rx_block), cycle);
      reference.outstanding[$].serial = rx_serial_now;
      rx_accept_cycle[rx_serial_now] = cycle;
      rx_waiting[rx_serial_now] = vector.waiting;
      last_activity = cycle;
    end

    // H columns
    if (h_fire) begin
      reference.column_accepted(h_data, cycle);
      h_accept_cycle[h_serial_now] = cycle;
      last_activity = cycle;
    end
  endtask

  // Core reset acts from the second edge at which rst_n is sampled low
  task automatic track_core_reset();
    if (rst_n === 1'b0) begin
      rst_low_edges++;
      if (rst_low_edges == 2) begin
        reference.core_reset(cycle);
        reset_acted_at = cycle;
        zero_from = cycle + 1;
        zero_until = NEVER;
      end
    end else begin
      if (rst_low_edges >= 2) begin
        zero_until = cycle + 1;
        release_edge = cycle;
        reference.configuration_sent(shadow_config());
      end
      rst_low_edges = 0;
    end
  endtask

  function automatic void report_hang();
    $display("Hang: h_valid %b h_ready %b, %0d columns queued", h_valid, h_ready, h_queue.size());
    $display("Hang: rx_valid %b rx_ready %b, %0d vectors queued, %0d outputs due", rx_valid, rx_ready,
             rx_queue.size(), reference.outstanding.size());
    if (h_queue.size() > 0)
      $display("Hang: next column %0d waits for vector %0d and output %0d", h_queue[0].serial, h_queue[0].wait_rx,
               h_queue[0].wait_eq);
    if (rx_queue.size() > 0)
      $display("Hang: next vector %0d of block %0d waits for column %0d", rx_queue[0].serial, rx_queue[0].block,
               rx_queue[0].wait_h);
    if (!reference.idle())
      $display("Hang: oldest vector %0d of block %0d accepted at cycle %0d", reference.outstanding[0].serial,
               reference.outstanding[0].block, reference.outstanding[0].accept_cycle);
  endfunction

  task automatic watchdogs();
    if (cycle > run_limit) begin
      fail($sformatf("run longer than its limit of %0d cycles", run_limit));
      finish_run();
    end
    if (cycle - last_activity > 20000) begin
      fail("no transfer on any link for 20000 cycles");
      report_hang();
      finish_run();
    end
  endtask

  // ==========================================================================
  // APB master and monitor
  // ==========================================================================

  logic        prev_psel;
  logic        prev_penable;
  logic [31:0] prev_prdata;
  logic        prev_pslverr;
  logic [2:0]  presetn_history;

  function automatic config_t shadow_config();
    return make_config(shadow_control[0], shadow_control[1], int'(shadow_modulation[1:0]));
  endfunction

  always @(posedge pclk) begin
    presetn_history = {presetn_history[1:0], presetn === 1'b1};
    if (apb_checking) begin
      if (presetn_history[1:0] != 2'b11) begin
        if (pready !== 1'b0)
          fail("APB: pready is 1 during presetn");
      end else if (pready !== (psel && penable)) begin
        fail($sformatf("APB: pready %b with psel %b and penable %b", pready, psel, penable));
      end
      if (presetn_history == 3'b111 && !(prev_psel && !prev_penable) &&
          (prdata !== prev_prdata || pslverr !== prev_pslverr))
        fail("APB: prdata or pslverr changed outside the end of a setup phase");
      if (presetn_history == 3'b111 && psel && penable && $isunknown({prdata, pslverr}))
        fail($sformatf("APB: unknown response prdata %h pslverr %b", prdata, pslverr));
    end
    prev_psel = psel;
    prev_penable = penable;
    prev_prdata = prdata;
    prev_pslverr = pslverr;
  end

  // Starts at the next pclk edge, or at once when the caller is at a drive point
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            input bit at_once, output logic [31:0] read_data, output logic error);
    if (!at_once) begin
      @(posedge pclk);
      #(PCLK_DRIVE_NS);
    end
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = data;
    @(posedge pclk);
    #(PCLK_DRIVE_NS);
    penable = 1'b1;
    @(posedge pclk);
    read_data = prdata;
    error = pslverr;
    last_activity = cycle;
    #(PCLK_DRIVE_NS);
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    apb_access(1'b0, address, '0, 1'b0, data, error);
    if (error !== 1'b0)
      fail($sformatf("APB: read of %h gave pslverr", address));
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] data;
    apb_read(address, data);
    if (data !== expected)
      fail($sformatf("APB: %s reads %h, expected %h", name, data, expected));
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input bit expect_error);
    logic [31:0] read_data;
    logic error;
    config_t old_config;
    longint low;
    low = cycle;
    old_config = shadow_config();
    apb_access(1'b1, address, data, 1'b0, read_data, error);
    if (error !== expect_error)
      fail($sformatf("APB: write of %h to %h gave pslverr %b", data, address, error));
    if (error === 1'b0 && address[11:2] == ADDR_CONTROL[11:2])
      shadow_control = data & 32'h3;
    if (error === 1'b0 && address[11:2] == ADDR_MODULATION[11:2])
      shadow_modulation = data & 32'h3;
    if (error === 1'b0 && (address[11:2] == ADDR_CONTROL[11:2] || address[11:2] == ADDR_MODULATION[11:2]))
      reference.configuration_change(old_config, shadow_config(), low, cycle + pclk_in_cycles(12) + 2);
    if (error === 1'b0 && address[11:2] == ADDR_CLEAR[11:2] && data[0])
      reference.clear_status();
  endtask

  // Configuration that the core will use once the window has passed
  task automatic configure(input bit enable, input bit unbias, input int modulation);
    apb_write(ADDR_MODULATION, 32'(modulation), 1'b0);
    wait_cycles(int'(pclk_in_cycles(12)) + 4);
    apb_write(ADDR_CONTROL, {30'b0, unbias, enable}, 1'b0);
    wait_cycles(int'(pclk_in_cycles(12)) + 4);
    stim_modulation = modulation;
  endtask

  // ==========================================================================
  // Waiting
  // ==========================================================================

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic drive_point();
    @(posedge clk);
    #(period_ns * 0.25);
  endtask

  // eq_ready is 1 at exactly one edge. The task works a tenth of a period
  // after each edge, where cycle is up to date and the sources have not yet
  // driven.
  task automatic take_at(input longint take_edge);
    #(period_ns * 0.1);
    if (cycle >= take_edge)
      fail($sformatf("take planned for edge %0d, which has passed", take_edge));
    while (cycle < take_edge - 1) begin
      @(posedge clk);
      #(period_ns * 0.1);
    end
    eq_force = 1;
    @(posedge clk);
    #(period_ns * 0.1);
    eq_force = 0;
  endtask

  function automatic bit sources_empty();
    return h_queue.size() == 0 && rx_queue.size() == 0 && h_valid !== 1'b1 && rx_valid !== 1'b1;
  endfunction

  // Every word sent and every output taken
  task automatic wait_outputs();
    eq_force = 1;
    while (!(sources_empty() && reference.idle()))
      @(posedge clk);
    eq_force = -1;
    eq_percent = 100;
  endtask

  // Outputs taken and STATUS.busy 0 twice, a snapshot apart
  task automatic wait_idle();
    logic [31:0] status;
    int quiet;
    wait_outputs();
    quiet = 0;
    for (int poll = 0; poll < 4000 && quiet < 2; poll++) begin
      apb_read(ADDR_STATUS, status);
      if (status[1] === 1'b0) begin
        quiet++;
        if (quiet < 2)
          repeat (13) @(posedge pclk);
      end else begin
        quiet = 0;
      end
    end
    if (quiet < 2)
      fail("STATUS.busy stays 1 with nothing sent");
    reference.all_written(cycle);
  endtask

  // Sticky errors and counters against the reference
  task automatic check_status(input string label);
    wait_idle();
    repeat (13) @(posedge pclk);
    apb_expect(ADDR_STATUS, 32'h1, {label, " STATUS"});
    apb_expect(ADDR_ERRORS, {26'b0, reference.errors}, {label, " ERRORS"});
    apb_expect(ADDR_COUNT_FILTERS, saturated(reference.count_filters), {label, " COUNT_FILTERS"});
    apb_expect(ADDR_COUNT_VECTORS, saturated(reference.count_vectors), {label, " COUNT_VECTORS"});
    apb_expect(ADDR_COUNT_ZERO, saturated(reference.count_zero), {label, " COUNT_ZERO"});
    apb_expect(ADDR_COUNT_DROPPED, saturated(reference.count_dropped), {label, " COUNT_DROPPED"});
    apb_expect(ADDR_COUNT_RECIP_SAT, saturated(reference.count_recip_sat), {label, " COUNT_RECIP_SAT"});
    $display("STATUS %s: errors %b filters %0d vectors %0d zero %0d dropped %0d recip_sat %0d", label,
             reference.errors, reference.count_filters, reference.count_vectors, reference.count_zero,
             reference.count_dropped, reference.count_recip_sat);
  endtask

  function automatic logic [31:0] saturated(input int count);
    return (count > 32'hFFFF) ? 32'hFFFF : 32'(count);
  endfunction

  task automatic clear_status();
    apb_write(ADDR_CLEAR, 32'h1, 1'b0);
    repeat (14) @(posedge pclk);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic core_reset_pulse(input int cycles_low);
    drive_point();
    rst_n = 1'b0;
    repeat (cycles_low) drive_point();
    rst_n = 1'b1;
  endtask

  // presetn for some pclk cycles, then the reset configuration goes to the core
  task automatic apb_reset_pulse(input int pclk_cycles_low);
    config_t old_config;
    longint low;
    old_config = shadow_config();
    low = cycle;
    @(posedge pclk);
    #(PCLK_DRIVE_NS);
    presetn = 1'b0;
    repeat (pclk_cycles_low) @(posedge pclk);
    #(PCLK_DRIVE_NS);
    presetn = 1'b1;
    shadow_control = CONTROL_RESET;
    shadow_modulation = '0;
    reference.configuration_change(old_config, shadow_config(), low, cycle + pclk_in_cycles(14) + 2);
  endtask

  // ==========================================================================
  // Run start and end
  // ==========================================================================

  task automatic start_run();
    logic [31:0] data;
    reference = new();
    stim_clear();
    cycle = 0;
    checking = 0;
    apb_checking = 0;
    run_limit = 400000;
    last_activity = 0;
    h_pushed = 0;
    rx_pushed = 0;
    h_percent = 100;
    rx_percent = 100;
    eq_percent = 100;
    eq_force = -1;
    h_hold = 0;
    exact_latency_count = 0;
    max_apply_latency = 0;
    h_stalled_cycles = 0;
    rst_low_edges = 0;
    zero_from = NEVER;
    zero_until = NEVER;
    hold_from = NEVER;
    reset_acted_at = -10;
    presetn_history = '0;
    shadow_control = CONTROL_RESET;
    shadow_modulation = '0;
    stim_modulation = MOD_QPSK;
    stim_random_percent = 0;

    // Inputs idle, both resets on
    rst_n = 1'b0;
    presetn = 1'b0;
    h_valid = 1'b0;
    h_data = '0;
    rx_valid = 1'b0;
    rx_data = '0;
    rx_block = '0;
    eq_ready = 1'b0;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
    scan_en = 1'b0;
    scan_in = '0;

    // Outputs judged after reset acts
    wait_cycles(3);
    checking = 1;
    hold_from = cycle + 2;
    repeat (4) @(posedge pclk);
    apb_checking = 1;
    #(PCLK_DRIVE_NS);
    presetn = 1'b1;
    wait_cycles(6);
    drive_point();
    rst_n = 1'b1;
    wait_cycles(int'(pclk_in_cycles(16)));

    // Constants
    apb_read(ADDR_FILTER_LATENCY, data);
    filter_latency_reg = int'(data);
    apb_read(ADDR_APPLY_LATENCY, data);
    apply_latency_reg = int'(data);
    apb_read(ADDR_ENGINE_INTERVAL, data);
    engine_interval_reg = int'(data);
    apb_read(ADDR_LANES, data);
    lanes_reg = int'(data);
    reference.filter_latency = filter_latency_reg;
    $display("Core constants: FILTER_LATENCY %0d APPLY_LATENCY %0d ENGINE_INTERVAL %0d LANES %0d",
             filter_latency_reg, apply_latency_reg, engine_interval_reg, lanes_reg);
    if (filter_latency_reg <= 0 || apply_latency_reg <= 0 || engine_interval_reg <= 0)
      fail("latency constants read as 0");
  endtask

  task automatic finish_run();
    $display("Run %s: %0d cycles, %0d outputs at exactly APPLY_LATENCY, %0d after a wait", test_name, cycle,
             exact_latency_count, reference.waited_outputs);
    $display("Run %s: %0d outputs with two possible configurations, %0d estimates resolved", test_name,
             reference.open_configs, reference.resolved_configs);
    $display("Run %s: %0d padded layers, %0d symbol parts at -32768", test_name, reference.padded_checks,
             reference.saturated_parts);
    foreach (reference.changes[i])
      $display("Run %s: configuration %h to %h reached the core between cycles %0d and %0d", test_name,
               reference.changes[i].old_config, reference.changes[i].new_config, reference.changes[i].low,
               reference.changes[i].high);
    if (reference.mismatches == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d mismatches, last: %s", reference.mismatches, reference.last_message);
      $error("%0d mismatches", reference.mismatches);
    end
    $finish;
  endtask

  // ==========================================================================
  // Traffic generation
  // ==========================================================================

  // One slot: an estimate of every block, and vectors that follow the filters
  task automatic push_slot(input int per_block, input int full_scale_every, output longint first_serial,
                           output longint last_probe);
    column_set_t column;
    longint serial;
    for (int b = 0; b < NUM_BLOCKS; b++) begin
      column = make_channel(b, 4, (full_scale_every > 0 && b % full_scale_every == full_scale_every - 1) ? 1 : 0);
      serial = push_estimate(b, column);
      if (b == 0)
        first_serial = serial;
    end
    for (int b = 0; b < NUM_BLOCKS; b++)
      for (int i = 0; i < per_block; i++) begin
        serial = push_block_vector(b);
        if (b == NUM_BLOCKS - 1 && i == 0)
          last_probe = serial;
      end
  endtask

  // Vectors at random over blocks that hold a filter
  task automatic push_random_vectors(input int count, input int low_block, input int high_block);
    int block;
    for (int i = 0; i < count; i++) begin
      block = random_range(low_block, high_block);
      void'(push_block_vector(block));
    end
  endtask

  task automatic wait_serial_h(input longint serial);
    while (!h_accept_cycle.exists(serial))
      @(posedge clk);
  endtask

  task automatic wait_serial_rx(input longint serial);
    while (!rx_accept_cycle.exists(serial))
      @(posedge clk);
  endtask

  task automatic wait_serial_eq(input longint serial);
    while (!eq_take_cycle.exists(serial))
      @(posedge clk);
  endtask

  // ==========================================================================
  // Run 1: workload
  // ==========================================================================

  // A full slot with H offered every cycle and vectors behind the filters, then
  // vectors at full rate over the written filters. The slot ends when the last
  // block's filter can be used, taken as the output of a vector that waited
  // for it less APPLY_LATENCY.
  task automatic test_workload();
    longint first_serial;
    longint probe;
    longint stream_first;
    longint stream_last;
    int per_block;
    longint h_span;
    real interval;

    configure(1'b1, 1'b1, MOD_QAM256);

    // Slot
    per_block = engine_interval_reg / 8 - 1;
    if (per_block < 1)
      per_block = 1;
    if (per_block > 4)
      per_block = 4;
    push_slot(per_block, 16, first_serial, probe);
    wait_serial_h(first_serial + 4 * NUM_BLOCKS - 1);
    h_span = h_accept_cycle[first_serial + 4 * NUM_BLOCKS - 1] - h_accept_cycle[first_serial] + 1;
    if (h_span > 4 * NUM_BLOCKS + 4 * (h_span / engine_interval_reg + 2))
      fail($sformatf("slot columns took %0d cycles with only engine reads in the way", h_span));
    wait_cycles(3000);
    apb_expect(ADDR_STATUS, 32'h3, "STATUS during the slot");
    wait_outputs();
    if (eq_offer_cycle[probe] - rx_accept_cycle[probe] <= apply_latency_reg)
      fail("the vector of the last block did not wait for its filter");
    $display("FIGURE slot_cycles %0d", eq_offer_cycle[probe] - apply_latency_reg - h_accept_cycle[first_serial]);

    // Vectors at full rate
    stream_first = rx_pushed;
    push_random_vectors(1200, 0, NUM_BLOCKS - 1);
    stream_last = rx_pushed - 1;
    wait_outputs();
    interval = real'(rx_accept_cycle[stream_last] - rx_accept_cycle[stream_first]) /
               real'(stream_last - stream_first);
    $display("FIGURE vector_interval %0.3f", interval);
  endtask

  // ==========================================================================
  // Run 2: latency
  // ==========================================================================

  // One estimate on an idle engine and one vector of its block accepted at a
  // chosen offset from the fourth column. The vector is served without waiting
  // when its output leaves at exactly APPLY_LATENCY.
  task automatic latency_trial(input int block, input int offset, output int accept_offset, output bit served,
                               output int release_offset);
    longint first;
    longint serial;
    longint fourth;
    first = push_estimate(block, make_channel(block, 4, 0));
    wait_serial_h(first + 3);
    fourth = h_accept_cycle[first + 3];
    serial = push_block_vector(block);
    if (offset >= 0)
      rx_queue[$].at_cycle = fourth + offset;
    wait_serial_eq(serial);
    accept_offset = int'(rx_accept_cycle[serial] - fourth);
    served = (eq_offer_cycle[serial] - rx_accept_cycle[serial] == apply_latency_reg);
    release_offset = int'(eq_offer_cycle[serial] - apply_latency_reg - fourth);
    wait_idle();
  endtask

  // Filter latency at the ports runs from the edge at which the fourth column
  // is accepted to the earliest edge at which a vector of the block is accepted
  // and served without waiting. It contains the H buffer's entry and read
  // start, which FILTER_LATENCY (first H read to last row written) leaves out.
  localparam int H_ENTRY_ALLOWANCE = 8;

  task automatic test_latency();
    int block;
    int accept_offset;
    int release_offset;
    int offset;
    int served_min;
    int waited_max;
    bit served;
    longint stream_first;
    longint first;

    configure(1'b1, 1'b1, MOD_QAM16);

    // Busy with only the engine at work
    first = push_estimate(250, make_channel(250, 4, 0));
    wait_serial_h(first);
    while (cycle < h_accept_cycle[first] + pclk_in_cycles(12) + 4)
      @(posedge clk);
    apb_expect(ADDR_STATUS, 32'h3, "STATUS with one estimate in the engine");
    wait_idle();

    // Filter latency search. A first vector that waits gives the estimate, then
    // single offsets are tried for the first one served at once.
    block = 0;
    latency_trial(block, -1, accept_offset, served, release_offset);
    block++;
    if (served)
      fail("a vector right after the fourth column did not wait for its filter");
    served_min = 1 << 30;
    waited_max = -1;
    offset = release_offset;
    for (int trial = 0; trial < 16; trial++) begin
      latency_trial(block, offset, accept_offset, served, release_offset);
      $display("Filter latency trial: block %0d accepted %0d cycles after the fourth column, %s", block,
               accept_offset, served ? "served at once" : $sformatf("waited, output less APPLY_LATENCY at %0d",
                                                                   release_offset));
      block++;
      if (served && accept_offset < served_min)
        served_min = accept_offset;
      if (!served && accept_offset > waited_max)
        waited_max = accept_offset;
      if (waited_max >= 0 && served_min == waited_max + 1)
        break;
      offset = served ? accept_offset - 1 : accept_offset + 1;
    end
    if (waited_max >= served_min)
      fail($sformatf("filter latency not constant: waited at offset %0d, served at once at %0d", waited_max,
                     served_min));
    if (waited_max + 1 != served_min)
      fail($sformatf("filter latency not resolved: waited at %0d, served at once at %0d", waited_max, served_min));
    if (served_min <= filter_latency_reg || served_min > filter_latency_reg + H_ENTRY_ALLOWANCE)
      fail($sformatf("filter latency at the ports %0d against FILTER_LATENCY %0d", served_min, filter_latency_reg));
    $display("FIGURE filter_latency %0d", served_min);

    // Stream beside engine writes
    for (int b = 100; b < 112; b++)
      void'(push_estimate(b, make_channel(b, 4, 0)));
    stream_first = rx_pushed;
    for (int i = 0; i < 240; i++) begin
      if (i % 40 == 20)
        void'(push_block_vector(random_range(NUM_BLOCKS, 511)));
      else if (i % 40 == 30)
        void'(push_block_vector(200));
      else
        void'(push_block_vector(random_range(0, block - 1)));
    end
    wait_outputs();
    for (longint s = stream_first; s < rx_pushed; s++) begin
      if (eq_offer_cycle[s] - rx_accept_cycle[s] != apply_latency_reg)
        fail($sformatf("stream vector %0d left %0d cycles after acceptance", s - stream_first,
                       eq_offer_cycle[s] - rx_accept_cycle[s]));
      if (s > stream_first && rx_accept_cycle[s] - rx_accept_cycle[s - 1] != 8)
        fail($sformatf("stream vector %0d accepted %0d cycles after the one before", s - stream_first,
                       rx_accept_cycle[s] - rx_accept_cycle[s - 1]));
    end
    if (max_apply_latency != apply_latency_reg)
      fail($sformatf("largest uncontended apply latency %0d against APPLY_LATENCY %0d", max_apply_latency,
                     apply_latency_reg));
    $display("FIGURE apply_latency %0d", max_apply_latency);
  endtask

  // ==========================================================================
  // Run 3: random stalls and output backpressure
  // ==========================================================================

  task automatic test_stalls();
    int block;
    configure(1'b1, 1'b1, random_range(0, 3));
    stim_random_percent = 25;
    h_percent = 55;
    rx_percent = 65;
    eq_percent = 50;

    // Blocks from a small pool
    for (int i = 0; i < 90; i++) begin
      block = 11 * random_range(0, 23);
      void'(push_estimate(block, make_channel(block, random_percent(15) ? random_range(1, 3) : 4,
                                              random_percent(20) ? 1 : 0)));
      repeat (random_range(1, 3))
        void'(push_block_vector(block));
      if (random_percent(10))
        void'(push_block_vector(random_percent(50) ? random_range(NUM_BLOCKS, 511) : 11 * random_range(0, 23) + 5));
    end

    // Modulation changes and output stalls
    for (int step = 0; step < 6; step++) begin
      wait_cycles(random_range(300, 900));
      if (step % 2 == 0) begin
        apb_write(ADDR_MODULATION, 32'(random_range(0, 3)), 1'b0);
        wait_cycles(int'(pclk_in_cycles(12)) + 4);
      end else begin
        eq_force = 0;
        wait_cycles(random_range(20, 120));
        eq_force = -1;
      end
    end
    wait_outputs();

    // Takes next to the load of the following word
    void'(push_estimate(1, make_channel(1, 4, 0)));
    void'(push_block_vector(1));
    wait_idle();
    rx_percent = 100;
    for (int first_offset = -2; first_offset <= 6; first_offset++)
      for (int second_offset = -2; second_offset <= 2; second_offset++)
        output_buffer_trial(1, first_offset, second_offset);
    eq_force = -1;
  endtask

  // Three vectors with eq_ready held at 0 but for two edges. The first word is
  // taken at an offset from the edge that loads the second word into the
  // output buffer, and the second word at an offset from the load of the
  // third. Offset 0 takes a word in the cycle in which the next one arrives.
  task automatic output_buffer_trial(input int block, input int first_offset, input int second_offset);
    longint serial[3];
    longint first_take;
    longint second_take;
    eq_force = 0;
    for (int i = 0; i < 3; i++)
      serial[i] = push_block_vector(block);
    wait_serial_rx(serial[1]);
    first_take = rx_accept_cycle[serial[1]] + apply_latency_reg - 1 + first_offset;
    take_at(first_take);
    wait_serial_rx(serial[2]);
    second_take = rx_accept_cycle[serial[2]] + apply_latency_reg - 1 + second_offset;
    take_at(second_take);
    eq_force = 1;
    wait_serial_eq(serial[2]);
    eq_force = 0;
    if (eq_take_cycle[serial[0]] != first_take || eq_take_cycle[serial[1]] != second_take)
      fail($sformatf("output buffer trial %0d %0d: words taken at %0d and %0d, planned %0d and %0d", first_offset,
                     second_offset, eq_take_cycle[serial[0]], eq_take_cycle[serial[1]], first_take, second_take));
  endtask

  // ==========================================================================
  // Run 4: padded ranks
  // ==========================================================================

  // A channel of the given rank whose filter has no saturated reciprocal
  function automatic column_set_t clean_channel(input int block, input int rank, input bit unbias);
    column_set_t column;
    logic [127:0] row[4];
    int sat_count;
    for (int attempt = 0; attempt < 50; attempt++) begin
      column = make_channel(block, rank, 0);
      filter_words(column, unbias, row, sat_count);
      if (sat_count == 0)
        break;
    end
    return column;
  endfunction

  task automatic test_padded();
    int block;
    configure(1'b1, 1'b1, MOD_QAM64);
    for (int i = 0; i < 16; i++) begin
      block = 3 * i;
      void'(push_estimate(block, clean_channel(block, 1 + i % 4, 1'b1)));
      repeat (3)
        void'(push_block_vector(block));
    end
    check_status("padded, unbias 1");

    configure(1'b1, 1'b0, MOD_QAM256);
    for (int i = 0; i < 16; i++) begin
      block = 100 + 3 * i;
      void'(push_estimate(block, clean_channel(block, 1 + i % 4, 1'b0)));
      repeat (3)
        void'(push_block_vector(block));
    end
    check_status("padded, unbias 0");

    if (reference.count_recip_sat != 0)
      fail("the model counts saturated reciprocals of padded layers");
    if (reference.padded_checks < 100)
      fail($sformatf("only %0d padded layers checked", reference.padded_checks));
  endtask

  // ==========================================================================
  // Run 5: collinear columns without noise
  // ==========================================================================

  // Estimates whose divisors or gains of non-zero rows are zero or less
  task automatic push_collinear(input int first_block, input int count, input bit unbias, input bit gain_only);
    column_set_t column;
    logic [127:0] row[4];
    int sat_plain;
    int sat_unbias;
    int found;
    found = 0;
    for (int attempt = 0; attempt < 4000 && found < count; attempt++) begin
      column = make_collinear(first_block + found, attempt % 4);
      filter_words(column, 1'b0, row, sat_plain);
      filter_words(column, 1'b1, row, sat_unbias);
      if (gain_only ? (sat_unbias > sat_plain && sat_plain == 0) : ((unbias ? sat_unbias : sat_plain) > 0)) begin
        void'(push_estimate(first_block + found, column));
        void'(push_block_vector(first_block + found));
        stim_random_percent = 100;
        void'(push_block_vector(first_block + found));
        stim_random_percent = 0;
        found++;
      end
    end
    if (found < count)
      fail("no collinear case with a saturated reciprocal found");
  endtask

  // The same on one antenna, for every pair of layers and every antenna, so
  // that the only non-zero part of the row sits at each place in the sums
  task automatic push_one_antenna(input int first_block, input bit gain_only);
    column_set_t column;
    logic [127:0] row[4];
    int sat_plain;
    int sat_unbias;
    int block;
    bit found;
    block = first_block;
    for (int base = 0; base < 4; base++)
      for (int copy = base + 1; copy < 4; copy++)
        for (int antenna = 0; antenna < 4; antenna++) begin
          found = 0;
          for (int attempt = 0; attempt < 3000 && !found; attempt++) begin
            column = make_one_antenna(block, base, copy, antenna, attempt % 3);
            filter_words(column, 1'b0, row, sat_plain);
            filter_words(column, 1'b1, row, sat_unbias);
            found = gain_only ? (sat_unbias > 0 && sat_plain == 0) : (sat_plain > 0);
          end
          if (!found)
            fail($sformatf("no saturated %s on antenna %0d for layers %0d and %0d", gain_only ? "gain" : "divisor",
                           antenna, base, copy));
          void'(push_estimate(block, column));
          void'(push_block_vector(block));
          block++;
        end
  endtask

  // h0 = (45, 0, 0, 0) and d0 = 2046 give the divisor 2^17 - 1, whose mantissa
  // rounds up to 2^16 and is renormalized
  function automatic column_set_t mantissa_carry_channel(input int block);
    column_set_t column;
    int h_re[4];
    int h_im[4];
    column = make_channel(block, 4, 0);
    for (int m = 0; m < 4; m++) begin
      h_re[m] = (m == 0) ? 45 : 0;
      h_im[m] = 0;
    end
    column[0] = pack_column(h_re, h_im, 2046, block);
    return column;
  endfunction

  task automatic test_collinear();
    configure(1'b1, 1'b0, MOD_QAM16);
    void'(push_estimate(40, mantissa_carry_channel(40)));
    repeat (2)
      void'(push_block_vector(40));
    push_collinear(0, 4, 1'b0, 1'b0);
    push_one_antenna(60, 1'b0);
    check_status("collinear, recursion");
    if (reference.count_recip_sat == 0 || !reference.errors[ERR_RECIP_SAT])
      fail("collinear blocks gave no saturated reciprocal");
    clear_status();
    check_status("after CLEAR");

    configure(1'b1, 1'b1, MOD_QAM64);
    push_collinear(20, 4, 1'b1, 1'b1);
    push_one_antenna(100, 1'b1);
    check_status("collinear, gains");
    if (reference.count_recip_sat == 0)
      fail("collinear blocks gave no saturated gain reciprocal");
  endtask

  // ==========================================================================
  // Run 6: two estimates of one block
  // ==========================================================================

  task automatic test_reestimate();
    longint serial;
    longint vector;
    int block;
    configure(1'b1, 1'b1, MOD_QAM64);

    // Next estimate behind the last vector
    block = 10;
    void'(push_estimate(block, make_channel(block, 4, 0)));
    repeat (2)
      void'(push_block_vector(block));
    wait_idle();
    repeat (3)
      vector = push_block_vector(block);
    serial = push_estimate(block, make_channel(block, 4, 0));
    repeat (3)
      void'(push_block_vector(block));
    wait_outputs();
    if (h_accept_cycle[serial] != rx_accept_cycle[vector] + 1)
      fail("second estimate did not follow the last vector of the first in the next cycle");

    // Two estimates back to back
    block = 20;
    void'(push_estimate(block, make_channel(block, 4, 0)));
    vector = push_block_vector(block);
    void'(push_estimate(block, make_channel(block, 4, 0)));
    repeat (2)
      void'(push_block_vector(block));
    wait_outputs();
    if (rx_waiting[vector] != WAIT_YES)
      fail("the vector between two estimates did not wait for the first");

    // Vector after both first columns
    block = 30;
    void'(push_estimate(block, make_channel(block, 4, 0)));
    void'(push_estimate(block, make_channel(block, 4, 0)));
    repeat (2)
      void'(push_block_vector(block));
    wait_outputs();

    // Same, beside reads of that bank
    void'(push_estimate(35, make_channel(35, 4, 0)));
    void'(push_block_vector(35));
    wait_idle();
    block = 40;
    void'(push_estimate(block, make_channel(block, 4, 0)));
    void'(push_block_vector(block));
    void'(push_estimate(block, make_channel(block, 4, 0)));
    for (int i = 0; i < 40; i++)
      void'(push_block_vector((i % 8 == 7) ? block : 35));
    wait_idle();
    repeat (3)
      void'(push_block_vector(10));
    repeat (3)
      void'(push_block_vector(20));
    repeat (3)
      void'(push_block_vector(30));
    repeat (3)
      void'(push_block_vector(40));
  endtask

  // ==========================================================================
  // Run 7: last vector of an estimate next to the first column of the next
  // ==========================================================================

  task automatic test_adjacent();
    longint vector;
    longint serial;
    int block;
    configure(1'b1, 1'b1, MOD_QAM256);
    for (int round = 0; round < 2; round++) begin

      // First estimates written
      for (int i = 0; i < 3; i++) begin
        void'(push_estimate(50 + 10 * round + i, make_channel(50 + 10 * round + i, 4, 0)));
        void'(push_block_vector(50 + 10 * round + i));
      end
      wait_idle();

      // Vector, then first column
      block = 50 + 10 * round;
      vector = push_block_vector(block);
      serial = push_estimate(block, make_channel(block, 4, 0));
      void'(push_block_vector(block));
      wait_outputs();
      if (h_accept_cycle[serial] != rx_accept_cycle[vector] + 1)
        fail("first column did not follow the vector in the next cycle");

      // Vector and first column together
      block = 51 + 10 * round;
      vector = push_block_vector(block);
      rx_queue[$].sync = 1;
      serial = push_column(stim_columns[block][0], -1, -1);
      h_queue[$].sync = 1;
      for (int k = 1; k < 4; k++)
        void'(push_column(stim_columns[block][k], -1, -1));
      stim_first[block] = serial;
      stim_previous_vector[block] = stim_first_vector[block];
      stim_first_vector[block] = -1;
      void'(push_block_vector(block));
      wait_outputs();
      if (h_accept_cycle[serial] != rx_accept_cycle[vector])
        fail("vector and first column were not accepted at one edge");

      // First column, then vector
      block = 52 + 10 * round;
      serial = push_estimate(block, make_channel(block, 4, 0));
      vector = push_block_vector(block);
      wait_outputs();
      if (rx_accept_cycle[vector] != h_accept_cycle[serial] + 1)
        fail("vector did not follow the first column in the next cycle");
      if (rx_waiting[vector] != WAIT_YES)
        fail("vector after the first column did not wait for the new estimate");
      wait_idle();
      for (int i = 0; i < 3; i++)
        repeat (2)
          void'(push_block_vector(50 + 10 * round + i));
      wait_outputs();
    end
  endtask

  // ==========================================================================
  // Run 8: modulation changes under full traffic
  // ==========================================================================

  task automatic test_modulation();
    longint start;
    configure(1'b1, 1'b1, MOD_QPSK);

    // Filters for every block
    for (int b = 0; b < 140; b++) begin
      void'(push_estimate(b, make_channel(b, 4, 0)));
      void'(push_block_vector(b));
    end
    wait_outputs();

    // Estimates again under full traffic
    for (int b = 0; b < 80; b++)
      void'(push_estimate(b, make_channel(b, 4, 0)));
    for (int b = 0; b < 80; b++) begin
      repeat (3)
        void'(push_block_vector(random_range(80, 139)));
      void'(push_block_vector(b));
    end
    start = cycle;
    for (int step = 1; step <= 3; step++) begin
      while (cycle < start + 100 * step - 60)
        @(posedge clk);
      apb_write(ADDR_MODULATION, 32'(step), 1'b0);
    end
    wait_outputs();
    wait_idle();
    for (int b = 0; b < 80; b++)
      void'(push_block_vector(b));
    wait_outputs();

    // Symbols at and around every threshold
    for (int modulation = MOD_QPSK; modulation <= MOD_QAM256; modulation++)
      threshold_sweep(200 + modulation, modulation);
  endtask

  // Every part value from T - 8 to T + 8 and from -T - 8 to -T + 8 for each
  // threshold T of the modulation, and around zero, on I and on Q parts in turn
  // over the four layers
  task automatic threshold_sweep(input int block, input int modulation);
    column_set_t column;
    logic [127:0] row[4];
    logic [95:0] vector[$];
    logic [95:0] aimed;
    logic [159:0] word;
    int target[$];
    int sat_count;
    int layer;
    bit quadrature;
    longint first;

    configure(1'b1, 1'b1, modulation);
    for (int offset = -2; offset <= 2; offset++)
      target.push_back(offset);
    for (int j = 1; j <= threshold_count(2'(modulation)); j++)
      for (int offset = -8; offset <= 8; offset++) begin
        target.push_back(threshold(2'(modulation), j) + offset);
        target.push_back(-threshold(2'(modulation), j) + offset);
      end

    // A channel whose filter reaches every target with two antennas
    for (int attempt = 0; attempt < 20; attempt++) begin
      column = clean_channel(block, 4, 1'b1);
      filter_words(column, 1'b1, row, sat_count);
      vector.delete();
      for (int n = 0; n < 2 * target.size(); n++) begin
        layer = n % 4;
        quadrature = 1'((n / 4) % 2);
        if (!aim_vector(row, layer, quadrature, target[n / 2], aimed))
          break;
        word = apply_words(row, aimed, 2'(modulation));
        if (int'($signed(word[40 * layer + 16 * quadrature +: 16])) != target[n / 2])
          fail($sformatf("aimed vector gives %0d, not %0d", $signed(word[40 * layer + 16 * quadrature +: 16]),
                         target[n / 2]));
        vector.push_back(aimed);
      end
      if (vector.size() == 2 * target.size())
        break;
    end
    if (vector.size() != 2 * target.size())
      fail($sformatf("no channel reaches the thresholds of modulation %0d", modulation));

    first = push_estimate(block, column);
    foreach (vector[i])
      void'(push_vector(block, vector[i], first));
    wait_serial_h(first + 3);
  endtask

  // ==========================================================================
  // Run 9: error cases
  // ==========================================================================

  task automatic test_errors();
    column_set_t column;
    longint serial;
    longint vector;
    longint stalled_before;
    int count;
    int block;
    configure(1'b1, 1'b1, MOD_QAM16);

    // H index out of range
    column = make_channel(5, 4, 0);
    void'(push_column(with_block(column[0], NUM_BLOCKS), -1, -1));
    void'(push_column(column[0], -1, -1));
    void'(push_column(column[1], -1, -1));
    void'(push_column(with_block(column[2], 400), -1, -1));
    void'(push_estimate(6, make_channel(6, 4, 0)));
    void'(push_block_vector(5));
    void'(push_block_vector(6));
    check_status("H index");
    clear_status();

    // Disagreeing columns
    column = make_channel(7, 4, 0);
    for (int k = 0; k < 3; k++)
      void'(push_column(column[k], -1, -1));
    void'(push_estimate(8, make_channel(8, 4, 0)));
    void'(push_block_vector(7));
    void'(push_block_vector(8));
    check_status("disagree");
    clear_status();

    // Drop after an earlier write
    void'(push_estimate(9, make_channel(9, 4, 0)));
    void'(push_block_vector(9));
    wait_idle();
    void'(push_block_vector(9));
    column = make_channel(9, 4, 0);
    serial = push_column(column[0], -1, -1);
    void'(push_column(column[1], -1, -1));
    vector = push_vector(9, make_vector(column, stim_modulation), serial);
    column = make_channel(10, 4, 0);
    serial = push_column(column[0], vector, -1);
    for (int k = 1; k < 4; k++)
      void'(push_column(column[k], -1, -1));
    void'(push_vector(9, random_vector(), serial));
    void'(push_vector(10, make_vector(column, stim_modulation), serial));
    check_status("dropped after written");
    void'(push_estimate(9, make_channel(9, 4, 0)));
    void'(push_block_vector(9));
    check_status("new estimate after the drop");
    clear_status();

    // Drop with one estimate pending
    void'(push_estimate(11, make_channel(11, 4, 0)));
    column = make_channel(11, 4, 0);
    void'(push_column(column[0], -1, -1));
    void'(push_column(column[1], -1, -1));
    column = make_channel(12, 4, 0);
    serial = push_column(column[0], -1, -1);
    for (int k = 1; k < 4; k++)
      void'(push_column(column[k], -1, -1));
    void'(push_vector(11, make_vector(stim_columns[11], stim_modulation), serial));
    check_status("drop with one pending");
    clear_status();

    // Drop of another block while a vector waits
    void'(push_estimate(18, make_channel(18, 4, 0)));
    void'(push_block_vector(18));
    column = make_channel(19, 4, 0);
    void'(push_column(column[0], -1, -1));
    void'(push_column(column[1], -1, -1));
    void'(push_estimate(20, make_channel(20, 4, 0)));
    void'(push_block_vector(20));
    check_status("drop of another block");
    clear_status();

    // Third pending estimate
    void'(push_estimate(13, make_channel(13, 4, 0)));
    void'(push_estimate(13, make_channel(13, 4, 0)));
    column = make_channel(13, 4, 0);
    for (int k = 0; k < 4; k++)
      void'(push_column(column[k], -1, -1));
    void'(push_column(column[0], -1, -1));
    void'(push_column(column[1], -1, -1));
    column = make_channel(14, 4, 0);
    for (int k = 0; k < 4; k++)
      void'(push_column(column[k], -1, -1));
    stim_columns[14] = column;
    stim_first[14] = h_pushed - 4;
    void'(push_block_vector(13));
    void'(push_block_vector(14));
    check_status("third pending");
    clear_status();

    // Spare H word bits
    column = make_channel(16, 4, 0);
    for (int k = 0; k < 4; k++)
      column[k][127:121] = 7'(random_range(1, 127));
    serial = push_estimate(16, column);
    void'(push_block_vector(16));
    void'(push_block_vector(16));
    check_status("spare bits");

    // Counter saturation. Single columns of two blocks in turn drop each other.
    column = make_channel(15, 4, 0);
    for (int i = 0; i < 65540; i++)
      void'(push_column(with_block(column[i % 4], 15 + i % 2), -1, -1));
    column = make_channel(17, 4, 0);
    for (int k = 0; k < 4; k++)
      void'(push_column(column[k], -1, -1));
    check_status("counter saturation");
    clear_status();

    // Vector index and no filter
    void'(push_vector(NUM_BLOCKS, random_vector(), -1));
    void'(push_vector(511, random_vector(), -1));
    void'(push_vector(272, random_vector(), -1));
    check_status("vector index and no filter");
    clear_status();

    // Full H buffer. Enough estimates at full rate overrun 1280 words by about
    // 200, while the engine drains four words every ENGINE_INTERVAL cycles.
    // Only blocks from 150 on are estimated twice, so the vectors below use the
    // estimates that stand at the head of the full buffer. Words with an index
    // of 273 or more between the late estimates meet the full buffer.
    stalled_before = h_stalled_cycles;
    count = int'($ceil(1480.0 / (4.0 - 16.0 / real'(engine_interval_reg))));
    for (int i = 0; i < count; i++) begin
      block = (i < NUM_BLOCKS) ? i : i - NUM_BLOCKS + 150;
      column = make_channel(block, 4, 0);
      void'(push_estimate(block, column));
      if (i >= 300)
        void'(push_column(with_block(column[0], NUM_BLOCKS + i % 200), -1, -1));
    end
    wait_idle();
    if (h_stalled_cycles - stalled_before < 100)
      fail($sformatf("the H buffer never filled: h_ready 0 for %0d cycles", h_stalled_cycles - stalled_before));
    for (int b = 0; b < NUM_BLOCKS; b++)
      void'(push_block_vector(b));
  endtask

  // ==========================================================================
  // Run 10: core reset alone
  // ==========================================================================

  task automatic test_core_reset();
    longint first_serial;
    longint probe;
    longint held_rx;
    logic [31:0] data;
    configure(1'b1, 1'b1, MOD_QAM16);

    // Slot under way
    push_slot(2, 0, first_serial, probe);
    wait_cycles(600);

    // Two modulation writes. The H source pauses so that no estimate meets them.
    h_hold = 1;
    wait_cycles(2);
    apb_write(ADDR_MODULATION, 32'(MOD_QAM64), 1'b0);
    apb_write(ADDR_MODULATION, 32'(MOD_QAM256), 1'b0);

    // Core reset, new slot offered inside it
    fork
      core_reset_pulse(120);
      begin
        wait_cycles(8);
        h_queue.delete();
        rx_queue.delete();
        h_hold = 0;
        held_rx = (rx_valid === 1'b1) ? rx_serial_now : -1;
        stim_clear();
        stim_modulation = MOD_QAM256;
        push_slot(2, 0, first_serial, probe);
        apb_expect(ADDR_ID, ID_VALUE, "ID in core reset");
        apb_read(ADDR_STATUS, data);
        apb_expect(ADDR_MODULATION, 32'(MOD_QAM256), "MODULATION in core reset");
        apb_read(ADDR_COUNT_VECTORS, data);
      end
    join

    // Words held over the reset
    wait_serial_h(first_serial);
    if (h_accept_cycle[first_serial] > release_edge + 65)
      fail($sformatf("H word held over the reset accepted %0d cycles after it",
                     h_accept_cycle[first_serial] - release_edge));
    if (held_rx >= 0) begin
      wait_serial_rx(held_rx);
      if (rx_accept_cycle[held_rx] > release_edge + 65)
        fail($sformatf("vector held over the reset accepted %0d cycles after it",
                       rx_accept_cycle[held_rx] - release_edge));
    end
    wait_outputs();
  endtask

  // ==========================================================================
  // Run 11: APB reset alone
  // ==========================================================================

  task automatic test_apb_reset();
    longint first_serial;
    longint probe;
    longint quiet_since;
    longint limit;
    logic [31:0] data;
    logic error;
    configure(1'b1, 1'b1, MOD_QAM64);

    // Part of a slot, slow H
    h_percent = 30;
    for (int b = 0; b < 60; b++) begin
      void'(push_estimate(b, make_channel(b, 4, 0)));
      repeat (2)
        void'(push_block_vector(b));
    end
    wait_cycles(400);

    // APB reset, access attempted during it
    fork
      apb_reset_pulse(5);
      begin
        repeat (2) @(posedge pclk);
        #(PCLK_DRIVE_NS);
        psel = 1'b1;
        paddr = ADDR_ID;
        pwrite = 1'b0;
        @(posedge pclk);
        #(PCLK_DRIVE_NS);
        penable = 1'b1;
        @(posedge pclk);
        #(PCLK_DRIVE_NS);
        psel = 1'b0;
        penable = 1'b0;
      end
    join

    // Access right after presetn
    @(posedge pclk);
    #(PCLK_DRIVE_NS);
    apb_access(1'b0, ADDR_CONTROL, '0, 1'b1, data, error);
    if (data !== CONTROL_RESET || error !== 1'b0)
      fail($sformatf("CONTROL after presetn reads %h, pslverr %b", data, error));
    apb_expect(ADDR_MODULATION, 32'h0, "MODULATION after presetn");

    // Links stop and accepted work completes. A vector that waits for a partial
    // estimate waits on.
    quiet_since = cycle;
    limit = cycle + 12000;
    while (cycle - quiet_since < 400 && cycle < limit) begin
      @(posedge clk);
      if (h_fire || rx_fire || eq_fire || !reference.idle() && !waits_for_partial())
        quiet_since = cycle;
    end
    if (reference.count_vectors == 0)
      fail("no vector accepted before presetn");

    // Core counters kept
    repeat (13) @(posedge pclk);
    apb_expect(ADDR_COUNT_VECTORS, 32'(reference.count_vectors), "COUNT_VECTORS after presetn");
    apb_expect(ADDR_COUNT_ZERO, 32'(reference.count_zero), "COUNT_ZERO after presetn");
    apb_expect(ADDR_ERRORS, {26'b0, reference.errors}, "ERRORS after presetn");

    // Enabled again, then a full slot
    h_percent = 100;
    configure(1'b1, 1'b1, MOD_QAM64);
    wait_outputs();
    push_slot(2, 0, first_serial, probe);
  endtask

  // The oldest outstanding vector waits for an estimate that is still open
  function automatic bit waits_for_partial();
    if (reference.idle())
      return 0;
    if (reference.outstanding[0].binding != BIND_ESTIMATE)
      return 0;
    return reference.estimates[reference.outstanding[0].estimate].state == EST_OPEN;
  endfunction

  // ==========================================================================
  // Run 12: register map
  // ==========================================================================

  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] count_before;
    logic error;
    logic [11:0] unmapped[5];
    logic [11:0] read_only[12];
    logic [11:0] high_bits[3];
    longint serial;

    // Reset values and constants
    apb_expect(ADDR_ID, ID_VALUE, "ID");
    apb_expect(ADDR_CONTROL, CONTROL_RESET, "CONTROL");
    apb_expect(ADDR_MODULATION, 32'h0, "MODULATION");
    apb_expect(ADDR_STATUS, 32'h1, "STATUS");
    apb_expect(ADDR_ERRORS, 32'h0, "ERRORS");
    apb_expect(ADDR_CLEAR, 32'h0, "CLEAR");
    for (logic [11:0] address = ADDR_COUNT_FILTERS; address <= ADDR_COUNT_RECIP_SAT; address += 4)
      apb_expect(address, 32'h0, "counter");
    if (lanes_reg < 2 || lanes_reg > 4)
      fail($sformatf("LANES reads %0d", lanes_reg));
    if (filter_latency_reg != fzm_schedule_pkg::filter_latency(lanes_reg))
      fail($sformatf("FILTER_LATENCY reads %0d, the schedule gives %0d", filter_latency_reg,
                     fzm_schedule_pkg::filter_latency(lanes_reg)));
    if (engine_interval_reg != fzm_schedule_pkg::engine_interval(lanes_reg))
      fail($sformatf("ENGINE_INTERVAL reads %0d, the schedule gives %0d", engine_interval_reg,
                     fzm_schedule_pkg::engine_interval(lanes_reg)));
    if (apply_latency_reg != fzm_apply_pkg::APPLY_LATENCY)
      fail($sformatf("APPLY_LATENCY reads %0d, the apply unit has %0d", apply_latency_reg,
                     fzm_apply_pkg::APPLY_LATENCY));

    // Unmapped addresses
    unmapped = '{12'h02C, 12'h040, 12'h100, 12'h800, 12'hFFC};
    foreach (unmapped[i]) begin
      apb_access(1'b0, unmapped[i], '0, 1'b0, data, error);
      if (error !== 1'b1)
        fail($sformatf("read of unmapped %h without pslverr", unmapped[i]));
      apb_write(unmapped[i], 32'hFFFF_FFFF, 1'b1);
    end

    // Aliases with high address bits
    high_bits = '{12'h100, 12'h400, 12'h800};
    for (logic [11:0] address = ADDR_ID; address <= ADDR_LANES; address += 4)
      foreach (high_bits[i]) begin
        apb_access(1'b0, address | high_bits[i], '0, 1'b0, data, error);
        if (error !== 1'b1)
          fail($sformatf("read of unmapped %h without pslverr", address | high_bits[i]));
      end
    apb_write(ADDR_CONTROL | 12'h400, 32'h3, 1'b1);
    apb_write(ADDR_MODULATION | 12'h100, 32'h3, 1'b1);
    apb_write(ADDR_CLEAR | 12'h800, 32'h1, 1'b1);
    apb_expect(ADDR_CONTROL, CONTROL_RESET, "CONTROL after a write to an alias");
    apb_expect(ADDR_MODULATION, 32'h0, "MODULATION after a write to an alias");

    // Writes to read-only registers
    read_only = '{ADDR_ID, ADDR_STATUS, ADDR_ERRORS, ADDR_COUNT_FILTERS, ADDR_COUNT_VECTORS, ADDR_COUNT_ZERO,
                  ADDR_COUNT_DROPPED, ADDR_COUNT_RECIP_SAT, ADDR_FILTER_LATENCY, ADDR_APPLY_LATENCY,
                  ADDR_ENGINE_INTERVAL, ADDR_LANES};
    foreach (read_only[i])
      apb_write(read_only[i], 32'h5A5A_5A5A, 1'b1);
    apb_expect(ADDR_ID, ID_VALUE, "ID after a write");
    apb_expect(ADDR_APPLY_LATENCY, 32'(apply_latency_reg), "APPLY_LATENCY after a write");
    apb_expect(ADDR_ENGINE_INTERVAL, 32'(engine_interval_reg), "ENGINE_INTERVAL after a write");
    apb_expect(ADDR_LANES, 32'(lanes_reg), "LANES after a write");
    apb_expect(ADDR_COUNT_ZERO, 32'h0, "COUNT_ZERO after a write");

    // Unlisted bits and low address bits
    apb_write(ADDR_MODULATION | 12'h3, 32'hFFFF_FFFE, 1'b0);
    apb_expect(ADDR_MODULATION | 12'h1, 32'h2, "MODULATION written at an odd address");
    apb_write(ADDR_CONTROL | 12'h2, 32'hFFFF_FFFC, 1'b0);
    apb_expect(ADDR_CONTROL, 32'h0, "CONTROL with only unlisted bits written");
    apb_write(ADDR_CLEAR, 32'hFFFF_FFFE, 1'b0);
    apb_expect(ADDR_CLEAR | 12'h2, 32'h0, "CLEAR");
    wait_cycles(int'(pclk_in_cycles(12)) + 4);

    // Snapshot age
    configure(1'b1, 1'b1, MOD_QPSK);
    clear_status();
    serial = push_vector(250, random_vector(), -1);
    wait_serial_eq(serial);
    while (cycle < eq_take_cycle[serial] + pclk_in_cycles(12) + 2)
      @(posedge clk);
    apb_expect(ADDR_COUNT_VECTORS, 32'h1, "COUNT_VECTORS 12 pclk cycles after the output");
    apb_expect(ADDR_COUNT_ZERO, 32'h1, "COUNT_ZERO after the output");
    apb_expect(ADDR_ERRORS, 32'h10, "ERRORS after the output");

    // Busy with only an output held
    eq_force = 0;
    serial = push_vector(251, random_vector(), -1);
    wait_serial_rx(serial);
    wait_cycles(int'(pclk_in_cycles(12)) + 40);
    apb_expect(ADDR_STATUS, 32'h3, "STATUS with an output word held");
    eq_force = -1;
    wait_outputs();
    apb_write(ADDR_CONTROL, 32'h0, 1'b0);
    wait_cycles(int'(pclk_in_cycles(12)) + 4);

    // Accesses during a core reset
    fork
      core_reset_pulse(200);
      begin
        wait_cycles(10);
        apb_write(ADDR_CONTROL, 32'h3, 1'b0);
        apb_write(ADDR_MODULATION, 32'(MOD_QAM16), 1'b0);
        apb_expect(ADDR_CONTROL, 32'h3, "CONTROL in core reset");
        apb_read(ADDR_STATUS, data);
        apb_read(ADDR_ERRORS, data);
        apb_write(ADDR_CLEAR, 32'h1, 1'b0);
      end
    join
    stim_modulation = MOD_QAM16;
    void'(push_block_vector(300));
    void'(push_estimate(17, make_channel(17, 4, 0)));
    void'(push_block_vector(17));
    void'(push_block_vector(18));
    wait_outputs();
    if (h_accept_cycle[h_pushed - 4] > release_edge + 65)
      fail("first column after the core reset accepted late");
    check_status("after core reset");

    // One low sample of presetn resets nothing
    apb_write(ADDR_CONTROL, 32'h1, 1'b0);
    apb_write(ADDR_MODULATION, 32'(MOD_QAM256), 1'b0);
    wait_cycles(int'(pclk_in_cycles(12)) + 4);
    stim_modulation = MOD_QAM256;
    apb_read(ADDR_COUNT_VECTORS, count_before);
    @(posedge pclk);
    #(PCLK_DRIVE_NS);
    presetn = 1'b0;
    @(posedge pclk);
    #(PCLK_DRIVE_NS);
    presetn = 1'b1;
    @(posedge pclk);
    #(PCLK_DRIVE_NS);
    apb_access(1'b0, ADDR_STATUS, '0, 1'b1, data, error);
    if (data !== 32'h1 || error !== 1'b0)
      fail($sformatf("STATUS after one low sample of presetn reads %h, pslverr %b", data, error));
    apb_expect(ADDR_CONTROL, 32'h1, "CONTROL after one low sample of presetn");
    apb_expect(ADDR_MODULATION, 32'(MOD_QAM256), "MODULATION after one low sample of presetn");
    apb_expect(ADDR_COUNT_VECTORS, count_before, "COUNT_VECTORS after one low sample of presetn");
    void'(push_estimate(21, make_channel(21, 4, 0)));
    repeat (2)
      void'(push_block_vector(21));
    wait_outputs();

    // APB reset, access at once after it
    apb_reset_pulse(3);
    @(posedge pclk);
    #(PCLK_DRIVE_NS);
    apb_access(1'b0, ADDR_MODULATION, '0, 1'b1, data, error);
    if (data !== 32'h0 || error !== 1'b0)
      fail($sformatf("MODULATION after presetn reads %h, pslverr %b", data, error));
    apb_expect(ADDR_CONTROL, CONTROL_RESET, "CONTROL after presetn");
    apb_expect(ADDR_ID, ID_VALUE, "ID after presetn");
    configure(1'b1, 1'b1, MOD_QAM64);
    void'(push_estimate(19, make_channel(19, 4, 0)));
    void'(push_block_vector(19));
  endtask

  initial begin
    int run_seed;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("seed=%d", run_seed))
      void'($urandom(run_seed));
    start_run();
    case (test_name)
      "workload":   test_workload();
      "latency":    test_latency();
      "stalls":     test_stalls();
      "padded":     test_padded();
      "collinear":  test_collinear();
      "reestimate": test_reestimate();
      "adjacent":   test_adjacent();
      "modulation": test_modulation();
      "errors":     test_errors();
      "core_reset": test_core_reset();
      "apb_reset":  test_apb_reset();
      "registers":  test_registers();
      default:      fail({"unknown test ", test_name});
    endcase
    check_status("end");
    finish_run();
  end

endmodule
