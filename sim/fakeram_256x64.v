// ============================================================================
// fakeram_256x64.v : simulation model of the 256x64 state-bank macro
// ============================================================================
module fakeram_256x64 (
  input  wire        clk,
  input  wire        ce_in,
  input  wire        we_in,
  input  wire [7:0]  addr_in,
  input  wire [63:0] wd_in,
  output reg  [63:0] rd_out
);

  reg [63:0] mem [0:255];

  integer word;

  // A write stores wd_in. Every access also reads the old word, and an idle
  // cycle leaves rd_out unknown, so that stale read data shows.
  always @(posedge clk) begin
    if (ce_in === 1'b1 && (^{we_in, addr_in} !== 1'bx)) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end else if (ce_in === 1'b0) begin
      rd_out <= {64{1'bx}};
    end else begin
      for (word = 0; word < 256; word = word + 1)
        mem[word] <= {64{1'bx}};
      rd_out <= {64{1'bx}};
    end
  end

endmodule
