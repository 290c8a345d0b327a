// ============================================================================
// ccu_park_sweep.sv : background peeks of one bank for parked queues
// ============================================================================
module ccu_park_sweep
  import ccu_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              run,
  input  logic [9:0]        slot_group,
  input  logic              park_written,

  output logic              peek_want,
  output logic [7:0]        peek_word,
  input  logic              peek_go,
  output logic              peek_capture,
  input  logic [63:0]       peek_data,
  input  logic              peek_ok,

  output logic              wake_valid,
  output logic [7:0]        wake_word,
  output logic [SLOT_W-1:0] wake_target,
  input  logic              wake_taken
);

  // --------------------------------------------------------------------------
  // Peek pipeline
  // --------------------------------------------------------------------------
  // captured: the macro read of a peek is landing in the read register.
  // loaded:   the read register holds the peek, compared in this cycle.
  // matched:  the peek compared true in the cycle before.
  logic [7:0] next_word;
  logic [7:0] word_next;
  logic       captured;
  logic       loaded;
  logic       matched;
  logic       candidate;
  logic       armed;

  assign peek_want    = run && armed && !candidate;
  assign peek_word    = word_next;
  assign peek_capture = captured;
  assign wake_valid   = candidate;
  assign wake_word    = next_word;

  // --------------------------------------------------------------------------
  // Compare
  // --------------------------------------------------------------------------
  // Target and N are compared in groups of 16 slots. A group difference of
  // -512 to 31 puts the target at most WAKE_SLOTS after N, and every target
  // up to WAKE_SLOTS - 16 after N is found. The difference is formed in two
  // halves of five bits, the upper one both with and without the borrow of
  // the lower, so that the halves can be formed side by side.
  record_t    peeked;
  logic [4:0] target_low;
  logic [4:0] target_high;
  logic       borrow;
  logic [4:0] high_plain;
  logic [4:0] high_borrowed;
  logic [4:0] high;
  logic       near;
  logic       parked_word;
  logic       match;

  assign peeked        = record_t'(peek_data);
  assign target_low    = peeked.next_elig[12:8];
  assign target_high   = peeked.next_elig[17:13];
  assign borrow        = target_low < slot_group[4:0];
  assign high_plain    = target_high - slot_group[9:5];
  assign high_borrowed = target_high - slot_group[9:5] - 5'd1;
  assign high          = borrow ? high_borrowed : high_plain;
  assign near          = high[4] || high == '0;

  // A word with bad parity may be a parked queue whose P flipped, so it is
  // raised as well and the wake repairs it.
  assign parked_word   = !peek_ok || (majority(peeked.scheduled) && peeked.parked);
  assign match         = !peek_ok || (parked_word && near);

  // --------------------------------------------------------------------------
  // Candidate and word counter
  // --------------------------------------------------------------------------
  // A match becomes the candidate, and the counter is wound back to its word
  // so that the counter names the candidate while the peeks pause. Peeks
  // still in flight are dropped and read again after the wake is taken.
  logic [7:0] match_word;

  assign match_word = next_word - 8'd1 - 8'(loaded) - 8'(captured);

  always_comb begin
    word_next = next_word;
    if (matched)
      word_next = match_word;
    else if (peek_go || wake_taken)
      word_next = next_word + 8'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_word <= '0;
      captured  <= 1'b0;
      loaded    <= 1'b0;
      matched   <= 1'b0;
      candidate <= 1'b0;
    end else begin
      next_word <= word_next;
      captured  <= peek_go && !matched;
      loaded    <= captured && !matched;
      matched   <= loaded && match && !matched;
      if (matched)
        candidate <= 1'b1;
      else if (wake_taken)
        candidate <= 1'b0;
    end
  end

  // The target of the candidate, for its rank at the allocator
  always_ff @(posedge clk) begin
    if (loaded && !matched)
      wake_target <= peeked.next_elig[17:4];
  end

  // --------------------------------------------------------------------------
  // Parked flag
  // --------------------------------------------------------------------------
  // The bank is swept only while it may hold a parked queue. A write with P
  // set arms it, and a pass over words 0 to 255 that finds no parked word
  // disarms it. A write during a pass counts as found, because the pass may
  // already have read that word.
  logic captured_last;
  logic loaded_last;
  logic pass_found;
  logic pass_end;

  assign pass_end = loaded && loaded_last && !matched;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed         <= 1'b0;
      pass_found    <= 1'b0;
      captured_last <= 1'b0;
      loaded_last   <= 1'b0;
    end else begin
      captured_last <= next_word == 8'd255;
      loaded_last   <= captured_last;

      if (park_written)
        armed <= 1'b1;
      else if (pass_end && !pass_found && !parked_word)
        armed <= 1'b0;

      if (park_written)
        pass_found <= 1'b1;
      else if (pass_end)
        pass_found <= 1'b0;
      else if (loaded && !matched && parked_word)
        pass_found <= 1'b1;
    end
  end

endmodule
