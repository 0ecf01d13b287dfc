// ============================================================================
// fzm_h_buffer.sv : circular FIFO of H column words
// ============================================================================

module fzm_h_buffer
  import fzm_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 wr_valid,
  input  logic                 wr_write,
  input  logic                 wr_rollback,
  input  logic                 wr_commit,
  input  logic [WORD_W-1:0]    wr_data,
  output logic                 wr_ready,

  output logic                 est_ready,
  input  logic                 est_take,
  output logic                 col_valid,
  output logic [WORD_W-1:0]    col_data,

  output logic                 busy
);

  localparam int COUNT_W = $clog2(HB_WORDS + 1);
  localparam int EST_W   = $clog2(HB_WORDS / 4 + 1);

  logic                   reading;
  logic                   command;
  logic                   write_accept;
  logic [HB_ADDR_W-1:0]   write_address;
  logic [HB_ADDR_W-1:0]   write_after;
  logic [HB_ADDR_W-1:0]   read_after;

  logic [HB_ADDR_W-1:0]   write_pointer;
  logic [HB_ADDR_W-1:0]   commit_pointer;
  logic [HB_ADDR_W-1:0]   read_pointer;
  logic [1:0]             uncommitted;
  logic [COUNT_W-1:0]     used;
  logic [COUNT_W-1:0]     used_next;
  logic [COUNT_W-1:0]     used_less;
  logic [COUNT_W-1:0]     used_more;
  logic [COUNT_W-1:0]     used_kept;
  logic [COUNT_W-1:0]     used_kept_more;
  logic                   at_last_word;
  logic                   full;
  logic                   full_next;
  logic                   committing;
  logic                   ready_next;
  logic [EST_W-1:0]       estimates;
  logic [EST_W-1:0]       estimates_next;
  logic [2:0]             reads_left;

  logic                   read_issued;
  logic [2:0]             read_bank;
  logic [NUM_BANKS-1:0]   bank_enable;
  logic [BANK_ADDR_W-1:0] bank_address;
  logic [WORD_W-1:0]      bank_data [NUM_BANKS];
  logic                   take_delayed;

  // Word index after p, wrapping at the last word
  function automatic logic [HB_ADDR_W-1:0] next_word(input logic [HB_ADDR_W-1:0] p);
    return (p == HB_ADDR_W'(HB_WORDS - 1)) ? '0 : p + 1'b1;
  endfunction

  // Write side
  assign reading       = reads_left != 3'd0;
  assign wr_ready      = ~reading & ~full;
  assign command       = wr_valid & wr_ready;
  assign write_accept  = command & wr_write;
  assign write_address = wr_rollback ? commit_pointer : write_pointer;
  assign write_after   = next_word(write_address);
  assign read_after    = next_word(read_pointer);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer  <= '0;
      commit_pointer <= '0;
      uncommitted    <= 2'd0;
    end else if (command) begin
      write_pointer <= wr_write ? write_after : write_address;
      if (wr_commit) begin
        commit_pointer <= write_after;
        uncommitted    <= 2'd0;
      end else begin
        uncommitted <= (wr_rollback ? 2'd0 : uncommitted) + {1'b0, wr_write};
      end
    end
  end

  // Occupancy
  // Uncommitted words count as used, so a rollback is the only command that
  // frees space without a read. Every candidate count comes from registers,
  // so the late command signals only select among them.
  assign used_less      = used - 1'b1;
  assign used_more      = used + 1'b1;
  assign used_kept      = used - COUNT_W'(uncommitted);
  assign used_kept_more = used_kept + 1'b1;
  assign at_last_word   = used == COUNT_W'(HB_WORDS - 1);

  always_comb begin
    used_next = used;
    full_next = full;
    if (reading) begin
      used_next = used_less;
      full_next = 1'b0;
    end else if (command) begin
      if (wr_rollback) begin
        used_next = wr_write ? used_kept_more : used_kept;
      end else begin
        used_next = wr_write ? used_more : used;
      end
      full_next = wr_write & at_last_word & (~wr_rollback | (uncommitted == 2'd0));
    end
  end

  assign committing     = command & wr_commit;
  assign estimates_next = (committing & ~est_take) ? estimates + 1'b1
                        : (est_take & ~committing) ? estimates - 1'b1
                        : estimates;
  assign ready_next     = committing | (est_take ? (estimates != EST_W'(1)) : est_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used      <= '0;
      full      <= 1'b0;
      estimates <= '0;
      est_ready <= 1'b0;
    end else begin
      used      <= used_next;
      full      <= full_next;
      estimates <= estimates_next;
      est_ready <= ready_next;
    end
  end

  // Engine reads
  // The reads start a cycle after the take, so that the SRAM inputs come from
  // registers and the bank select of the read data can go straight to the
  // engine's context registers in the same stage as the access.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_delayed <= 1'b0;
      reads_left   <= 3'd0;
      read_pointer <= '0;
      read_issued  <= 1'b0;
    end else begin
      take_delayed <= est_take;
      if (take_delayed) begin
        reads_left <= 3'd4;
      end else if (reading) begin
        reads_left <= reads_left - 3'd1;
      end
      if (reading) begin
        read_pointer <= read_after;
      end
      read_issued <= reading;
    end
  end

  assign col_valid = read_issued;

  always_ff @(posedge clk) begin
    read_bank <= read_pointer[HB_ADDR_W-1:BANK_ADDR_W];
  end

  // SRAM banks
  assign bank_address = reading ? read_pointer[BANK_ADDR_W-1:0] : write_address[BANK_ADDR_W-1:0];

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_bank
    assign bank_enable[bank] = reading
                             ? (read_pointer[HB_ADDR_W-1:BANK_ADDR_W] == 3'(bank))
                             : (write_accept & (write_address[HB_ADDR_W-1:BANK_ADDR_W] == 3'(bank)));

    fzm_sram_256x128 u_sram (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (bank_enable[bank]),
      .we      (write_accept),
      .addr    (bank_address),
      .wdata   (wr_data),
      .rdata   (bank_data[bank])
    );
  end

  // Bank select of the read data
  always_comb begin
    case (read_bank)
      3'd0:    col_data = bank_data[0];
      3'd1:    col_data = bank_data[1];
      3'd2:    col_data = bank_data[2];
      3'd3:    col_data = bank_data[3];
      default: col_data = bank_data[4];
    endcase
  end

  assign busy = est_ready | take_delayed | reading | read_issued;

endmodule
