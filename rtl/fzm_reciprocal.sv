// ============================================================================
// fzm_reciprocal.sv : pipelined reciprocal with seed table and Newton step
// ============================================================================

module fzm_reciprocal (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               load,
  input  logic signed [23:0] divisor,
  input  logic               row_nonzero,
  output logic [15:0]        result,
  output logic signed [5:0]  exponent,
  output logic               saturated_event
);

  // --------------------------------------------------------------------------
  // Seed table
  // --------------------------------------------------------------------------

  function automatic logic [11:0] seed_of(input int index);
    int denominator;
    denominator = 257 + 2 * index;
    return 12'((2 ** 21 + denominator) / (2 * denominator));
  endfunction

  function automatic logic [128*12-1:0] seed_table();
    logic [128*12-1:0] entries;
    for (int index = 0; index < 128; index++) begin
      entries[index*12 +: 12] = seed_of(index);
    end
    return entries;
  endfunction

  localparam logic [128*12-1:0] SEED_TABLE = seed_table();

  // --------------------------------------------------------------------------
  // Divisor register
  // --------------------------------------------------------------------------

  logic               divisor_clock;
  logic               divisor_valid;
  logic signed [23:0] divisor_q;
  logic               nonzero_q;

  fzm_clock_gate u_divisor_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gclk        (divisor_clock)
  );

  always_ff @(posedge divisor_clock) begin
    divisor_q <= divisor;
    nonzero_q <= row_nonzero;
  end

  // --------------------------------------------------------------------------
  // Normalize
  // --------------------------------------------------------------------------

  // A divisor of zero or less is taken as one LSB
  logic        divisor_positive;
  logic [22:0] magnitude;
  logic [4:0]  leading_zeros;
  logic [15:0] normal_next;

  assign divisor_positive = !divisor_q[23] && (divisor_q != '0);
  assign magnitude        = divisor_positive ? divisor_q[22:0] : 23'd1;

  always_comb begin
    leading_zeros = 5'd22;
    for (int bit_index = 0; bit_index < 23; bit_index++) begin
      if (magnitude[bit_index]) begin
        leading_zeros = 5'(22 - bit_index);
      end
    end
  end

  // Bits 21:6 below the leading one, which lands on bit 22
  assign normal_next = 16'((magnitude << leading_zeros) >> 6);

  logic        normal_clock;
  logic        normal_valid;
  logic [15:0] normal_q;
  logic [4:0]  position_q;

  fzm_clock_gate u_normal_gate (
    .clk         (clk),
    .enable      (divisor_valid),
    .test_enable (scan_en),
    .gclk        (normal_clock)
  );

  always_ff @(posedge normal_clock) begin
    normal_q   <= normal_next;
    position_q <= 5'd22 - leading_zeros;
  end

  // --------------------------------------------------------------------------
  // Mantissa rounding and seed
  // --------------------------------------------------------------------------

  logic [16:0]       mantissa_sum;
  logic [15:0]       mantissa;
  logic [5:0]        position;
  logic [11:0]       seed;

  // Rounding up to 2^16 moves the leading one up by one place
  assign mantissa_sum = {2'b01, normal_q[15:1]} + 17'(normal_q[0]);
  assign mantissa     = mantissa_sum[16] ? 16'h8000 : mantissa_sum[15:0];
  assign position     = 6'(position_q) + 6'(mantissa_sum[16]);
  assign seed         = SEED_TABLE[mantissa[14:8]*12 +: 12];

  logic              seed_clock;
  logic              seed_valid;
  logic [15:0]       mantissa_q;
  logic [11:0]       seed_q;
  logic signed [5:0] exponent_q;

  fzm_clock_gate u_seed_gate (
    .clk         (clk),
    .enable      (normal_valid),
    .test_enable (scan_en),
    .gclk        (seed_clock)
  );

  always_ff @(posedge seed_clock) begin
    mantissa_q <= mantissa;
    seed_q     <= seed;
    exponent_q <= $signed(position) - 6'sd18;
  end

  // --------------------------------------------------------------------------
  // Newton step, first product
  // --------------------------------------------------------------------------

  logic [27:0] estimate;
  logic [16:0] correction;

  assign estimate   = mantissa_q * seed_q;
  assign correction = 17'((29'(2 ** 28) + 29'd2048 - 29'(estimate)) >> 12);

  logic              newton_clock;
  logic [16:0]       correction_q;
  logic [11:0]       newton_seed_q;
  logic signed [5:0] newton_exponent_q;

  fzm_clock_gate u_newton_gate (
    .clk         (clk),
    .enable      (seed_valid),
    .test_enable (scan_en),
    .gclk        (newton_clock)
  );

  always_ff @(posedge newton_clock) begin
    correction_q      <= correction;
    newton_seed_q     <= seed_q;
    newton_exponent_q <= exponent_q;
  end

  // --------------------------------------------------------------------------
  // Newton step, second product
  // --------------------------------------------------------------------------

  logic [28:0] refined;

  assign refined = newton_seed_q * correction_q;
  assign result  = 16'((30'(refined) + 30'd2048) >> 12);
  assign exponent    = newton_exponent_q;

  // --------------------------------------------------------------------------
  // Stage valid bits and event
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      divisor_valid   <= 1'b0;
      normal_valid    <= 1'b0;
      seed_valid      <= 1'b0;
      saturated_event <= 1'b0;
    end else begin
      divisor_valid   <= load;
      normal_valid    <= divisor_valid;
      seed_valid      <= normal_valid;
      saturated_event <= divisor_valid && !divisor_positive && nonzero_q;
    end
  end

endmodule
