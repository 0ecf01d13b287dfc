// ============================================================================
// fzm_filter_engine.sv : two-context MMSE filter engine with static schedule
// ============================================================================

module fzm_filter_engine
  import fzm_pkg::*;
  import fzm_schedule_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         est_ready,
  output logic         est_take,
  input  logic         col_valid,
  input  logic [127:0] col_data,

  output logic         g_wr_valid,
  output logic [8:0]   g_wr_block,
  output logic [1:0]   g_wr_row,
  output logic [127:0] g_wr_data,
  output logic         g_wr_last,
  output logic [1:0]   g_wr_mod,
  input  logic         g_wr_ready,

  output logic         recip_sat_evt,
  output logic         busy
);

  localparam int INTERVAL = engine_interval(LANES);

  // ==========================================================================
  // Schedule
  // ==========================================================================

  // The word of the next slot is looked up a cycle ahead, and only the fields
  // of the lanes in use are registered.
  logic [6:0]            slot;
  logic [6:0]            slot_next;
  logic                  engine_idle;
  word_t                 word_next;
  issue_t [LANES-1:0]    issue_control;
  sum_t   [LANES-1:0]    sum_control;
  write_t [LANES-1:0]    write_control;
  logic   [LANES-1:0]    copy_load;
  logic   [3:0]          row_final;
  logic                  row_phase;

  // The counter waits at slot 0 while no block is in flight, so that an
  // estimate that finds the engine idle starts at once.
  assign slot_next = (engine_idle && !est_take) ? 7'd0
                   : (slot == 7'(INTERVAL - 1)) ? 7'd0
                   : slot + 7'd1;
  assign word_next = schedule_word(LANES, slot_next);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot          <= '0;
      issue_control <= '0;
      sum_control   <= '0;
      write_control <= '0;
      copy_load     <= '0;
      row_final     <= '0;
      row_phase     <= 1'b0;
    end else begin
      slot          <= slot_next;
      issue_control <= word_next.issue[LANES-1:0];
      sum_control   <= word_next.sum[LANES-1:0];
      write_control <= word_next.write[LANES-1:0];
      copy_load     <= word_next.copy_load[LANES-1:0];
      row_final     <= word_next.row_final;
      row_phase     <= word_next.row_phase;
    end
  end

  // --------------------------------------------------------------------------
  // Blocks in flight
  // --------------------------------------------------------------------------

  // Phase 0 is the block started at the last start slot, phase 1 the one
  // before. Contexts are taken and written back in turn.
  logic [1:0] phase_valid;
  logic [1:0] phase_context;
  logic       next_context;
  logic [1:0] context_busy;
  logic       take_context;
  logic [1:0] column_count;
  logic       row_accepted;
  logic       row_context;

  assign est_take    = est_ready && (slot == 7'd0) && !context_busy[next_context];
  assign engine_idle = (phase_valid == 2'b00);
  assign busy     = |context_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_valid   <= '0;
      phase_context <= '0;
      next_context  <= 1'b0;
      context_busy  <= '0;
      take_context  <= 1'b0;
      column_count  <= '0;
    end else begin
      if (slot == 7'(INTERVAL - 1)) begin
        phase_valid      <= {phase_valid[0], 1'b0};
        phase_context[1] <= phase_context[0];
      end
      if (est_take) begin
        phase_valid[0]              <= 1'b1;
        phase_context[0]            <= next_context;
        next_context                <= !next_context;
        take_context                <= next_context;
        context_busy[next_context]  <= 1'b1;
        column_count                <= '0;
      end else if (col_valid) begin
        column_count <= column_count + 2'd1;
      end
      if (row_accepted) begin
        context_busy[row_context] <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Lanes and reciprocal
  // ==========================================================================

  // Context registers, gathered from their own clock-gated groups
  wire  [1:0][15:0][31:0]   g_reg;
  wire  [1:0][3:0][31:0]    c_reg;
  wire  [1:0][2:0][31:0]    v_reg;
  wire  [1:0][15:0][23:0]   h_reg;
  wire  [1:0][3:0][15:0]    d_reg;
  wire  [1:0][8:0]          block_reg;
  wire  [1:0][1:0]          mod_reg;
  wire  [1:0]               unbias_reg;

  logic [LANES-1:0]         result_valid;
  logic [LANES-1:0]         result_context;
  logic [LANES-1:0][4:0]    result_dest;
  logic [LANES-1:0][23:0]   result_i;
  logic [LANES-1:0][15:0]   result_q;
  logic [LANES-1:0]         result_nonzero;
  logic [LANES-1:0][31:0]   forward_data;
  logic [15:0]              recip_result;
  logic signed [5:0]        recip_exponent;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign forward_data[lane] = {result_q[lane], result_i[lane][15:0]};

    fzm_cmac_lane #(
      .LANES (LANES)
    ) u_lane (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .issue          (issue_control[lane]),
      .phase_valid    (phase_valid),
      .phase_context  (phase_context),
      .context_unbias (unbias_reg),
      .copy_load      (copy_load[lane]),
      .sum_control    (sum_control[lane]),
      .write_control  (write_control[lane]),
      .g_data         (g_reg),
      .c_data         (c_reg),
      .v_data         (v_reg),
      .h_data         (h_reg),
      .d_data         (d_reg),
      .forward_data   (forward_data),
      .recip_result   (recip_result),
      .recip_exponent (recip_exponent),
      .result_valid   (result_valid[lane]),
      .result_context (result_context[lane]),
      .result_dest    (result_dest[lane]),
      .result_i       (result_i[lane]),
      .result_q       (result_q[lane]),
      .result_nonzero (result_nonzero[lane])
    );
  end

  // Divisor from the lane that rounds it
  logic               divisor_load;
  logic signed [23:0] divisor;
  logic               divisor_nonzero;

  always_comb begin
    divisor_load    = 1'b0;
    divisor         = '0;
    divisor_nonzero = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (result_valid[lane] && result_dest[lane] == DEST_RECIP) begin
        divisor_load    = 1'b1;
        divisor         = divisor | result_i[lane];
        divisor_nonzero = divisor_nonzero | result_nonzero[lane];
      end
    end
  end

  fzm_reciprocal u_reciprocal (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .load            (divisor_load),
    .divisor         (divisor),
    .row_nonzero     (divisor_nonzero),
    .result          (recip_result),
    .exponent        (recip_exponent),
    .saturated_event (recip_sat_evt)
  );

  // ==========================================================================
  // Contexts
  // ==========================================================================

  for (genvar context_index = 0; context_index < 2; context_index++) begin : g_context

    // ------------------------------------------------------------------------
    // Column capture
    // ------------------------------------------------------------------------

    for (genvar column = 0; column < 4; column++) begin : g_column
      logic              capture;
      logic              column_clock;
      logic [3:0][23:0]  h_value;
      logic [15:0]       d_value;

      assign capture = col_valid && (take_context == 1'(context_index))
                       && (column_count == 2'(column));

      fzm_clock_gate u_gate (
        .clk         (clk),
        .enable      (capture),
        .test_enable (scan_en),
        .gclk        (column_clock)
      );

      always_ff @(posedge column_clock) begin
        h_value <= col_data[95:0];
        d_value <= col_data[HW_D_LSB +: D_W];
      end

      assign h_reg[context_index][column*4 +: 4] = h_value;
      assign d_reg[context_index][column]        = d_value;

      // Block, modulation and unbias bit come with column 0
      if (column == 0) begin : g_header
        logic [8:0] block_value;
        logic [1:0] mod_value;
        logic       unbias_value;

        always_ff @(posedge column_clock) begin
          block_value  <= col_data[HW_BLOCK_LSB +: BLOCK_W];
          mod_value    <= col_data[HW_MOD_LSB +: 2];
          unbias_value <= col_data[HW_UNBIAS];
        end

        assign block_reg[context_index]  = block_value;
        assign mod_reg[context_index]    = mod_value;
        assign unbias_reg[context_index] = unbias_value;
      end
    end

    // ------------------------------------------------------------------------
    // Filter rows
    // ------------------------------------------------------------------------

    for (genvar element = 0; element < 16; element++) begin : g_filter
      logic        write;
      logic [31:0] data;
      logic        element_clock;

      always_comb begin
        write = 1'b0;
        data  = '0;
        for (int lane = 0; lane < LANES; lane++) begin
          if (result_valid[lane] && result_context[lane] == 1'(context_index)
              && result_dest[lane] == 5'(element)) begin
            write = 1'b1;
            data  = data | {result_q[lane], result_i[lane][15:0]};
          end
        end
      end

      fzm_clock_gate u_gate (
        .clk         (clk),
        .enable      (write),
        .test_enable (scan_en),
        .gclk        (element_clock)
      );

      logic [31:0] value;

      always_ff @(posedge element_clock) begin
        value <= data;
      end

      assign g_reg[context_index][element] = value;
    end

    // ------------------------------------------------------------------------
    // Residual column, loaded with 4 h0 at column 0
    // ------------------------------------------------------------------------

    for (genvar element = 0; element < 4; element++) begin : g_residual
      logic        capture;
      logic        write;
      logic [31:0] data;
      logic        element_clock;
      logic [23:0] column_element;

      assign column_element = col_data[24*element +: 24];
      assign capture        = col_valid && (take_context == 1'(context_index))
                              && (column_count == 2'd0);

      always_comb begin
        write = capture;
        data  = {16'($signed({column_element[23:12], 2'b00})),
                 16'($signed({column_element[11:0], 2'b00}))};
        for (int lane = 0; lane < LANES; lane++) begin
          if (result_valid[lane] && result_context[lane] == 1'(context_index)
              && result_dest[lane] == DEST_C + 5'(element)) begin
            write = 1'b1;
            data  = {result_q[lane], result_i[lane][15:0]};
          end
        end
      end

      fzm_clock_gate u_gate (
        .clk         (clk),
        .enable      (write),
        .test_enable (scan_en),
        .gclk        (element_clock)
      );

      logic [31:0] value;

      always_ff @(posedge element_clock) begin
        value <= data;
      end

      assign c_reg[context_index][element] = value;
    end

    // ------------------------------------------------------------------------
    // Projections
    // ------------------------------------------------------------------------

    for (genvar row = 0; row < 3; row++) begin : g_projection
      logic        write;
      logic [31:0] data;
      logic        row_clock;

      always_comb begin
        write = 1'b0;
        data  = '0;
        for (int lane = 0; lane < LANES; lane++) begin
          if (result_valid[lane] && result_context[lane] == 1'(context_index)
              && result_dest[lane] == DEST_V + 5'(row)) begin
            write = 1'b1;
            data  = data | {result_q[lane], result_i[lane][15:0]};
          end
        end
      end

      fzm_clock_gate u_gate (
        .clk         (clk),
        .enable      (write),
        .test_enable (scan_en),
        .gclk        (row_clock)
      );

      logic [31:0] value;

      always_ff @(posedge row_clock) begin
        value <= data;
      end

      assign v_reg[context_index][row] = value;
    end
  end

  // ==========================================================================
  // Write-back
  // ==========================================================================

  logic [1:0][3:0] rows_ready;
  logic [1:0][3:0] rows_loaded;
  logic            write_context;
  logic [3:0]      rows_pending;
  logic [1:0]      next_row;
  logic            load_row;
  logic            last_row;
  logic            row_event;

  assign rows_pending = rows_ready[write_context] & ~rows_loaded[write_context];
  assign load_row     = (!g_wr_valid || g_wr_ready) && (rows_pending != '0);
  assign last_row     = (rows_loaded[write_context] | (4'd1 << next_row)) == 4'hF;
  assign row_accepted = g_wr_valid && g_wr_ready && g_wr_last;
  assign row_event    = (row_final != '0) && phase_valid[row_phase];

  always_comb begin
    next_row = 2'd0;
    for (int row = 3; row >= 0; row--) begin
      if (rows_pending[row]) begin
        next_row = 2'(row);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rows_ready    <= '0;
      rows_loaded   <= '0;
      write_context <= 1'b0;
      g_wr_valid    <= 1'b0;
    end else begin
      if (row_event) begin
        rows_ready[phase_context[row_phase]] <= rows_ready[phase_context[row_phase]] | row_final;
      end
      if (load_row) begin
        rows_loaded[write_context][next_row] <= 1'b1;
        if (last_row) begin
          write_context <= !write_context;
        end
      end
      if (est_take) begin
        rows_ready[next_context]  <= '0;
        rows_loaded[next_context] <= '0;
      end
      if (load_row) begin
        g_wr_valid <= 1'b1;
      end else if (g_wr_ready) begin
        g_wr_valid <= 1'b0;
      end
    end
  end

  logic row_clock;

  fzm_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (load_row),
    .test_enable (scan_en),
    .gclk        (row_clock)
  );

  always_ff @(posedge row_clock) begin
    g_wr_data   <= g_reg[write_context][next_row*4 +: 4];
    g_wr_row    <= next_row;
    g_wr_block  <= block_reg[write_context];
    g_wr_mod    <= mod_reg[write_context];
    g_wr_last   <= last_row;
    row_context <= write_context;
  end

endmodule
