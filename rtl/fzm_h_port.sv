// ============================================================================
// fzm_h_port.sv : H column link, column checks and buffer commands
// ============================================================================

module fzm_h_port
  import fzm_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   h_valid,
  output logic                   h_ready,
  input  logic [WORD_W-1:0]      h_data,

  input  logic                   cfg_run,
  input  logic                   cfg_unbias,
  input  logic [1:0]             cfg_mod,

  output logic                   wr_valid,
  output logic                   wr_write,
  output logic                   wr_rollback,
  output logic                   wr_commit,
  output logic [WORD_W-1:0]      wr_data,
  input  logic                   wr_ready,

  output logic                   first_valid,
  output logic [BLOCK_W-1:0]     first_block,
  input  logic                   first_third,
  output logic                   drop_evt_valid,
  output logic [BLOCK_W-1:0]     drop_evt_block,
  output logic                   err_h_index,
  output logic                   busy
);

  localparam int ENTRY_W = HW_UNBIAS + 1;

  logic                 accept;
  logic [BLOCK_W-1:0]   block_in;
  logic                 index_ok;
  logic                 same_block;
  logic                 in_estimate;
  logic                 starts;
  logic                 continues;
  logic                 ends_partial;
  logic                 last_column;

  logic [1:0]           column;
  logic [BLOCK_W-1:0]   current_block;
  logic                 current_third;
  logic                 block_clock;
  logic                 end_partial_q;

  logic                 tag_write;
  logic                 tag_rollback;
  logic                 tag_commit;
  logic [2:0]           spare_in;
  logic                 pop;

  logic [ENTRY_W-1:0]   entry_data [2];
  logic [2:0]           entry_tags [2];
  logic                 write_slot;
  logic                 read_slot;
  logic [1:0]           count;
  logic [1:0]           count_next;

  // Column classification
  assign accept       = h_valid & h_ready;
  assign block_in     = h_data[HW_BLOCK_LSB +: BLOCK_W];
  assign index_ok     = block_in < BLOCK_W'(NUM_BLOCKS);
  assign same_block   = block_in == current_block;
  assign in_estimate  = column != 2'd0;
  assign starts       = index_ok & ~(in_estimate & same_block);
  assign continues    = index_ok & in_estimate & same_block;
  assign ends_partial = in_estimate & ~(index_ok & same_block);
  assign last_column  = continues & (column == 2'd3);

  // Buffer command tags
  // The fourth column of a third pending estimate writes nothing and rolls
  // back the three columns already written, so the estimate never commits.
  assign tag_write    = starts | (continues & ~(last_column & current_third));
  assign tag_rollback = ends_partial | (last_column & current_third);
  assign tag_commit   = last_column & ~current_third;
  assign spare_in     = starts ? {cfg_unbias, cfg_mod} : 3'b000;

  // Estimate state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column <= 2'd0;
    end else if (accept) begin
      if (starts) begin
        column <= 2'd1;
      end else if (continues) begin
        column <= column + 2'd1;
      end else begin
        column <= 2'd0;
      end
    end
  end

  fzm_clock_gate u_block_gate (
    .clk         (clk),
    .enable      (accept & starts),
    .test_enable (scan_en),
    .gclk        (block_clock)
  );

  always_ff @(posedge block_clock) begin
    current_block <= block_in;
  end

  // Third pending flag of the current estimate
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_third <= 1'b0;
    end else if (first_valid) begin
      current_third <= first_third;
    end
  end

  // Block events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_valid   <= 1'b0;
      end_partial_q <= 1'b0;
      err_h_index   <= 1'b0;
    end else begin
      first_valid   <= accept & starts;
      end_partial_q <= accept & ends_partial;
      err_h_index   <= accept & ~index_ok;
    end
  end

  always_ff @(posedge clk) begin
    first_block    <= block_in;
    drop_evt_block <= current_block;
  end

  assign drop_evt_valid = end_partial_q & ~current_third;

  // Skid buffer entries
  // Every accepted word takes an entry, even one that leaves no command, so
  // that the ready path does not wait for the index checks.
  for (genvar slot = 0; slot < 2; slot++) begin : g_entry
    logic               entry_clock;
    logic               entry_load;
    logic [ENTRY_W-1:0] data_q;
    logic [2:0]         tags_q;

    assign entry_load = accept & (write_slot == 1'(slot));

    fzm_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load),
      .test_enable (scan_en),
      .gclk        (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      data_q <= {spare_in, h_data[HW_MOD_LSB-1:0]};
      tags_q <= {tag_commit, tag_rollback, tag_write};
    end

    assign entry_data[slot] = data_q;
    assign entry_tags[slot] = tags_q;
  end

  // Skid buffer pointers
  assign pop        = wr_valid & wr_ready;
  assign count_next = count + {1'b0, accept} - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= 1'b0;
      read_slot  <= 1'b0;
      count      <= 2'd0;
      h_ready    <= 1'b0;
    end else begin
      write_slot <= write_slot ^ accept;
      read_slot  <= read_slot ^ pop;
      count      <= count_next;
      h_ready    <= cfg_run & (count_next != 2'd2);
    end
  end

  // Buffer command
  assign wr_valid    = count != 2'd0;
  assign wr_data     = {{(WORD_W-ENTRY_W){1'b0}}, entry_data[read_slot]};
  assign wr_write    = entry_tags[read_slot][0];
  assign wr_rollback = entry_tags[read_slot][1];
  assign wr_commit   = entry_tags[read_slot][2];
  assign busy        = wr_valid;

endmodule
