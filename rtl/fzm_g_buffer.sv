// ============================================================================
// fzm_g_buffer.sv : five-bank filter store with read priority
// ============================================================================

module fzm_g_buffer
  import fzm_pkg::*;
  import fzm_apply_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // Engine writes
  input  logic                   g_wr_valid,
  output logic                   g_wr_ready,
  input  logic [BLOCK_W-1:0]     g_wr_block,
  input  logic [1:0]             g_wr_row,
  input  logic [WORD_W-1:0]      g_wr_data,

  // Rows under read
  input  logic                   hold_valid,
  input  logic [BLOCK_W-1:0]     hold_block,

  // Apply reads
  input  logic                   g_rd_valid,
  input  logic [NUM_BANKS-1:0]   g_rd_bank,
  input  logic [BANK_ADDR_W-1:0] g_rd_addr,
  output logic [WORD_W-1:0]      g_rd_data
);

  // ==========================================================================
  // Arbitration
  // ==========================================================================

  logic [2:0]             write_bank;
  logic [BANK_ADDR_W-1:0] write_addr;
  logic [NUM_BANKS-1:0]   bank_read;
  logic                   write_fire;

  assign write_bank = block_bank(g_wr_block);
  assign write_addr = {block_line(g_wr_block), g_wr_row};
  assign bank_read  = g_rd_bank & {NUM_BANKS{g_rd_valid}};

  assign g_wr_ready = ~bank_read[write_bank] & ~(hold_valid & (hold_block == g_wr_block));
  assign write_fire = g_wr_valid & g_wr_ready;

  // ==========================================================================
  // Banks
  // ==========================================================================

  logic [WORD_W-1:0]      bank_data [NUM_BANKS];
  logic [NUM_BANKS-1:0]   read_select;

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    logic write_here;

    assign write_here = write_fire & (write_bank == 3'(b));

    fzm_sram_256x128 u_sram (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (bank_read[b] | write_here),
      .we      (~bank_read[b]),
      .addr    (bank_read[b] ? g_rd_addr : write_addr),
      .wdata   (g_wr_data),
      .rdata   (bank_data[b])
    );
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_select <= '0;
    end else begin
      read_select <= bank_read;
    end
  end

  always_comb begin
    g_rd_data = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      g_rd_data = g_rd_data | (bank_data[b] & {WORD_W{read_select[b]}});
    end
  end

endmodule
