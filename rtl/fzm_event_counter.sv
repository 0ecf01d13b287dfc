// ============================================================================
// fzm_event_counter.sv : saturating event counter with clear
// ============================================================================

module fzm_event_counter #(
  parameter int WIDTH  = 16,
  parameter int STEP_W = 1
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              clear,
  input  logic [STEP_W-1:0] step,
  output logic [WIDTH-1:0]  count
);

  localparam int LOW_W  = WIDTH / 2;
  localparam int HIGH_W = WIDTH - LOW_W;

  logic              count_clock;
  logic              enable;
  logic              step_one;
  logic              step_two;
  logic              low_carry;
  logic [LOW_W-1:0]  low_sum;
  logic [HIGH_W-1:0] high_sum;
  logic              saturated;

  // Step of 0, 1 or 2
  assign step_one = step[0];
  if (STEP_W > 1) begin : g_step_two
    assign step_two = step[1];
  end else begin : g_step_one
    assign step_two = 1'b0;
  end

  // The carry out of the low half is found beside its sum, so the two
  // halves add in parallel.
  assign low_carry = (step_one & (&count[LOW_W-1:0])) | (step_two & (&count[LOW_W-1:1]));
  assign low_sum   = count[LOW_W-1:0] + LOW_W'(step);
  assign high_sum  = count[WIDTH-1:LOW_W] + HIGH_W'(low_carry);
  assign saturated = low_carry & (&count[WIDTH-1:LOW_W]);

  // Events of the clearing cycle count after the clear
  assign enable = ~rst_n | clear | (step != '0);

  fzm_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gclk        (count_clock)
  );

  always_ff @(posedge count_clock) begin
    if (!rst_n) begin
      count <= '0;
    end else if (clear) begin
      count <= WIDTH'(step);
    end else if (saturated) begin
      count <= '1;
    end else begin
      count <= {high_sum, low_sum};
    end
  end

endmodule
