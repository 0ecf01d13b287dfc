// ============================================================================
// fzm_sram_256x128.sv : single-port 256x128 SRAM wrapper with its clock gate
// ============================================================================

// The SRAM's clock pin draws its internal energy on each edge of its clock,
// whether the macro is enabled or not, so the wrapper gates it. The gate is
// open in the cycle before an edge with ce high, and scan_en opens it during
// scan shift. The macro changes state only on an edge with ce high, so the
// stored words are those of an ungated clock; rdata holds the last word read
// between accesses, and every reader registers it only in the cycle after
// its own read.
//
// The gate drives the SRAM's clock pin alone (25 fF and a few microns of
// wire). ICGx4 in LVT takes about 62 ps at SS and 31 ps at FF into that load
// with a transition of 84 ps at SS; the next larger gate saves under 4 ps.

module fzm_sram_256x128 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  logic gated_clk;

  ICGx4_ASAP7_75t_L u_clock_gate (
    .CLK  (clk),
    .ENA  (ce),
    .SE   (scan_en),
    .GCLK (gated_clk)
  );

  fakeram_256x128 u_ram (
    .clk     (gated_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
