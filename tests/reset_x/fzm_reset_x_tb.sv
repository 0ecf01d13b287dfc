// ============================================================================
// fzm_reset_x_tb.sv : control outputs known after reset from unknown
// ============================================================================

module fzm_reset_x_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CLK_PERIOD_NS  = 1.0;
  localparam real PCLK_PERIOD_NS = 5.0;
  localparam real CLK_DRIVE_NS   = 0.25;
  localparam real PCLK_DRIVE_NS  = 1.0;
  localparam real WATCHDOG_NS    = 100000.0;

  // Each reset acts from the second edge that samples it low
  localparam int  RESET_ACTS     = 2;

  localparam logic [11:0] ADDR_ID         = 12'h000;
  localparam logic [11:0] ADDR_CONTROL    = 12'h004;
  localparam logic [11:0] ADDR_MODULATION = 12'h008;
  localparam logic [11:0] ADDR_STATUS     = 12'h00C;
  localparam logic [11:0] ADDR_ERRORS     = 12'h010;
  localparam logic [11:0] ADDR_UNMAPPED   = 12'h02C;
  localparam int          BLOCKS          = 273;
  localparam int          ROUNDS          = 24;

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
    .scan_en  (1'b0),
    .scan_in  (16'd0),
    .scan_out (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD_NS / 2.0) clk = ~clk;
  end

  // pclk starts off the core clock's edges, since the two are asynchronous
  initial begin
    pclk = 1'b0;
    #0.2;
    forever #(PCLK_PERIOD_NS / 2.0) pclk = ~pclk;
  end

  // ==========================================================================
  // Unknown check
  // ==========================================================================

  int     core_low_edges;
  int     apb_low_edges;
  longint core_checked;
  longint apb_checked;
  int     unknowns;
  int     outputs;

  function automatic void check_known(input string name, input logic value);
    if ($isunknown(value)) begin
      unknowns++;
      if (unknowns <= 10)
        $display("reset_x: %s is %b at %t", name, value, $realtime);
    end
  endfunction

  always @(posedge clk) begin
    if (rst_n === 1'b0 && core_low_edges < RESET_ACTS)
      core_low_edges++;
    if (eq_valid === 1'b1 && eq_ready === 1'b1)
      outputs++;
  end

  always @(posedge pclk) begin
    if (presetn === 1'b0 && apb_low_edges < RESET_ACTS)
      apb_low_edges++;
  end

  // Sampled in the middle of each cycle, once the reset has acted
  always @(negedge clk) begin
    if (core_low_edges == RESET_ACTS) begin
      core_checked++;
      check_known("h_ready", h_ready);
      check_known("rx_ready", rx_ready);
      check_known("eq_valid", eq_valid);
    end
  end

  always @(negedge pclk) begin
    if (apb_low_edges == RESET_ACTS) begin
      apb_checked++;
      check_known("pready", pready);
      check_known("pslverr", pslverr);
    end
  end

  // ==========================================================================
  // APB master
  // ==========================================================================

  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data);
    @(posedge pclk);
    #(PCLK_DRIVE_NS);
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = write;
    paddr   = address;
    pwdata  = data;
    @(posedge pclk);
    #(PCLK_DRIVE_NS);
    penable = 1'b1;
    @(posedge pclk);
    #(PCLK_DRIVE_NS);
    psel    = 1'b0;
    penable = 1'b0;
    pwrite  = 1'b0;
  endtask

  task automatic configure();
    apb_access(1'b1, ADDR_MODULATION, 32'd2);
    apb_access(1'b1, ADDR_CONTROL, 32'd3);
  endtask

  // Reads, an unmapped address and a write to a read-only register
  task automatic apb_traffic();
    apb_access(1'b0, ADDR_ID, 32'd0);
    apb_access(1'b0, ADDR_STATUS, 32'd0);
    apb_access(1'b0, ADDR_UNMAPPED, 32'd0);
    apb_access(1'b1, ADDR_ERRORS, 32'hFFFF_FFFF);
    apb_access(1'b0, ADDR_ERRORS, 32'd0);
  endtask

  // ==========================================================================
  // Link sources
  // ==========================================================================

  // Each task starts and ends a quarter period after a clock edge
  task automatic send_column(input logic [127:0] word);
    logic taken;
    h_data  = word;
    h_valid = 1'b1;
    do begin
      taken = h_ready === 1'b1;
      @(posedge clk);
      #(CLK_DRIVE_NS);
    end while (!taken);
    h_valid = 1'b0;
  endtask

  task automatic send_vector(input int block);
    logic taken;
    rx_data  = {$urandom, $urandom, $urandom};
    rx_block = 9'(block);
    rx_valid = 1'b1;
    do begin
      taken = rx_ready === 1'b1;
      @(posedge clk);
      #(CLK_DRIVE_NS);
    end while (!taken);
    rx_valid = 1'b0;
  endtask

  // Random channel and noise term, so that the datapath holds data
  function automatic logic [127:0] column_word(input int block);
    return {7'd0, 9'(block), 16'($urandom), $urandom, $urandom, $urandom};
  endfunction

  // An estimate and the vectors that use it, with a vector of no block now and then
  task automatic link_traffic();
    for (int round = 0; round < ROUNDS; round++) begin
      for (int column = 0; column < 4; column++)
        send_column(column_word(round % 8));
      repeat (3)
        send_vector(round % 8);
      if (round % 4 == 3)
        send_vector(BLOCKS + round);
    end
  endtask

  always @(posedge clk) begin
    #(CLK_DRIVE_NS);
    eq_ready = $urandom_range(3) != 0;
  end

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    #(WATCHDOG_NS);
    $error("reset_x: no end after %0.0f ns, %0d unknown control outputs, FAIL", WATCHDOG_NS, unknowns);
    $finish;
  end

  initial begin
    $timeformat(-9, 3, " ns", 0);

    // Inputs known, registers unknown
    rst_n    = 1'b0;
    presetn  = 1'b0;
    h_valid  = 1'b0;
    h_data   = '0;
    rx_valid = 1'b0;
    rx_data  = '0;
    rx_block = '0;
    eq_ready = 1'b0;
    psel     = 1'b0;
    penable  = 1'b0;
    pwrite   = 1'b0;
    paddr    = '0;
    pwdata   = '0;

    // Both resets
    fork
      begin
        repeat (8) @(posedge clk);
        #(CLK_DRIVE_NS);
        rst_n = 1'b1;
      end
      begin
        repeat (4) @(posedge pclk);
        #(PCLK_DRIVE_NS);
        presetn = 1'b1;
      end
    join
    configure();
    apb_traffic();

    // Traffic, with each reset alone in its midst
    @(posedge clk);
    #(CLK_DRIVE_NS);
    fork
      link_traffic();
      begin
        repeat (600) @(posedge clk);
        #(CLK_DRIVE_NS);
        rst_n = 1'b0;
        @(posedge clk);
        #(CLK_DRIVE_NS);
        rst_n = 1'b1;
        apb_traffic();
        repeat (600) @(posedge clk);
        @(posedge pclk);
        #(PCLK_DRIVE_NS);
        presetn = 1'b0;
        repeat (2) @(posedge pclk);
        #(PCLK_DRIVE_NS);
        presetn = 1'b1;
        configure();
        apb_traffic();
      end
    join
    repeat (200) @(posedge clk);

    // Result
    $display("reset_x: %0d core and %0d APB cycles checked, %0d outputs taken", core_checked, apb_checked, outputs);
    if (unknowns == 0 && outputs > 0) begin
      $display("reset_x: pass, no unknown control output");
    end else begin
      $error("reset_x: %0d unknown control outputs, %0d outputs taken, FAIL", unknowns, outputs);
    end
    $finish;
  end

endmodule
