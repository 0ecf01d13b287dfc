// ============================================================================
// fuzhou_mmse.sv : 4x4 MIMO MMSE detector top level
// ============================================================================

module fuzhou_mmse
  import fzm_pkg::*;
#(
  parameter int LANES = 3
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 h_valid,
  output logic                 h_ready,
  input  logic [WORD_W-1:0]    h_data,

  input  logic                 rx_valid,
  output logic                 rx_ready,
  input  logic [RX_W-1:0]      rx_data,
  input  logic [BLOCK_W-1:0]   rx_block,

  output logic                 eq_valid,
  input  logic                 eq_ready,
  output logic [EQ_W-1:0]      eq_data,

  input  logic                 pclk,
  input  logic                 presetn,
  input  logic                 psel,
  input  logic                 penable,
  input  logic                 pwrite,
  input  logic [11:0]          paddr,
  input  logic [31:0]          pwdata,
  output logic [31:0]          prdata,
  output logic                 pready,
  output logic                 pslverr,

  input  logic                 scan_en,
  input  logic [15:0]          scan_in,
  output logic [15:0]          scan_out
);

  localparam int FILTER_LATENCY  = fzm_schedule_pkg::filter_latency(LANES);
  localparam int ENGINE_INTERVAL = fzm_schedule_pkg::engine_interval(LANES);
  localparam int APPLY_LATENCY   = fzm_apply_pkg::APPLY_LATENCY;

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Each unit samples rst_n in a register of its own, so the core is reset
  // from the second edge that samples rst_n low and the reset net of every
  // unit starts at a flip-flop.
  logic rst_h_port_n;
  logic rst_h_buffer_n;
  logic rst_sequencer_n;
  logic rst_engine_n;
  logic rst_g_buffer_n;
  logic rst_apply_n;
  logic rst_registers_n;
  logic presetn_q;

  always_ff @(posedge clk) begin
    rst_h_port_n    <= rst_n;
    rst_h_buffer_n  <= rst_n;
    rst_sequencer_n <= rst_n;
    rst_engine_n    <= rst_n;
    rst_g_buffer_n  <= rst_n;
    rst_apply_n     <= rst_n;
    rst_registers_n <= rst_n;
  end

  always_ff @(posedge pclk) begin
    presetn_q <= presetn;
  end

  // ==========================================================================
  // Nets between units
  // ==========================================================================

  // Configuration
  logic                   cfg_valid;
  logic                   cfg_enable;
  logic                   cfg_unbias;
  logic [1:0]             cfg_mod;
  logic                   cfg_run;
  logic                   clear_evt;

  // H buffer commands
  logic                   wr_valid;
  logic                   wr_write;
  logic                   wr_rollback;
  logic                   wr_commit;
  logic [WORD_W-1:0]      wr_data;
  logic                   wr_ready;

  // Estimates to the engine
  logic                   est_ready;
  logic                   est_take;
  logic                   col_valid;
  logic [WORD_W-1:0]      col_data;

  // G rows
  logic                   g_wr_valid;
  logic                   g_wr_ready;
  logic [BLOCK_W-1:0]     g_wr_block;
  logic [1:0]             g_wr_row;
  logic [WORD_W-1:0]      g_wr_data;
  logic                   g_wr_last;
  logic [1:0]             g_wr_mod;

  // Block events
  logic                   first_valid;
  logic [BLOCK_W-1:0]     first_block;
  logic                   first_third;
  logic                   drop_evt_valid;
  logic [BLOCK_W-1:0]     drop_evt_block;
  logic                   wr_evt_valid;
  logic [BLOCK_W-1:0]     wr_evt_block;
  logic [1:0]             wr_evt_mod;

  // Lookup
  logic [BLOCK_W-1:0]     lk_block;
  logic                   lk_written;
  logic [1:0]             lk_pending;
  logic [1:0]             lk_mod;

  // Apply reads of the G buffer
  logic                   hold_valid;
  logic [BLOCK_W-1:0]     hold_block;
  logic                   g_rd_valid;
  logic [NUM_BANKS-1:0]   g_rd_bank;
  logic [BANK_ADDR_W-1:0] g_rd_addr;
  logic [WORD_W-1:0]      g_rd_data;

  // Statistics and status
  logic                   err_h_index;
  logic                   recip_sat_evt;
  logic                   vec_done_evt;
  logic                   vec_zero_evt;
  logic                   err_rx_index;
  logic                   err_no_filter;
  logic                   h_port_busy;
  logic                   h_buffer_busy;
  logic                   engine_busy;
  logic                   apply_busy;
  logic                   core_busy;
  logic [5:0]             errors;
  logic [15:0]            count_filters;
  logic [15:0]            count_vectors;
  logic [15:0]            count_zero;
  logic [15:0]            count_dropped;
  logic [15:0]            count_recip_sat;

  assign cfg_run      = cfg_valid & cfg_enable;
  assign wr_evt_valid = g_wr_valid & g_wr_ready & g_wr_last;
  assign wr_evt_block = g_wr_block;
  assign wr_evt_mod   = g_wr_mod;
  assign core_busy    = h_port_busy | h_buffer_busy | engine_busy | apply_busy;

  // ==========================================================================
  // Units
  // ==========================================================================

  fzm_h_port u_h_port (
    .clk            (clk),
    .rst_n          (rst_h_port_n),
    .scan_en        (scan_en),
    .h_valid        (h_valid),
    .h_ready        (h_ready),
    .h_data         (h_data),
    .cfg_run        (cfg_run),
    .cfg_unbias     (cfg_unbias),
    .cfg_mod        (cfg_mod),
    .wr_valid       (wr_valid),
    .wr_write       (wr_write),
    .wr_rollback    (wr_rollback),
    .wr_commit      (wr_commit),
    .wr_data        (wr_data),
    .wr_ready       (wr_ready),
    .first_valid    (first_valid),
    .first_block    (first_block),
    .first_third    (first_third),
    .drop_evt_valid (drop_evt_valid),
    .drop_evt_block (drop_evt_block),
    .err_h_index    (err_h_index),
    .busy           (h_port_busy)
  );

  fzm_h_buffer u_h_buffer (
    .clk         (clk),
    .rst_n       (rst_h_buffer_n),
    .scan_en     (scan_en),
    .wr_valid    (wr_valid),
    .wr_write    (wr_write),
    .wr_rollback (wr_rollback),
    .wr_commit   (wr_commit),
    .wr_data     (wr_data),
    .wr_ready    (wr_ready),
    .est_ready   (est_ready),
    .est_take    (est_take),
    .col_valid   (col_valid),
    .col_data    (col_data),
    .busy        (h_buffer_busy)
  );

  fzm_sequencer u_sequencer (
    .clk             (clk),
    .rst_n           (rst_sequencer_n),
    .scan_en         (scan_en),
    .first_valid     (first_valid),
    .first_block     (first_block),
    .first_third     (first_third),
    .drop_evt_valid  (drop_evt_valid),
    .drop_evt_block  (drop_evt_block),
    .err_h_index     (err_h_index),
    .wr_evt_valid    (wr_evt_valid),
    .wr_evt_block    (wr_evt_block),
    .wr_evt_mod      (wr_evt_mod),
    .lk_block        (lk_block),
    .lk_written      (lk_written),
    .lk_pending      (lk_pending),
    .lk_mod          (lk_mod),
    .recip_sat_evt   (recip_sat_evt),
    .vec_done_evt    (vec_done_evt),
    .vec_zero_evt    (vec_zero_evt),
    .err_rx_index    (err_rx_index),
    .err_no_filter   (err_no_filter),
    .clear_evt       (clear_evt),
    .errors          (errors),
    .count_filters   (count_filters),
    .count_vectors   (count_vectors),
    .count_zero      (count_zero),
    .count_dropped   (count_dropped),
    .count_recip_sat (count_recip_sat)
  );

  fzm_filter_engine #(
    .LANES (LANES)
  ) u_filter_engine (
    .clk           (clk),
    .rst_n         (rst_engine_n),
    .scan_en       (scan_en),
    .est_ready     (est_ready),
    .est_take      (est_take),
    .col_valid     (col_valid),
    .col_data      (col_data),
    .g_wr_valid    (g_wr_valid),
    .g_wr_block    (g_wr_block),
    .g_wr_row      (g_wr_row),
    .g_wr_data     (g_wr_data),
    .g_wr_last     (g_wr_last),
    .g_wr_mod      (g_wr_mod),
    .g_wr_ready    (g_wr_ready),
    .recip_sat_evt (recip_sat_evt),
    .busy          (engine_busy)
  );

  fzm_g_buffer u_g_buffer (
    .clk        (clk),
    .rst_n      (rst_g_buffer_n),
    .scan_en    (scan_en),
    .g_wr_valid (g_wr_valid),
    .g_wr_ready (g_wr_ready),
    .g_wr_block (g_wr_block),
    .g_wr_row   (g_wr_row),
    .g_wr_data  (g_wr_data),
    .hold_valid (hold_valid),
    .hold_block (hold_block),
    .g_rd_valid (g_rd_valid),
    .g_rd_bank  (g_rd_bank),
    .g_rd_addr  (g_rd_addr),
    .g_rd_data  (g_rd_data)
  );

  fzm_apply u_apply (
    .clk            (clk),
    .rst_n          (rst_apply_n),
    .scan_en        (scan_en),
    .cfg_run        (cfg_run),
    .rx_valid       (rx_valid),
    .rx_ready       (rx_ready),
    .rx_data        (rx_data),
    .rx_block       (rx_block),
    .eq_valid       (eq_valid),
    .eq_ready       (eq_ready),
    .eq_data        (eq_data),
    .lk_block       (lk_block),
    .lk_written     (lk_written),
    .lk_pending     (lk_pending),
    .lk_mod         (lk_mod),
    .first_valid    (first_valid),
    .first_block    (first_block),
    .wr_evt_valid   (wr_evt_valid),
    .wr_evt_block   (wr_evt_block),
    .wr_evt_mod     (wr_evt_mod),
    .drop_evt_valid (drop_evt_valid),
    .drop_evt_block (drop_evt_block),
    .hold_valid     (hold_valid),
    .hold_block     (hold_block),
    .g_rd_valid     (g_rd_valid),
    .g_rd_bank      (g_rd_bank),
    .g_rd_addr      (g_rd_addr),
    .g_rd_data      (g_rd_data),
    .vec_done_evt   (vec_done_evt),
    .vec_zero_evt   (vec_zero_evt),
    .err_rx_index   (err_rx_index),
    .err_no_filter  (err_no_filter),
    .busy           (apply_busy)
  );

  fzm_apb_regs #(
    .FILTER_LATENCY  (FILTER_LATENCY),
    .APPLY_LATENCY   (APPLY_LATENCY),
    .ENGINE_INTERVAL (ENGINE_INTERVAL),
    .LANES           (LANES)
  ) u_apb_regs (
    .pclk            (pclk),
    .presetn         (presetn_q),
    .presetn_pin     (presetn),
    .psel            (psel),
    .penable         (penable),
    .pwrite          (pwrite),
    .paddr           (paddr),
    .pwdata          (pwdata),
    .prdata          (prdata),
    .pready          (pready),
    .pslverr         (pslverr),
    .clk             (clk),
    .rst_n           (rst_registers_n),
    .scan_en         (scan_en),
    .cfg_valid       (cfg_valid),
    .cfg_enable      (cfg_enable),
    .cfg_unbias      (cfg_unbias),
    .cfg_mod         (cfg_mod),
    .clear_evt       (clear_evt),
    .core_busy       (core_busy),
    .errors          (errors),
    .count_filters   (count_filters),
    .count_vectors   (count_vectors),
    .count_zero      (count_zero),
    .count_dropped   (count_dropped),
    .count_recip_sat (count_recip_sat)
  );

  // Scan chains are stitched after placement
  assign scan_out = '0;

endmodule
