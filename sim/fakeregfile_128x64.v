// ============================================================================
// fakeregfile_128x64.v : simulation model of the 128x64 wheel macro
// ============================================================================
module fakeregfile_128x64 (
  input  wire        rclk,
  input  wire        ren_in,
  input  wire [6:0]  raddr_in,
  output reg  [63:0] rdata_out,
  input  wire        wclk,
  input  wire        wen_in,
  input  wire [6:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in
);

  reg [63:0] mem [0:127];

  integer word;

  // Write, bit by bit under the mask
  always @(posedge wclk) begin
    if (wen_in === 1'b1 && (^waddr_in !== 1'bx)) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end else if (wen_in !== 1'b0) begin
      for (word = 0; word < 128; word = word + 1)
        mem[word] <= {64{1'bx}};
    end
  end

  // Read. Bits written to the same word in the same cycle read as unknown,
  // because the design must not rely on either value.
  always @(posedge rclk) begin
    if (ren_in === 1'b1 && (^raddr_in !== 1'bx)) begin
      if (wen_in === 1'b1 && waddr_in == raddr_in)
        rdata_out <= (mem[raddr_in] & ~wmask_in) | ({64{1'bx}} & wmask_in);
      else
        rdata_out <= mem[raddr_in];
    end else begin
      rdata_out <= {64{1'bx}};
    end
  end

endmodule
