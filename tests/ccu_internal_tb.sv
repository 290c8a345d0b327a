// ============================================================================
// ccu_internal_tb.sv : latency, bank and wheel checks inside the CCU
// ============================================================================
// Relies on these nets of the top level ccu, all in the clk domain:
//   ready, sweep_valid, slot_now, cfg.slot_cycles
//   rd_valid, rd_bank, wr_valid, wr_bank, wr_word, wr_data (requestors 0 and 1
//   are the intake lanes, 2 and up the wheel lanes; a write reaches the macro
//   one cycle after it is on these nets, a read in the same cycle)
//   act_valid, act_queue, act_ready, rel_valid, rel_entry, rel_ready,
//   ins_valid, ins_entry, ins_ready, offer_valid, offer_take, offer_queue,
//   offer_target, offer_late
// and wake_go, wake_quiet, wake_repair, wake_word, force_clear of each bank port under
// u_bank_array.g_bank[b].u_port,
// and, for the parity run only, the memory array mem of the state-bank model
// under u_bank_array.g_bank[b].u_port.u_bank.u_macro.
`timescale 1ns/1ps

module ccu_internal_tb;
  import ccu_tb_pkg::*;

  ccu_tb bench ();

  localparam int REQUESTORS = 4;
  localparam int LANES      = 2;

  // ==========================================================================
  // Sampling
  // ==========================================================================
  logic clk;
  assign clk = bench.clk;

  longint cycle;
  string  mode;

  function automatic void report(string message);
    bench.fail({"internal: ", message});
  endfunction

  // Queue from bank and word: bank = q[3:0] ^ q[7:4] ^ q[11:8], word = q[11:4]
  function automatic bit [11:0] queue_at(bit [3:0] bank, bit [7:0] word);
    return {word, bank ^ word[3:0] ^ word[7:4]};
  endfunction

  function automatic bit majority3(bit [2:0] copies);
    return (copies[0] & copies[1]) | (copies[0] & copies[2]) | (copies[1] & copies[2]);
  endfunction

  // ==========================================================================
  // Bank accesses (R4)
  // ==========================================================================
  // A macro cycle holds the reads on the bus now and the writes on the bus one
  // cycle ago. The bank port drops a read that meets a pending write, so every
  // such meeting is a lost access.
  // Every access of the last HISTORY cycles is kept per bank, so that an
  // access of the judged op itself cannot hide an earlier contending one.
  localparam int HISTORY = 64;

  bit [15:0]  writes_before;
  longint     bank_cycle [16][HISTORY];
  int         bank_user [16][HISTORY];
  bit [7:0]   bank_word [16][HISTORY];
  int         bank_next [16];

  int         bank_conflicts;

  function automatic void note_access(int bank, int requestor, bit [7:0] word);
    bank_cycle[bank][bank_next[bank]] = cycle;
    bank_user[bank][bank_next[bank]]  = requestor;
    bank_word[bank][bank_next[bank]]  = word;
    bank_next[bank] = (bank_next[bank] + 1) % HISTORY;
  endfunction

  task automatic check_banks();
    int reads [16];
    int writes [16];
    for (int b = 0; b < 16; b++) begin
      reads[b] = 0;
      writes[b] = 0;
    end
    for (int r = 0; r < REQUESTORS; r++) begin
      if (bench.dut.rd_valid[r] === 1'b1) begin
        reads[bench.dut.rd_bank[r]]++;
        note_access(bench.dut.rd_bank[r], r, bench.dut.rd_word[r]);
      end
      if (bench.dut.wr_valid[r] === 1'b1) begin
        writes[bench.dut.wr_bank[r]]++;
        note_access(bench.dut.wr_bank[r], r, bench.dut.wr_word[r]);
      end
    end
    for (int b = 0; b < 16; b++) begin
      if (reads[b] + int'(writes_before[b]) > 1 || writes[b] > 1) begin
        bank_conflicts++;
        report($sformatf("bank %0d: %0d reads with %0d writes pending, %0d new writes in one cycle",
                         b, reads[b], writes_before[b], writes[b]));
      end
      writes_before[b] = writes[b] != 0;
    end
  endtask

  // Another requestor, or another word, used this bank since the given cycle
  function automatic bit bank_contended(int bank, int requestor, bit [7:0] word, longint since);
    for (int k = 0; k < HISTORY; k++)
      if (bank_cycle[bank][k] >= since && bank_cycle[bank][k] > 0 &&
          (bank_user[bank][k] != requestor || bank_word[bank][k] != word))
        return 1'b1;
    return 1'b0;
  endfunction

  // ==========================================================================
  // Return latency: record written within 10 cycles of capture
  // ==========================================================================
  longint     captured [QUEUES];
  bit         capture_clean [QUEUES];
  longint     lane_last_capture [2];
  longint     last_config_capture;
  int         return_judged;
  int         return_worst;

  // Recent grants of each intake lane. A lane grants one operation in a
  // cycle, so a return that waits behind older operations of its own lane
  // meets contention outside its bank.
  localparam int GRANTS = 16;

  longint     lane_grant_cycle [2][GRANTS];
  bit [11:0]  lane_grant_queue [2][GRANTS];
  int         lane_grant_next [2];

  task automatic note_lane_grants();
    for (int l = 0; l < 2; l++)
      for (int e = 0; e < 4; e++)
        if (bench.dut.in_grant[l][e] === 1'b1) begin
          lane_grant_cycle[l][lane_grant_next[l]] = cycle;
          lane_grant_queue[l][lane_grant_next[l]] = bench.dut.in_queue[l][e];
          lane_grant_next[l] = (lane_grant_next[l] + 1) % GRANTS;
        end
  endtask

  function automatic bit lane_contended(int lane, bit [11:0] queue, longint since);
    for (int k = 0; k < GRANTS; k++)
      if (lane_grant_cycle[lane][k] >= since && lane_grant_cycle[lane][k] > 0
          && lane_grant_queue[lane][k] != queue)
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic check_returns();
    note_lane_grants();
    // Capture at the port register happens at the coming edge (cycle 0)
    for (int l = 0; l < 2; l++) begin
      bit [63:0] word;
      word = bench.ret_data[64 * l +: 64];
      // A return queued behind a config record that waits for the response
      // FIFO, or behind older records in its intake FIFO, meets contention
      // outside the banks, so it is not judged.
      if (bench.ret_valid[l] === 1'b1 && word[63:62] == 2'b10)
        last_config_capture = cycle + 1;
      if (bench.ret_valid[l] === 1'b1 && word[63:62] == 2'b01) begin
        captured[word[61:50]] = cycle + 1;
        capture_clean[word[61:50]] = cycle + 1 - lane_last_capture[l] > 10 && bench.outstanding[l] <= 1 &&
                                     (last_config_capture == 0 || cycle + 1 - last_config_capture > 64);
        lane_last_capture[l] = cycle + 1;
      end
    end

    // An intake write on the bus now reaches the macro two edges on
    for (int r = 0; r < 2; r++) begin
      if (bench.dut.wr_valid[r] === 1'b1) begin
        bit [11:0] queue;
        longint latency;
        queue = queue_at(bench.dut.wr_bank[r], bench.dut.wr_word[r]);
        if (captured[queue] > 0) begin
          latency = cycle + 1 - captured[queue];
          if (capture_clean[queue] && latency < 40 && !lane_contended(r, queue, captured[queue]) &&
              !bank_contended(bench.dut.wr_bank[r], r, bench.dut.wr_word[r], captured[queue])) begin
            return_judged++;
            if (latency > return_worst)
              return_worst = latency;
            if (latency > 10)
              report($sformatf("queue %0d: record written %0d cycles after its return was captured, without bank contention",
                               queue, latency));
          end
          captured[queue] = 0;
        end
      end
    end
  endtask

  // ==========================================================================
  // Release latency: request valid within 7 cycles of its slot coming due
  // ==========================================================================
  longint     due_cycle [16384];
  int         last_slot = -1;
  longint     release_due [QUEUES];
  longint     released_at [QUEUES];
  bit         release_clean [QUEUES];
  bit         release_fast [QUEUES];
  bit [LANES-1:0] seen_valid;
  longint     ready_low_at [LANES];
  longint     last_stall;
  longint     pushed_at [QUEUES];
  int         release_judged;
  int         release_worst;
  int         release_fast_judged;
  int         release_fast_worst;

  // Slots since the start, so that a target can lie more than half the
  // 14-bit ring behind the slot counter. A reset, which sends the counter
  // back, adds nothing.
  longint     slot_count;

  task automatic check_releases();
    int slot;
    slot = bench.dut.slot_now;
    if (slot != last_slot) begin
      due_cycle[slot] = cycle;
      if (last_slot >= 0 && ring_diff(slot, last_slot, 14) > 0)
        slot_count += ring_diff(slot, last_slot, 14);
      last_slot = slot;
    end

    for (int l = 0; l < LANES; l++) begin
      if (bench.dut.rel_valid[l] === 1'b1 && bench.dut.rel_ready[l] === 1'b1) begin
        bit [11:0] queue;
        queue = bench.dut.rel_entry[l].queue;
        release_due[queue] = bench.dut.rel_entry[l].due_slot;
        released_at[queue] = cycle;
        release_clean[queue] = bench.dut.rel_entry[l].late == 4'd0;
        release_fast[queue] = bench.dut.cfg.slot_cycles < 4'd2;
      end
      if (bench.dut.u_req_out.push_valid[l] === 1'b1 && bench.dut.u_req_out.push_data[l][31:30] == 2'b01)
        pushed_at[bench.dut.u_req_out.push_data[l][29:18]] = cycle;
      if (bench.req_ready[l] !== 1'b1)
        ready_low_at[l] = cycle;
      if (ready_low_at[l] > last_stall)
        last_stall = ready_low_at[l];
    end

    for (int l = 0; l < LANES; l++) begin
      bit [31:0] word;
      word = bench.req_data[32 * l +: 32];
      if (bench.req_valid[l] === 1'b1 && !seen_valid[l] && word[31:30] == 2'b01) begin
        bit [11:0] queue;
        longint due;
        longint latency;
        queue = word[29:18];
        due = due_cycle[release_due[queue]];
        latency = cycle - due;
        // Judged only when the wheel handed the entry over by the due cycle,
        // no request lane was stalled since, and the word did not queue
        // behind older words of its lane. A stall on either lane sends every
        // release to the other, whose words then queue.
        if (release_clean[queue] && latency >= 0 && released_at[queue] <= due && last_stall < due &&
            cycle - pushed_at[queue] <= 1 &&
            !bank_contended(bank_of(queue), 2 + l, queue[11:4], due - 1)) begin
          // The 7-cycle bound is stated from two cycles per slot, so one
          // cycle per slot is reported without a bound
          if (release_fast[queue]) begin
            release_fast_judged++;
            if (latency > release_fast_worst)
              release_fast_worst = latency;
          end else begin
            release_judged++;
            if (latency > release_worst)
              release_worst = latency;
            if (latency > 7)
              report($sformatf("queue %0d: request valid on lane %0d %0d cycles after slot %0d came due, released to the lane %0d cycles before, without bank contention",
                               queue, l, latency, release_due[queue], due - released_at[queue]));
          end
        end
      end
      seen_valid[l] = bench.req_valid[l] === 1'b1 && bench.req_ready[l] !== 1'b1;
    end
  endtask

  // ==========================================================================
  // Scheduled queues: each in exactly one wheel entry, in flight or parked
  // ==========================================================================
  localparam int OUT    = 0;
  localparam int WHEEL  = 1;
  localparam int LANE   = 2;
  localparam int PARKED = 3;
  localparam int WOKEN  = 4;

  localparam int PARK_SLOTS = 512;

  int         place [QUEUES];
  int         entered_slot [QUEUES];
  longint     entered_cycle [QUEUES];
  longint     owed_since [QUEUES];
  int         park_target [QUEUES];
  int         wheel_moves;
  int         parks;
  int         wakes;
  int         wakes_late;

  // Parked targets in slots since the start, with the wake bound at parking
  longint     park_due [QUEUES];
  int         park_bound [QUEUES];
  int         wake_worst = -(1 << 30);

  // A queue found out of place is reported once and then no longer followed
  bit         lost_track [QUEUES];

  // Records with a flipped bit, until they are written again
  bit         flipped [QUEUES];

  function automatic void wheel_fault(bit [11:0] queue, string message);
    if (!lost_track[queue])
      report(message);
    lost_track[queue] = 1'b1;
  endfunction

  // Longest time from a parked queue's target to its wake, in slots. At one
  // cycle per slot the limit on wakes per pass that goes with 11,776 slots
  // is not seen from here, so 11,776 applies whatever a pass writes. The
  // wake is seen at its insert, which may follow the wake write by 26
  // cycles, so those are added.
  function automatic int wake_bound(int slot_cycles);
    int bound;
    if (slot_cycles <= 1)
      bound = 11776;
    else
      bound = (19968 + slot_cycles - 1) / slot_cycles - 495;
    return bound + (26 + slot_cycles - 1) / slot_cycles;
  endfunction

  // An intake write leaves NE as it is, so an unchanged target keeps its place
  function automatic void set_park_target(bit [11:0] queue, bit [17:0] next_elig, bit keep);
    int target;
    target = int'((next_elig + 18'd15) >> 4) & 16'h3FFF;
    if (keep && target == park_target[queue])
      return;
    park_target[queue] = target;
    park_due[queue] = slot_count + ring_diff(target, last_slot, 14);
    park_bound[queue] = wake_bound(bench.dut.cfg.slot_cycles);
  endfunction

  function automatic void enter_wheel(bit [11:0] queue, string how);
    if (place[queue] == WHEEL)
      wheel_fault(queue, $sformatf("queue %0d %s while it already has a wheel entry", queue, how));
    place[queue] = WHEEL;
    entered_slot[queue] = bench.dut.slot_now;
    entered_cycle[queue] = cycle;
    owed_since[queue] = 0;
    wheel_moves++;
  endfunction

  task automatic check_wheel();
    if (bench.dut.ready !== 1'b1) begin
      for (int q = 0; q < QUEUES; q++) begin
        place[q] = OUT;
        owed_since[q] = 0;
        lost_track[q] = 1'b0;
      end
      return;
    end

    for (int i = 0; i < 2; i++) begin
      if (bench.dut.act_valid[i] === 1'b1 && bench.dut.act_ready[i] === 1'b1) begin
        bit [11:0] queue;
        queue = bench.dut.act_queue[i];
        if (place[queue] == LANE)
          wheel_fault(queue, $sformatf("queue %0d activated while its release is in flight", queue));
        if (place[queue] == PARKED)
          wheel_fault(queue, $sformatf("queue %0d activated while it is parked", queue));
        enter_wheel(queue, "activated");
      end
    end

    for (int l = 0; l < LANES; l++) begin
      if (bench.dut.rel_valid[l] === 1'b1 && bench.dut.rel_ready[l] === 1'b1) begin
        bit [11:0] queue;
        queue = bench.dut.rel_entry[l].queue;
        if (place[queue] != WHEEL)
          wheel_fault(queue, $sformatf("queue %0d released on lane %0d without a wheel entry", queue, l));
        place[queue] = LANE;
        flipped[queue] = 1'b0;
        entered_cycle[queue] = cycle;
      end
      if (bench.dut.ins_valid[l] === 1'b1 && bench.dut.ins_ready[l] === 1'b1) begin
        bit [11:0] queue;
        queue = bench.dut.ins_entry[l].queue;
        if (place[queue] != LANE)
          wheel_fault(queue, $sformatf("queue %0d reinserted on lane %0d without being released", queue, l));
        enter_wheel(queue, "reinserted");
      end
    end

    // Intake writes that set P where the queue is not parked, unless the
    // port cleared it at the macro in the window of a wake
    for (int b = 0; b < 16; b++) begin
      if (p_pending[b] && !force_seen[b])
        wheel_fault(p_queue[b], $sformatf("queue %0d: intake write sets P while the queue is not parked", p_queue[b]));
      p_pending[b] = 1'b0;
    end

    // Wakes: written at the bank port, then inserted through an offer
    for (int k = 0; k < 2; k++) begin
      if (bench.dut.offer_valid[k] === 1'b1 && bench.dut.offer_take[k] === 1'b1) begin
        bit [11:0] queue;
        ccu_pkg::insert_t entry;
        queue = bench.dut.offer_queue[k];
        entry.queue = queue;
        entry.late = bench.dut.offer_late[k];
        entry.target = bench.dut.offer_target[k];
        if (place[queue] != WOKEN)
          wheel_fault(queue, $sformatf("queue %0d inserted by a wake without a wake write", queue));
        check_wake(queue, entry);
        enter_wheel(queue, "woken");
      end
    end
    for (int b = 0; b < 16; b++) begin
      if (wake_written[b]) begin
        bit [11:0] queue;
        queue = queue_at(4'(b), wake_word[b]);
        if (place[queue] != PARKED)
          wheel_fault(queue, $sformatf("queue %0d woken while it is not parked", queue));
        place[queue] = WOKEN;
      end
    end

    // Record writes: a wheel lane clears scheduled when a queue leaves; an
    // intake lane sets it together with an activation insert
    for (int r = 0; r < REQUESTORS; r++) begin
      if (bench.dut.wr_valid[r] === 1'b1) begin
        bit [11:0] queue;
        bit [63:0] data;
        bit scheduled;
        bit repaired;
        queue = queue_at(bench.dut.wr_bank[r], bench.dut.wr_word[r]);
        data = bench.dut.wr_data[r];
        scheduled = majority3(data[61:59]);
        repaired = scheduled && data[62] && flipped[queue] && place[queue] != LANE;
        if (r >= 2 && !scheduled) begin
          if (place[queue] != LANE)
            wheel_fault(queue, $sformatf("queue %0d left the wheel without a release in flight", queue));
          place[queue] = OUT;
        end
        // A read with bad parity other than a visit parks the record in place
        if (repaired) begin
          flipped[queue] = 1'b0;
          if (place[queue] == PARKED)
            set_park_target(queue, data[49:32], 1'b0);
        end else if (r >= 2 && scheduled && data[62]) begin
          if (place[queue] != LANE)
            wheel_fault(queue, $sformatf("queue %0d parked without a release in flight", queue));
          place[queue] = PARKED;
          set_park_target(queue, data[49:32], 1'b0);
          entered_slot[queue] = bench.dut.slot_now;
          parks++;
        end
        if (r < 2 && scheduled && place[queue] == OUT && owed_since[queue] == 0)
          owed_since[queue] = cycle;
        if (r < 2 && !scheduled && place[queue] != OUT)
          wheel_fault(queue, $sformatf("queue %0d: intake write clears scheduled while the queue is in the wheel", queue));
        if (r < 2 && place[queue] == PARKED)
          set_park_target(queue, data[49:32], 1'b1);
        if (r < 2 && place[queue] == PARKED && !data[62])
          wheel_fault(queue, $sformatf("queue %0d: intake write clears P while the queue is parked", queue));
        // The port may still clear P at the macro in the next cycle
        if (r < 2 && place[queue] != PARKED && scheduled && data[62] && !repaired) begin
          p_pending[bench.dut.wr_bank[r]] = 1'b1;
          p_queue[bench.dut.wr_bank[r]] = queue;
        end
      end
    end
  endtask

  // Wake writes of the bank ports, and intake writes whose P the port
  // clears in the window after a wake
  bit        wake_written [16];
  bit [7:0]  wake_word [16];
  bit        force_seen [16];
  bit        p_pending [16];
  bit [11:0] p_queue [16];

  for (genvar b = 0; b < 16; b++) begin : g_wake_probe
    always @(negedge clk) begin
      wake_written[b] = bench.dut.u_bank_array.g_bank[b].u_port.wake_go === 1'b1
                        && bench.dut.u_bank_array.g_bank[b].u_port.wake_quiet !== 1'b1;
      wake_word[b]    = bench.dut.u_bank_array.g_bank[b].u_port.wake_word;
      force_seen[b]   = bench.dut.u_bank_array.g_bank[b].u_port.force_clear === 1'b1;
    end
  end

  int        wake_targets_judged;
  int        wake_target_mismatches;

  // A wake inserts at the target, or with the lateness of a passed target,
  // and only once the target is within PARK_SLOTS. A wake that read bad
  // parity inserts nothing, so a flipped record is not judged here.
  function automatic void check_wake(bit [11:0] queue, ccu_pkg::insert_t entry);
    int ahead;
    ahead = int'(park_due[queue] - slot_count);
    wakes++;
    if (flipped[queue]) begin
      flipped[queue] = 1'b0;
      return;
    end
    if (-ahead > wake_worst)
      wake_worst = -ahead;
    note_hold_wake(queue, -ahead);
    if (-ahead > park_bound[queue])
      wheel_fault(queue, $sformatf("queue %0d woken %0d slots after its target %0d, bound %0d",
                                   queue, -ahead, park_target[queue], park_bound[queue]));
    if (ahead > PARK_SLOTS)
      wheel_fault(queue, $sformatf("queue %0d woken %0d slots before its target %0d", queue, ahead, park_target[queue]));
    if (ahead > 16) begin
      wake_targets_judged++;
      if (entry.target != 14'(park_target[queue]) || entry.late != 4'd0) begin
        wake_target_mismatches++;
        wheel_fault(queue, $sformatf("queue %0d woken %0d slots ahead: insert at %0d with lateness %0d, target %0d",
                         queue, ahead, entry.target, entry.late, park_target[queue]));
      end
    end
    if (ahead < -32 && entry.late < (-ahead - 32 > 15 ? 15 : -ahead - 32))
      wheel_fault(queue, $sformatf("queue %0d woken %0d slots after its target with lateness %0d", queue, -ahead, entry.late));
    if (int'(entry.late) > (ahead < 0 ? -ahead : 0))
      wheel_fault(queue, $sformatf("queue %0d woken %0d slots from its target with lateness %0d", queue, -ahead, entry.late));
    if (ahead < 0)
      wakes_late++;
  endfunction

  // Periodic sweep for entries held too long
  task automatic check_held();
    int now;
    now = bench.dut.slot_now;
    for (int q = 0; q < QUEUES; q++) begin
      int bound;
      bound = wake_bound(bench.dut.cfg.slot_cycles);
      if (park_bound[q] > bound)
        bound = park_bound[q];
      if (place[q] == PARKED && slot_count - park_due[q] > bound) begin
        if (slot_count - park_due[q] > wake_worst)
          wake_worst = int'(slot_count - park_due[q]);
        wheel_fault(12'(q), $sformatf("queue %0d parked at slot %0d for target %0d is not woken at slot %0d, %0d slots after its target, bound %0d",
                         q, entered_slot[q], park_target[q], now, slot_count - park_due[q], bound));
        park_target[q] = now;
        park_due[q] = slot_count;
      end
      if (place[q] == WHEEL && ring_diff(now, entered_slot[q], 14) > 1100) begin
        wheel_fault(12'(q), $sformatf("queue %0d entered the wheel at slot %0d and is not released at slot %0d",
                         q, entered_slot[q], now));
        entered_slot[q] = now;
      end
      if (place[q] == LANE && cycle - entered_cycle[q] > 400) begin
        wheel_fault(12'(q), $sformatf("queue %0d released %0d cycles ago, neither reinserted nor left", q, cycle - entered_cycle[q]));
        entered_cycle[q] = cycle;
      end
      if (owed_since[q] != 0 && place[q] == OUT && cycle - owed_since[q] > 400) begin
        wheel_fault(12'(q), $sformatf("queue %0d marked scheduled in its record %0d cycles ago, in no wheel entry",
                         q, cycle - owed_since[q]));
        owed_since[q] = 0;
      end
    end
  endtask

  // Sampled just after the bench has driven its inputs for the coming edge
  always @(negedge clk) begin
    #0.05;
    cycle++;
    if (bench.dut.ready === 1'b1 && bench.dut.sweep_valid !== 1'b1)
      check_banks();
    check_returns();
    check_releases();
    check_wheel();
    if (cycle % 512 == 0)
      check_held();
  end

  // ==========================================================================
  // Insert window
  // ==========================================================================
  // The slots closed to an insert begin at the release pointer, since a
  // slot that the pointer has passed takes entries for its next turn at
  // once. The window's base and its end are separate registers, so they
  // are compared. A base held below the pointer closes a released slot,
  // and an insert into it is only retried, which no port shows.
  int window_faults;

  always @(negedge clk) begin
    #0.05;
    if (bench.dut.ready === 1'b1 &&
        bench.dut.u_wheel.floor_base !== 10'(bench.dut.u_wheel.floor_slot - 14'(bench.dut.u_wheel.floor_width))) begin
      if (window_faults == 0)
        report($sformatf("insert window: base %0d is not its end %0d less its width %0d",
                         bench.dut.u_wheel.floor_base, bench.dut.u_wheel.floor_slot, bench.dut.u_wheel.floor_width));
      window_faults++;
    end
  end

  // ==========================================================================
  // Wake windows
  // ==========================================================================
  // A port's window is open only for the 5 cycles after a wake of its word.
  // The rewrite of a word with bad parity is not a wake and opens none.
  longint   window_cycle [16];
  longint   woken_at [16];
  bit [7:0] woken_word [16];
  int       stray_windows;

  for (genvar b = 0; b < 16; b++) begin : g_window_probe
    always @(negedge clk) begin
      #0.05;
      window_cycle[b]++;
      if (bench.dut.u_bank_array.g_bank[b].u_port.wake_go === 1'b1
          && bench.dut.u_bank_array.g_bank[b].u_port.wake_quiet !== 1'b1) begin
        woken_at[b] = window_cycle[b];
        woken_word[b] = bench.dut.u_bank_array.g_bank[b].u_port.wake_word;
      end
      if (bench.dut.ready === 1'b1 && bench.dut.u_bank_array.g_bank[b].u_port.window_left !== 3'd0
          && (woken_at[b] == 0 || window_cycle[b] - woken_at[b] > 5
              || bench.dut.u_bank_array.g_bank[b].u_port.window_word !== woken_word[b])) begin
        if (stray_windows == 0)
          report($sformatf("bank %0d: window open on word %0d, %0d cycles after the last wake, of word %0d",
                           b, bench.dut.u_bank_array.g_bank[b].u_port.window_word, window_cycle[b] - woken_at[b],
                           woken_word[b]));
        stray_windows++;
      end
    end
  end

  // ==========================================================================
  // Parity recovery (R10): bit flips in stored records
  // ==========================================================================
  task automatic flip_bit(int bank, int word, int bit_index);
    flipped[queue_at(4'(bank), 8'(word))] = 1'b1;
    case (bank)
      0:  bench.dut.u_bank_array.g_bank[0].u_port.u_bank.u_macro.mem[word][bit_index] ^= 1'b1;
      1:  bench.dut.u_bank_array.g_bank[1].u_port.u_bank.u_macro.mem[word][bit_index] ^= 1'b1;
      2:  bench.dut.u_bank_array.g_bank[2].u_port.u_bank.u_macro.mem[word][bit_index] ^= 1'b1;
      3:  bench.dut.u_bank_array.g_bank[3].u_port.u_bank.u_macro.mem[word][bit_index] ^= 1'b1;
      4:  bench.dut.u_bank_array.g_bank[4].u_port.u_bank.u_macro.mem[word][bit_index] ^= 1'b1;
      5:  bench.dut.u_bank_array.g_bank[5].u_port.u_bank.u_macro.mem[word][bit_index] ^= 1'b1;
      6:  bench.dut.u_bank_array.g_bank[6].u_port.u_bank.u_macro.mem[word][bit_index] ^= 1'b1;
      7:  bench.dut.u_bank_array.g_bank[7].u_port.u_bank.u_macro.mem[word][bit_index] ^= 1'b1;
      8:  bench.dut.u_bank_array.g_bank[8].u_port.u_bank.u_macro.mem[word][bit_index] ^= 1'b1;
      9:  bench.dut.u_bank_array.g_bank[9].u_port.u_bank.u_macro.mem[word][bit_index] ^= 1'b1;
      10: bench.dut.u_bank_array.g_bank[10].u_port.u_bank.u_macro.mem[word][bit_index] ^= 1'b1;
      11: bench.dut.u_bank_array.g_bank[11].u_port.u_bank.u_macro.mem[word][bit_index] ^= 1'b1;
      12: bench.dut.u_bank_array.g_bank[12].u_port.u_bank.u_macro.mem[word][bit_index] ^= 1'b1;
      13: bench.dut.u_bank_array.g_bank[13].u_port.u_bank.u_macro.mem[word][bit_index] ^= 1'b1;
      14: bench.dut.u_bank_array.g_bank[14].u_port.u_bank.u_macro.mem[word][bit_index] ^= 1'b1;
      default: bench.dut.u_bank_array.g_bank[15].u_port.u_bank.u_macro.mem[word][bit_index] ^= 1'b1;
    endcase
  endtask

  // One flip per field: average, interval, NE, tokens, active and scheduled
  // copies and the parity bit itself. P has one copy and is flipped in a run
  // of its own.
  int flip_bits [8] = '{3, 20, 40, 52, 56, 58, 60, 63};

  task automatic test_parity();
    int queues [$];
    bit [15:0] value;
    int waited;

    bench.full_reset();
    bench.set_slot_cycles(2);
    for (int k = 0; k < 8; k++)
      queues.push_back(bench.spread_queue(5 * k + 1));
    bench.mark_active(queues);
    bench.wait_cycles(300);

    // Flip each record shortly after a visit has written it back
    bench.counter_known[2] = 1'b0;
    bench.parity_flag = 1'b1;
    foreach (queues[i]) begin
      bench.first_request_wait(queues[i], 400, waited);
      bench.wait_cycles(12);
      flip_bit(bank_of(12'(queues[i])), queues[i] >> 4, flip_bits[i]);
    end

    // Every flipped record is read again within a wheel turn
    bench.wait_cycles(2400);
    bench.config_read(CNT_PARITY, value);
    if (value != 16'd8)
      report($sformatf("CNT_PARITY %0d after 8 flipped records, expected 8", value));
    bench.config_read(STATUS, value);
    if (value[0] !== 1'b1)
      report($sformatf("STATUS 0x%04h: PARITY_ERR not set", value));
    bench.config_write(STATUS, 16'h0001);
    bench.config_read(STATUS, value);
    if (value[0] !== 1'b0)
      report($sformatf("STATUS 0x%04h: PARITY_ERR not cleared by writing 1", value));

    // No queue lost: all still scheduled and active ones still released
    foreach (queues[i])
      if (place[queues[i]] == OUT)
        report($sformatf("queue %0d (bit %0d flipped) is no longer scheduled", queues[i], flip_bits[i]));
    bench.mark_idle(queues);
    bench.wait_cycles(200);
    test_parity_parked();
  endtask

  // Flips in the records of parked queues, which only the sweep reads
  int parked_flip_bits [3] = '{3, 40, 63};

  task automatic test_parity_parked();
    int parked [$];
    int counts [int];

    bench.set_slot_cycles(1);
    bench.set_class(2, F_IMIN, 16'h5DC0);
    bench.set_class(2, F_IMAX, 16'h5DC0);
    for (int k = 0; k < 3; k++)
      parked.push_back(bench.fresh_queue(2, 3 * k + 1));
    park_queues(parked);
    foreach (parked[i]) begin
      flip_bit(bank_of(12'(parked[i])), parked[i] >> 4, parked_flip_bits[i]);
      counts[parked[i]] = bench.request_count[parked[i]];
    end
    bench.parity_flag = 1'b1;
    check_still_served(counts, 4400);
    bench.mark_idle(parked);
    bench.wait_cycles(200);
  endtask

  // 1,500-slot queues, parked after their second visit
  task automatic park_queues(int queues [$]);
    foreach (queues[i]) begin
      bench.watch[queues[i]] = 1'b1;
      bench.request_log[queues[i]].delete();
    end
    bench.mark_active(queues);
    bench.wait_requests(queues, 2, 600);
    bench.wait_cycles(40);
    foreach (queues[i])
      if (place[queues[i]] != PARKED)
        report($sformatf("queue %0d with a 1,500-slot interval is not parked after its second visit", queues[i]));
  endtask

  // Every queue still requests once per interval, from one wheel entry
  task automatic check_still_served(int counts [int], int cycles);
    bench.wait_cycles(cycles);
    foreach (counts[q])
      if (bench.request_count[q] - counts[q] < 2)
        report($sformatf("queue %0d: %0d requests in %0d cycles after a bit flip in its record, expected 2 or more",
                         q, bench.request_count[q] - counts[q], cycles));
  endtask

  // ==========================================================================
  // Single-copy P: a flip in a parked queue and in a queue in the wheel
  // ==========================================================================
  task automatic test_parked_bit();
    int parked [$];
    int wheel [$];
    int counts [int];
    int waited;

    bench.full_reset();
    bench.set_slot_cycles(1);
    bench.counter_known[2] = 1'b0;
    bench.set_class(2, F_IMIN, 16'h5DC0);
    bench.set_class(2, F_IMAX, 16'h5DC0);
    bench.set_class(3, F_IMIN, 16'h1900);
    bench.set_class(3, F_IMAX, 16'h1900);
    parked.push_back(bench.fresh_queue(2, 7));
    wheel.push_back(bench.fresh_queue(3, 5));
    bench.mark_active(wheel);
    park_queues(parked);
    flip_bit(bank_of(12'(parked[0])), parked[0] >> 4, 62);
    counts[parked[0]] = bench.request_count[parked[0]];

    // The 400-slot queue stays in the wheel, and no visit reads it for 400 cycles
    bench.first_request_wait(wheel[0], 500, waited);
    bench.wait_cycles(12);
    flip_bit(bank_of(12'(wheel[0])), wheel[0] >> 4, 62);
    counts[wheel[0]] = bench.request_count[wheel[0]];
    bench.parity_flag = 1'b1;
    check_still_served(counts, 4400);
    bench.mark_idle(parked);
    bench.mark_idle(wheel);
    bench.wait_cycles(200);
  endtask

  // ==========================================================================
  // Isolated returns
  // ==========================================================================
  // Returns one at a time, 16 cycles apart on alternate lanes, to random
  // queues, while 64 active queues keep the wheel lanes releasing. Each
  // return meets no other intake op, so the latency check judges many of them
  // (212 of 400 in the first run; the rest share a bank with a release).
  task automatic test_returns();
    int queues [$];
    int judged_before;

    bench.full_reset();
    bench.set_slot_cycles(2);
    for (int k = 0; k < 64; k++)
      queues.push_back(bench.spread_queue(7 * k + 3));
    bench.mark_active(queues);
    bench.wait_cycles(200);

    judged_before = return_judged;
    for (int k = 0; k < 400; k++) begin
      bench.send_q[k % 2].push_back(bench.latency_item(12'($urandom), $urandom_range(400, 20)));
      bench.wait_cycles(16);
    end
    bench.wait_returns_drained();
    if (return_judged - judged_before < 150)
      report($sformatf("only %0d of 400 isolated returns judged for latency", return_judged - judged_before));
    bench.mark_idle(queues);
    bench.wait_cycles(200);
  endtask

  // ==========================================================================
  // Wake hold: a stream of returns into a woken queue
  // ==========================================================================
  // Every queue of one bank is parked, and one of them is woken while
  // returns to it come every 4 cycles. They go on every 4 cycles for
  // another 12,000 cycles, then every 2 cycles for 12,000 more, which keeps
  // the bank busy in nearly every cycle. Each other parked queue of the bank
  // must be woken within the wake bound. Classes 1 to 7 park for 2,600 to
  // 4,040 slots, so that their first targets come after the chosen queue's
  // wake, and class 0, which holds the chosen queue, for 1,100.
  //
  // At 2 cycles the intake reads of the stream queue up behind the sweep's
  // own cycles and then go out back to back, so that its writes can come 6
  // or more cycles apart. The 4-cycle part keeps them less than 5 cycles
  // apart throughout.
  localparam int HOLD_BANK     = 9;
  localparam int STREAM_CYCLES = 24000;
  localparam int STREAM_SLOW   = 12000;

  int     hold_queue = -1;
  bit     hold_streaming;
  int     hold_wakes;
  int     hold_worst = -(1 << 30);
  longint hold_first_wake;

  // Wakes of the bank's other queues while the stream runs
  function automatic void note_hold_wake(bit [11:0] queue, int after_target);
    if (!hold_streaming || bank_of(queue) != 4'(HOLD_BANK) || int'(queue) == hold_queue)
      return;
    hold_wakes++;
    if (after_target > hold_worst)
      hold_worst = after_target;
    if (hold_first_wake == 0)
      hold_first_wake = cycle;
  endfunction

  function automatic int hold_parked(int first_class);
    int count;
    count = 0;
    for (int word = 0; word < 256; word++) begin
      bit [11:0] queue;
      queue = queue_at(4'(HOLD_BANK), 8'(word));
      if (int'(queue[2:0]) >= first_class && place[queue] == PARKED)
        count++;
    end
    return count;
  endfunction

  // One lane, so that the returns reach the bank in the order sent
  task automatic hold_send(int gap);
    if (bench.send_q[0].size() < 2)
      bench.send_q[0].push_back(bench.latency_item(12'(hold_queue), 400));
    bench.wait_cycles(gap);
  endtask

  task automatic test_wake_hold();
    int others [$];
    int chosen [$];
    int still_parked;
    longint start;
    longint returns0;
    longint waited;

    bench.full_reset();
    bench.set_slot_cycles(1);
    bench.set_class(0, F_IMIN, 16'(1100 * 16));
    bench.set_class(0, F_IMAX, 16'(1100 * 16));
    for (int c = 1; c < 8; c++) begin
      bench.set_class(c, F_IMIN, 16'((2600 + 240 * (c - 1)) * 16));
      bench.set_class(c, F_IMAX, 16'((2600 + 240 * (c - 1)) * 16));
    end

    // Every queue of the bank parked after its second visit, the chosen
    // one last
    for (int word = 0; word < 256; word++) begin
      bit [11:0] queue;
      queue = queue_at(4'(HOLD_BANK), 8'(word));
      if (hold_queue < 0 && queue[2:0] == 3'd0 && word >= 128)
        hold_queue = queue;
      else
        others.push_back(queue);
    end
    bench.mark_active(others);
    waited = 0;
    while (hold_parked(1) < 224 && waited < 4000) begin
      bench.wait_cycles(16);
      waited += 16;
    end
    chosen.push_back(hold_queue);
    bench.mark_active(chosen);
    while (place[hold_queue] != PARKED && waited < 4000) begin
      bench.wait_cycles(1);
      waited++;
    end
    if (hold_parked(1) < 224 || place[hold_queue] != PARKED) begin
      report($sformatf("wake hold: %0d of 224 queues of classes 1 to 7 parked, and queue %0d %s, %0d cycles after activation",
                       hold_parked(1), hold_queue, place[hold_queue] == PARKED ? "parked" : "not parked", waited));
      return;
    end

    // Returns every 4 cycles from before the wake
    waited = 0;
    while (place[hold_queue] == PARKED && waited < 4000) begin
      hold_send(4);
      waited += 4;
    end
    if (place[hold_queue] == PARKED) begin
      report($sformatf("wake hold: queue %0d not woken within 4,000 cycles", hold_queue));
      return;
    end
    if (hold_parked(1) < 224)
      report($sformatf("wake hold: %0d of 224 queues of classes 1 to 7 parked at the wake of queue %0d",
                       hold_parked(1), hold_queue));
    hold_streaming = 1'b1;
    start = cycle;
    returns0 = bench.returns_sent;
    while (cycle - start < STREAM_CYCLES)
      hold_send(cycle - start < STREAM_SLOW ? 4 : 2);
    hold_streaming = 1'b0;
    bench.wait_returns_drained();

    // After the stream every queue of the bank has been woken, or is
    // parked for a target that has not passed the bound
    bench.wait_cycles(3000);
    still_parked = 0;
    for (int word = 0; word < 256; word++) begin
      bit [11:0] queue;
      queue = queue_at(4'(HOLD_BANK), 8'(word));
      if (place[queue] == PARKED) begin
        still_parked++;
        if (slot_count - park_due[queue] > park_bound[queue])
          wheel_fault(queue, $sformatf("wake hold: queue %0d parked for target %0d is not woken %0d slots after it, bound %0d",
                                       queue, park_target[queue], slot_count - park_due[queue], park_bound[queue]));
      end
    end
    $display("INFO wake hold: queue %0d of bank %0d took %0d returns in the %0d cycles from its wake; %0d wakes of the bank's other queues in that time, the first %0d cycles after it, the latest %0d slots after its target (bound %0d); %0d queues of the bank parked at the end",
             hold_queue, HOLD_BANK, bench.returns_sent - returns0, STREAM_CYCLES, hold_wakes,
             hold_wakes > 0 ? hold_first_wake - start : -1, hold_worst, wake_bound(1), still_parked);
    if (hold_wakes < 224)
      report($sformatf("wake hold: %0d wakes of bank %0d's other queues during the stream, below the 224 of classes 1 to 7",
                       hold_wakes, HOLD_BANK));
    bench.mark_idle(others);
    bench.mark_idle(chosen);
    bench.wait_cycles(200);
  endtask

  // ==========================================================================
  // Bad parity under forwarding: two returns into a flipped parked record
  // ==========================================================================
  // Queues of one bank are parked with 4,000-slot intervals. In each case
  // one of them gets a flipped bit, P or another, and two returns whose
  // reads lie 1 to 4 cycles apart, so that the second reads the record
  // before the first writes it and takes its result by forwarding. The
  // returns are sent when the sweep's word counter lies a chosen number of
  // words before the queue's word, which puts a peek of the word before,
  // between or after the two reads. Besides the nets listed at the top and
  // the memory array, the run probes the sweep's next_word, peek_go and
  // back_pending and the compute stage (stage_valid, op_now, rd_bad) of each
  // intake lane.
  localparam int FORWARD_BANK   = 6;
  localparam int FORWARD_QUEUES = 36;
  localparam int RECOVER_AHEAD  = 1536;

  int        forward_queue = -1;
  bit [7:0]  forward_word;
  longint    forward_cycle;
  longint    forward_reads [$];
  longint    forward_writes [$];
  bit        forward_written_p [$];
  bit        forward_bad [$];
  bit        forward_taken [$];
  longint    forward_peeks [$];
  int        forward_repairs;

  always @(negedge clk) begin
    #0.05;
    forward_cycle++;
    if (forward_queue >= 0) begin
      for (int r = 0; r < 2; r++) begin
        if (bench.dut.rd_valid[r] === 1'b1 && bench.dut.rd_bank[r] == 4'(FORWARD_BANK)
            && bench.dut.rd_word[r] == forward_word)
          forward_reads.push_back(forward_cycle);
        if (bench.dut.wr_valid[r] === 1'b1 && bench.dut.wr_bank[r] == 4'(FORWARD_BANK)
            && bench.dut.wr_word[r] == forward_word) begin
          forward_writes.push_back(forward_cycle);
          forward_written_p.push_back(bench.dut.wr_data[r][62]);
        end
      end

      // Compute stage of each lane: own read bad, result taken by forwarding
      if (bench.dut.g_intake_lane[0].u_lane.stage_valid[4] === 1'b1
          && bench.dut.g_intake_lane[0].u_lane.op_now.queue == 12'(forward_queue)) begin
        forward_bad.push_back(bench.dut.g_intake_lane[0].u_lane.rd_bad === 1'b1);
        forward_taken.push_back(bench.dut.g_intake_lane[0].u_lane.op_now.forward != '0);
      end
      if (bench.dut.g_intake_lane[1].u_lane.stage_valid[4] === 1'b1
          && bench.dut.g_intake_lane[1].u_lane.op_now.queue == 12'(forward_queue)) begin
        forward_bad.push_back(bench.dut.g_intake_lane[1].u_lane.rd_bad === 1'b1);
        forward_taken.push_back(bench.dut.g_intake_lane[1].u_lane.op_now.forward != '0);
      end

      // Peeks and bad-parity rewrites of the word by the sweep
      if (bench.dut.u_bank_array.g_bank[FORWARD_BANK].u_port.u_sweep.peek_go === 1'b1
          && bench.dut.u_bank_array.g_bank[FORWARD_BANK].u_port.u_sweep.back_pending !== 1'b1
          && bench.dut.u_bank_array.g_bank[FORWARD_BANK].u_port.u_sweep.next_word == forward_word)
        forward_peeks.push_back(forward_cycle);
      if (bench.dut.u_bank_array.g_bank[FORWARD_BANK].u_port.wake_go === 1'b1
          && bench.dut.u_bank_array.g_bank[FORWARD_BANK].u_port.wake_repair === 1'b1
          && bench.dut.u_bank_array.g_bank[FORWARD_BANK].u_port.wake_word == forward_word)
        forward_repairs++;
    end
  end

  function automatic bit [63:0] forward_record(bit [7:0] word);
    return bench.dut.u_bank_array.g_bank[FORWARD_BANK].u_port.u_bank.u_macro.mem[word];
  endfunction

  function automatic int forward_distance(bit [7:0] word);
    return int'(8'(word - bench.dut.u_bank_array.g_bank[FORWARD_BANK].u_port.u_sweep.next_word));
  endfunction

  // Coverage: second read bad and forwarded, by flip kind and read gap, and
  // peeks before the first read, up to the second write and after it, by
  // flip kind
  int forward_covered [2][5];
  int forward_peeked [2][3];
  int forward_requests [int];

  task automatic forward_case(int index, ref int pool [$], input int flip, int gap, int lane, int lead);
    int pick;
    int queue;
    int waited;
    int read_gap;
    string peeks;
    bit [63:0] record;
    int target;
    int ahead;
    bit kind;

    // The queue whose word the sweep reaches next, at least lead + 2 words on
    pick = -1;
    foreach (pool[i]) begin
      int distance;
      distance = forward_distance(8'(pool[i] >> 4));
      if (distance >= lead + 2 && (pick < 0 || distance < forward_distance(8'(pool[pick] >> 4))))
        pick = i;
    end
    queue = pool[pick];
    pool.delete(pick);
    if (place[queue] != PARKED) begin
      report($sformatf("parity forward case %0d: queue %0d is not parked before its flip", index, queue));
      return;
    end

    waited = 0;
    do begin
      @(negedge clk);
      #0.1;
      waited++;
    end while (forward_distance(8'(queue >> 4)) != lead && waited < 2000);
    if (waited >= 2000) begin
      report($sformatf("parity forward case %0d: sweep of bank %0d never came %0d words before word %0d",
                       index, FORWARD_BANK, lead, queue >> 4));
      return;
    end

    forward_reads.delete();
    forward_writes.delete();
    forward_written_p.delete();
    forward_bad.delete();
    forward_taken.delete();
    forward_peeks.delete();
    forward_repairs = 0;
    forward_word = 8'(queue >> 4);
    forward_queue = queue;
    flip_bit(FORWARD_BANK, queue >> 4, flip);
    bench.send_q[0].push_back(bench.latency_item(12'(queue), 300));
    repeat (gap) @(negedge clk);
    #0.1;
    bench.send_q[lane].push_back(bench.latency_item(12'(queue), 300));

    waited = 0;
    while (forward_writes.size() < 2 && waited < 200) begin
      @(negedge clk);
      waited++;
    end
    repeat (16) @(negedge clk);
    #0.1;
    forward_queue = -1;
    forward_requests[queue] = bench.request_count[queue];

    // Both operations read and wrote the record, the second read before
    // the first write
    if (forward_reads.size() != 2 || forward_writes.size() != 2 || forward_bad.size() != 2) begin
      report($sformatf("parity forward case %0d: queue %0d made %0d reads, %0d writes and %0d computes, expected 2 of each",
                       index, queue, forward_reads.size(), forward_writes.size(), forward_bad.size()));
      return;
    end
    read_gap = int'(forward_reads[1] - forward_reads[0]);
    kind = flip != 62;
    if (read_gap >= 1 && read_gap <= 4 && forward_bad[1] && forward_taken[1])
      forward_covered[kind][read_gap]++;
    peeks = "";
    foreach (forward_peeks[i]) begin
      peeks = {peeks, $sformatf(" %0d", forward_peeks[i] - forward_reads[0])};
      if (forward_peeks[i] < forward_reads[0])
        forward_peeked[kind][0]++;
      else if (forward_peeks[i] <= forward_writes[1])
        forward_peeked[kind][1]++;
      else
        forward_peeked[kind][2]++;
    end

    // Parked with good parity and a target about 1,536 slots ahead, and
    // no write left P clear
    record = forward_record(8'(queue >> 4));
    target = int'((record[49:32] + 18'd15) >> 4) & 16'h3FFF;
    ahead = ring_diff(target, bench.dut.slot_now, 14);
    $display("INFO parity forward case %0d: queue %0d bit %0d, second on lane %0d sent %0d cycles later, reads %0d apart, bad reads %0d%0d, forwarded %0d%0d, written P %0d%0d, writes at %0d and %0d, peeks at%s, %0d rewrites; target %0d slots ahead",
             index, queue, flip, lane, gap, read_gap, forward_bad[0], forward_bad[1],
             forward_taken[0], forward_taken[1], forward_written_p[0], forward_written_p[1],
             forward_writes[0] - forward_reads[0], forward_writes[1] - forward_reads[0],
             peeks == "" ? " none" : peeks, forward_repairs, ahead);
    if (^record !== 1'b0 || record[62] !== 1'b1 || !majority3(record[61:59]) || !majority3(record[58:56]))
      report($sformatf("parity forward case %0d: queue %0d left with record 0x%016h, expected active, scheduled and P set with good parity",
                       index, queue, record));
    if (ahead < RECOVER_AHEAD - 64 || ahead > RECOVER_AHEAD)
      report($sformatf("parity forward case %0d: queue %0d parked for a target %0d slots ahead, expected %0d to %0d",
                       index, queue, ahead, RECOVER_AHEAD - 64, RECOVER_AHEAD));
    if (place[queue] != PARKED || lost_track[queue])
      report($sformatf("parity forward case %0d: queue %0d is not followed as parked after its returns", index, queue));
  endtask


  int other_flip_bits [4] = '{3, 40, 57, 60};

  task automatic test_parity_forward();
    int queues [$];
    int pool [$];
    int index;
    int waited;
    int limit;
    int missing;

    bench.full_reset();
    bench.set_slot_cycles(1);
    bench.counter_known[2] = 1'b0;
    bench.set_all_classes(F_IMIN, 16'hFA00);
    bench.set_all_classes(F_IMAX, 16'hFA00);
    for (int k = 0; k < FORWARD_QUEUES; k++)
      queues.push_back(queue_at(4'(FORWARD_BANK), 8'(7 * k + 4)));
    park_queues(queues);
    pool = queues;
    bench.parity_flag = 1'b1;

    // Flip kind, read gap and lead of the sweep, each return pair on one
    // lane or on both
    index = 0;
    for (int lead = 0; lead < 4; lead++)
      for (int gap = 1; gap <= 4; gap++)
        for (int kind = 0; kind < 2; kind++) begin
          forward_case(index, pool, kind == 0 ? 62 : other_flip_bits[(gap + lead) % 4], gap,
                       (gap + lead + kind) % 2, 2 + 4 * lead);
          index++;
        end

    // Every case queue is woken and visited again
    limit = RECOVER_AHEAD + wake_bound(1) + 400;
    waited = 0;
    do begin
      missing = 0;
      foreach (forward_requests[q])
        if (bench.request_count[q] == forward_requests[q])
          missing++;
      bench.wait_cycles(64);
      waited += 64;
    end while (missing > 0 && waited < limit);
    foreach (forward_requests[q])
      if (bench.request_count[q] == forward_requests[q])
        report($sformatf("parity forward: queue %0d not visited in %0d cycles after its returns", q, waited));
    $display("INFO parity forward: all case queues visited within %0d cycles of the last case", waited);

    for (int kind = 0; kind < 2; kind++) begin
      for (int gap = 1; gap <= 4; gap++)
        if (forward_covered[kind][gap] == 0)
          report($sformatf("parity forward: no case with a flip %s and reads %0d apart in which the second read bad parity and forwarded",
                           kind == 0 ? "of P" : "of another bit", gap));
      for (int position = 0; position < 3; position++)
        if (forward_peeked[kind][position] == 0)
          report($sformatf("parity forward: no case with a flip %s and a peek %s",
                           kind == 0 ? "of P" : "of another bit",
                           position == 0 ? "before the first read" :
                           position == 1 ? "from the first read to the second write" : "after the second write"));
    end
    $display("INFO parity forward: second read bad and forwarded, by read gap 0 to 4, %p with P flipped, %p with another bit; peeks before, within and after the returns %p and %p",
             forward_covered[0], forward_covered[1], forward_peeked[0], forward_peeked[1]);
    bench.mark_idle(queues);
    bench.wait_cycles(200);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  initial begin
    if (!$value$plusargs("inject=%s", mode))
      mode = "";
    if (mode == "parity") begin
      test_parity();
      bench.external_done = 1'b1;
    end
    if (mode == "parked_bit") begin
      test_parked_bit();
      bench.external_done = 1'b1;
    end
    if (mode == "returns") begin
      test_returns();
      bench.external_done = 1'b1;
    end
    if (mode == "wake_hold") begin
      test_wake_hold();
      bench.external_done = 1'b1;
    end
    if (mode == "parity_forward") begin
      test_parity_forward();
      bench.external_done = 1'b1;
    end
  end

  always @(bench.ending)
    $display("INFO internal: %0d returns judged, worst %0d cycles; %0d releases judged, worst %0d cycles; %0d bank conflicts; %0d wheel moves; %0d parks, %0d wakes, %0d after the target",
             return_judged, return_worst, release_judged, release_worst, bank_conflicts, wheel_moves, parks, wakes, wakes_late);

  // Figures of an interval run
  always @(bench.ending) begin
    if (bench.test_name == "intervals") begin
      int slot_cycles;
      bit fast;
      string wake_text;
      string bound_text;
      slot_cycles = bench.dut.cfg.slot_cycles;
      fast = slot_cycles < 2;

      // A queue still parked counts up to the end of the run
      for (int q = 0; q < QUEUES; q++) begin
        if (place[q] == PARKED && !flipped[q]) begin
          int bound;
          bound = wake_bound(slot_cycles);
          if (park_bound[q] > bound)
            bound = park_bound[q];
          if (slot_count - park_due[q] > wake_worst)
            wake_worst = int'(slot_count - park_due[q]);
          if (slot_count - park_due[q] > bound)
            wheel_fault(12'(q), $sformatf("queue %0d parked for target %0d is not woken at the end of the run, %0d slots after its target, bound %0d",
                                          q, park_target[q], slot_count - park_due[q], bound));
        end
      end
      wake_text = (wake_worst > -(1 << 30)) ? $sformatf("%0d", wake_worst) : "none";
      bound_text = fast ? "none" : "7";
      $display("INFO interval figures: slot_cycles=%0d returns_per_cycle=%0.3f requests_per_cycle=%0.3f parks=%0d wakes=%0d wake_after_target_slots=%s wake_bound_slots=%0d wake_targets_judged=%0d wake_target_mismatches=%0d releases_judged=%0d release_latency_cycles=%0d release_bound_cycles=%s",
               slot_cycles, bench.load_returns_rate, bench.load_requests_rate, parks, wakes, wake_text,
               wake_bound(slot_cycles), wake_targets_judged, wake_target_mismatches,
               fast ? release_fast_judged : release_judged, fast ? release_fast_worst : release_worst, bound_text);
    end
  end

endmodule
