// ============================================================================
// ccu_reset_sync.sv : reset synchronizer with asynchronous assertion
// ============================================================================
module ccu_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic test_mode,
  output logic rst_n_sync
);

  logic stage1;
  logic stage2;

  // These two flops are the only ones in the block with an asynchronous
  // clear. The raw reset must reach nothing else but the test bypass.
  always_ff @(posedge clk or negedge rst_n_async) begin
    if (!rst_n_async) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Test bypass. In test mode stage2 is held clear while the pin is low, so
  // an OR with the gated pin passes the pin. Written as a multiplexer, the
  // mapping added a consensus term through which the pin still reached the
  // reset logic with test_mode at 0.
  assign rst_n_sync = stage2 | (test_mode & rst_n_async);

endmodule
