// ============================================================================
// fzm_apply_multiplier.sv : radix-4 product of a recoded operand
// ============================================================================

module fzm_apply_multiplier #(
  parameter int WIDTH     = 16,
  parameter int DIGITS    = 7,
  parameter int PRODUCT_W = 29
) (
  input  logic [WIDTH-1:0]     multiplicand,
  input  logic [3*DIGITS-1:0]  digits,
  output logic [PRODUCT_W-1:0] product
);

  localparam int ROW_W = WIDTH + 1;

  // Each row keeps its sign bit inverted instead of extending it, and one
  // constant takes back the 2^WIDTH that every row then carries.
  localparam logic [PRODUCT_W-1:0] SIGN_OFFSET = sign_offset();

  function automatic logic [PRODUCT_W-1:0] sign_offset();
    logic [PRODUCT_W-1:0] offset;
    offset = '0;
    for (int j = 0; j < DIGITS; j++) begin
      offset = offset - (PRODUCT_W'(1) << (WIDTH + 2 * j));
    end
    return offset;
  endfunction

  // Partial products
  logic signed [ROW_W-1:0] single;
  logic signed [ROW_W-1:0] double;

  assign single = ROW_W'($signed(multiplicand));
  assign double = {multiplicand, 1'b0};

  always_comb begin
    logic [ROW_W-1:0] selected;
    logic [ROW_W-1:0] row;
    logic             negative;

    product = SIGN_OFFSET;
    for (int j = 0; j < DIGITS; j++) begin
      negative = digits[3*j+2];
      selected = ({ROW_W{digits[3*j]}} & single) | ({ROW_W{digits[3*j+1]}} & double);
      row      = selected ^ {ROW_W{negative}};
      product  = product + (PRODUCT_W'({~row[ROW_W-1], row[ROW_W-2:0]}) << (2 * j))
                         + (PRODUCT_W'(negative) << (2 * j));
    end
  end

endmodule
