// ============================================================================
// fzm_sequencer.sv : per-block state, errors and counters
// ============================================================================

module fzm_sequencer
  import fzm_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 first_valid,
  input  logic [BLOCK_W-1:0]   first_block,
  output logic                 first_third,
  input  logic                 drop_evt_valid,
  input  logic [BLOCK_W-1:0]   drop_evt_block,
  input  logic                 err_h_index,

  input  logic                 wr_evt_valid,
  input  logic [BLOCK_W-1:0]   wr_evt_block,
  input  logic [1:0]           wr_evt_mod,

  input  logic [BLOCK_W-1:0]   lk_block,
  output logic                 lk_written,
  output logic [1:0]           lk_pending,
  output logic [1:0]           lk_mod,

  input  logic                 recip_sat_evt,
  input  logic                 vec_done_evt,
  input  logic                 vec_zero_evt,
  input  logic                 err_rx_index,
  input  logic                 err_no_filter,
  input  logic                 clear_evt,

  output logic [5:0]           errors,
  output logic [15:0]          count_filters,
  output logic [15:0]          count_vectors,
  output logic [15:0]          count_zero,
  output logic [15:0]          count_dropped,
  output logic [15:0]          count_recip_sat
);

  localparam int GROUPS       = (NUM_BLOCKS + 7) / 8;
  localparam int WRITE_GROUPS = (NUM_BLOCKS + 63) / 64;
  localparam int ENTRY_W      = 5;

  logic [NUM_BLOCKS-1:0]   written;
  logic [NUM_BLOCKS-1:0]   pending_low;
  logic [NUM_BLOCKS-1:0]   pending_high;
  logic [1:0]              block_mod [NUM_BLOCKS];
  logic [NUM_BLOCKS-1:0]   third_hit;
  logic [WRITE_GROUPS-1:0] write_group;

  logic [ENTRY_W-1:0]      entry [GROUPS*8];
  logic [7:0]              low_select;
  logic [GROUPS-1:0]       group_select;
  logic [ENTRY_W-1:0]      group_entry [GROUPS];
  logic [ENTRY_W-1:0]      lookup;

  logic                    event_third;
  logic                    event_drop;
  logic                    event_h_index;
  logic                    event_write;
  logic                    event_recip_sat;
  logic                    event_vector;
  logic                    event_zero;
  logic                    event_rx_index;
  logic                    event_no_filter;
  logic                    event_clear;
  logic [5:0]              error_events;

  // Written events arrive late from the G buffer's write handshake, so each
  // block computes its next state with and without a write and the event
  // only selects. The valid is decoded with the top index bits first to
  // keep its fanout low.
  for (genvar value = 0; value < WRITE_GROUPS; value++) begin : g_write_group
    assign write_group[value] = wr_evt_valid & (wr_evt_block[BLOCK_W-1:6] == 3'(value));
  end

  // Clock gates of the per-block state
  // The state of a block changes only on its first H word, a drop or a
  // written filter, and under reset; block_mod only on a written filter. The
  // workload leaves these registers unchanged in all but a few cycles in ten
  // thousand, so each array runs on a gated clock that any such event opens.
  // The enables are wider than the per-block conditions, which still select
  // what each register takes.
  logic state_enable;
  logic state_clock;
  logic mod_clock;

  assign state_enable = ~rst_n | first_valid | drop_evt_valid | wr_evt_valid;

  fzm_clock_gate u_state_gate (
    .clk         (clk),
    .enable      (state_enable),
    .test_enable (scan_en),
    .gclk        (state_clock)
  );

  fzm_clock_gate u_mod_gate (
    .clk         (clk),
    .enable      (wr_evt_valid),
    .test_enable (scan_en),
    .gclk        (mod_clock)
  );

  // Per-block state
  // pending never exceeds 2, so its high bit alone marks a third pending
  // estimate. A drop and a write of one block in the same cycle leave written
  // clear, because the dropped estimate is the younger one.
  for (genvar block = 0; block < NUM_BLOCKS; block++) begin : g_block
    logic       first_hit;
    logic       write_match;
    logic       write_hit;
    logic       drop_hit;
    logic       raise;
    logic [1:0] pending_kept;
    logic [1:0] pending_written;

    assign first_hit        = first_valid & (first_block == BLOCK_W'(block));
    assign drop_hit         = drop_evt_valid & (drop_evt_block == BLOCK_W'(block));
    assign write_match      = wr_evt_block[5:0] == 6'(block % 64);
    assign write_hit        = write_group[block / 64] & write_match;
    assign raise            = first_hit & ~pending_high[block];
    assign third_hit[block] = first_hit & pending_high[block];
    assign pending_kept     = {pending_high[block], pending_low[block]} + {1'b0, raise} - {1'b0, drop_hit};
    assign pending_written  = pending_kept - 2'd1;

    always_ff @(posedge state_clock) begin
      if (!rst_n) begin
        written[block]      <= 1'b0;
        pending_low[block]  <= 1'b0;
        pending_high[block] <= 1'b0;
      end else if (write_hit) begin
        written[block]      <= ~drop_hit;
        pending_low[block]  <= pending_written[0];
        pending_high[block] <= pending_written[1];
      end else begin
        written[block]      <= written[block] & ~drop_hit;
        pending_low[block]  <= pending_kept[0];
        pending_high[block] <= pending_kept[1];
      end
    end

    always_ff @(posedge mod_clock) begin
      if (write_hit) begin
        block_mod[block] <= wr_evt_mod;
      end
    end
  end

  assign first_third = |third_hit;

  // Lookup table padded to whole groups of eight
  for (genvar index = 0; index < GROUPS*8; index++) begin : g_entry
    if (index < NUM_BLOCKS) begin : g_used
      assign entry[index] = {block_mod[index], pending_high[index], pending_low[index], written[index]};
    end else begin : g_pad
      assign entry[index] = '0;
    end
  end

  // Lookup as two AND-OR levels
  for (genvar low = 0; low < 8; low++) begin : g_low_select
    assign low_select[low] = lk_block[2:0] == 3'(low);
  end

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    assign group_select[group] = lk_block[BLOCK_W-1:3] == (BLOCK_W-3)'(group);

    always_comb begin
      group_entry[group] = '0;
      for (int low = 0; low < 8; low++) begin
        group_entry[group] = group_entry[group] | (entry[group*8 + low] & {ENTRY_W{low_select[low]}});
      end
    end
  end

  always_comb begin
    lookup = '0;
    for (int group = 0; group < GROUPS; group++) begin
      lookup = lookup | (group_entry[group] & {ENTRY_W{group_select[group]}});
    end
  end

  assign lk_written = lookup[0];
  assign lk_pending = lookup[2:1];
  assign lk_mod     = lookup[4:3];

  // Statistics events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_third     <= 1'b0;
      event_drop      <= 1'b0;
      event_h_index   <= 1'b0;
      event_write     <= 1'b0;
      event_recip_sat <= 1'b0;
      event_vector    <= 1'b0;
      event_zero      <= 1'b0;
      event_rx_index  <= 1'b0;
      event_no_filter <= 1'b0;
      event_clear     <= 1'b0;
    end else begin
      event_third     <= first_third;
      event_drop      <= drop_evt_valid;
      event_h_index   <= err_h_index;
      event_write     <= wr_evt_valid;
      event_recip_sat <= recip_sat_evt;
      event_vector    <= vec_done_evt;
      event_zero      <= vec_zero_evt;
      event_rx_index  <= err_rx_index;
      event_no_filter <= err_no_filter;
      event_clear     <= clear_evt;
    end
  end

  // Sticky errors
  assign error_events = {event_recip_sat, event_no_filter, event_rx_index,
                         event_third, event_drop, event_h_index};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      errors <= '0;
    end else begin
      errors <= (event_clear ? 6'd0 : errors) | error_events;
    end
  end

  // Counters
  fzm_event_counter u_count_filters (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .clear   (event_clear),
    .step    (event_write),
    .count   (count_filters)
  );

  fzm_event_counter u_count_vectors (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .clear   (event_clear),
    .step    (event_vector),
    .count   (count_vectors)
  );

  fzm_event_counter u_count_zero (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .clear   (event_clear),
    .step    (event_zero),
    .count   (count_zero)
  );

  fzm_event_counter #(
    .STEP_W (2)
  ) u_count_dropped (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .clear   (event_clear),
    .step    ({event_third & event_drop, event_third ^ event_drop}),
    .count   (count_dropped)
  );

  fzm_event_counter u_count_recip_sat (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .clear   (event_clear),
    .step    (event_recip_sat),
    .count   (count_recip_sat)
  );

endmodule
