// ============================================================================
// fzm_reference_pkg.sv : double-precision MMSE detector and test helpers
// ============================================================================

package fzm_reference_pkg;

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  // Use a local xorshift generator, so that every simulator writes the same cases.
  class random_source;
    longint unsigned state;

    function new(input longint unsigned seed_value);
      state = seed_value;
    endfunction

    function real uniform();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return (real'(state >> 11) + 0.5) / 9007199254740992.0;
    endfunction

    function int uniform_int(input int count);
      return int'($floor(uniform() * real'(count)));
    endfunction

    // Complex Gaussian of unit power
    function void gaussian(output real re, output real im);
      real radius;
      real angle;
      radius = $sqrt(-$ln(uniform()));
      angle = 6.283185307179586 * uniform();
      re = radius * $cos(angle);
      im = radius * $sin(angle);
    endfunction
  endclass

  function automatic int quantize(input real x, input int frac, input int width);
    real scaled;
    longint value;
    scaled = x * (2.0 ** frac);
    value = (scaled >= 0.0) ? longint'($floor(scaled + 0.5)) : -longint'($floor(-scaled + 0.5));
    return int'(fzm_model_pkg::sat(value, width));
  endfunction

  // ==========================================================================
  // MMSE filter
  // ==========================================================================

  // Returns 0 when H^H H + D is singular to working precision.
  function automatic bit mmse(input real h_re[4][4], input real h_im[4][4], input real d[4], input bit unbias,
                              output real f_re[4][4], output real f_im[4][4]);
    real a_re[4][8];
    real a_im[4][8];
    real pivot_re;
    real pivot_im;
    real magnitude;
    real best;
    real factor_re;
    real factor_im;
    real swap;
    real gain;
    real scale;
    int pivot_row;

    // Augmented matrix [H^H H + D | H^H]
    scale = 0.0;
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        a_re[i][j] = (i == j) ? d[i] : 0.0;
        a_im[i][j] = 0.0;
        for (int m = 0; m < 4; m++) begin
          a_re[i][j] += h_re[i][m] * h_re[j][m] + h_im[i][m] * h_im[j][m];
          a_im[i][j] += h_re[i][m] * h_im[j][m] - h_im[i][m] * h_re[j][m];
        end
        if (i == j && a_re[i][j] > scale)
          scale = a_re[i][j];
      end
      for (int m = 0; m < 4; m++) begin
        a_re[i][4 + m] = h_re[i][m];
        a_im[i][4 + m] = -h_im[i][m];
      end
    end

    // Gauss-Jordan with partial pivoting
    for (int col = 0; col < 4; col++) begin
      pivot_row = col;
      best = -1.0;
      for (int i = col; i < 4; i++) begin
        magnitude = a_re[i][col] * a_re[i][col] + a_im[i][col] * a_im[i][col];
        if (magnitude > best) begin
          best = magnitude;
          pivot_row = i;
        end
      end
      if ($sqrt(best) <= 1.0e-12 * scale || best == 0.0)
        return 0;
      for (int j = 0; j < 8; j++) begin
        swap = a_re[col][j];
        a_re[col][j] = a_re[pivot_row][j];
        a_re[pivot_row][j] = swap;
        swap = a_im[col][j];
        a_im[col][j] = a_im[pivot_row][j];
        a_im[pivot_row][j] = swap;
      end
      pivot_re = a_re[col][col] / best;
      pivot_im = -a_im[col][col] / best;
      for (int j = 0; j < 8; j++) begin
        factor_re = a_re[col][j] * pivot_re - a_im[col][j] * pivot_im;
        factor_im = a_re[col][j] * pivot_im + a_im[col][j] * pivot_re;
        a_re[col][j] = factor_re;
        a_im[col][j] = factor_im;
      end
      for (int i = 0; i < 4; i++) begin
        if (i != col) begin
          factor_re = a_re[i][col];
          factor_im = a_im[i][col];
          for (int j = 0; j < 8; j++) begin
            a_re[i][j] -= factor_re * a_re[col][j] - factor_im * a_im[col][j];
            a_im[i][j] -= factor_re * a_im[col][j] + factor_im * a_re[col][j];
          end
        end
      end
    end

    // Unbiasing by the diagonal of G H
    for (int i = 0; i < 4; i++) begin
      gain = 0.0;
      for (int m = 0; m < 4; m++)
        gain += a_re[i][4 + m] * h_re[i][m] - a_im[i][4 + m] * h_im[i][m];
      for (int m = 0; m < 4; m++) begin
        f_re[i][m] = a_re[i][4 + m];
        f_im[i][m] = a_im[i][4 + m];
        if (unbias && gain > 0.0) begin
          f_re[i][m] /= gain;
          f_im[i][m] /= gain;
        end
      end
    end
    return 1;
  endfunction

  function automatic void equalize_real(input real f_re[4][4], input real f_im[4][4], input real y_re[4],
                                   input real y_im[4], output real x_re[4], output real x_im[4]);
    for (int k = 0; k < 4; k++) begin
      x_re[k] = 0.0;
      x_im[k] = 0.0;
      for (int m = 0; m < 4; m++) begin
        x_re[k] += f_re[k][m] * y_re[m] - f_im[k][m] * y_im[m];
        x_im[k] += f_re[k][m] * y_im[m] + f_im[k][m] * y_re[m];
      end
    end
  endfunction

  // ==========================================================================
  // Constellation of 3GPP TS 38.211 section 5.1
  // ==========================================================================

  function automatic int side(input logic [1:0] modulation);
    return 2 << modulation;
  endfunction

  function automatic real norm(input logic [1:0] modulation);
    real size;
    size = real'(side(modulation) * side(modulation));
    return $sqrt(2.0 * (size - 1.0) / 3.0);
  endfunction

  // Odd amplitude level of one part from its bits b2, b4, b6 (bits 0, 1, 2)
  function automatic int amplitude(input logic [2:0] bits, input logic [1:0] modulation);
    int value;
    value = 1;
    for (int n = int'(modulation) - 1; n >= 0; n--)
      value = (2 << (int'(modulation) - 1 - n)) - (1 - 2 * int'(bits[n])) * value;
    return value;
  endfunction

  // Integer threshold at frac 13, rounded from the decision midpoint
  function automatic int decision_threshold(input logic [1:0] modulation, input int j);
    return int'($floor(2.0 * j * 8192.0 / norm(modulation) + 0.5));
  endfunction

  function automatic logic [2:0] bits_of_level(input int level_index, input logic [1:0] modulation);
    for (int pattern = 0; pattern < 8; pattern++)
      if (pattern < (1 << modulation) && amplitude(pattern[2:0], modulation) == 2 * level_index + 1)
        return pattern[2:0];
    return 3'b000;
  endfunction

  function automatic logic [7:0] bits_of_levels(input bit negative_re, input bit negative_im, input int level_re,
                                                input int level_im, input logic [1:0] modulation);
    logic [7:0] bits;
    logic [2:0] amplitude_re;
    logic [2:0] amplitude_im;
    amplitude_re = bits_of_level(level_re, modulation);
    amplitude_im = bits_of_level(level_im, modulation);
    bits = '0;
    bits[0] = negative_re;
    bits[1] = negative_im;
    for (int n = 0; n < int'(modulation); n++) begin
      bits[2 + 2 * n] = amplitude_re[n];
      bits[3 + 2 * n] = amplitude_im[n];
    end
    return bits;
  endfunction

  // Nearest constellation point of a real symbol
  function automatic int level_real(input real x, input logic [1:0] modulation);
    int index;
    index = int'($floor((x < 0.0 ? -x : x) * norm(modulation) / 2.0));
    if (index > side(modulation) / 2 - 1)
      index = side(modulation) / 2 - 1;
    return index;
  endfunction

  function automatic logic [7:0] slice_real(input real x_re, input real x_im, input logic [1:0] modulation);
    return bits_of_levels(x_re < 0.0, x_im < 0.0, level_real(x_re, modulation), level_real(x_im, modulation),
                          modulation);
  endfunction

endpackage
