// ============================================================================
// ccu_time_sync.sv : time-sync capture, crossing and Gray decode
// ============================================================================
module ccu_time_sync
  import ccu_pkg::*;
(
  input  logic              ts_clk,
  input  logic              ts_rst_n,
  input  logic [TIME_W-1:0] ts_time,

  input  logic              clk,
  input  logic              rst_n,
  output logic [TIME_W-1:0] time_now,
  output logic              ts_running
);

  // --------------------------------------------------------------------------
  // ts_clk domain
  // --------------------------------------------------------------------------
  logic [TIME_W-1:0] time_gray;
  logic              captured;
  logic              settled;
  logic              running;

  // On reset, running falls first and the time register clears one ts_clk
  // cycle later. The core thus sees running low before any bit of the
  // cleared time arrives.
  always_ff @(posedge ts_clk) begin
    if (!ts_rst_n) begin
      if (!running)
        time_gray <= '0;
    end else begin
      time_gray <= ts_time;
    end
  end

  // Running rises two cycles after the first capture, because that capture
  // can change many Gray bits at once.
  always_ff @(posedge ts_clk) begin
    if (!ts_rst_n) begin
      captured <= 1'b0;
      settled  <= 1'b0;
      running  <= 1'b0;
    end else begin
      captured <= 1'b1;
      settled  <= captured;
      running  <= settled;
    end
  end

  // --------------------------------------------------------------------------
  // Crossing to clk
  // --------------------------------------------------------------------------
  logic [TIME_W-1:0] gray_sync;
  logic              running_sync;

  for (genvar bit_index = 0; bit_index < TIME_W; bit_index++) begin : g_time_sync
    ccu_sync u_sync (
      .clk  (clk),
      .data (time_gray[bit_index]),
      .q    (gray_sync[bit_index])
    );
  end

  ccu_sync u_running_sync (
    .clk  (clk),
    .data (running),
    .q    (running_sync)
  );

  // --------------------------------------------------------------------------
  // Gray to binary
  // --------------------------------------------------------------------------
  logic [TIME_W-1:0] time_binary;

  always_comb begin
    for (int index = 0; index < TIME_W; index++)
      time_binary[index] = ^(gray_sync >> index);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      time_now   <= '0;
      ts_running <= 1'b0;
    end else begin
      time_now   <= time_binary;
      ts_running <= running_sync;
    end
  end

endmodule
