// ============================================================================
// fzm_scan_tb.sv : shift through every scan chain of a netlist
// ============================================================================

module fzm_scan_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int  CHAINS    = 16;
  localparam int  APB_CHAIN = 15;
  localparam real PERIOD_NS = 10.0;

  // Longest chain that can be measured, and the cycles compared behind it
  localparam int  LONGEST   = 1024;
  localparam int  WINDOW    = 256;
  localparam int  CYCLES    = LONGEST + WINDOW;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic        tick;
  logic        run_clk;
  logic        run_pclk;
  logic        clk;
  logic        pclk;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  fuzhou_mmse dut (
    .clk      (clk),
    .rst_n    (1'b1),
    .h_valid  (1'b0),
    .h_ready  (),
    .h_data   (128'd0),
    .rx_valid (1'b0),
    .rx_ready (),
    .rx_data  (96'd0),
    .rx_block (9'd0),
    .eq_valid (),
    .eq_ready (1'b0),
    .eq_data  (),
    .pclk     (pclk),
    .presetn  (1'b1),
    .psel     (1'b0),
    .penable  (1'b0),
    .pwrite   (1'b0),
    .paddr    (12'd0),
    .pwdata   (32'd0),
    .prdata   (),
    .pready   (),
    .pslverr  (),
    .scan_en  (1'b1),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Both clocks run in phase, and either can be held low between passes
  initial begin
    tick = 1'b0;
    forever #(PERIOD_NS / 2.0) tick = ~tick;
  end

  assign clk  = tick & run_clk;
  assign pclk = tick & run_pclk;

  // ==========================================================================
  // Expected chains
  // ==========================================================================

  int   expected_length[CHAINS];
  logic expected_inverted[CHAINS];

  task automatic read_chains();
    string path;
    int    file;
    int    chain;
    int    length;
    int    inverted;
    if (!$value$plusargs("chains=%s", path))
      $fatal(1, "scan: no chain list given (+chains=FILE)");
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "scan: cannot read %s", path);
    while ($fscanf(file, "%d %d %d", chain, length, inverted) == 3) begin
      expected_length[chain]   = length;
      expected_inverted[chain] = inverted[0];
    end
    $fclose(file);
  endtask

  // ==========================================================================
  // Shift pass
  // ==========================================================================

  logic sent[CHAINS][CYCLES];
  logic seen[CHAINS][CYCLES];

  // Outputs are sampled and inputs driven at each falling edge
  task automatic shift(input logic core_clock, input logic apb_clock);
    @(negedge tick);
    run_clk  = core_clock;
    run_pclk = apb_clock;
    for (int t = 0; t < CYCLES; t++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][t] = scan_out[chain];
        sent[chain][t] = 1'($urandom);
        scan_in[chain] = sent[chain][t];
      end
      @(negedge tick);
    end
  endtask

  // Output that repeats the input behind a length, from then on
  function automatic bit repeats(input int chain, input int length, input logic inverted);
    for (int t = length; t < CYCLES; t++) begin
      if (seen[chain][t] !== (sent[chain][t - length] ^ inverted))
        return 0;
    end
    return 1;
  endfunction

  function automatic bit holds(input int chain);
    for (int t = 1; t < CYCLES; t++) begin
      if (seen[chain][t] !== seen[chain][0] || $isunknown(seen[chain][t]))
        return 0;
    end
    return 1;
  endfunction

  function automatic bit own_clock_runs(input int chain, input logic core_clock, input logic apb_clock);
    return (chain == APB_CHAIN) ? apb_clock : core_clock;
  endfunction

  // ==========================================================================
  // Checks
  // ==========================================================================

  int   measured_length[CHAINS];
  logic measured_inverted[CHAINS];
  bit   chain_passed[CHAINS];
  int   failures;

  // Shortest length and polarity under which the output repeats the input
  task automatic measure();
    for (int chain = 0; chain < CHAINS; chain++) begin
      measured_length[chain] = 0;
      measured_inverted[chain] = 1'bx;
      for (int length = 1; length <= LONGEST && measured_length[chain] == 0; length++) begin
        for (int inverted = 0; inverted < 2; inverted++) begin
          if (measured_length[chain] == 0 && repeats(chain, length, 1'(inverted))) begin
            measured_length[chain] = length;
            measured_inverted[chain] = 1'(inverted);
          end
        end
      end
    end
  endtask

  // A chain shifts with its own clock and holds with only the other one
  task automatic check_clock(input logic core_clock, input logic apb_clock, input string name);
    shift(core_clock, apb_clock);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (own_clock_runs(chain, core_clock, apb_clock)) begin
        if (!repeats(chain, expected_length[chain], expected_inverted[chain])) begin
          $display("scan: chain %0d does not shift with %s alone", chain, name);
          chain_passed[chain] = 0;
        end
      end else if (!holds(chain)) begin
        $display("scan: chain %0d moves with %s alone", chain, name);
        chain_passed[chain] = 0;
      end
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    int flops;
    run_clk  = 1'b0;
    run_pclk = 1'b0;
    scan_in  = '0;
    read_chains();

    // Both clocks
    shift(1'b1, 1'b1);
    measure();
    for (int chain = 0; chain < CHAINS; chain++) begin
      chain_passed[chain] = measured_length[chain] == expected_length[chain] &&
                            measured_inverted[chain] === expected_inverted[chain] &&
                            repeats(chain, expected_length[chain], expected_inverted[chain]);
    end

    // Each clock alone
    check_clock(1'b1, 1'b0, "clk");
    check_clock(1'b0, 1'b1, "pclk");

    // Report
    $display("scan: chain  length  expected  inverted  expected  result");
    failures = 0;
    flops = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan: %5d  %6s  %8d  %8s  %8d  %s", chain,
               measured_length[chain] == 0 ? "-" : $sformatf("%0d", measured_length[chain]), expected_length[chain],
               measured_length[chain] == 0 ? "-" : $sformatf("%0d", measured_inverted[chain]),
               expected_inverted[chain], chain_passed[chain] ? "pass" : "FAIL");
      failures += chain_passed[chain] ? 0 : 1;
      flops += measured_length[chain];
    end
    if (failures == 0) begin
      $display("scan: pass, %0d chains of %0d flip-flops shifted at %0.0f ns", CHAINS, flops, PERIOD_NS);
    end else begin
      $error("scan: %0d of %0d chains FAIL", failures, CHAINS);
    end
    $finish;
  end

endmodule
