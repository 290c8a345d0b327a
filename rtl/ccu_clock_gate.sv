// ============================================================================
// ccu_clock_gate.sv : integrated clock gate wrapper
// ============================================================================
module ccu_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gclk
);

  // The kit cell is instantiated by name so that synthesis keeps a real
  // latch-based gate. Simulation takes its model from sim/.
  ICGx1_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gclk)
  );

endmodule
