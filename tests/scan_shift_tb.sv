// ============================================================================
// scan_shift_tb.sv : shift patterns through every scan chain
// ============================================================================
`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam realtime HALF_PERIOD = 5.0;
  localparam realtime TS_OFFSET   = 2.0;

  // Alternating bits, then walking ones and walking zeros with growing gaps
  localparam int WALK_GAPS    = 8;
  localparam int WALK_BITS    = WALK_GAPS * (WALK_GAPS + 1) / 2;
  localparam int PATTERN_BITS = 16 + 2 * WALK_BITS;

  logic         clk = 1'b0;
  logic         ts_clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         ts_rst_n = 1'b1;
  logic         scan_en = 1'b1;
  logic         test_mode = 1'b1;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;

  logic         enq_valid = 1'b0;
  logic [31:0]  enq_data = '0;
  wire          enq_ready;
  logic [1:0]   ret_valid = '0;
  logic [127:0] ret_data = '0;
  wire  [1:0]   ret_credit;
  wire  [1:0]   req_valid;
  wire  [63:0]  req_data;
  logic [1:0]   req_ready = '0;
  logic [23:0]  ts_time = '0;

  ccu dut (.*);

  always #(HALF_PERIOD) clk = ~clk;

  // ts_clk is asynchronous to clk, so its edges are set apart from clk's
  initial begin
    #(TS_OFFSET);
    forever #(HALF_PERIOD) ts_clk = ~ts_clk;
  end

  // --------------------------------------------------------------------------
  // Patterns
  // --------------------------------------------------------------------------
  bit pattern [PATTERN_BITS];

  task automatic build_pattern();
    int position;
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      pattern[bit_index] = bit_index[0];
    end
    position = 16;
    for (int level = 1; level >= 0; level--) begin
      for (int gap = 0; gap < WALK_GAPS; gap++) begin
        pattern[position] = level[0];
        position++;
        for (int filler = 0; filler < gap; filler++) begin
          pattern[position] = !level[0];
          position++;
        end
      end
    end
  endtask

  // Each chain starts at its own place in the pattern, so that two chains
  // of one length and parity never carry the same bits.
  function automatic bit stream_bit(int chain, int edge_count);
    if (edge_count >= PATTERN_BITS) begin
      return 1'b0;
    end
    return pattern[(edge_count + 5 * chain) % PATTERN_BITS];
  endfunction

  // --------------------------------------------------------------------------
  // Shift and compare
  // --------------------------------------------------------------------------
  int longest;
  int errors [CHAINS];
  int checked [CHAINS];

  // The n-th falling edge follows n rising edges. The outputs are read there
  // and the next input bit is applied.
  task automatic shift_domain(bit ts_domain);
    for (int edge_count = 1; edge_count < longest + PATTERN_BITS; edge_count++) begin
      if (ts_domain) begin
        @(negedge ts_clk);
      end else begin
        @(negedge clk);
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (ON_TS_CLK[chain] != ts_domain) continue;
        if (edge_count >= LENGTH[chain] && edge_count < LENGTH[chain] + PATTERN_BITS) begin
          logic expected;
          expected = stream_bit(chain, edge_count - LENGTH[chain]) ^ INVERTS[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (errors[chain] < 4) begin
              $display("SCAN MISMATCH chain %0d after %0d shifts: scan_out %b, expected %b",
                       chain, edge_count, scan_out[chain], expected);
            end
            errors[chain]++;
          end
        end
        scan_in[chain] = stream_bit(chain, edge_count);
      end
    end
  endtask

  initial begin
    int failed;
    build_pattern();
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = LENGTH[chain] > longest ? LENGTH[chain] : longest;
      scan_in[chain] = stream_bit(chain, 0);
    end

    fork
      shift_domain(1'b0);
      shift_domain(1'b1);
    join

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d  %5d flops  %s  %0d bits checked, %0d wrong", chain, LENGTH[chain],
               INVERTS[chain] ? "inverted" : "true    ", checked[chain], errors[chain]);
      if (errors[chain] != 0 || checked[chain] != PATTERN_BITS) begin
        failed++;
      end
    end
    if (failed != 0) begin
      $error("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
    end else begin
      $display("SCAN PASS: %0d chains", CHAINS);
    end
    $finish;
  end

endmodule
