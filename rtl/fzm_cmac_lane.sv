// ============================================================================
// fzm_cmac_lane.sv : complex multiply-accumulate lane of the filter engine
// ============================================================================

module fzm_cmac_lane
  import fzm_schedule_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  issue_t                 issue,
  input  logic [1:0]             phase_valid,
  input  logic [1:0]             phase_context,
  input  logic [1:0]             context_unbias,
  input  logic                   copy_load,
  input  sum_t                   sum_control,
  input  write_t                 write_control,

  input  logic [1:0][15:0][31:0] g_data,
  input  logic [1:0][3:0][31:0]  c_data,
  input  logic [1:0][2:0][31:0]  v_data,
  input  logic [1:0][15:0][23:0] h_data,
  input  logic [1:0][3:0][15:0]  d_data,
  input  logic [LANES-1:0][31:0] forward_data,

  input  logic [15:0]            recip_result,
  input  logic signed [5:0]      recip_exponent,

  output logic                   result_valid,
  output logic                   result_context,
  output logic [4:0]             result_dest,
  output logic signed [23:0]     result_i,
  output logic signed [15:0]     result_q,
  output logic                   result_nonzero
);

  // ==========================================================================
  // Operand select
  // ==========================================================================

  // Unbiasing ops of a context with unbias off are dropped
  logic issue_context;
  logic issue_live;

  assign issue_context = phase_context[issue.phase];
  assign issue_live    = issue.valid && phase_valid[issue.phase]
                         && (!issue.unbias || context_unbias[issue_context]);

  logic [1:0][3:0][31:0]  v_padded;
  logic [31:0]            a_next;
  logic signed [16:0]     b_raw_i;
  logic signed [16:0]     b_raw_q;
  logic signed [16:0]     b_next_i;
  logic signed [16:0]     b_next_q;
  logic signed [5:0]      exponent_next;
  logic signed [28:0]     addend_next_i;
  logic signed [28:0]     addend_next_q;
  logic [15:0]            copy_result;
  logic signed [5:0]      copy_exponent;

  // Projections padded to four, so code 23 reads zero
  assign v_padded[0] = {32'd0, v_data[0]};
  assign v_padded[1] = {32'd0, v_data[1]};

  // A operand, with the late lane results joining last
  always_comb begin
    a_next = '0;
    if (issue.a_select < A_C) begin
      a_next = g_data[issue_context][issue.a_select[3:0]];
    end else if (issue.a_select < A_V) begin
      a_next = c_data[issue_context][issue.a_select[1:0]];
    end else begin
      a_next = v_padded[issue_context][issue.a_select[1:0]];
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (issue.a_select == A_FORWARD + 5'(lane)) begin
        a_next = forward_data[lane];
      end
    end
  end

  // B operand and reciprocal shift. The reciprocal arrives late in the cycle,
  // so it joins after the negation.
  always_comb begin
    b_raw_i = '0;
    b_raw_q = '0;
    if (issue.b_select < B_V) begin
      b_raw_i = 17'($signed(h_data[issue_context][issue.b_select[3:0]][11:0]));
      b_raw_q = 17'($signed(h_data[issue_context][issue.b_select[3:0]][23:12]));
    end else begin
      b_raw_i = 17'($signed(v_padded[issue_context][issue.b_select[1:0]][15:0]));
      b_raw_q = 17'($signed(v_padded[issue_context][issue.b_select[1:0]][31:16]));
    end
    b_next_i      = issue.b_negate_i ? -b_raw_i : b_raw_i;
    b_next_q      = issue.b_negate_q ? -b_raw_q : b_raw_q;
    exponent_next = copy_exponent;
    if (issue.b_select == B_RECIP) begin
      b_next_i      = $signed({1'b0, recip_result});
      b_next_q      = '0;
      exponent_next = recip_exponent;
    end else if (issue.b_select == B_COPY) begin
      b_next_i = $signed({1'b0, copy_result});
      b_next_q = '0;
    end
  end

  // Addend, aligned to the product. Only h of columns 1 to 3 and G of rows 0
  // to 2 are ever addends, so the other entries are left out of the select.
  logic [1:0][15:0][23:0] h_addend;
  logic [1:0][15:0][31:0] g_addend;

  assign h_addend[0] = {h_data[0][15:4], 96'd0};
  assign h_addend[1] = {h_data[1][15:4], 96'd0};
  assign g_addend[0] = {128'd0, g_data[0][11:0]};
  assign g_addend[1] = {128'd0, g_data[1][11:0]};

  always_comb begin
    addend_next_i = '0;
    addend_next_q = '0;
    if (issue.addend_select >= ADDEND_D) begin
      addend_next_i = $signed({1'b0, d_data[issue_context][2'(issue.addend_select - ADDEND_D)], 12'd0});
    end else if (issue.addend_select >= ADDEND_G) begin
      addend_next_i = 29'($signed({g_addend[issue_context][4'(issue.addend_select - ADDEND_G)][15:0], 11'd0}));
      addend_next_q = 29'($signed({g_addend[issue_context][4'(issue.addend_select - ADDEND_G)][31:16], 11'd0}));
    end else if (issue.addend_select >= ADDEND_H) begin
      addend_next_i = 29'($signed({h_addend[issue_context][4'(issue.addend_select - ADDEND_H)][11:0], 11'd0}));
      addend_next_q = 29'($signed({h_addend[issue_context][4'(issue.addend_select - ADDEND_H)][23:12], 11'd0}));
    end
  end

  // --------------------------------------------------------------------------
  // Operand registers
  // --------------------------------------------------------------------------

  logic               operand_clock;
  logic               b_clock;
  logic               copy_clock;
  logic               b_load;
  logic signed [15:0] a_i;
  logic signed [15:0] a_q;
  logic signed [16:0] b_i;
  logic signed [16:0] b_q;
  logic signed [5:0]  exponent_1;
  logic signed [28:0] addend_i;
  logic signed [28:0] addend_q;

  assign b_load = issue_live && (issue.b_select != B_HOLD);

  fzm_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (issue_live),
    .test_enable (scan_en),
    .gclk        (operand_clock)
  );

  fzm_clock_gate u_b_gate (
    .clk         (clk),
    .enable      (b_load),
    .test_enable (scan_en),
    .gclk        (b_clock)
  );

  fzm_clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (copy_load),
    .test_enable (scan_en),
    .gclk        (copy_clock)
  );

  always_ff @(posedge operand_clock) begin
    a_i      <= a_next[15:0];
    a_q      <= a_next[31:16];
    addend_i <= addend_next_i;
    addend_q <= addend_next_q;
  end

  always_ff @(posedge b_clock) begin
    b_i        <= b_next_i;
    b_q        <= b_next_q;
    exponent_1 <= exponent_next;
  end

  // The reciprocal result is kept for scale ops issued after its cycle
  always_ff @(posedge copy_clock) begin
    copy_result   <= recip_result;
    copy_exponent <= recip_exponent;
  end

  // ==========================================================================
  // Multiply
  // ==========================================================================

  logic               product_clock;
  logic signed [33:0] product_ii;
  logic signed [32:0] product_qq;
  logic signed [33:0] product_iq;
  logic signed [32:0] product_qi;
  logic signed [5:0]  exponent_2;
  logic               nonzero_2;
  logic               live_1;
  logic               live_2;
  logic               live_3;
  logic               context_1;
  logic               context_2;
  logic               context_3;
  logic               first_1;
  logic               first_2;

  fzm_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (live_1),
    .test_enable (scan_en),
    .gclk        (product_clock)
  );

  always_ff @(posedge product_clock) begin
    product_ii <= 34'(addend_i) + 34'(a_i * b_i);
    product_qq <= a_q * b_q;
    product_iq <= 34'(addend_q) + 34'(a_i * b_q);
    product_qi <= a_q * b_i;
    exponent_2 <= exponent_1;
    nonzero_2  <= (a_i != '0) || (a_q != '0);
  end

  // ==========================================================================
  // Sum
  // ==========================================================================

  logic               sum_clock;
  logic signed [35:0] base_i;
  logic signed [35:0] base_q;
  logic signed [35:0] cross_qi;
  logic signed [35:0] sum_i;
  logic signed [35:0] sum_q;
  logic               nonzero_sum;
  logic [4:0]         shift_3;

  assign base_i   = first_2 ? '0 : sum_i;
  assign base_q   = first_2 ? '0 : sum_q;
  assign cross_qi = sum_control.conj ? -36'(product_qi) : 36'(product_qi);

  fzm_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (live_2),
    .test_enable (scan_en),
    .gclk        (sum_clock)
  );

  always_ff @(posedge sum_clock) begin
    sum_i       <= base_i + 36'(product_ii) - 36'(product_qq);
    sum_q       <= base_q + 36'(product_iq) + cross_qi;
    nonzero_sum <= nonzero_2 || (!first_2 && nonzero_sum);
    shift_3     <= sum_control.use_exponent ? 5'($signed(6'(sum_control.shift)) + exponent_2)
                                            : sum_control.shift;
  end

  // ==========================================================================
  // Round and saturate
  // ==========================================================================

  // The shift is the rounding point plus three, so that left shifts of up to
  // three places (reciprocal of a tiny divisor) use the same right shifter.
  function automatic logic signed [23:0] round_saturate(input logic signed [35:0] value,
                                                        input logic [4:0] shift,
                                                        input logic wide);
    logic signed [39:0] widened;
    logic signed [39:0] shifted;
    logic [39:0]        below;
    logic               increment;
    logic signed [39:0] rounded;
    logic signed [23:0] limited;
    widened   = 40'(value) <<< 4;
    shifted   = widened >>> shift;
    below     = widened & ((40'd1 << shift) - 40'd1);
    increment = !value[35] || (below != '0);
    rounded   = (shifted + (increment ? 40'sd1 : 40'sd0)) >>> 1;
    if (wide) begin
      if (rounded > 40'sd8388607) begin
        limited = 24'sd8388607;
      end else if (rounded < -40'sd8388608) begin
        limited = -24'sd8388608;
      end else begin
        limited = 24'(rounded);
      end
    end else begin
      if (rounded > 40'sd32767) begin
        limited = 24'sd32767;
      end else if (rounded < -40'sd32768) begin
        limited = -24'sd32768;
      end else begin
        limited = 24'(rounded);
      end
    end
    return limited;
  endfunction

  assign result_i       = round_saturate(sum_i, shift_3, write_control.wide);
  assign result_q       = 16'(round_saturate(sum_q, shift_3, 1'b0));
  assign result_valid   = write_control.valid && live_3;
  assign result_context = context_3;
  assign result_dest    = write_control.dest;
  assign result_nonzero = nonzero_sum;

  // ==========================================================================
  // Lane control
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live_1    <= 1'b0;
      live_2    <= 1'b0;
      live_3    <= 1'b0;
      context_1 <= 1'b0;
      context_2 <= 1'b0;
      context_3 <= 1'b0;
      first_1   <= 1'b0;
      first_2   <= 1'b0;
    end else begin
      live_1    <= issue_live;
      live_2    <= live_1;
      live_3    <= live_2;
      context_1 <= issue_context;
      context_2 <= context_1;
      context_3 <= context_2;
      first_1   <= issue.first;
      first_2   <= first_1;
    end
  end

endmodule
