// ============================================================================
// ICGx1_ASAP7_75t_L.v : simulation model of the ASAP7 clock gate
// ============================================================================
module ICGx1_ASAP7_75t_L (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

  reg enable_latch;

  // Transparent while CLK is low, as in the cell
  always_latch begin
    if (!CLK)
      enable_latch = ENA | SE;
  end

  assign GCLK = CLK & enable_latch;

endmodule
