// ============================================================================
// fzm_accuracy_tb.sv : model against double-precision MMSE detection
// ============================================================================

module fzm_accuracy_tb;

  import fzm_model_pkg::*;
  import fzm_reference_pkg::*;

  // The pass figure of the Accuracy section
  localparam real PASS_AGREEMENT = 95.0;

  localparam int MAX_CASES   = 1024;
  localparam int MAX_VECTORS = 32768;
  localparam int GROUPS      = 10;

  // Result groups
  localparam int GROUP_RANDOM     = 0;
  localparam int GROUP_PADDED     = 3;
  localparam int GROUP_STRONG     = 6;
  localparam int GROUP_WEAK       = 7;
  localparam int GROUP_NEAR       = 8;
  localparam int GROUP_COLLINEAR  = 9;

  logic [127:0] channel_words[MAX_CASES * 5];
  logic [95:0]  vector_words[MAX_VECTORS];
  logic [31:0]  symbol_words[MAX_VECTORS];

  string group_name[GROUPS] = '{
    "random 10 dB", "random 20 dB", "random 30 dB", "padded rank 1", "padded rank 2", "padded rank 3",
    "weak, other layers", "weak, weak layer", "collinear 30 dB", "collinear, no noise"
  };

  int  cases[GROUPS];
  real filter_error[GROUPS];
  real filter_power[GROUPS];
  real filter_worst[GROUPS];
  real symbol_error[GROUPS];
  real symbol_power[GROUPS];
  real symbol_worst[GROUPS];
  int  decisions[GROUPS];
  int  agreements[GROUPS];
  int  model_errors[GROUPS];
  int  double_errors[GROUPS];
  int  saturated_elements[GROUPS];
  int  recip_events[GROUPS];
  int  failures = 0;
  int  exact_checks = 0;

  function automatic real decibel(input real error, input real power);
    if (error <= 0.0)
      return -999.0;
    return 10.0 * $log10(error / power);
  endfunction

  function automatic string pad(input string text, input int width);
    string padded;
    padded = text;
    while (padded.len() < width)
      padded = {padded, " "};
    return padded;
  endfunction

  // Output range of x
  function automatic real limit(input real x);
    if (x > 32767.0 / 8192.0)
      return 32767.0 / 8192.0;
    if (x < -4.0)
      return -4.0;
    return x;
  endfunction

  // ==========================================================================
  // One case
  // ==========================================================================

  task automatic run_case(input logic [127:0] descriptor, input logic [127:0] column[4], input int first_vector);
    int case_class;
    logic [3:0] live;
    int snr_db;
    int weak_layer;
    int vectors;
    int h_re[4][4];
    int h_im[4][4];
    int d[4];
    int block;
    int f_re[4][4];
    int f_im[4][4];
    int g_re[4][4];
    int g_im[4][4];
    int sat_count;
    int biased_count;
    int y_re[4];
    int y_im[4];
    int group[4];
    real hr_re[4][4];
    real hr_im[4][4];
    real dr[4];
    real fr_re[4][4];
    real fr_im[4][4];
    real yr_re[4];
    real yr_im[4];
    real xr_re[4];
    real xr_im[4];
    real case_filter_error[GROUPS];
    real case_filter_power[GROUPS];
    real case_symbol_error[GROUPS];
    real case_symbol_power[GROUPS];
    real x_re;
    real x_im;
    real difference;
    bit solvable;
    logic [159:0] word;

    case_class = int'(descriptor[7:0]);
    live = descriptor[11:8];
    snr_db = int'(descriptor[19:12]);
    weak_layer = int'(descriptor[31:28]);
    vectors = int'(descriptor[47:32]);

    for (int k = 0; k < 4; k++) begin
      unpack_column(column[k], h_re[k], h_im[k], d[k], block);
      for (int m = 0; m < 4; m++) begin
        hr_re[k][m] = real'(h_re[k][m]) / 2048.0;
        hr_im[k][m] = real'(h_im[k][m]) / 2048.0;
      end
      dr[k] = real'(d[k]) / 4096.0;
    end

    // Result group of each layer
    for (int k = 0; k < 4; k++) begin
      case (case_class)
        0:       group[k] = GROUP_RANDOM + (snr_db / 10) - 1;
        1:       group[k] = GROUP_PADDED + $countones(live) - 1;
        2:       group[k] = (k == weak_layer) ? GROUP_WEAK : GROUP_STRONG;
        3:       group[k] = GROUP_COLLINEAR;
        default: group[k] = GROUP_NEAR;
      endcase
    end
    for (int n = 0; n < GROUPS; n++) begin
      case_filter_error[n] = 0.0;
      case_filter_power[n] = 0.0;
      case_symbol_error[n] = 0.0;
      case_symbol_power[n] = 0.0;
    end

    // Filters
    filter(h_re, h_im, d, 1'b1, f_re, f_im, sat_count);
    filter(h_re, h_im, d, 1'b0, g_re, g_im, biased_count);
    solvable = mmse(hr_re, hr_im, dr, 1'b1, fr_re, fr_im);
    recip_events[(case_class == 2) ? GROUP_WEAK : group[0]] += sat_count;
    cases[(case_class == 2) ? GROUP_WEAK : group[0]]++;
    if (case_class == 2)
      cases[GROUP_STRONG]++;
    if (case_class != 3 && !solvable) begin
      failures++;
      $display("FAIL case with block %0d: double-precision filter singular", block);
    end

    // Padded layers
    if (case_class == 1) begin
      exact_checks++;
      if (sat_count != 0 || biased_count != 0) begin
        failures++;
        $display("FAIL padded block %0d: %0d saturated reciprocals counted", block, sat_count + biased_count);
      end
      for (int k = 0; k < 4; k++)
        for (int m = 0; m < 4; m++)
          if (!live[k] && (f_re[k][m] != 0 || f_im[k][m] != 0 || g_re[k][m] != 0 || g_im[k][m] != 0)) begin
            failures++;
            $display("FAIL padded block %0d: row %0d not zero", block, k);
          end
    end

    // Filter error
    for (int i = 0; i < 4; i++) begin
      if (live[i] && case_class != 3) begin
        for (int m = 0; m < 4; m++) begin
          if (f_re[i][m] == 32767 || f_re[i][m] == -32768 || f_im[i][m] == 32767 || f_im[i][m] == -32768)
            saturated_elements[group[i]]++;
          difference = (real'(f_re[i][m]) / 2048.0 - fr_re[i][m]) ** 2 + (real'(f_im[i][m]) / 2048.0 - fr_im[i][m]) ** 2;
          case_filter_error[group[i]] += difference;
          case_filter_power[group[i]] += fr_re[i][m] ** 2 + fr_im[i][m] ** 2;
        end
      end
    end

    // Symbols and decisions
    for (int n = 0; n < vectors; n++) begin
      unpack_vector(vector_words[first_vector + n], y_re, y_im);
      for (int m = 0; m < 4; m++) begin
        yr_re[m] = real'(y_re[m]) / 2048.0;
        yr_im[m] = real'(y_im[m]) / 2048.0;
      end
      word = apply(f_re, f_im, y_re, y_im, 2'd3);
      equalize_real(fr_re, fr_im, yr_re, yr_im, xr_re, xr_im);
      for (int k = 0; k < 4; k++) begin
        xr_re[k] = limit(xr_re[k]);
        xr_im[k] = limit(xr_im[k]);
      end
      for (int k = 0; k < 4; k++) begin
        x_re = real'($signed(word[40 * k +: 16])) / 8192.0;
        x_im = real'($signed(word[40 * k + 16 +: 16])) / 8192.0;
        if (!live[k]) begin
          exact_checks++;
          if (word[40 * k +: 32] != 0) begin
            failures++;
            $display("FAIL padded block %0d: symbol of layer %0d not zero", block, k);
          end
        end else if (case_class != 3) begin
          case_symbol_error[group[k]] += (x_re - xr_re[k]) ** 2 + (x_im - xr_im[k]) ** 2;
          case_symbol_power[group[k]] += xr_re[k] ** 2 + xr_im[k] ** 2;
          decisions[group[k]]++;
          if (word[40 * k + 32 +: 8] == slice_real(xr_re[k], xr_im[k], 2'd3))
            agreements[group[k]]++;
          if (word[40 * k + 32 +: 8] != symbol_words[first_vector + n][8 * k +: 8])
            model_errors[group[k]]++;
          if (slice_real(xr_re[k], xr_im[k], 2'd3) != symbol_words[first_vector + n][8 * k +: 8])
            double_errors[group[k]]++;
        end
      end
    end

    // Class totals and worst case
    for (int n = 0; n < GROUPS; n++) begin
      if (case_filter_power[n] > 0.0) begin
        filter_error[n] += case_filter_error[n];
        filter_power[n] += case_filter_power[n];
        if (decibel(case_filter_error[n], case_filter_power[n]) > filter_worst[n])
          filter_worst[n] = decibel(case_filter_error[n], case_filter_power[n]);
      end
      if (case_symbol_power[n] > 0.0) begin
        symbol_error[n] += case_symbol_error[n];
        symbol_power[n] += case_symbol_power[n];
        if (decibel(case_symbol_error[n], case_symbol_power[n]) > symbol_worst[n])
          symbol_worst[n] = decibel(case_symbol_error[n], case_symbol_power[n]);
      end
    end
  endtask

  // ==========================================================================
  // Channel set
  // ==========================================================================

  initial begin
    logic [127:0] column[4];
    int case_index;
    int first_vector;
    real agreement;
    string line;

    for (int n = 0; n < MAX_CASES * 5; n++)
      channel_words[n] = '0;
    for (int n = 0; n < GROUPS; n++) begin
      filter_worst[n] = -999.0;
      symbol_worst[n] = -999.0;
    end
    $readmemh("tests/cases/accuracy_channels.hex", channel_words);
    $readmemh("tests/cases/accuracy_vectors.hex", vector_words);
    $readmemh("tests/cases/accuracy_symbols.hex", symbol_words);

    case_index = 0;
    first_vector = 0;
    while (case_index < MAX_CASES && channel_words[5 * case_index][127:112] == 16'hCA5E) begin
      for (int k = 0; k < 4; k++)
        column[k] = channel_words[5 * case_index + 1 + k];
      run_case(channel_words[5 * case_index], column, first_vector);
      first_vector += int'(channel_words[5 * case_index][47:32]);
      case_index++;
    end
    if (case_index == 0)
      $fatal(1, "no cases read from tests/cases/accuracy_channels.hex");

    // Results table
    $display("%0d cases, %0d vectors", case_index, first_vector);
    $display("%s %6s %9s %9s %9s %9s %9s %9s %9s %6s %6s", pad("group", 22), "cases", "F mean", "F worst", "x mean",
             "x worst", "agree %", "SER dbl %", "SER mdl %", "F sat", "recip");
    for (int n = 0; n < GROUPS; n++) begin
      agreement = (decisions[n] > 0) ? 100.0 * real'(agreements[n]) / real'(decisions[n]) : 0.0;
      if (filter_power[n] > 0.0)
        line = $sformatf("%s %6d %9.1f %9.1f %9.1f %9.1f %9.3f %9.3f %9.3f %6d %6d", pad(group_name[n], 22), cases[n],
                         decibel(filter_error[n], filter_power[n]), filter_worst[n],
                         decibel(symbol_error[n], symbol_power[n]), symbol_worst[n], agreement,
                         100.0 * real'(double_errors[n]) / real'(decisions[n]),
                         100.0 * real'(model_errors[n]) / real'(decisions[n]), saturated_elements[n], recip_events[n]);
      else
        line = $sformatf("%s %6d %9s %9s %9s %9s %9s %9s %9s %6s %6d", pad(group_name[n], 22), cases[n], "-", "-", "-", "-",
                         "-", "-", "-", "-", recip_events[n]);
      $display("%s", line);
    end

    // Pass figure
    agreement = 100.0 * real'(agreements[GROUP_RANDOM + 2]) / real'(decisions[GROUP_RANDOM + 2]);
    $display("256-QAM decisions equal to double precision, random 30 dB: %0d of %0d (%.3f %%), pass at %.1f %%",
             agreements[GROUP_RANDOM + 2], decisions[GROUP_RANDOM + 2], agreement, PASS_AGREEMENT);
    if (agreement < PASS_AGREEMENT) begin
      failures++;
      $display("FAIL agreement below the pass figure");
    end
    $display("padded layers exact: %0d checks", exact_checks);
    if (failures != 0)
      $fatal(1, "ACCURACY FAIL: %0d failures", failures);
    $display("ACCURACY PASS");
    $finish;
  end

endmodule
