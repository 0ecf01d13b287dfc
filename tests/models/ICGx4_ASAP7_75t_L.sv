// ============================================================================
// ICGx4_ASAP7_75t_L.sv : simulation model of the SRAM clock gate cell
// ============================================================================

// Same function as the smaller clock gate of the register groups: the enable
// and the test enable pass a latch that is open while the clock is low.

module ICGx4_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
