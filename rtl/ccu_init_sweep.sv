// ============================================================================
// ccu_init_sweep.sv : default record sweep after core reset
// ============================================================================
module ccu_init_sweep
  import ccu_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,

  output logic       sweep_valid,
  output logic [7:0] sweep_word,
  output logic       ready
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_valid <= 1'b1;
      sweep_word  <= '0;
      ready       <= 1'b0;
    end else if (sweep_valid) begin
      sweep_word <= sweep_word + 8'd1;
      if (sweep_word == 8'(BANK_WORDS - 1)) begin
        sweep_valid <= 1'b0;
        ready       <= 1'b1;
      end
    end
  end

endmodule
