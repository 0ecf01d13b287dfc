// ============================================================================
// fzm_apply_pkg.sv : apply latency, G row placement and recoding
// ============================================================================

package fzm_apply_pkg;

  // Edges from the one that takes a vector to the first that takes its output
  localparam int APPLY_LATENCY = 13;

  // ==========================================================================
  // G row placement
  // ==========================================================================

  function automatic logic [2:0] block_bank(input logic [8:0] block);
    return 3'(block % 9'd5);
  endfunction

  function automatic logic [5:0] block_line(input logic [8:0] block);
    return 6'(block / 9'd5);
  endfunction

  // ==========================================================================
  // Radix-4 recoding
  // ==========================================================================

  // Digit over bits {2j+1, 2j, 2j-1} as {negative, double, single}; its value
  // is (negative ? -1 : 1) * (single + 2 * double).
  function automatic logic [2:0] booth_digit(input logic [2:0] window);
    return {window[2],
            (window[2] & ~window[1] & ~window[0]) | (~window[2] & window[1] & window[0]),
            window[1] ^ window[0]};
  endfunction

endpackage
