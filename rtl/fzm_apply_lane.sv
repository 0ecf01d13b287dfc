// ============================================================================
// fzm_apply_lane.sv : complex product lane of the apply unit
// ============================================================================

module fzm_apply_lane (
  input  logic        second,
  input  logic [15:0] filter_real,
  input  logic [15:0] filter_imag,
  input  logic [16:0] filter_sum,
  input  logic [59:0] first_digits,
  input  logic [59:0] second_digits,
  output logic [28:0] product_shared,
  output logic [28:0] product_real,
  output logic [28:0] product_imag
);

  // Received element of this half
  logic [59:0] digits;

  assign digits = second ? second_digits : first_digits;

  // Three-multiplier complex product: with F = a + jb and y = c + jd,
  // shared = c(a+b), real = a(d-c), imag = b(c+d), so that
  // Re = shared - imag and Im = shared + real.
  fzm_apply_multiplier #(
    .WIDTH     (17),
    .DIGITS    (6),
    .PRODUCT_W (29)
  ) u_shared (
    .multiplicand (filter_sum),
    .digits       (digits[59:42]),
    .product      (product_shared)
  );

  fzm_apply_multiplier #(
    .WIDTH     (16),
    .DIGITS    (7),
    .PRODUCT_W (29)
  ) u_real (
    .multiplicand (filter_real),
    .digits       (digits[41:21]),
    .product      (product_real)
  );

  fzm_apply_multiplier #(
    .WIDTH     (16),
    .DIGITS    (7),
    .PRODUCT_W (29)
  ) u_imag (
    .multiplicand (filter_imag),
    .digits       (digits[20:0]),
    .product      (product_imag)
  );

endmodule
