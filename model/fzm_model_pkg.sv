// ============================================================================
// fzm_model_pkg.sv : bit-exact reference model of the detector
// ============================================================================

package fzm_model_pkg;

  // Every function carries a no_inline_task comment: benches call them from
  // many places, and inlined copies made the simulator's build take minutes.

  // ==========================================================================
  // Rounding and saturation
  // ==========================================================================

  function automatic longint rnd(input longint x, input int s);
    /* verilator no_inline_task */
    longint half;
    if (s < 0)
      return x <<< -s;
    if (s == 0)
      return x;
    half = longint'(1) <<< (s - 1);
    if (x >= 0)
      return (x + half) >>> s;
    return -((-x + half) >>> s);
  endfunction

  function automatic longint sat(input longint x, input int n);
    /* verilator no_inline_task */
    longint high;
    longint low;
    high = (longint'(1) <<< (n - 1)) - 1;
    low = -(longint'(1) <<< (n - 1));
    if (x > high)
      return high;
    if (x < low)
      return low;
    return x;
  endfunction

  function automatic int store(input longint x, input int s, input int n);
    /* verilator no_inline_task */
    return int'(sat(rnd(x, s), n));
  endfunction

  // ==========================================================================
  // Reciprocal
  // ==========================================================================

  function automatic int seed(input int index);
    /* verilator no_inline_task */
    int divisor;
    divisor = 257 + 2 * index;
    return ((1 << 21) + divisor) / (2 * divisor);
  endfunction

  // The flag shares its name with the sat function, which recip does not call.
  /* verilator lint_off VARHIDDEN */
  function automatic void recip(input longint a, output int r, output int e, output bit sat);
    /* verilator no_inline_task */
  /* verilator lint_on VARHIDDEN */
    longint divisor;
    longint mantissa;
    longint product;
    longint correction;
    longint estimate;
    int position;
    int s;

    // Saturated divisor
    divisor = a;
    sat = 0;
    if (divisor <= 0) begin
      divisor = 1;
      sat = 1;
    end

    // Normalize
    position = 0;
    while ((divisor >>> (position + 1)) != 0)
      position++;
    mantissa = rnd(divisor, position - 15);
    if (mantissa == (longint'(1) <<< 16)) begin
      mantissa = longint'(1) <<< 15;
      position++;
    end
    e = position - 18;

    // Seed and one Newton step
    s = seed(int'((mantissa >>> 8) & 127));
    product = mantissa * s;
    correction = rnd((longint'(1) <<< 28) - product, 12);
    estimate = s * correction;
    r = int'(rnd(estimate, 12));
  endfunction

  // ==========================================================================
  // Filter recursion and unbiasing
  // ==========================================================================

  function automatic void filter(input int h_re[4][4], input int h_im[4][4], input int d[4], input bit unbias,
                                 output int f_re[4][4], output int f_im[4][4], output int sat_count);
    /* verilator no_inline_task */
    int g_re[4][4];
    int g_im[4][4];
    int c_re[4];
    int c_im[4];
    int v_re[4];
    int v_im[4];
    int r;
    int e;
    bit saturated;
    bit nonzero;
    longint sum_re;
    longint sum_im;
    longint a;

    sat_count = 0;
    for (int i = 0; i < 4; i++) begin
      for (int m = 0; m < 4; m++) begin
        g_re[i][m] = 0;
        g_im[i][m] = 0;
      end
      v_re[i] = 0;
      v_im[i] = 0;
    end

    for (int k = 0; k < 4; k++) begin

      // Projection and residual
      if (k == 0) begin
        for (int m = 0; m < 4; m++) begin
          c_re[m] = h_re[0][m] << 2;
          c_im[m] = h_im[0][m] << 2;
        end
      end else begin
        for (int j = 0; j < k; j++) begin
          sum_re = 0;
          sum_im = 0;
          for (int m = 0; m < 4; m++) begin
            sum_re += longint'(g_re[j][m]) * h_re[k][m] - longint'(g_im[j][m]) * h_im[k][m];
            sum_im += longint'(g_re[j][m]) * h_im[k][m] + longint'(g_im[j][m]) * h_re[k][m];
          end
          v_re[j] = store(sum_re, 11, 16);
          v_im[j] = store(sum_im, 11, 16);
        end
        for (int m = 0; m < 4; m++) begin
          sum_re = longint'(h_re[k][m]) <<< 11;
          sum_im = longint'(h_im[k][m]) <<< 11;
          for (int j = 0; j < k; j++) begin
            sum_re -= longint'(h_re[j][m]) * v_re[j] - longint'(h_im[j][m]) * v_im[j];
            sum_im -= longint'(h_re[j][m]) * v_im[j] + longint'(h_im[j][m]) * v_re[j];
          end
          c_re[m] = store(sum_re, 9, 16);
          c_im[m] = store(sum_im, 9, 16);
        end
      end

      // Divisor and reciprocal
      a = longint'(d[k]) <<< 12;
      nonzero = 0;
      for (int m = 0; m < 4; m++) begin
        a += longint'(c_re[m]) * h_re[k][m] + longint'(c_im[m]) * h_im[k][m];
        if (c_re[m] != 0 || c_im[m] != 0)
          nonzero = 1;
      end
      recip(sat(rnd(a, 6), 24), r, e, saturated);
      if (saturated && nonzero)
        sat_count++;

      // New row
      for (int m = 0; m < 4; m++) begin
        g_re[k][m] = store(longint'(c_re[m]) * r, 17 + e, 16);
        g_im[k][m] = store(-longint'(c_im[m]) * r, 17 + e, 16);
      end

      // Row update
      for (int j = 0; j < k; j++) begin
        for (int m = 0; m < 4; m++) begin
          sum_re = (longint'(g_re[j][m]) <<< 11) - (longint'(v_re[j]) * g_re[k][m] - longint'(v_im[j]) * g_im[k][m]);
          sum_im = (longint'(g_im[j][m]) <<< 11) - (longint'(v_re[j]) * g_im[k][m] + longint'(v_im[j]) * g_re[k][m]);
          g_re[j][m] = store(sum_re, 11, 16);
          g_im[j][m] = store(sum_im, 11, 16);
        end
      end
    end

    // Unbiasing
    for (int i = 0; i < 4; i++) begin
      if (!unbias) begin
        for (int m = 0; m < 4; m++) begin
          f_re[i][m] = g_re[i][m];
          f_im[i][m] = g_im[i][m];
        end
      end else begin
        a = 0;
        nonzero = 0;
        for (int m = 0; m < 4; m++) begin
          a += longint'(g_re[i][m]) * h_re[i][m] - longint'(g_im[i][m]) * h_im[i][m];
          if (g_re[i][m] != 0 || g_im[i][m] != 0)
            nonzero = 1;
        end
        recip(sat(rnd(a, 4), 24), r, e, saturated);
        if (saturated && nonzero)
          sat_count++;
        for (int m = 0; m < 4; m++) begin
          f_re[i][m] = store(longint'(g_re[i][m]) * r, 15 + e, 16);
          f_im[i][m] = store(longint'(g_im[i][m]) * r, 15 + e, 16);
        end
      end
    end
  endfunction

  // ==========================================================================
  // Hard decisions
  // ==========================================================================

  function automatic int threshold_count(input logic [1:0] modulation);
    /* verilator no_inline_task */
    case (modulation)
      2'd0:    return 0;
      2'd1:    return 1;
      2'd2:    return 3;
      default: return 7;
    endcase
  endfunction

  function automatic int threshold(input logic [1:0] modulation, input int j);
    /* verilator no_inline_task */
    int table_16[1] = '{5181};
    int table_64[3] = '{2528, 5056, 7584};
    int table_256[7] = '{1257, 2513, 3770, 5026, 6283, 7540, 8796};
    case (modulation)
      2'd1:    return table_16[j - 1];
      2'd2:    return table_64[j - 1];
      default: return table_256[j - 1];
    endcase
  endfunction

  function automatic int level(input int part, input logic [1:0] modulation);
    /* verilator no_inline_task */
    int magnitude;
    int count;
    magnitude = (part < 0) ? -part : part;
    count = 0;
    for (int j = 1; j <= threshold_count(modulation); j++)
      if (magnitude > threshold(modulation, j))
        count++;
    return count;
  endfunction

  // Amplitude bits of one part, b2 in bit 0, b4 in bit 1, b6 in bit 2
  function automatic logic [2:0] amplitude_bits(input int level_index, input logic [1:0] modulation);
    /* verilator no_inline_task */
    logic [2:0] gray_64[4] = '{3'b010, 3'b000, 3'b001, 3'b011};
    logic [2:0] gray_256[8] = '{3'b110, 3'b010, 3'b000, 3'b100, 3'b101, 3'b001, 3'b011, 3'b111};
    case (modulation)
      2'd0:    return 3'b000;
      2'd1:    return {2'b00, level_index[0]};
      2'd2:    return gray_64[level_index];
      default: return gray_256[level_index];
    endcase
  endfunction

  function automatic logic [7:0] slice(input int x_re, input int x_im, input logic [1:0] modulation);
    /* verilator no_inline_task */
    logic [7:0] bits;
    logic [2:0] amplitude_re;
    logic [2:0] amplitude_im;
    amplitude_re = amplitude_bits(level(x_re, modulation), modulation);
    amplitude_im = amplitude_bits(level(x_im, modulation), modulation);
    bits[0] = (x_re < 0);
    bits[1] = (x_im < 0);
    for (int n = 0; n < 3; n++) begin
      bits[2 + 2 * n] = amplitude_re[n];
      bits[3 + 2 * n] = amplitude_im[n];
    end
    return bits;
  endfunction

  // ==========================================================================
  // Apply
  // ==========================================================================

  function automatic void equalize(input int f_re[4][4], input int f_im[4][4], input int y_re[4], input int y_im[4],
                                   output int x_re[4], output int x_im[4]);
    /* verilator no_inline_task */
    longint sum_re;
    longint sum_im;
    for (int k = 0; k < 4; k++) begin
      sum_re = 0;
      sum_im = 0;
      for (int m = 0; m < 4; m++) begin
        sum_re += longint'(f_re[k][m]) * y_re[m] - longint'(f_im[k][m]) * y_im[m];
        sum_im += longint'(f_re[k][m]) * y_im[m] + longint'(f_im[k][m]) * y_re[m];
      end
      x_re[k] = store(sum_re, 9, 16);
      x_im[k] = store(sum_im, 9, 16);
    end
  endfunction

  function automatic logic [159:0] apply(input int f_re[4][4], input int f_im[4][4], input int y_re[4],
                                         input int y_im[4], input logic [1:0] modulation);
    /* verilator no_inline_task */
    logic [159:0] word;
    int x_re[4];
    int x_im[4];
    equalize(f_re, f_im, y_re, y_im, x_re, x_im);
    for (int k = 0; k < 4; k++) begin
      word[40 * k +: 16] = x_re[k][15:0];
      word[40 * k + 16 +: 16] = x_im[k][15:0];
      word[40 * k + 32 +: 8] = slice(x_re[k], x_im[k], modulation);
    end
    return word;
  endfunction

  // ==========================================================================
  // Word formats
  // ==========================================================================

  function automatic logic [127:0] g_row_word(input int f_re[4][4], input int f_im[4][4], input int row);
    /* verilator no_inline_task */
    logic [127:0] word;
    for (int m = 0; m < 4; m++) begin
      word[32 * m +: 16] = f_re[row][m][15:0];
      word[32 * m + 16 +: 16] = f_im[row][m][15:0];
    end
    return word;
  endfunction

  function automatic void unpack_column(input logic [127:0] word, output int h_re[4], output int h_im[4],
                                        output int d, output int block);
    /* verilator no_inline_task */
    for (int m = 0; m < 4; m++) begin
      h_re[m] = int'($signed(word[24 * m +: 12]));
      h_im[m] = int'($signed(word[24 * m + 12 +: 12]));
    end
    d = int'(word[111:96]);
    block = int'(word[120:112]);
  endfunction

  function automatic void unpack_vector(input logic [95:0] word, output int y_re[4], output int y_im[4]);
    /* verilator no_inline_task */
    for (int m = 0; m < 4; m++) begin
      y_re[m] = int'($signed(word[24 * m +: 12]));
      y_im[m] = int'($signed(word[24 * m + 12 +: 12]));
    end
  endfunction

  function automatic logic [127:0] pack_column(input int h_re[4], input int h_im[4], input int d, input int block);
    /* verilator no_inline_task */
    logic [127:0] word;
    word = '0;
    for (int m = 0; m < 4; m++) begin
      word[24 * m +: 12] = h_re[m][11:0];
      word[24 * m + 12 +: 12] = h_im[m][11:0];
    end
    word[111:96] = d[15:0];
    word[120:112] = block[8:0];
    return word;
  endfunction

  function automatic logic [95:0] pack_vector(input int y_re[4], input int y_im[4]);
    /* verilator no_inline_task */
    logic [95:0] word;
    for (int m = 0; m < 4; m++) begin
      word[24 * m +: 12] = y_re[m][11:0];
      word[24 * m + 12 +: 12] = y_im[m][11:0];
    end
    return word;
  endfunction

  // Four column words in, four G buffer rows out
  function automatic void filter_words(input logic [127:0] column[4], input bit unbias,
                                       output logic [127:0] row[4], output int sat_count);
    /* verilator no_inline_task */
    int h_re[4][4];
    int h_im[4][4];
    int d[4];
    int block;
    int f_re[4][4];
    int f_im[4][4];
    for (int k = 0; k < 4; k++)
      unpack_column(column[k], h_re[k], h_im[k], d[k], block);
    filter(h_re, h_im, d, unbias, f_re, f_im, sat_count);
    for (int i = 0; i < 4; i++)
      row[i] = g_row_word(f_re, f_im, i);
  endfunction

  // G buffer rows and a vector word in, output word out
  function automatic logic [159:0] apply_words(input logic [127:0] row[4], input logic [95:0] vector,
                                               input logic [1:0] modulation);
    /* verilator no_inline_task */
    int f_re[4][4];
    int f_im[4][4];
    int y_re[4];
    int y_im[4];
    for (int i = 0; i < 4; i++) begin
      for (int m = 0; m < 4; m++) begin
        f_re[i][m] = int'($signed(row[i][32 * m +: 16]));
        f_im[i][m] = int'($signed(row[i][32 * m + 16 +: 16]));
      end
    end
    unpack_vector(vector, y_re, y_im);
    return apply(f_re, f_im, y_re, y_im, modulation);
  endfunction

endpackage
