// ============================================================================
// fzm_model_check.sv : self-test of the reference model
// ============================================================================

// Checks compare values of mixed widths as longint.
/* verilator lint_off WIDTHEXPAND */

module fzm_model_check;

  import fzm_model_pkg::*;
  import fzm_reference_pkg::*;

  int errors = 0;
  int checks = 0;

  task automatic expect_equal(input string name, input longint got, input longint want);
    checks++;
    if (got != want) begin
      errors++;
      if (errors <= 20)
        $display("FAIL %s: got %0d, expected %0d", name, got, want);
    end
  endtask

  // ==========================================================================
  // Reciprocal
  // ==========================================================================

  task automatic check_reciprocal();
    int r;
    int e;
    bit saturated;
    real error;
    real worst;
    real exact;
    random_source source;
    longint a;

    // Seed table range
    expect_equal("seed 0", seed(0), 4080);
    expect_equal("seed 127", seed(127), 2052);

    // Every mantissa, with a = m << 3 so that p = 18 and e = 0
    worst = 0.0;
    for (int m = 32768; m < 65536; m++) begin
      recip(longint'(m) <<< 3, r, e, saturated);
      exact = 1073741824.0 / real'(m);
      error = (real'(r) - exact) / exact;
      if (error < 0.0)
        error = -error;
      if (error > worst)
        worst = error;
      checks++;
      if (error >= 2.0 ** -14 || e != 0 || saturated || r < 16384 || r > 32768) begin
        errors++;
        $display("FAIL recip m=%0d: r=%0d e=%0d error=%g", m, r, e, error);
      end
    end
    $display("recip: worst relative error over 32768 mantissas %.3e (2^%.2f)", worst, $ln(worst) / $ln(2.0));

    // Divisors of zero or less
    recip(0, r, e, saturated);
    expect_equal("recip 0 sat", saturated, 1);
    expect_equal("recip 0 r", r, 32768);
    expect_equal("recip 0 e", e, -18);
    recip(-8388608, r, e, saturated);
    expect_equal("recip min sat", saturated, 1);
    expect_equal("recip min r", r, 32768);
    expect_equal("recip min e", e, -18);

    // Mantissa rounding up to 2^16
    recip(8388607, r, e, saturated);
    expect_equal("recip max r", r, 32768);
    expect_equal("recip max e", e, 5);
    expect_equal("recip max sat", saturated, 0);
    recip(1, r, e, saturated);
    expect_equal("recip 1 r", r, 32768);
    expect_equal("recip 1 e", e, -18);
    expect_equal("recip 1 sat", saturated, 0);

    // Random divisors against 2^18 / a
    worst = 0.0;
    source = new(64'h0123_4567_89AB_CDEF);
    for (int n = 0; n < 100000; n++) begin
      a = 1 + source.uniform_int(8388607);
      if (n % 3 == 0)
        a = 1 + (a >> source.uniform_int(22));
      recip(a, r, e, saturated);
      exact = 262144.0 / real'(a);
      error = (real'(r) * (2.0 ** (-15 - e)) - exact) / exact;
      if (error < 0.0)
        error = -error;
      if (error > worst)
        worst = error;
    end
    checks++;
    if (worst >= 2.0 ** -14 + 2.0 ** -16) begin
      errors++;
      $display("FAIL recip random divisors: worst relative error %g", worst);
    end
    $display("recip: worst relative error over 100000 divisors %.3e", worst);
  endtask

  // ==========================================================================
  // Hand-worked filters
  // ==========================================================================

  task automatic check_hand_cases();
    int h_re[4][4];
    int h_im[4][4];
    int d[4];
    int f_re[4][4];
    int f_im[4][4];
    int sat_count;
    int y_re[4];
    int y_im[4];
    int r;
    int e;
    bit saturated;
    logic [159:0] word;

    // RECIP(1.25) and RECIP(0.19995)
    recip(327680, r, e, saturated);
    expect_equal("recip 1.25 r", r, 26214);
    expect_equal("recip 1.25 e", e, 0);
    recip(52416, r, e, saturated);
    expect_equal("recip 52416 r", r, 20485);
    expect_equal("recip 52416 e", e, -3);

    // H = 0.5 I, no noise: F = G = 2 I
    for (int k = 0; k < 4; k++) begin
      for (int m = 0; m < 4; m++) begin
        h_re[k][m] = (k == m) ? 1024 : 0;
        h_im[k][m] = 0;
      end
      d[k] = 0;
    end
    for (int unbias = 0; unbias < 2; unbias++) begin
      filter(h_re, h_im, d, unbias[0], f_re, f_im, sat_count);
      for (int i = 0; i < 4; i++)
        for (int m = 0; m < 4; m++) begin
          expect_equal("diag f_re", f_re[i][m], (i == m) ? 4096 : 0);
          expect_equal("diag f_im", f_im[i][m], 0);
        end
      expect_equal("diag sat", sat_count, 0);
    end
    for (int m = 0; m < 4; m++) begin
      y_re[m] = 512;
      y_im[m] = -512;
    end
    word = apply(f_re, f_im, y_re, y_im, 2'd3);
    for (int k = 0; k < 4; k++) begin
      expect_equal("diag x_re", $signed(word[40 * k +: 16]), 4096);
      expect_equal("diag x_im", $signed(word[40 * k + 16 +: 16]), -4096);
    end

    // H = 0.5 I, d = 1.0: G = 0.4 I and F = 2 I
    for (int k = 0; k < 4; k++)
      d[k] = 4096;
    filter(h_re, h_im, d, 1'b0, f_re, f_im, sat_count);
    expect_equal("noisy g", f_re[2][2], 819);
    filter(h_re, h_im, d, 1'b1, f_re, f_im, sat_count);
    expect_equal("noisy f", f_re[2][2], 4096);
    expect_equal("noisy off-diagonal", f_re[2][1], 0);
  endtask

  // ==========================================================================
  // Padded blocks
  // ==========================================================================

  task automatic check_padding();
    int h_re[4][4];
    int h_im[4][4];
    int d[4];
    int f_re[4][4];
    int f_im[4][4];
    int sat_count;
    int y_re[4];
    int y_im[4];
    real re;
    real im;
    logic [3:0] live;
    logic [159:0] word;
    random_source source;

    source = new(64'hFEED_0000_0000_0001);
    for (int trial = 0; trial < 300; trial++) begin
      live = 4'(1 + source.uniform_int(14));
      for (int k = 0; k < 4; k++) begin
        for (int m = 0; m < 4; m++) begin
          source.gaussian(re, im);
          h_re[k][m] = live[k] ? quantize(0.25 * re, 11, 12) : 0;
          h_im[k][m] = live[k] ? quantize(0.25 * im, 11, 12) : 0;
        end
        d[k] = live[k] ? 1 + source.uniform_int(400) : 4096;
      end
      for (int m = 0; m < 4; m++) begin
        y_re[m] = source.uniform_int(4096) - 2048;
        y_im[m] = source.uniform_int(4096) - 2048;
      end
      for (int unbias = 0; unbias < 2; unbias++) begin
        filter(h_re, h_im, d, unbias[0], f_re, f_im, sat_count);
        expect_equal("padded sat", sat_count, 0);
        for (logic [1:0] modulation = 0; ; modulation++) begin
          word = apply(f_re, f_im, y_re, y_im, modulation);
          for (int k = 0; k < 4; k++) begin
            if (!live[k]) begin
              expect_equal("padded x", word[40 * k +: 32], 0);
              expect_equal("padded bits", word[40 * k + 32 +: 8], slice(0, 0, modulation));
            end
          end
          if (modulation == 2'd3)
            break;
        end
        for (int k = 0; k < 4; k++)
          if (!live[k])
            for (int m = 0; m < 4; m++) begin
              expect_equal("padded f_re", f_re[k][m], 0);
              expect_equal("padded f_im", f_im[k][m], 0);
            end
      end
    end
  endtask

  // ==========================================================================
  // Slicer
  // ==========================================================================

  task automatic check_slicer();
    int spec_threshold[3][7] = '{
      '{5181, 0, 0, 0, 0, 0, 0},
      '{2528, 5056, 7584, 0, 0, 0, 0},
      '{1257, 2513, 3770, 5026, 6283, 7540, 8796}
    };
    logic [2:0] spec_64[4] = '{3'b010, 3'b000, 3'b001, 3'b011};
    logic [2:0] spec_256[8] = '{3'b110, 3'b010, 3'b000, 3'b100, 3'b101, 3'b001, 3'b011, 3'b111};
    int values[$];
    int count;
    int expected_level;
    int other;
    logic [7:0] want;

    for (int code = 0; code < 4; code++) begin
      count = (1 << code) - 1;

      // Thresholds from the constellation and from the table
      for (int j = 1; j <= count; j++) begin
        expect_equal("threshold formula", decision_threshold(2'(code), j), fzm_model_pkg::threshold(2'(code), j));
        expect_equal("threshold table", spec_threshold[code - 1][j - 1], fzm_model_pkg::threshold(2'(code), j));
      end

      // Gray table of the level
      for (int level_index = 0; level_index <= count; level_index++) begin
        expect_equal("gray 38.211", bits_of_level(level_index, 2'(code)), amplitude_bits(level_index, 2'(code)));
        if (code == 1)
          expect_equal("gray table 16", level_index, amplitude_bits(level_index, 2'(code)));
        if (code == 2)
          expect_equal("gray table 64", spec_64[level_index], amplitude_bits(level_index, 2'(code)));
        if (code == 3)
          expect_equal("gray table 256", spec_256[level_index], amplitude_bits(level_index, 2'(code)));
      end

      // Every threshold and its neighbours, both signs, I and Q
      values = '{0, 1, -1, 32767, -32767, -32768, 4096, -4096};
      for (int j = 1; j <= count; j++) begin
        for (int delta = -1; delta <= 1; delta++) begin
          values.push_back(decision_threshold(2'(code), j) + delta);
          values.push_back(-decision_threshold(2'(code), j) - delta);
        end
      end
      foreach (values[n]) begin
        expected_level = 0;
        for (int j = 1; j <= count; j++)
          if ((values[n] < 0 ? -longint'(values[n]) : longint'(values[n])) > decision_threshold(2'(code), j))
            expected_level++;
        other = 3000;
        want = bits_of_levels(values[n] < 0, 1'b0, expected_level, level_real(3000.0 / 8192.0, 2'(code)),
                              2'(code));
        expect_equal("slice I", slice(values[n], other, 2'(code)), want);
        want = bits_of_levels(1'b1, values[n] < 0, level_real(-3000.0 / 8192.0, 2'(code)), expected_level,
                              2'(code));
        expect_equal("slice Q", slice(-other, values[n], 2'(code)), want);
      end
    end

    // Hand-picked decisions
    expect_equal("qpsk", slice(-5, 7, 2'd0), 8'b0000_0001);
    expect_equal("16-QAM outer", slice(5182, -5182, 2'd1), 8'b0000_1110);
    expect_equal("16-QAM inner", slice(5181, -5181, 2'd1), 8'b0000_0010);
    expect_equal("256-QAM zero", slice(0, 0, 2'd3), 8'hF0);
    expect_equal("256-QAM corner", slice(-32768, 32767, 2'd3), 8'hFD);
    expect_equal("64-QAM zero", slice(0, 0, 2'd2), 8'h30);
  endtask

  // ==========================================================================
  // Word formats
  // ==========================================================================

  task automatic check_words();
    int h_re[4];
    int h_im[4];
    int back_re[4];
    int back_im[4];
    int d;
    int block;
    int f_re[4][4];
    int f_im[4][4];
    logic [127:0] word;
    logic [95:0] vector;
    random_source source;

    source = new(64'h5555_AAAA_1234_4321);
    for (int trial = 0; trial < 1000; trial++) begin
      for (int m = 0; m < 4; m++) begin
        h_re[m] = source.uniform_int(4096) - 2048;
        h_im[m] = source.uniform_int(4096) - 2048;
      end
      word = pack_column(h_re, h_im, source.uniform_int(65536), source.uniform_int(512));
      expect_equal("column spare", word[127:121], 0);
      unpack_column(word, back_re, back_im, d, block);
      expect_equal("column d", d, word[111:96]);
      expect_equal("column block", block, word[120:112]);
      for (int m = 0; m < 4; m++) begin
        expect_equal("column re", back_re[m], h_re[m]);
        expect_equal("column im", back_im[m], h_im[m]);
      end
      vector = pack_vector(h_re, h_im);
      unpack_vector(vector, back_re, back_im);
      for (int m = 0; m < 4; m++) begin
        expect_equal("vector re", back_re[m], h_re[m]);
        expect_equal("vector im", back_im[m], h_im[m]);
      end
    end

    // Field positions
    word = '0;
    word[35:24] = 12'h801;
    word[47:36] = 12'h7FF;
    word[111:96] = 16'hFFFF;
    word[120:112] = 9'd272;
    word[123:121] = 3'b111;
    unpack_column(word, back_re, back_im, d, block);
    expect_equal("field h1 re", back_re[1], -2047);
    expect_equal("field h1 im", back_im[1], 2047);
    expect_equal("field d", d, 65535);
    expect_equal("field block", block, 272);
    for (int i = 0; i < 4; i++)
      for (int m = 0; m < 4; m++) begin
        f_re[i][m] = (i == 2 && m == 3) ? -2 : 0;
        f_im[i][m] = (i == 2 && m == 1) ? 32767 : 0;
      end
    word = g_row_word(f_re, f_im, 2);
    expect_equal("row f3 re", word[111:96], 16'hFFFE);
    expect_equal("row f1 im", word[63:48], 16'h7FFF);
    expect_equal("row rest", longint'((word & ~{16'h0, 16'hFFFF, 32'h0, 16'hFFFF, 16'h0, 32'h0}) != 0), 0);
  endtask

  // ==========================================================================
  // Against double precision
  // ==========================================================================

  task automatic check_double();
    int h_re[4][4];
    int h_im[4][4];
    int d[4];
    int f_re[4][4];
    int f_im[4][4];
    int sat_count;
    real hr_re[4][4];
    real hr_im[4][4];
    real dr[4];
    real fr_re[4][4];
    real fr_im[4][4];
    real re;
    real im;
    real error;
    real power;
    real evm_db;
    bit ok;
    random_source source;

    source = new(64'hD0B1_E000_0000_0007);
    error = 0.0;
    power = 0.0;
    for (int trial = 0; trial < 200; trial++) begin
      for (int k = 0; k < 4; k++) begin
        for (int m = 0; m < 4; m++) begin
          source.gaussian(re, im);
          h_re[k][m] = quantize(0.25 * re, 11, 12);
          h_im[k][m] = quantize(0.25 * im, 11, 12);
          hr_re[k][m] = real'(h_re[k][m]) / 2048.0;
          hr_im[k][m] = real'(h_im[k][m]) / 2048.0;
        end
        d[k] = 41;
        dr[k] = real'(d[k]) / 4096.0;
      end
      filter(h_re, h_im, d, 1'b1, f_re, f_im, sat_count);
      ok = mmse(hr_re, hr_im, dr, 1'b1, fr_re, fr_im);
      expect_equal("double solvable", ok, 1);
      for (int i = 0; i < 4; i++)
        for (int m = 0; m < 4; m++) begin
          error += (real'(f_re[i][m]) / 2048.0 - fr_re[i][m]) ** 2 + (real'(f_im[i][m]) / 2048.0 - fr_im[i][m]) ** 2;
          power += fr_re[i][m] ** 2 + fr_im[i][m] ** 2;
        end
    end
    evm_db = 10.0 * $log10(error / power);
    $display("double: filter error at 20 dB over 200 random channels %.1f dB", evm_db);
    checks++;
    if (evm_db > -40.0) begin
      errors++;
      $display("FAIL double: filter error %.1f dB above -40 dB", evm_db);
    end
  endtask

  initial begin
    check_reciprocal();
    check_hand_cases();
    check_padding();
    check_slicer();
    check_words();
    check_double();
    if (errors == 0)
      $display("MODEL CHECK PASS: %0d checks", checks);
    else
      $fatal(1, "MODEL CHECK FAIL: %0d of %0d checks failed", errors, checks);
    $finish;
  end

endmodule
