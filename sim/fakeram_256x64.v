// ============================================================================
// fakeram_256x64.v : simulation model of the 256x64 state-bank macro
// ============================================================================
`timescale 1ns/1ps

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

  // --------------------------------------------------------------------------
  // Stored bit flips
  // --------------------------------------------------------------------------
  // +flip=BANK:WORD:BIT:NS[,...] inverts bit BIT of word WORD of state bank
  // BANK at the first falling clock edge at or after NS nanoseconds, up to
  // eight flips. An instance knows its bank from "g_bank[BANK]" in its own
  // path, which holds in the RTL and in the flattened netlists alike. Flips
  // are applied between rising edges, so that they never meet an access.
  localparam FLIPS = 8;

  reg [8*256-1:0] flip_text;
  reg [8*256-1:0] path_text;
  integer         flip_field [0:4*FLIPS-1];
  integer         flip_word [0:FLIPS-1];
  integer         flip_bit [0:FLIPS-1];
  real            flip_time [0:FLIPS-1];
  reg             flip_done [0:FLIPS-1];
  integer         flip_total;
  integer         own_bank;
  integer         fields;
  integer         index;
  integer         digit;
  integer         number;
  reg [7:0]       letter;

  initial begin
    flip_total = 0;
    own_bank = -1;
    if ($value$plusargs("flip=%s", flip_text)) begin
      $sformat(path_text, "%m");
      for (index = 0; index < 250; index = index + 1) begin
        if (own_bank < 0 && path_text[8*index +: 56] == "g_bank[") begin
          own_bank = 0;
          digit = index - 1;
          while (digit >= 0 && path_text[8*digit +: 8] >= "0" && path_text[8*digit +: 8] <= "9") begin
            own_bank = 10 * own_bank + (path_text[8*digit +: 8] - "0");
            digit = digit - 1;
          end
          if (digit < 0 || digit == index - 1 || path_text[8*digit +: 8] != "]")
            own_bank = -1;
        end
      end
      // Numbers in reading order, from the highest byte of the text down
      fields = 0;
      number = -1;
      for (index = 255; index >= -1; index = index - 1) begin
        letter = (index >= 0) ? flip_text[8*index +: 8] : 8'd0;
        if (letter >= "0" && letter <= "9") begin
          number = (number < 0 ? 0 : 10 * number) + (letter - "0");
        end else if (number >= 0) begin
          if (fields < 4 * FLIPS)
            flip_field[fields] = number;
          fields = fields + 1;
          number = -1;
        end
      end
      for (index = 0; index < fields / 4 && index < FLIPS; index = index + 1) begin
        if (flip_field[4*index] == own_bank) begin
          flip_word[flip_total] = flip_field[4*index + 1];
          flip_bit[flip_total]  = flip_field[4*index + 2];
          flip_time[flip_total] = flip_field[4*index + 3];
          flip_done[flip_total] = 1'b0;
          flip_total = flip_total + 1;
        end
      end
    end
  end

  integer flip;

  always @(negedge clk) begin
    if (flip_total != 0) begin
      for (flip = 0; flip < flip_total; flip = flip + 1) begin
        if (!flip_done[flip] && $realtime >= flip_time[flip]) begin
          flip_done[flip] = 1'b1;
          mem[flip_word[flip]][flip_bit[flip]] <= ~mem[flip_word[flip]][flip_bit[flip]];
          $display("flip: %m word %0d bit %0d at %0.3f ns", flip_word[flip], flip_bit[flip], $realtime);
        end
      end
    end
  end

endmodule
