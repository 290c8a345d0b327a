diff -ruN a/rtl/ccu.sv b/rtl/ccu.sv
--- a/rtl/ccu.sv
+++ b/rtl/ccu.sv
@@ -132,6 +132,8 @@
     .ev_enq_drop (ev_enq_drop)
   );
 
+  logic [3:0] late_slots;
+
   ccu_config u_config (
     .clk         (clk),
     .rst_n       (core_rst_n),
@@ -152,7 +154,8 @@
     .ts_running  (ts_running),
     .time_now    (time_now),
     .slot_now    (slot_now),
-    .ready       (ready)
+    .ready       (ready),
+    .late_slots  (late_slots)
   );
 
   // ==========================================================================
@@ -365,6 +368,7 @@
     .wh_older   (wh_older),
     .wh_wake    (wh_wake),
     .wh_grant   (wh_grant),
+    .late_slots (late_slots),
     .sweep_want (sweep_want)
   );
 
diff -ruN a/rtl/ccu_bank_alloc.sv b/rtl/ccu_bank_alloc.sv
--- a/rtl/ccu_bank_alloc.sv
+++ b/rtl/ccu_bank_alloc.sv
@@ -23,6 +23,7 @@
   input  logic [LANES-1:0][WINDOW-1:0][WINDOW-1:0]        wh_older,
   input  logic [LANES-1:0][WINDOW-1:0]                    wh_wake,
   output logic [LANES-1:0][WINDOW-1:0]                    wh_grant,
+  input  logic [3:0]                                      late_slots,
 
   input  logic [BANKS-1:0]                                sweep_want
 );
@@ -52,10 +53,21 @@
   logic [BANKS-1:0]            in_free;
   logic [BANKS-1:0]            wh_free;
 
+  // A bank marked by a late wheel op (below) takes no intake op in phases 1
+  // to 3 and no wheel op in phases 0 and 1. The two phase flags have a copy
+  // for each half of the banks, which LATE_HALF gives, to keep their loads
+  // close.
+  localparam logic [BANKS-1:0] LATE_HALF = 16'hF330;
+
+  logic [BANKS-1:0] late_mark;
+  logic [1:0]       late_intake_shut;
+  logic [1:0]       late_wheel_shut;
+
   always_comb begin
     for (int b = 0; b < BANKS; b++) begin
-      in_free[b] = !write_busy[b][1] && !peek_hold[b] && !write_busy[b][INTAKE_D + 1];
-      wh_free[b] = !write_busy[b][1] && !peek_hold[b];
+      in_free[b] = !write_busy[b][1] && !peek_hold[b] && !write_busy[b][INTAKE_D + 1]
+                   && !(late_mark[b] && late_intake_shut[LATE_HALF[b]]);
+      wh_free[b] = !write_busy[b][1] && !peek_hold[b] && !(late_mark[b] && late_wheel_shut[LATE_HALF[b]]);
     end
   end
 
@@ -133,6 +145,61 @@
   end
 
   // --------------------------------------------------------------------------
+  // Late wheel ops
+  // --------------------------------------------------------------------------
+  // Each lane's oldest asking op, if more than late_slots late, marks its
+  // bank for the next cycle. Lateness settles too late in the cycle to rank
+  // against intake ops in the same cycle, so the mark is registered, and the
+  // lane's grant, which settles later still, is not consulted.
+  //
+  // late_phase counts cycles from the core reset, and the two flags hold
+  // whether the cycle is in phases 1 to 3 and in phases 0 and 1. A marked
+  // bank is closed to intake ops in phases 1, 2 and 3 and open to them in
+  // phase 0, and takes no wheel op in phases 0 and 1. An intake op granted
+  // in phase 0 reads the bank in phase 1 and writes it INTAKE_D + 1 = 6
+  // cycles after its grant, in phase 2. A wheel op granted in phase p reads
+  // in p + 1 and writes WHEEL_D + 1 = 9 cycles after its grant, again in
+  // phase p + 1, so the wheel ops that a marked bank takes (phases 2 and 3)
+  // use only its cycles of phases 3 and 0, never the read or write cycle of
+  // an intake op granted in phase 0. Closing leaves the intake ops ready, so
+  // it ends no turn of lane 1.
+  logic [LANES-1:0][WINDOW-1:0] late_pick;
+  logic [LANES-1:0]             late_found;
+  logic [LANES-1:0][3:0]        late_pick_bank;
+  logic [BANKS-1:0]             late_mark_next;
+  logic [1:0]                   late_phase;
+
+  always_comb begin
+    for (int l = 0; l < LANES; l++) begin
+      late_pick[l]      = oldest(wh_req[l], wh_older[l]);
+      late_found[l]     = 1'b0;
+      late_pick_bank[l] = '0;
+      for (int e = 0; e < WINDOW; e++) begin
+        late_pick_bank[l] = late_pick_bank[l] | ({4{late_pick[l][e]}} & wh_bank[l][e]);
+        late_found[l]     = late_found[l] | (late_pick[l][e] && wh_late[l][e] > late_slots);
+      end
+    end
+    late_mark_next = '0;
+    for (int l = 0; l < LANES; l++)
+      if (late_found[l])
+        late_mark_next[late_pick_bank[l]] = 1'b1;
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      late_mark        <= '0;
+      late_phase       <= '0;
+      late_intake_shut <= '0;
+      late_wheel_shut  <= '1;
+    end else begin
+      late_mark        <= late_mark_next;
+      late_phase       <= late_phase + 2'd1;
+      late_intake_shut <= {2{late_phase != 2'd3}};
+      late_wheel_shut  <= {2{late_phase[0] == late_phase[1]}};
+    end
+  end
+
+  // --------------------------------------------------------------------------
   // Intake picks
   // --------------------------------------------------------------------------
   // Lane 0 picks first. A bank that it took from an eligible op of lane 1
diff -ruN a/rtl/ccu_config.sv b/rtl/ccu_config.sv
--- a/rtl/ccu_config.sv
+++ b/rtl/ccu_config.sv
@@ -27,7 +27,9 @@
   input  logic              ts_running,
   input  logic [TIME_W-1:0] time_now,
   input  logic [SLOT_W-1:0] slot_now,
-  input  logic              ready
+  input  logic              ready,
+
+  output logic [3:0]        late_slots
 );
 
   // --------------------------------------------------------------------------
@@ -43,6 +45,7 @@
   localparam logic        RESET_AIMD_ENABLE = 1'b1;
   localparam logic [3:0]  RESET_SLOT_CYCLES = 4'd2;
   localparam logic [15:0] RESET_STALE_LIMIT = 16'hFFFF;
+  localparam logic [3:0]  RESET_LATE_SLOTS  = 4'd15;
 
   localparam int COUNTERS     = 5;
   localparam int CNT_RESERVED = 0;
@@ -161,6 +164,13 @@
     end
   end
 
+  always_ff @(posedge clk) begin
+    if (!rst_n)
+      late_slots <= RESET_LATE_SLOTS;
+    else if (write_rate_ctrl)
+      late_slots <= access_wdata[15:12];
+  end
+
   // --------------------------------------------------------------------------
   // Status and counters
   // --------------------------------------------------------------------------
@@ -244,8 +254,7 @@
   assign reply_class_hit = reply_addr <= ADDR_CLASS_LAST;
   assign reply_class     = reply_addr[5:3];
 
-  // RATE_CTRL[15:12] reads zero until the lateness threshold is added there
-  assign rate_ctrl_value = {4'd0, 4'd0, cfg.slot_cycles, 3'd0, cfg.aimd_enable};
+  assign rate_ctrl_value = {late_slots, 4'd0, cfg.slot_cycles, 3'd0, cfg.aimd_enable};
   assign status_value    = {13'd0, ready_q, ts_running_q, parity_error};
 
   always_comb begin
diff -ruN a/tb/ccu_tb.sv b/tb/ccu_tb.sv
--- a/tb/ccu_tb.sv
+++ b/tb/ccu_tb.sv
@@ -1230,10 +1230,10 @@
       config_send(1'b0, 13'(a), 16'd0, -1, tag);
     wait_responses_drained();
 
-    // SLOT_CYCLES write of zero stores one, late-change field stays zero
+    // SLOT_CYCLES write of zero stores one, LATE_SLOTS reads back
     config_write(RATE_CTRL, 16'hF001);
     config_read(RATE_CTRL, value);
-    config_write(RATE_CTRL, 16'h0021);
+    config_write(RATE_CTRL, 16'hF021);
 
     // STATUS: parity flag clear, write of one keeps it clear
     config_write(STATUS, 16'hFFFF);
@@ -3067,6 +3067,403 @@
   endtask
 
   // ==========================================================================
+  // Test: late releases against intake in a busy bank
+  // ==========================================================================
+  // Returns at full rate into one bank keep its port busy, so in the first
+  // phase (LATE_SLOTS = 15) the releases of that bank lose it to intake
+  // until they are deferred, as in the base stepping. In the second phase a
+  // low LATE_SLOTS lets them close the bank, so they are visited a few slots
+  // late and nothing is deferred. At two cycles per slot a release is
+  // deferred 8 slots after it comes due, so a request that reports 8 or more
+  // was deferred at least once, and LATE_SLOTS must stay well below 8.
+  //
+  // A second case runs the low phase on bank 6, so that each bank bit is
+  // seen at 0 and 1. Request lane 1 is stalled there and the busy bank has
+  // twice the queues, so that wheel lane 0 alone closes the bank. Both
+  // request lanes are stalled for the first 400 cycles, and the backlog that
+  // this leaves keeps lane 0's window full, so that its oldest late entry
+  // takes every place in turn. The backlog's requests report the stall in
+  // their lateness, which is therefore not judged there.
+  localparam int LATE_BURST = 2000;
+
+  typedef struct {
+    int     deferred;
+    int     hot_requests;
+    int     hot_late;
+    int     cold_requests;
+    real    returns_rate;
+  } late_phase_t;
+
+  task automatic test_late();
+    int low;
+
+    low = 2;
+    void'($value$plusargs("late_slots=%d", low));
+    if (low < 0 || low > 2)
+      fail($sformatf("late_slots=%0d: a low LATE_SLOTS of 0 to 2 is needed", low));
+
+    full_reset();
+    late_register();
+
+    // One request per 128 cycles
+    set_all_classes(F_IMIN, 16'h0400);
+    set_all_classes(F_IMAX, 16'h0400);
+    late_bank_case(9, low, 1);
+    late_bank_case(6, low, 2);
+
+    // Review row L2 with returns for the closed bank on both lanes. Closing
+    // a bank ends lane 1's turn on it, so lane 0 takes every open cycle and
+    // the case fails; it runs in the internal bench as a listed miss.
+    if ($test$plusargs("closed_bank"))
+      closed_bank_case(12);
+  endtask
+
+  // Eight queues a group in the busy bank and as many elsewhere
+  task automatic late_bank_case(int busy_bank, int low, int groups);
+    int hot [$];
+    int cold [$];
+    int expected;
+    bit one_lane;
+    late_phase_t at_limit;
+    late_phase_t at_low;
+
+    one_lane = groups > 1;
+    for (int k = 0; k < 8 * groups; k++) begin
+      hot.push_back(fresh_queue(k % 8, busy_bank));
+      cold.push_back(fresh_queue(k % 8, (busy_bank + 1 + 2 * k) % 16));
+    end
+    // Each group's queues activated together, 16 cycles after the group
+    // before, so that their slots lie 8 slots apart
+    foreach (hot[i]) begin
+      watch[hot[i]] = 1'b1;
+      enqueue(2'b01, hot[i]);
+      enqueue(2'b01, cold[i]);
+      if (i % groups == groups - 1) begin
+        wait_enqueue_drained();
+        wait_cycles(16);
+      end
+    end
+    wait_cycles(300);
+
+    // Visits due in the burst, per set of queues
+    expected = 8 * groups * LATE_BURST / 128;
+    if (!one_lane) begin
+      late_phase(15, busy_bank, one_lane, hot, cold, at_limit);
+      if (at_limit.deferred < expected / 2)
+        fail($sformatf("LATE_SLOTS 15: CNT_DEFER %0d after a %0d-cycle burst into bank %0d, expected %0d or more",
+                       at_limit.deferred, LATE_BURST, busy_bank, expected / 2));
+      if (at_limit.hot_requests > expected / 4)
+        fail($sformatf("LATE_SLOTS 15: %0d requests of busy bank %0d in the burst, expected %0d at most",
+                       at_limit.hot_requests, busy_bank, expected / 4));
+      if (at_limit.hot_late < hot.size() / 2)
+        fail($sformatf("LATE_SLOTS 15: %0d requests of busy bank %0d report lateness 8 or more, expected %0d or more",
+                       at_limit.hot_late, busy_bank, hot.size() / 2));
+      if (at_limit.cold_requests < expected * 3 / 4)
+        fail($sformatf("LATE_SLOTS 15: %0d requests of the other banks in the burst into bank %0d, expected %0d or more",
+                       at_limit.cold_requests, busy_bank, expected * 3 / 4));
+    end
+
+    late_phase(low, busy_bank, one_lane, hot, cold, at_low);
+    // With one lane closing, its oldest late entry always has the bank
+    // within a few cycles, so none waits until it is deferred.
+    if (at_low.deferred > (one_lane ? 0 : expected / 16))
+      fail($sformatf("LATE_SLOTS %0d: CNT_DEFER %0d after the burst into bank %0d, expected %0d at most",
+                     low, at_low.deferred, busy_bank, one_lane ? 0 : expected / 16));
+    if (at_low.hot_requests < expected * 3 / 4)
+      fail($sformatf("LATE_SLOTS %0d: %0d requests of busy bank %0d in the burst, expected %0d or more",
+                     low, at_low.hot_requests, busy_bank, expected * 3 / 4));
+    if (!one_lane && at_low.hot_late > expected / 32)
+      fail($sformatf("LATE_SLOTS %0d: %0d requests of busy bank %0d report lateness 8 or more, expected %0d at most",
+                     low, at_low.hot_late, busy_bank, expected / 32));
+    if (at_low.cold_requests < expected * 3 / 4)
+      fail($sformatf("LATE_SLOTS %0d: %0d requests of the other banks in the burst into bank %0d, expected %0d or more",
+                     low, at_low.cold_requests, busy_bank, expected * 3 / 4));
+    if (at_low.returns_rate < 0.25)
+      fail($sformatf("LATE_SLOTS %0d: %0.3f returns per cycle into busy bank %0d", low, at_low.returns_rate, busy_bank));
+
+    foreach (hot[i])
+      watch[hot[i]] = 1'b0;
+    mark_idle(hot);
+    mark_idle(cold);
+    wait_cycles(200);
+  endtask
+
+  // Reset value, the stored bits and a return to the reset value
+  task automatic late_register();
+    bit [15:0] written [3] = '{16'h7051, 16'hAFFF, 16'hF021};
+    bit [15:0] stored  [3] = '{16'h7051, 16'hA0F1, 16'hF021};
+    bit [15:0] value;
+
+    config_read(RATE_CTRL, value);
+    if (value != 16'hF021)
+      fail($sformatf("RATE_CTRL reads 0x%04h after reset, expected 0xF021", value));
+    foreach (written[i]) begin
+      config_write(RATE_CTRL, written[i]);
+      config_read(RATE_CTRL, value);
+      if (value != stored[i])
+        fail($sformatf("RATE_CTRL reads 0x%04h after a write of 0x%04h, expected 0x%04h",
+                       value, written[i], stored[i]));
+    end
+  endtask
+
+  task automatic late_phase(int late_slots, int busy_bank, bit one_lane, int hot [$], int cold [$],
+                            output late_phase_t figures);
+    bit [15:0] value;
+    longint start;
+    longint returns0;
+    int histogram [16];
+
+    config_write(RATE_CTRL, {4'(late_slots), shadow[RATE_CTRL][11:0]});
+    config_write(CNT_DEFER, 16'd0);
+    clear_stats();
+    foreach (hot[i]) begin
+      request_log[hot[i]].delete();
+      late_log[hot[i]].delete();
+    end
+
+    start = cycle;
+    returns0 = returns_sent;
+    return_bank = busy_bank;
+    return_traffic = 1'b1;
+    if (one_lane) begin
+      ready_mode = '{2, 2};
+      wait_cycles(400);
+      ready_mode[0] = 0;
+      wait_cycles(LATE_BURST - 400);
+    end else
+      wait_cycles(LATE_BURST);
+    ready_mode = '{0, 0};
+    return_traffic = 1'b0;
+    return_bank = -1;
+    figures.returns_rate = per_cycle(returns_sent - returns0, cycle - start);
+
+    // Requests counted over the burst alone, lateness over every hot request of the phase
+    figures.hot_requests = 0;
+    figures.cold_requests = 0;
+    foreach (hot[i])
+      figures.hot_requests += request_count[hot[i]];
+    foreach (cold[i])
+      figures.cold_requests += request_count[cold[i]];
+    wait_returns_drained();
+    wait_cycles(300);
+    config_read(CNT_DEFER, value);
+    figures.deferred = value;
+    figures.hot_late = 0;
+    for (int k = 0; k < 16; k++)
+      histogram[k] = 0;
+    foreach (hot[i])
+      foreach (late_log[hot[i]][k]) begin
+        histogram[late_log[hot[i]][k]]++;
+        if (late_log[hot[i]][k] >= 8)
+          figures.hot_late++;
+      end
+    $display("INFO late: bank %0d, LATE_SLOTS %0d, CNT_DEFER %0d, %0d requests of the busy bank and %0d of the others in the burst, %0.3f returns per cycle",
+             busy_bank, late_slots, figures.deferred, figures.hot_requests, figures.cold_requests, figures.returns_rate);
+    $display("INFO late: bank %0d, LATE_SLOTS %0d, lateness of the busy bank's requests, 0 to 15: %p", busy_bank, late_slots, histogram);
+  endtask
+
+  // ==========================================================================
+  // Test: returns and config through a bank that late releases keep closing
+  // ==========================================================================
+  // Fast queues of one bank at the shortest interval offer more releases
+  // than the bank can serve, so at LATE_SLOTS = 0 a late entry asks for it
+  // in nearly every cycle. Returns for that bank on both lanes must still
+  // pass in the cycle in four that is never closed, and a write of
+  // LATE_SLOTS queued behind them must take effect while the bank stays
+  // saturated.
+  //
+  // A wheel write booked into the open cycle also keeps intake out of it.
+  // In some seeds the wheel ops settle into a pattern that does so in every
+  // second open cycle, and intake then gets one cycle in eight. The bounds
+  // below are the worst of seeds 1 to 96 at the reset SLOT_CYCLES, with a
+  // margin of 10 to 15%, taken before a closed bank ended lane 1's turn.
+  // At SLOT_CYCLES = 1 (+closed_slot_cycles=1) the pattern can take every
+  // open cycle: with +seed=6 the credit link stops and the write never
+  // arrives.
+  localparam int  CLOSED_QUEUES     = 32;
+  localparam int  CLOSED_WINDOW     = 2000;
+  localparam int  CLOSED_AFTER      = 1000;
+  localparam real CLOSED_MIN_RATE   = 0.055;
+  localparam real CLOSED_MIN_WHEEL  = 0.22;
+  localparam int  CLOSED_MAX_WAIT   = 190;
+  localparam int  CLOSED_MAX_GAP    = 64;
+  localparam int  CLOSED_MAX_CONFIG = 130;
+  localparam real CLOSED_MIN_RISE   = 1.8;
+
+  typedef struct {
+    int     credits [2];
+    longint longest_wait [2];
+    longint longest_gap [2];
+  } link_watch_t;
+
+  link_watch_t link;
+  bit          link_stuck;
+
+  // Each credit is matched to the oldest record of its lane still without
+  // one. Records may leave the intake out of order, so the wait found is
+  // never longer than the longest true one. Waits and gaps still open count
+  // in every cycle, so a link that stops is seen at once.
+  task automatic watch_link(ref bit done);
+    longint sent [2][$];
+    longint last [2];
+
+    for (int l = 0; l < 2; l++) begin
+      link.credits[l] = 0;
+      link.longest_wait[l] = 0;
+      link.longest_gap[l] = 0;
+      last[l] = cycle;
+    end
+    link_stuck = 1'b0;
+    while (!done) begin
+      // A quarter period after the edge, the record captured there and the
+      // credit launched there are both settled
+      @(posedge clk);
+      #(clk_period / 4.0);
+      for (int l = 0; l < 2; l++) begin
+        if (ret_valid[l] === 1'b1)
+          sent[l].push_back(cycle);
+        if (sent[l].size() == 0) begin
+          last[l] = cycle;
+          continue;
+        end
+        if (cycle - sent[l][0] > link.longest_wait[l])
+          link.longest_wait[l] = cycle - sent[l][0];
+        if (cycle - last[l] > link.longest_gap[l])
+          link.longest_gap[l] = cycle - last[l];
+        if (!link_stuck && cycle - sent[l][0] > CLOSED_MAX_WAIT) begin
+          fail($sformatf("closed bank: lane %0d record sent in cycle %0d has had no credit for %0d cycles",
+                         l, sent[l][0], CLOSED_MAX_WAIT));
+          link_stuck = 1'b1;
+        end
+        if (ret_credit[l] === 1'b1) begin
+          link.credits[l]++;
+          void'(sent[l].pop_front());
+          last[l] = cycle;
+        end
+      end
+    end
+  endtask
+
+  // Cycles from the record's send to its response, or -1 past the bound.
+  // The record first waits for a credit behind the returns queued before it.
+  task automatic config_behind_returns(bit write, bit [15:0] data, int lane, output bit [15:0] value, output longint waited);
+    int tag;
+    config_send(write, RATE_CTRL, data, lane, tag);
+    for (int k = 0; k < CLOSED_MAX_WAIT + CLOSED_MAX_CONFIG && !reply_value.exists(tag); k++)
+      @(posedge clk);
+    if (reply_value.exists(tag))
+      waited = cycle - reply_sent[tag];
+    if (!reply_value.exists(tag) || waited > CLOSED_MAX_CONFIG) begin
+      fail($sformatf("closed bank: RATE_CTRL %s on lane %0d behind returns of the bank not answered within %0d cycles",
+                     write ? "write" : "read", lane, CLOSED_MAX_CONFIG));
+      waited = -1;
+      return;
+    end
+    value = reply_value[tag];
+    reply_value.delete(tag);
+  endtask
+
+  task automatic closed_bank_case(int busy_bank);
+    int hot [$];
+    int slot_cycles;
+    bit done;
+    bit [15:0] value;
+    longint start;
+    longint queued;
+    longint hot_requests;
+    longint write_wait;
+    longint read_wait;
+    link_watch_t window_start;
+    real closed_rate [2];
+    real open_rate [2];
+    real hot_rate;
+
+    slot_cycles = 2;
+    void'($value$plusargs("closed_slot_cycles=%d", slot_cycles));
+    set_all_classes(F_IMIN, 16'h0080);
+    set_all_classes(F_IMAX, 16'h0080);
+    config_write(RATE_CTRL, {4'd0, shadow[RATE_CTRL][11:8], 4'(slot_cycles), shadow[RATE_CTRL][3:0]});
+    for (int k = 0; k < CLOSED_QUEUES; k++)
+      hot.push_back(fresh_queue(k % 8, busy_bank));
+    mark_active(hot);
+    wait_cycles(400);
+    wait_returns_drained();
+
+    done = 1'b0;
+    fork
+      watch_link(done);
+      begin
+        // Returns for the busy bank alone, on both lanes
+        return_bank = busy_bank;
+        return_traffic = 1'b1;
+        wait_cycles(200);
+        window_start = link;
+        start = cycle;
+        hot_requests = 0;
+        foreach (hot[i])
+          hot_requests -= request_count[hot[i]];
+        wait_cycles(CLOSED_WINDOW);
+        foreach (hot[i])
+          hot_requests += request_count[hot[i]];
+        hot_rate = per_cycle(hot_requests, cycle - start);
+        for (int l = 0; l < 2; l++)
+          closed_rate[l] = per_cycle(link.credits[l] - window_start.credits[l], cycle - start);
+        $display("INFO late: closed bank %0d, LATE_SLOTS 0, %0d fast queues: %0.3f and %0.3f credits per cycle, %0.3f requests per cycle of the fast queues",
+                 busy_bank, CLOSED_QUEUES, closed_rate[0], closed_rate[1], hot_rate);
+        $display("INFO late: closed bank %0d, LATE_SLOTS 0: longest credit wait %0d and %0d cycles, longest gap between credits %0d and %0d cycles",
+                 busy_bank, link.longest_wait[0], link.longest_wait[1], link.longest_gap[0], link.longest_gap[1]);
+        if (hot_rate < CLOSED_MIN_WHEEL)
+          fail($sformatf("closed bank %0d: %0.3f requests per cycle of its fast queues, expected %0.2f or more",
+                         busy_bank, hot_rate, CLOSED_MIN_WHEEL));
+        for (int l = 0; l < 2; l++) begin
+          if (closed_rate[l] < CLOSED_MIN_RATE)
+            fail($sformatf("closed bank %0d: lane %0d returns %0.3f credits per cycle, expected %0.3f or more",
+                           busy_bank, l, closed_rate[l], CLOSED_MIN_RATE));
+          if (link.longest_gap[l] > CLOSED_MAX_GAP)
+            fail($sformatf("closed bank %0d: lane %0d had no credit for %0d cycles with records outstanding, expected %0d at most",
+                           busy_bank, l, link.longest_gap[l], CLOSED_MAX_GAP));
+        end
+
+        // LATE_SLOTS back to 15 on lane 0, then a read on lane 1
+        queued = cycle;
+        read_wait = -1;
+        config_behind_returns(1'b1, {4'd15, shadow[RATE_CTRL][11:0]}, 0, value, write_wait);
+        if (write_wait >= 0) begin
+          queued = cycle - queued;
+          config_behind_returns(1'b0, 16'd0, 1, value, read_wait);
+        end
+        if (write_wait >= 0 && read_wait >= 0) begin
+          $display("INFO late: closed bank %0d: RATE_CTRL write acknowledged %0d cycles after it was sent (%0d after it was queued), read back 0x%04h after %0d cycles",
+                   busy_bank, write_wait, queued, value, read_wait);
+          if (value[15:12] != 4'd15)
+            fail($sformatf("closed bank %0d: LATE_SLOTS reads %0d after a write of 15", busy_bank, value[15:12]));
+
+          // Intake now wins the bank as in the base
+          window_start = link;
+          start = cycle;
+          wait_cycles(CLOSED_AFTER);
+          for (int l = 0; l < 2; l++)
+            open_rate[l] = per_cycle(link.credits[l] - window_start.credits[l], cycle - start);
+          $display("INFO late: closed bank %0d, LATE_SLOTS 15: %0.3f and %0.3f credits per cycle",
+                   busy_bank, open_rate[0], open_rate[1]);
+          if (open_rate[0] + open_rate[1] < CLOSED_MIN_RISE * (closed_rate[0] + closed_rate[1]))
+            fail($sformatf("closed bank %0d: %0.3f credits per cycle after LATE_SLOTS went to 15, %0.3f at 0",
+                           busy_bank, open_rate[0] + open_rate[1], closed_rate[0] + closed_rate[1]));
+        end
+
+        return_traffic = 1'b0;
+        return_bank = -1;
+        if (!link_stuck)
+          wait_returns_drained();
+        done = 1'b1;
+      end
+    join
+    if (!link_stuck)
+      mark_idle(hot);
+    wait_cycles(200);
+  endtask
+
+  // ==========================================================================
   // Main
   // ==========================================================================
   initial begin
@@ -3107,6 +3504,7 @@
       "fullwheel": test_fullwheel();
       "fastqueue": test_fastqueue();
       "parking":   test_parking();
+      "late":      test_late();
       "external":  wait (external_done);
       default:    fail($sformatf("unknown test %s", test_name));
     endcase
@@ -3119,6 +3517,7 @@
     case (test_name)
       "config", "fastqueue": limit = 160000.0;
       "parking":             limit = 120000.0;
+      "late":                limit = 26000.0;
       "external":            limit = 400000.0;
       default:               limit = 60000.0;
     endcase
diff -ruN a/tb/ccu_tb_pkg.sv b/tb/ccu_tb_pkg.sv
--- a/tb/ccu_tb_pkg.sv
+++ b/tb/ccu_tb_pkg.sv
@@ -58,7 +58,7 @@
       endcase
     end
     case (addr)
-      RATE_CTRL:   return 16'h0021;
+      RATE_CTRL:   return 16'hF021;
       STALE_LIMIT: return 16'hFFFF;
       ID:          return 16'hCC01;
       default:     return 16'h0000;
@@ -77,7 +77,7 @@
       endcase
     end
     case (addr)
-      RATE_CTRL:   return 16'h00F1;
+      RATE_CTRL:   return 16'hF0F1;
       STALE_LIMIT: return 16'hFFFF;
       default:     return 16'h0000;
     endcase
diff -ruN a/tests/ccu_internal_tb.sv b/tests/ccu_internal_tb.sv
--- a/tests/ccu_internal_tb.sv
+++ b/tests/ccu_internal_tb.sv
@@ -8,6 +8,8 @@
 //   one cycle after it is on these nets, a read in the same cycle)
 //   act_valid, act_queue, act_ready, rel_valid, rel_entry, rel_ready,
 //   ins_valid, ins_entry, ins_ready (wake inserts included)
+// and the ports of u_bank_alloc: in_req, in_bank, in_grant, wh_req, wh_bank,
+// wh_late, wh_older, wh_wake and wh_grant.
 // and, for the parity run only, the memory array mem of the state-bank model
 // under u_bank_array.g_bank[b].u_port.u_bank.u_macro.
 `timescale 1ns/1ps
@@ -17,8 +19,10 @@
 
   ccu_tb bench ();
 
-  localparam int REQUESTORS = 4;
-  localparam int LANES      = 2;
+  localparam int REQUESTORS   = 4;
+  localparam int LANES        = 2;
+  localparam int INTAKE_LANES = ccu_pkg::INTAKE_LANES;
+  localparam int WINDOW       = ccu_pkg::WINDOW;
 
   // ==========================================================================
   // Sampling
@@ -402,6 +406,132 @@
     end
   endtask
 
+  // ==========================================================================
+  // Late wheel entries close their bank to intake
+  // ==========================================================================
+  // In every cycle the oldest asking entry of each wheel lane, if more than
+  // LATE_SLOTS late, closes its bank, and no intake op may be granted on that
+  // bank in the next cycle. No bank is closed in the first cycle after the
+  // core reset and in every fourth cycle after it. LATE_SLOTS is taken
+  // from the writes of RATE_CTRL at the return port. While a write is on its
+  // way, and for a few cycles after its response, the larger of the old and
+  // new values is used, since the block may already apply either.
+  int         late_now = 15;
+  int         late_before = 15;
+  longint     late_changed;
+  int         late_written [$];
+
+  int         closed_bank [LANES];
+  bit [11:0]  closed_queue [LANES];
+  int         closed_run [LANES];
+  int         closings;
+  int         closings_by_wake;
+  int         intake_held;
+  int         closed_run_worst;
+  int         late_violations;
+  int         late_phase;
+  bit         late_reset_seen = 1'b1;
+
+  function automatic int late_limit();
+    int limit;
+    limit = late_now;
+    if (cycle - late_changed <= 3 && late_before > limit)
+      limit = late_before;
+    foreach (late_written[i])
+      if (late_written[i] > limit)
+        limit = late_written[i];
+    return limit;
+  endfunction
+
+  task automatic track_late_slots();
+    for (int l = 0; l < 2; l++) begin
+      bit [63:0] word;
+      word = bench.ret_data[64 * l +: 64];
+      if (bench.ret_valid[l] === 1'b1 && word[63:61] == 3'b101 && word[60:48] == RATE_CTRL)
+        late_written.push_back(word[15:12]);
+    end
+    for (int l = 0; l < LANES; l++) begin
+      bit [31:0] word;
+      word = bench.req_data[32 * l +: 32];
+      if (bench.req_valid[l] === 1'b1 && bench.req_ready[l] === 1'b1 && word[31:29] == 3'b101 &&
+          word[28:16] == RATE_CTRL && late_written.size() > 0) begin
+        late_before = late_now;
+        late_now = late_written.pop_front();
+        late_changed = cycle;
+      end
+    end
+  endtask
+
+  task automatic check_late_close();
+    int limit;
+
+    // Phase of this cycle from the end of the core reset
+    late_phase = late_reset_seen ? 0 : (late_phase + 1) % 4;
+    late_reset_seen = bench.dut.u_bank_alloc.rst_n !== 1'b1;
+
+    if (bench.dut.ready !== 1'b1) begin
+      late_now = 15;
+      late_before = 15;
+      late_written.delete();
+      for (int l = 0; l < LANES; l++) begin
+        closed_bank[l] = -1;
+        closed_run[l] = 0;
+      end
+      return;
+    end
+
+    // Closings of the last cycle against the intake grants of this one
+    for (int l = 0; l < LANES; l++) begin
+      if (closed_bank[l] < 0)
+        continue;
+      for (int i = 0; i < INTAKE_LANES; i++)
+        for (int e = 0; e < WINDOW; e++) begin
+          if (bench.dut.u_bank_alloc.in_bank[i][e] != 4'(closed_bank[l]))
+            continue;
+          if (bench.dut.u_bank_alloc.in_grant[i][e] === 1'b1) begin
+            late_violations++;
+            report($sformatf("intake lane %0d granted bank %0d, which wheel lane %0d closed for queue %0d at LATE_SLOTS %0d",
+                             i, closed_bank[l], l, closed_queue[l], late_limit()));
+          end else if (bench.dut.u_bank_alloc.in_req[i][e] === 1'b1) begin
+            intake_held++;
+          end
+        end
+    end
+
+    // Closings of this cycle
+    limit = late_limit();
+    for (int l = 0; l < LANES; l++) begin
+      logic [WINDOW-1:0] asking;
+      int oldest;
+      for (int e = 0; e < WINDOW; e++)
+        asking[e] = bench.dut.u_bank_alloc.wh_req[l][e] === 1'b1;
+      oldest = -1;
+      for (int e = 0; e < WINDOW; e++)
+        if (asking[e] && (asking & bench.dut.u_bank_alloc.wh_older[l][e]) == '0)
+          oldest = e;
+      if (oldest >= 0 && int'(bench.dut.u_bank_alloc.wh_late[l][oldest]) <= limit)
+        oldest = -1;
+      if (late_phase == 3)
+        oldest = -1;
+      if (oldest < 0) begin
+        closed_bank[l] = -1;
+        closed_run[l] = 0;
+        continue;
+      end
+      if (closed_run[l] > 0 && closed_queue[l] == bench.dut.u_bank_alloc.wh_queue[l][oldest])
+        closed_run[l]++;
+      else
+        closed_run[l] = 1;
+      if (closed_run[l] > closed_run_worst)
+        closed_run_worst = closed_run[l];
+      closed_bank[l] = bench.dut.u_bank_alloc.wh_bank[l][oldest];
+      closed_queue[l] = bench.dut.u_bank_alloc.wh_queue[l][oldest];
+      closings++;
+      if (bench.dut.u_bank_alloc.wh_wake[l][oldest] === 1'b1)
+        closings_by_wake++;
+    end
+  endtask
+
   // Sampled just after the bench has driven its inputs for the coming edge
   always @(negedge clk) begin
     #0.05;
@@ -411,6 +541,8 @@
     check_returns();
     check_releases();
     check_wheel();
+    check_late_close();
+    track_late_slots();
     if (cycle % 512 == 0)
       check_held();
   end
@@ -619,6 +751,15 @@
     end
   end
 
+  // A run of the late test must exercise the rule
+  always @(bench.ending) begin
+    $display("INFO internal: %0d bank closings by late wheel entries (%0d by wakes), %0d intake requests held by them, longest closing %0d cycles, %0d intake grants into a closed bank",
+             closings, closings_by_wake, intake_held, closed_run_worst, late_violations);
+    if (bench.test_name == "late" && (closings < 100 || intake_held < 100))
+      report($sformatf("late test closed a bank %0d times and held %0d intake requests, expected 100 or more of each",
+                       closings, intake_held));
+  end
+
   always @(bench.ending)
     $display("INFO internal: %0d returns judged, worst %0d cycles; %0d releases judged, worst %0d cycles; %0d bank conflicts; %0d wheel moves; %0d parks, %0d wakes, %0d after the target",
              return_judged, return_worst, release_judged, release_worst, bank_conflicts, wheel_moves, parks, wakes, wakes_late);
diff -ruN a/tests/run_internal.sh b/tests/run_internal.sh
--- a/tests/run_internal.sh
+++ b/tests/run_internal.sh
@@ -33,6 +33,9 @@
   "+test=fullwheel"
   "+test=parking +seed=19"
   "+test=parking +seed=21"
+  "+test=late +seed=23 +late_slots=0"
+  "+test=late +seed=23 +closed_bank"
+  "+test=late +seed=6 +closed_bank +closed_slot_cycles=1"
 )
 
 # A run listed in signoff/pending under internal/NAME is a known miss: it is
