// ============================================================================
// fzm_tb_pkg.sv : testbench register map and stimulus generators
// ============================================================================

package fzm_tb_pkg;

  import fzm_model_pkg::*;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [11:0] ADDR_ID              = 12'h000;
  localparam logic [11:0] ADDR_CONTROL         = 12'h004;
  localparam logic [11:0] ADDR_MODULATION      = 12'h008;
  localparam logic [11:0] ADDR_STATUS          = 12'h00C;
  localparam logic [11:0] ADDR_ERRORS          = 12'h010;
  localparam logic [11:0] ADDR_CLEAR           = 12'h014;
  localparam logic [11:0] ADDR_COUNT_FILTERS   = 12'h018;
  localparam logic [11:0] ADDR_COUNT_VECTORS   = 12'h01C;
  localparam logic [11:0] ADDR_COUNT_ZERO      = 12'h020;
  localparam logic [11:0] ADDR_COUNT_DROPPED   = 12'h024;
  localparam logic [11:0] ADDR_COUNT_RECIP_SAT = 12'h028;
  localparam logic [11:0] ADDR_FILTER_LATENCY  = 12'h030;
  localparam logic [11:0] ADDR_APPLY_LATENCY   = 12'h034;
  localparam logic [11:0] ADDR_ENGINE_INTERVAL = 12'h038;
  localparam logic [11:0] ADDR_LANES           = 12'h03C;

  localparam logic [31:0] ID_VALUE      = 32'h464D_0001;
  localparam logic [31:0] CONTROL_RESET = 32'h0000_0002;

  // ERRORS bits
  localparam int ERR_H_INDEX       = 0;
  localparam int ERR_DISAGREE      = 1;
  localparam int ERR_THIRD_PENDING = 2;
  localparam int ERR_RX_INDEX      = 3;
  localparam int ERR_NO_FILTER     = 4;
  localparam int ERR_RECIP_SAT     = 5;

  // ==========================================================================
  // Sizes and codes
  // ==========================================================================

  localparam int NUM_BLOCKS  = 273;
  localparam int UNIT_NOISE  = 32'h1000;
  localparam int MOD_QPSK    = 0;
  localparam int MOD_QAM16   = 1;
  localparam int MOD_QAM64   = 2;
  localparam int MOD_QAM256  = 3;

  // Core configuration, enable above unbias above modulation
  typedef logic [3:0] config_t;

  function automatic config_t make_config(input bit enable, input bit unbias, input int modulation);
    return {enable, unbias, 2'(modulation)};
  endfunction

  function automatic bit config_enable(input config_t value);
    return value[3];
  endfunction

  function automatic bit config_unbias(input config_t value);
    return value[2];
  endfunction

  function automatic logic [1:0] config_modulation(input config_t value);
    return value[1:0];
  endfunction

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  function automatic int random_range(input int low, input int high);
    return low + int'($urandom % 32'(high - low + 1));
  endfunction

  function automatic bit random_percent(input int percent);
    return random_range(0, 99) < percent;
  endfunction

  // ==========================================================================
  // Channel estimates
  // ==========================================================================

  typedef logic [127:0] column_set_t [4];

  // Kind 0 is a moderate channel, kind 1 uses the full input range
  function automatic column_set_t make_channel(input int block, input int rank, input int kind);
    column_set_t column;
    int h_re[4];
    int h_im[4];
    int d;
    for (int k = 0; k < 4; k++) begin
      for (int m = 0; m < 4; m++) begin
        if (k >= rank) begin
          h_re[m] = 0;
          h_im[m] = 0;
        end else if (kind == 1) begin
          h_re[m] = random_range(-2048, 2047);
          h_im[m] = random_range(-2048, 2047);
        end else begin
          h_re[m] = random_range(-640, 640);
          h_im[m] = random_range(-640, 640);
        end
      end
      if (k >= rank)
        d = UNIT_NOISE;
      else if (kind == 1)
        d = random_range(0, 65535);
      else
        d = random_range(40, 900);
      column[k] = pack_column(h_re, h_im, d, block);
    end
    return column;
  endfunction

  // Collinear columns without noise, the path of a divisor of zero or less.
  // Kind 0 repeats h0, 1 alternates its sign, 2 gives j h0 as the second
  // column, and 3 repeats h0 once beside two random columns.
  function automatic column_set_t make_collinear(input int block, input int kind);
    column_set_t column;
    int h_re[4];
    int h_im[4];
    int base_re[4];
    int base_im[4];
    for (int m = 0; m < 4; m++) begin
      base_re[m] = random_range(-1500, 1500);
      base_im[m] = random_range(-1500, 1500);
    end
    for (int k = 0; k < 4; k++) begin
      for (int m = 0; m < 4; m++) begin
        case (kind)
          0: begin
            h_re[m] = base_re[m];
            h_im[m] = base_im[m];
          end
          1: begin
            h_re[m] = (k % 2 == 1) ? -base_re[m] : base_re[m];
            h_im[m] = (k % 2 == 1) ? -base_im[m] : base_im[m];
          end
          2: begin
            h_re[m] = (k == 1) ? -base_im[m] : base_re[m];
            h_im[m] = (k == 1) ? base_re[m] : base_im[m];
          end
          default: begin
            h_re[m] = (k < 2) ? base_re[m] : random_range(-900, 900);
            h_im[m] = (k < 2) ? base_im[m] : random_range(-900, 900);
          end
        endcase
      end
      column[k] = pack_column(h_re, h_im, 0, block);
    end
    return column;
  endfunction

  // Two collinear columns on one antenna, the other layers padded, so that the
  // residual of the copy is zero on every other antenna. Kind 0 repeats the
  // base column, 1 negates it and 2 turns it by j.
  function automatic column_set_t make_one_antenna(input int block, input int base, input int copy,
                                                   input int antenna, input int kind);
    column_set_t column;
    int zero[4];
    int h_re[4];
    int h_im[4];
    int x_re;
    int x_im;
    zero = '{0, 0, 0, 0};
    for (int k = 0; k < 4; k++)
      column[k] = pack_column(zero, zero, UNIT_NOISE, block);
    x_re = random_range(-2048, 2047);
    x_im = random_range(-2048, 2047);
    h_re = zero;
    h_im = zero;
    h_re[antenna] = x_re;
    h_im[antenna] = x_im;
    column[base] = pack_column(h_re, h_im, random_percent(50) ? 0 : random_range(1, 20), block);
    case (kind)
      1: begin
        h_re[antenna] = -x_re;
        h_im[antenna] = -x_im;
      end
      2: begin
        h_re[antenna] = -x_im;
        h_im[antenna] = x_re;
      end
      default: ;
    endcase
    column[copy] = pack_column(h_re, h_im, 0, block);
    return column;
  endfunction

  // Column word with another block index
  function automatic logic [127:0] with_block(input logic [127:0] word, input int block);
    logic [127:0] result;
    result = word;
    result[120:112] = 9'(block);
    return result;
  endfunction

  // ==========================================================================
  // Received vectors
  // ==========================================================================

  function automatic real symbol_level(input int modulation, input int index);
    int side;
    real scale;
    case (modulation)
      MOD_QPSK:  begin side = 2;  scale = 1.0 / $sqrt(2.0);   end
      MOD_QAM16: begin side = 4;  scale = 1.0 / $sqrt(10.0);  end
      MOD_QAM64: begin side = 8;  scale = 1.0 / $sqrt(42.0);  end
      default:   begin side = 16; scale = 1.0 / $sqrt(170.0); end
    endcase
    return real'(2 * (index % side) - side + 1) * scale;
  endfunction

  function automatic int quantize(input real value);
    int result;
    result = $rtoi(value >= 0.0 ? value + 0.5 : value - 0.5);
    if (result > 2047)
      result = 2047;
    if (result < -2048)
      result = -2048;
    return result;
  endfunction

  // y = H s plus a little noise, for symbols of the given modulation
  function automatic logic [95:0] make_vector(input column_set_t column, input int modulation);
    int h_re[4][4];
    int h_im[4][4];
    int d[4];
    int block;
    int y_re[4];
    int y_im[4];
    real s_re[4];
    real s_im[4];
    real sum_re;
    real sum_im;
    for (int k = 0; k < 4; k++) begin
      unpack_column(column[k], h_re[k], h_im[k], d[k], block);
      s_re[k] = symbol_level(modulation, random_range(0, 15));
      s_im[k] = symbol_level(modulation, random_range(0, 15));
    end
    for (int m = 0; m < 4; m++) begin
      sum_re = 0.0;
      sum_im = 0.0;
      for (int k = 0; k < 4; k++) begin
        sum_re += real'(h_re[k][m]) * s_re[k] - real'(h_im[k][m]) * s_im[k];
        sum_im += real'(h_re[k][m]) * s_im[k] + real'(h_im[k][m]) * s_re[k];
      end
      y_re[m] = quantize(sum_re + real'(random_range(-12, 12)));
      y_im[m] = quantize(sum_im + real'(random_range(-12, 12)));
    end
    return pack_vector(y_re, y_im);
  endfunction

  // A vector that puts one part of x_k on a chosen value. The antenna part with
  // the largest filter coefficient steps coarsely and a second one fills in,
  // all other parts of y are zero.
  function automatic bit aim_vector(input logic [127:0] row[4], input int layer, input bit quadrature,
                                    input int value, output logic [95:0] vector);
    longint coefficient[8];
    longint magnitude[8];
    longint rest;
    int f_re;
    int f_im;
    int y[8];
    int y_re[4];
    int y_im[4];
    int coarse;
    int y_fine;
    int y_coarse;

    // Coefficients of y_re[m] and y_im[m] in the chosen part
    for (int m = 0; m < 4; m++) begin
      f_re = int'($signed(row[layer][32 * m +: 16]));
      f_im = int'($signed(row[layer][32 * m + 16 +: 16]));
      coefficient[m] = quadrature ? f_im : f_re;
      coefficient[4 + m] = quadrature ? f_re : -f_im;
    end
    coarse = 0;
    for (int n = 0; n < 8; n++) begin
      magnitude[n] = (coefficient[n] < 0) ? -coefficient[n] : coefficient[n];
      if (magnitude[n] > magnitude[coarse])
        coarse = n;
    end
    vector = '0;
    if (coefficient[coarse] == 0)
      return 0;

    // Fine part from 0 outwards, coarse part rounded to the rest
    for (int fine = 0; fine < 8; fine++) begin
      if (fine == coarse || coefficient[fine] == 0)
        continue;
      for (int step = 0; step < 4095; step++) begin
        y_fine = (step % 2 == 1) ? -(step + 1) / 2 : step / 2;
        rest = (longint'(value) <<< 9) - coefficient[fine] * y_fine;
        y_coarse = $rtoi($floor(real'(rest) / real'(coefficient[coarse]) + 0.5));
        for (int nudge = -1; nudge <= 1; nudge++) begin
          if (y_coarse + nudge < -2048 || y_coarse + nudge > 2047)
            continue;
          if (store(coefficient[coarse] * (y_coarse + nudge) + coefficient[fine] * y_fine, 9, 16) == value) begin
            for (int n = 0; n < 8; n++)
              y[n] = 0;
            y[coarse] = y_coarse + nudge;
            y[fine] = y_fine;
            for (int m = 0; m < 4; m++) begin
              y_re[m] = y[m];
              y_im[m] = y[4 + m];
            end
            vector = pack_vector(y_re, y_im);
            return 1;
          end
        end
      end
    end
    return 0;
  endfunction

  function automatic logic [95:0] random_vector();
    int y_re[4];
    int y_im[4];
    for (int m = 0; m < 4; m++) begin
      y_re[m] = random_range(-2048, 2047);
      y_im[m] = random_range(-2048, 2047);
    end
    return pack_vector(y_re, y_im);
  endfunction

endpackage
