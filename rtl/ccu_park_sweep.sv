// ============================================================================
// ccu_park_sweep.sv : peeks and wakes of parked queues in one bank
// ============================================================================
module ccu_park_sweep
  import ccu_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              run,
  input  logic [9:0]        slot_group,
  input  logic              park_written,
  input  logic              defer_seen,
  input  logic              window_end,

  input  logic              port_free,
  input  logic              write_now,
  input  logic [7:0]        write_word,
  input  logic              window_open_next,
  input  logic [7:0]        window_word_next,

  output logic              sweep_want,
  output logic [7:0]        access_word_next,
  output logic              peek_go,
  output logic              peek_capture,
  input  logic [63:0]       peek_data,
  input  logic              peek_ok,
  output logic              peek_drift,
  input  logic [17:0]       hold_next_elig,

  output logic              wake_go,
  output logic              wake_done,
  output logic              wake_quiet,
  output logic              wake_repair,
  output logic [7:0]        wake_word,
  output logic              hold_from_read,
  output logic              hold_from_write,

  output logic              stage_valid,
  output logic [7:0]        stage_word,
  output logic [SLOT_W:0]   stage_target,
  input  logic              stage_taken
);

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------
  // captured: the macro read of a peek lands in the read register.
  // loaded:   the read register holds the peek, compared in this cycle.
  // The stale flag marks a word written after its peek without the hold
  // register taking the write.
  logic [7:0]        next_word;
  logic              captured;
  logic [7:0]        captured_word;
  logic              loaded;
  logic [7:0]        loaded_word;
  logic              loaded_stale;
  logic              fresh;
  logic [7:0]        fresh_word;
  logic              candidate;
  logic [7:0]        candidate_word;
  logic              candidate_repair;
  logic              candidate_quiet;
  logic              armed;
  logic              back_pending;
  logic [7:0]        back_word;

  // --------------------------------------------------------------------------
  // Compare
  // --------------------------------------------------------------------------
  // Target and N are compared in groups of 16 slots. A group difference of
  // -512 to 31 puts the target at most WAKE_SLOTS after N, and every target
  // up to WAKE_SLOTS - 17 after N is found. No parked target lies more than
  // 4,096 slots ahead, so a difference of 288 to 511 is a target passed by
  // more than 8,192 slots, and is near too. The difference is formed in two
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
  assign near          = high == '0 || high > 5'd8;

  // A scheduled word with P clear has drifted when its NE reads 66 to 702
  // groups ahead of N: more than HOP_SLOTS slots ahead, which no target in
  // the wheel lies, or more than DRIFT_SLOTS slots behind, as after a
  // release deferred again and again. Its rewrite puts NE DRIFT_SLOTS
  // behind N, so that the lag never reaches the wrap of NE. A parked target
  // that reads 288 to 702 groups ahead has passed by more than DRIFT_SLOTS
  // slots, and its wake brings NE up the same way.
  logic [4:0] low;
  logic       drift_early;
  logic       drift_late;
  logic       drift_word;

  assign low           = target_low - slot_group[4:0];
  assign drift_early   = (high > 5'd2 || (high == 5'd2 && low >= 5'd2)) && high < 5'd9;
  assign drift_late    = high > 5'd8 && (high < 5'd21 || (high == 5'd21 && low <= 5'd30));
  assign drift_word    = peek_ok && majority(peeked.scheduled) && !peeked.parked
                         && (drift_early || drift_late);
  assign peek_drift    = drift_word || (peek_ok && majority(peeked.scheduled) && peeked.parked && drift_late);

  // A word with bad parity may be a parked queue whose P flipped, so it is
  // raised as well and its rewrite repairs it.
  assign parked_word   = !peek_ok || (majority(peeked.scheduled) && peeked.parked);
  assign match         = !peek_ok || (parked_word && near) || drift_word;

  // --------------------------------------------------------------------------
  // Port cycle
  // --------------------------------------------------------------------------
  // The candidate is written in the first cycle that the port leaves free,
  // once its queue has a place in the insert stage and no window of another
  // word is open. Peeks take the other free cycles and go on while a
  // candidate waits. Which of the two comes next is settled a cycle ahead,
  // because the port's word register must hold its address. What follows a
  // wake is done a cycle later from wake_done, since the free cycle is only
  // known late from the requestors' reads; the candidate is held meanwhile,
  // so a peek that read its word before the wake is dropped and read again.
  logic wake_next;
  logic peek_want;

  assign peek_want       = run && armed;
  assign wake_go         = wake_next && port_free;
  assign peek_go         = peek_want && port_free && !wake_next;
  assign wake_quiet      = candidate_quiet;
  assign wake_repair     = candidate_repair;
  assign wake_word       = candidate_word;
  assign peek_capture    = captured;
  assign sweep_want      = run && (armed || candidate);

  // --------------------------------------------------------------------------
  // Raise, accept or drop
  // --------------------------------------------------------------------------
  // A raised word becomes the candidate when none is held. With one held,
  // or when its word was written after the peek and the hold register could
  // not take the write, it is dropped and the counter goes back to it in the
  // next cycle, which also drops the younger peeks in flight. A bad or
  // drifted word that a requestor has rewritten since is dropped for good,
  // since the rewrite parked it again or brought its NE up.
  logic candidate_written;
  logic loaded_written;
  logic fresh_hit;
  logic raise;
  logic drop_quiet;
  logic drop_back;
  logic accept;
  logic capture_fresh;

  assign candidate_written = candidate && write_now && write_word == candidate_word;
  assign loaded_written    = write_now && write_word == loaded_word;
  assign fresh_hit         = fresh && fresh_word == loaded_word;
  assign raise             = loaded && !back_pending && match;
  assign drop_quiet        = raise && (!peek_ok || drift_word) && (fresh_hit || loaded_written || loaded_stale);
  assign drop_back         = raise && !drop_quiet && (candidate || (loaded_stale && !fresh_hit));
  assign accept            = raise && !drop_quiet && !drop_back;
  assign capture_fresh     = captured && write_now && write_word == captured_word
                             && !candidate && !accept;

  // Hold register: the newest record of the candidate's word
  assign hold_from_write = (candidate_written && !candidate_quiet)
                           || (accept && loaded_written)
                           || capture_fresh;
  assign hold_from_read  = accept && !loaded_written && !fresh_hit;

  // --------------------------------------------------------------------------
  // Word counter and peek pipeline
  // --------------------------------------------------------------------------
  logic [7:0] word_next;

  always_comb begin
    word_next = next_word;
    if (back_pending)
      word_next = back_word;
    else if (peek_go)
      word_next = next_word + 8'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_word    <= '0;
      captured     <= 1'b0;
      loaded       <= 1'b0;
      fresh        <= 1'b0;
      back_pending <= 1'b0;
    end else begin
      next_word    <= word_next;
      captured     <= peek_go && !back_pending;
      loaded       <= captured && !back_pending;
      fresh        <= capture_fresh;
      back_pending <= drop_back;
    end
  end

  always_ff @(posedge clk) begin
    if (drop_back)
      back_word <= loaded_word;
  end

  always_ff @(posedge clk) begin
    captured_word <= next_word;
    loaded_word   <= captured_word;
    loaded_stale  <= write_now && write_word == captured_word && !capture_fresh;
    if (capture_fresh)
      fresh_word <= captured_word;
  end

  // --------------------------------------------------------------------------
  // Candidate and insert stage
  // --------------------------------------------------------------------------
  // The target is taken from the held record as NE / 16 and a round-up bit,
  // and the wake select forms ceil(NE / 16) from them.
  logic candidate_next;
  logic candidate_dropped;

  assign candidate_dropped = candidate_written && candidate_quiet;

  always_comb begin
    candidate_next = candidate;
    if (accept)
      candidate_next = 1'b1;
    else if (wake_done || candidate_dropped)
      candidate_next = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate   <= 1'b0;
      stage_valid <= 1'b0;
      wake_done   <= 1'b0;
    end else begin
      candidate <= candidate_next;
      wake_done <= wake_go;
      if (wake_done && !candidate_quiet)
        stage_valid <= 1'b1;
      else if (stage_taken)
        stage_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      candidate_word   <= loaded_word;
      candidate_repair <= !peek_ok;
      candidate_quiet  <= !peek_ok || drift_word;
    end
    if (wake_done) begin
      stage_word   <= candidate_word;
      stage_target <= {hold_next_elig[17:4], hold_next_elig[3:0] != '0};
    end
  end

  // The next access of the sweep, for the port's word register. A candidate
  // accepted in this cycle is written from the cycle after next, which keeps
  // the compare off the path to the word register.
  logic stage_next;
  logic wake_ready_next;

  assign stage_next       = (stage_valid && !stage_taken) || (wake_done && !candidate_quiet);
  assign wake_ready_next  = candidate && !wake_go && !wake_done && !candidate_dropped
                            && (candidate_quiet
                                || (!stage_next
                                    && !(window_open_next && window_word_next != candidate_word)));
  assign access_word_next = wake_ready_next ? candidate_word : word_next;

  always_ff @(posedge clk) begin
    if (!rst_n)
      wake_next <= 1'b0;
    else
      wake_next <= wake_ready_next;
  end

  // --------------------------------------------------------------------------
  // Deferral runs
  // --------------------------------------------------------------------------
  // A bank whose releases have been deferred in each of DEFER_RUN windows of
  // 256 slots in a row has its sweep run by each further deferral, so that
  // the sweep holds the NE of a queue whose release is deferred again and
  // again. Such a release is deferred again within 91 slots, while a burst
  // of deferrals shorter than the run leaves an idle sweep alone. Any
  // deferral keeps a running sweep on for another pass.
  localparam int DEFER_RUN = 9;

  logic       defer_window;
  logic [3:0] defer_run;
  logic       defer_arm;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      defer_window <= 1'b0;
      defer_run    <= '0;
    end else if (window_end) begin
      defer_window <= defer_seen;
      if (!defer_window)
        defer_run <= '0;
      else if (defer_run != 4'(DEFER_RUN))
        defer_run <= defer_run + 4'd1;
    end else if (defer_seen) begin
      defer_window <= 1'b1;
    end
  end

  assign defer_arm = defer_seen && defer_run == 4'(DEFER_RUN);

  // --------------------------------------------------------------------------
  // Parked flag
  // --------------------------------------------------------------------------
  // The bank is swept only while it may hold a parked queue or a drifted
  // word. A write with P set or a deferral after a run arms it, and a pass
  // over words 0 to 255 that finds no parked or drifted word disarms it. A
  // write or any deferral during a pass counts as found, because the pass
  // may already have read that word.
  logic pass_found;
  logic pass_end;

  assign pass_end = loaded && !back_pending && loaded_word == 8'd255 && !drop_back;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed      <= 1'b0;
      pass_found <= 1'b0;
    end else begin
      if (park_written || defer_arm)
        armed <= 1'b1;
      else if (pass_end && !pass_found && !parked_word && !drift_word)
        armed <= 1'b0;

      if (park_written || defer_seen)
        pass_found <= 1'b1;
      else if (pass_end)
        pass_found <= 1'b0;
      else if (loaded && !back_pending && (parked_word || drift_word))
        pass_found <= 1'b1;
    end
  end

endmodule
