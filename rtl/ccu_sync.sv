// ============================================================================
// ccu_sync.sv : two-flop bit synchronizer
// ============================================================================
module ccu_sync (
  input  logic clk,
  input  logic data,
  output logic q
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= data;
    stage2 <= stage1;
  end

  assign q = stage2;

endmodule
