// ============================================================================
// fzm_apply.sv : vector binding, G fetch, equalization and output
// ============================================================================

module fzm_apply
  import fzm_pkg::*;
  import fzm_apply_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   cfg_run,

  // Received vectors
  input  logic                   rx_valid,
  output logic                   rx_ready,
  input  logic [RX_W-1:0]        rx_data,
  input  logic [BLOCK_W-1:0]     rx_block,

  // Equalized output
  output logic                   eq_valid,
  input  logic                   eq_ready,
  output logic [EQ_W-1:0]        eq_data,

  // Block lookup
  output logic [BLOCK_W-1:0]     lk_block,
  input  logic                   lk_written,
  input  logic [1:0]             lk_pending,
  input  logic [1:0]             lk_mod,

  // Block events
  input  logic                   first_valid,
  input  logic [BLOCK_W-1:0]     first_block,
  input  logic                   wr_evt_valid,
  input  logic [BLOCK_W-1:0]     wr_evt_block,
  input  logic [1:0]             wr_evt_mod,
  input  logic                   drop_evt_valid,
  input  logic [BLOCK_W-1:0]     drop_evt_block,

  // Rows under read
  output logic                   hold_valid,
  output logic [BLOCK_W-1:0]     hold_block,

  // G buffer reads
  output logic                   g_rd_valid,
  output logic [NUM_BANKS-1:0]   g_rd_bank,
  output logic [BANK_ADDR_W-1:0] g_rd_addr,
  input  logic [WORD_W-1:0]      g_rd_data,

  // Statistics
  output logic                   vec_done_evt,
  output logic                   vec_zero_evt,
  output logic                   err_rx_index,
  output logic                   err_no_filter,
  output logic                   busy
);

  // Token stages after the start of a vector (stage i is cycle start + 1 + i)
  localparam int STAGES     = 11;
  localparam int PORT_FREE  = 5;
  localparam int WORD_STAGE = 10;

  // ==========================================================================
  // Port register
  // ==========================================================================

  logic                 accept;
  logic                 port_clk;
  logic [RX_W-1:0]      port_data;
  logic [BLOCK_W-1:0]   port_block;

  assign accept = rx_valid & rx_ready;

  fzm_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gclk        (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_data  <= rx_data;
    port_block <= rx_block;
  end

  assign lk_block = port_block;

  // ==========================================================================
  // Binding
  // ==========================================================================

  // A waiting vector waits for the newest estimate pending at its lookup.
  // Writes complete the oldest pending estimate and drops remove the newest,
  // so the vector tracks whether an older estimate is still ahead of its own
  // and whether a newer one has started since.
  logic                 fresh;
  logic                 waiting;
  logic                 wait_ahead;
  logic                 wait_newer;

  logic                 index_bad;
  logic                 first_hit;
  logic                 write_hit;
  logic                 drop_hit;
  logic                 bound_pending;
  logic                 ahead_now;
  logic                 newer_now;
  logic                 direct;
  logic                 no_filter;
  logic                 released_written;
  logic                 released_dropped;
  logic                 start;
  logic                 start_live;

  assign index_bad = port_block >= BLOCK_W'(NUM_BLOCKS);
  assign first_hit = first_valid & (first_block == port_block);
  assign write_hit = wr_evt_valid & (wr_evt_block == port_block);
  assign drop_hit  = drop_evt_valid & (drop_evt_block == port_block);

  assign bound_pending = fresh ? (~index_bad & (lk_pending != 2'd0)) : waiting;
  assign ahead_now     = fresh ? lk_pending[1] : wait_ahead;
  assign newer_now     = ~fresh & wait_newer;

  assign direct           = fresh & ~index_bad & (lk_pending == 2'd0) & lk_written;
  assign no_filter        = fresh & ~index_bad & (lk_pending == 2'd0) & ~lk_written;
  assign released_written = bound_pending & write_hit & ~ahead_now;
  assign released_dropped = bound_pending & drop_hit & ~newer_now & ~released_written;

  assign start      = (fresh & ~bound_pending) | released_written | released_dropped;
  assign start_live = direct | released_written;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fresh         <= 1'b0;
      waiting       <= 1'b0;
      wait_ahead    <= 1'b0;
      wait_newer    <= 1'b0;
      err_rx_index  <= 1'b0;
      err_no_filter <= 1'b0;
    end else begin
      fresh         <= accept;
      waiting       <= bound_pending & ~released_written & ~released_dropped;
      wait_ahead    <= ahead_now & ~write_hit;
      wait_newer    <= (newer_now & ~drop_hit) | first_hit;
      err_rx_index  <= fresh & index_bad;
      err_no_filter <= no_filter | released_dropped;
    end
  end

  // ==========================================================================
  // Slot control
  // ==========================================================================

  logic [STAGES-1:0]    stage;
  logic                 slot_zero;
  logic [1:0]           slot_mod;
  logic                 tail_zero;
  logic [1:0]           tail_mod;
  logic                 port_full;
  logic [1:0]           in_flight;
  logic                 word_in;
  logic                 space;
  logic                 skid_valid;

  logic                 rd_valid;
  logic [1:0]           rd_row;
  logic                 capture;
  logic                 swap;
  logic                 second;

  assign word_in = stage[WORD_STAGE];

  // Admission leaves room for every word in flight, so a word never waits
  // inside the pipeline for the output buffer.
  assign space = (3'(eq_valid) + 3'(skid_valid) + 3'(in_flight)) <= 3'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage      <= '0;
      port_full  <= 1'b0;
      in_flight  <= '0;
      rx_ready   <= 1'b0;
      rd_valid   <= 1'b0;
      capture    <= 1'b0;
      swap       <= 1'b0;
      second     <= 1'b0;
      hold_valid <= 1'b0;
    end else begin
      stage      <= {stage[STAGES-2:0], start};
      port_full  <= accept | (port_full & ~stage[PORT_FREE]);
      in_flight  <= in_flight + 2'(accept) - 2'(word_in);
      rx_ready   <= cfg_run & ~accept & (~port_full | stage[PORT_FREE]) & space;
      rd_valid   <= start_live | ((stage[1] | stage[3] | stage[5]) & ~slot_zero);
      capture    <= rd_valid;
      swap       <= capture;
      second     <= swap;
      hold_valid <= start_live | (hold_valid & ~stage[6]);
    end
  end

  // Per-vector fields. The previous vector is done with them by the time a
  // new one is looked up, so they follow the lookup and the release events
  // without waiting for the start decision, which arrives late.
  always_ff @(posedge clk) begin
    if (fresh | waiting) begin
      slot_zero <= ~start_live;
      slot_mod  <= bound_pending ? wr_evt_mod : lk_mod;
    end
    if (stage[3]) begin
      tail_zero <= slot_zero;
      tail_mod  <= slot_mod;
    end
  end

  always_ff @(posedge clk) begin
    rd_row <= stage[5] ? 2'd3 : stage[3] ? 2'd2 : stage[1] ? 2'd1 : 2'd0;
  end

  assign busy = (in_flight != 2'd0) | eq_valid;

  // ==========================================================================
  // G fetch
  // ==========================================================================

  logic [NUM_BANKS-1:0] rd_bank;

  always_ff @(posedge clk) begin
    if (fresh) begin
      rd_bank <= NUM_BANKS'(1) << block_bank(port_block);
    end
  end

  assign hold_block = port_block;
  assign g_rd_valid = rd_valid;
  assign g_rd_bank  = rd_bank;
  assign g_rd_addr  = {block_line(port_block), rd_row};

  // ==========================================================================
  // Received operands
  // ==========================================================================

  // Per antenna: digits of c, d - c and c + d for y = c + jd
  logic                 operand_clk;
  logic [59:0]          operand_next [4];
  logic [59:0]          operand [4];

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      logic [11:0] c;
      logic [11:0] d;
      logic [14:0] difference;
      logic [14:0] total;
      c          = port_data[24*m +: 12];
      d          = port_data[24*m+12 +: 12];
      difference = {14'($signed(d)) - 14'($signed(c)), 1'b0};
      total      = {14'($signed(d)) + 14'($signed(c)), 1'b0};
      for (int j = 0; j < 6; j++) begin
        operand_next[m][42+3*j +: 3] = booth_digit(j == 0 ? {c[1:0], 1'b0} : c[2*j-1 +: 3]);
      end
      for (int j = 0; j < 7; j++) begin
        operand_next[m][21+3*j +: 3] = booth_digit(difference[2*j +: 3]);
        operand_next[m][3*j +: 3]    = booth_digit(total[2*j +: 3]);
      end
    end
  end

  fzm_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (stage[1] & ~slot_zero),
    .test_enable (scan_en),
    .gclk        (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    operand <= operand_next;
  end

  // ==========================================================================
  // Filter capture
  // ==========================================================================

  // The row is read once. Elements 0 and 1 go straight to the lanes and
  // elements 2 and 3 wait one cycle in the spare register.
  typedef struct packed {
    logic [16:0] sum;
    logic [15:0] imag_part;
    logic [15:0] real_part;
  } filter_t;

  logic                 lane_clk;
  logic                 spare_clk;
  filter_t              row_element [4];
  filter_t              lane_filter [2];
  filter_t              spare_filter [2];

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      row_element[m].real_part = g_rd_data[32*m +: 16];
      row_element[m].imag_part = g_rd_data[32*m+16 +: 16];
      row_element[m].sum       = 17'($signed(g_rd_data[32*m +: 16])) +
                                 17'($signed(g_rd_data[32*m+16 +: 16]));
    end
  end

  fzm_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (capture | swap),
    .test_enable (scan_en),
    .gclk        (lane_clk)
  );

  fzm_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gclk        (spare_clk)
  );

  always_ff @(posedge lane_clk) begin
    for (int l = 0; l < 2; l++) begin
      lane_filter[l] <= capture ? row_element[l] : spare_filter[l];
    end
  end

  always_ff @(posedge spare_clk) begin
    for (int l = 0; l < 2; l++) begin
      spare_filter[l] <= row_element[l+2];
    end
  end

  // ==========================================================================
  // Lanes
  // ==========================================================================

  // Lane l takes element l in the first half of a row and l + 2 in the second
  typedef struct packed {
    logic [28:0] shared;
    logic [28:0] imag_part;
    logic [28:0] real_part;
  } products_t;

  products_t            lane_products [2];
  products_t            first_half [2];
  products_t            second_half [2];
  logic                 first_clk;
  logic                 second_clk;

  for (genvar l = 0; l < 2; l++) begin : g_lane
    fzm_apply_lane u_lane (
      .second         (second),
      .filter_real    (lane_filter[l].real_part),
      .filter_imag    (lane_filter[l].imag_part),
      .filter_sum     (lane_filter[l].sum),
      .first_digits   (operand[l]),
      .second_digits  (operand[l+2]),
      .product_shared (lane_products[l].shared),
      .product_real   (lane_products[l].real_part),
      .product_imag   (lane_products[l].imag_part)
    );
  end

  fzm_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (swap),
    .test_enable (scan_en),
    .gclk        (first_clk)
  );

  fzm_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (second),
    .test_enable (scan_en),
    .gclk        (second_clk)
  );

  always_ff @(posedge first_clk) begin
    first_half <= lane_products;
  end

  always_ff @(posedge second_clk) begin
    second_half <= lane_products;
  end

  // ==========================================================================
  // Row sum, rounding and decisions
  // ==========================================================================

  function automatic logic [30:0] widen(input logic [28:0] value);
    return 31'($signed(value));
  endfunction

  // sat16(rnd(sum, 9)) with ties away from zero
  function automatic logic [15:0] round_symbol(input logic [30:0] sum);
    logic [30:0] biased;
    logic [21:0] rounded;
    biased  = sum + 31'd255;
    rounded = biased[30:9] + {21'd0, ~biased[30] & (biased[8:0] == 9'h1ff)};
    if ($signed(rounded) > 22'sd32767) begin
      return 16'h7fff;
    end
    if ($signed(rounded) < -22'sd32768) begin
      return 16'h8000;
    end
    return rounded[15:0];
  endfunction

  logic [30:0]          sum_i;
  logic [30:0]          sum_q;
  logic [15:0]          symbol_i;
  logic [15:0]          symbol_q;
  logic [7:0]           symbol_bits;
  logic [39:0]          layer_result;

  always_comb begin
    sum_i = '0;
    sum_q = '0;
    for (int l = 0; l < 2; l++) begin
      sum_i = sum_i + widen(first_half[l].shared) - widen(first_half[l].imag_part)
                    + widen(second_half[l].shared) - widen(second_half[l].imag_part);
      sum_q = sum_q + widen(first_half[l].shared) + widen(first_half[l].real_part)
                    + widen(second_half[l].shared) + widen(second_half[l].real_part);
    end
  end

  assign symbol_i = round_symbol(sum_i);
  assign symbol_q = round_symbol(sum_q);

  fzm_slicer u_slicer (
    .x_i        (symbol_i),
    .x_q        (symbol_q),
    .modulation (tail_mod),
    .bits       (symbol_bits)
  );

  assign layer_result = tail_zero ? '0 : {symbol_bits, symbol_q, symbol_i};

  // ==========================================================================
  // Layer words
  // ==========================================================================

  logic [39:0]          layer_word [3];

  for (genvar k = 0; k < 3; k++) begin : g_layer
    logic        layer_clk;
    logic [39:0] layer_data;

    fzm_clock_gate u_layer_gate (
      .clk         (clk),
      .enable      (stage[4+2*k]),
      .test_enable (scan_en),
      .gclk        (layer_clk)
    );

    always_ff @(posedge layer_clk) begin
      layer_data <= layer_result;
    end

    assign layer_word[k] = layer_data;
  end

  // ==========================================================================
  // Output buffer
  // ==========================================================================

  logic [EQ_W-1:0]      word;
  logic [EQ_W-1:0]      skid_data;
  logic                 take;
  logic                 out_load;
  logic                 skid_load;
  logic                 out_clk;
  logic                 skid_clk;

  assign word = {layer_result, layer_word[2], layer_word[1], layer_word[0]};

  assign take      = eq_valid & eq_ready;
  assign out_load  = (~eq_valid | take) & (skid_valid | word_in);
  assign skid_load = word_in & ((eq_valid & ~take & ~skid_valid) | (take & skid_valid));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eq_valid     <= 1'b0;
      skid_valid   <= 1'b0;
      vec_done_evt <= 1'b0;
      vec_zero_evt <= 1'b0;
    end else begin
      eq_valid     <= (eq_valid & ~take) | skid_valid | word_in;
      skid_valid   <= skid_load | (skid_valid & ~take);
      vec_done_evt <= word_in;
      vec_zero_evt <= word_in & tail_zero;
    end
  end

  fzm_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gclk        (out_clk)
  );

  fzm_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gclk        (skid_clk)
  );

  always_ff @(posedge out_clk) begin
    eq_data <= skid_valid ? skid_data : word;
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= word;
  end

endmodule
