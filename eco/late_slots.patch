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
@@ -188,6 +188,8 @@
   // Background traffic
   bit         return_traffic;
   int         return_bank = -1;
+  int         return_pool [$];
+  int         return_next;
   int         return_delay_min = 100;
   int         return_delay_max = 2000;
   bit         enq_traffic;
@@ -438,9 +440,14 @@
       for (int l = 0; l < 2; l++) begin
         while (send_q[l].size() < 3) begin
           bit [11:0] q;
-          do
-            q = (return_bank >= 0) ? random_queue_in_bank(return_bank) : 12'($urandom);
-          while (track[q] && track_quiet);
+          if (return_pool.size() > 0) begin
+            q = 12'(return_pool[return_next]);
+            return_next = (return_next + 1) % return_pool.size();
+          end else begin
+            do
+              q = (return_bank >= 0) ? random_queue_in_bank(return_bank) : 12'($urandom);
+            while (track[q] && track_quiet);
+          end
           send_q[l].push_back(latency_item(q, $urandom_range(return_delay_max, return_delay_min)));
         end
       end
@@ -1230,10 +1237,10 @@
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
@@ -3067,6 +3074,475 @@
   endtask
 
   // ==========================================================================
+  // Test: late releases against intake in a busy bank
+  // ==========================================================================
+  // Returns at full rate into one bank keep its port busy, so in the first
+  // phase (LATE_SLOTS = 15) the releases of that bank lose it to intake
+  // until they are deferred, as in the base stepping. In the second phase a
+  // low LATE_SLOTS lets them close the bank, so they are visited a few slots
+  // late and few are deferred. At two cycles per slot a release is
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
+    closed_reference();
+    closed_bank_case("a", 12, 2, 0);
+    closed_bank_case("b", 3, 1, 1);
+  endtask
+
+  // Smallest count that a Poisson count of the given mean exceeds with a
+  // probability below risk
+  function automatic int poisson_limit(real mean, real risk);
+    real term;
+    real below;
+    int  count;
+    term  = $exp(-mean);
+    below = term;
+    count = 0;
+    while (1.0 - below > risk) begin
+      count++;
+      term  = term * mean / count;
+      below = below + term;
+    end
+    return count;
+  endfunction
+
+  // Eight queues a group in the busy bank and as many elsewhere
+  task automatic late_bank_case(int busy_bank, int low, int groups);
+    int hot [$];
+    int cold [$];
+    int expected;
+    int defer_limit;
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
+    // A closed bank still takes intake ops in phase 0, and an op of the
+    // release's own queue holds the release until it is written (interface
+    // specification, sections 7 and 10). The bank closes at the latest 7
+    // cycles after the release comes due, and the intake writes booked
+    // before that end 5 cycles later. The phase 2 and 3 cycles among the
+    // last 4 asking cycles then serve the release and one other of its
+    // bank, and only an op granted in one of the 2 phase 0 cycles after the
+    // closing can hold it through them. Each return names one of the bank's
+    // 256 queues at random, so such deferrals number expected * 2 / 256 on
+    // average at most, with one closing lane as with two.
+    late_phase(low, busy_bank, one_lane, hot, cold, at_low);
+    defer_limit = poisson_limit(expected * 2.0 / 256.0, 0.001);
+    if (at_low.deferred > defer_limit)
+      fail($sformatf("LATE_SLOTS %0d: CNT_DEFER %0d after the burst into bank %0d, expected %0d at most",
+                     low, at_low.deferred, busy_bank, defer_limit));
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
+  // than the bank can serve, so at LATE_SLOTS = 0 a late entry marks the
+  // bank in every cycle. A marked bank takes intake ops in phase 0 alone,
+  // and an op that is the oldest ready op of its lane is granted within 11
+  // cycles. A lane with records waiting therefore gets a credit at least
+  // every 12 cycles, and its 7th and 8th grants after a record is sent come
+  // within 71 and 83 cycles. A config record leaves its FIFO one cycle after
+  // the 7th, and its response then waits up to 16 cycles
+  // for a request lane. The wheel takes at most 2 ops in 8 cycles of a
+  // marked bank, and its floor lies below that.
+  //
+  // Case a runs at SLOT_CYCLES 2 in bank 12, case b at SLOT_CYCLES 1 in bank
+  // 3. Each ends with a write of LATE_SLOTS back to 15 sent behind the
+  // returns, a read of it on the other lane, and a check that intake then
+  // takes the bank as in the base.
+  localparam int  CLOSED_QUEUES     = 32;
+  localparam int  CLOSED_WINDOW     = 2000;
+  localparam int  CLOSED_AFTER      = 1000;
+  localparam int  CLOSED_CREDIT_0   = 2;
+  localparam int  CLOSED_CONFIG_0   = 7;
+  localparam int  CLOSED_MAX_GAP    = 12;
+  localparam int  CLOSED_MAX_WAIT   = 85;     // CLOSED_CREDIT_0 + 83
+  localparam int  CLOSED_MAX_CONFIG = 95;     // CLOSED_CONFIG_0 + 71 + 1 + 16
+  localparam real CLOSED_MIN_RATE   = 0.083;  // 1 / 12
+  localparam real CLOSED_MIN_WHEEL  = 0.20;
+  localparam real CLOSED_MIN_RISE   = 1.8;
+  localparam int  CLOSED_CONFIG_CAP = 2000;
+
+  typedef struct {
+    int     credits [2];
+    longint longest_wait [2];
+    longint longest_gap [2];
+  } link_watch_t;
+
+  link_watch_t link;
+  bit          link_judged;
+  bit          link_stuck;
+
+  // Each credit frees the oldest record of its lane, since a lane's intake
+  // FIFO keeps its order. Records sent while link_judged is clear are
+  // matched but not judged, and a gap counts only while a judged record
+  // waits. Open waits and gaps count in every cycle, so that a link that
+  // stops is seen at once.
+  task automatic watch_link(ref bit done);
+    longint sent [2][$];
+    bit     judged [2][$];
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
+        if (ret_valid[l] === 1'b1) begin
+          sent[l].push_back(cycle);
+          judged[l].push_back(link_judged);
+        end
+        if (sent[l].size() == 0 || !judged[l][0]) begin
+          last[l] = cycle;
+        end else begin
+          if (cycle - sent[l][0] > link.longest_wait[l])
+            link.longest_wait[l] = cycle - sent[l][0];
+          if (cycle - last[l] > link.longest_gap[l])
+            link.longest_gap[l] = cycle - last[l];
+          if (!link_stuck && cycle - sent[l][0] > CLOSED_MAX_WAIT) begin
+            fail($sformatf("closed bank: lane %0d record sent in cycle %0d has had no credit for %0d cycles",
+                           l, sent[l][0], CLOSED_MAX_WAIT));
+            link_stuck = 1'b1;
+          end
+        end
+        if (ret_credit[l] === 1'b1) begin
+          link.credits[l]++;
+          if (sent[l].size() > 0) begin
+            void'(sent[l].pop_front());
+            void'(judged[l].pop_front());
+          end
+          last[l] = cycle;
+        end
+      end
+    end
+  endtask
+
+  // Cycles from the send of a RATE_CTRL access to its response, or -1
+  task automatic config_timed(bit write, bit [15:0] data, int lane, output bit [15:0] value, output longint waited);
+    int tag;
+    config_send(write, RATE_CTRL, data, lane, tag);
+    for (int k = 0; k < CLOSED_CONFIG_CAP && !reply_value.exists(tag); k++)
+      @(posedge clk);
+    if (!reply_value.exists(tag)) begin
+      fail($sformatf("closed bank: RATE_CTRL %s on lane %0d not answered within %0d cycles",
+                     write ? "write" : "read", lane, CLOSED_CONFIG_CAP));
+      waited = -1;
+      value = '0;
+      return;
+    end
+    waited = cycle - reply_sent[tag];
+    value = reply_value[tag];
+    reply_value.delete(tag);
+  endtask
+
+  // Uncontended send to credit and send to response, counted as above
+  task automatic closed_reference();
+    bit done;
+    bit [15:0] value;
+    longint config_cycles;
+    longint credit_cycles;
+
+    done = 1'b0;
+    link_judged = 1'b1;
+    fork
+      watch_link(done);
+      begin
+        send_q[0].push_back(latency_item(12'(fresh_queue(0, 12)), 300));
+        for (int k = 0; k < 100 && link.credits[0] == 0; k++)
+          @(posedge clk);
+        wait_cycles(2);
+        done = 1'b1;
+      end
+    join
+    credit_cycles = link.credits[0] == 1 ? link.longest_wait[0] : -1;
+    config_timed(1'b0, 16'd0, 0, value, config_cycles);
+    $display("INFO closed: uncontended credit=%0d config=%0d", credit_cycles, config_cycles);
+    if (credit_cycles != CLOSED_CREDIT_0 || config_cycles != CLOSED_CONFIG_0)
+      fail($sformatf("uncontended credit after %0d cycles and response after %0d, the closed-bank bounds assume %0d and %0d",
+                     credit_cycles, config_cycles, CLOSED_CREDIT_0, CLOSED_CONFIG_0));
+  endtask
+
+  task automatic closed_bank_case(string name, int busy_bank, int slot_cycles, int write_lane);
+    int hot [$];
+    bit done;
+    bit [15:0] value;
+    longint start;
+    longint hot_requests;
+    longint write_wait;
+    longint read_wait;
+    link_watch_t window_start;
+    real closed_rate [2];
+    real open_rate [2];
+    real hot_rate;
+
+    set_all_classes(F_IMIN, 16'h0080);
+    set_all_classes(F_IMAX, 16'h0080);
+    config_write(RATE_CTRL, {4'd0, shadow[RATE_CTRL][11:8], 4'(slot_cycles), shadow[RATE_CTRL][3:0]});
+    for (int k = 0; k < CLOSED_QUEUES; k++)
+      hot.push_back(fresh_queue(k % 8, busy_bank));
+    mark_active(hot);
+    wait_cycles(400);
+    wait_returns_drained();
+
+    // Returns go to queues of the bank that were never active, so that no
+    // wheel op holds them, in turn from a pool of about 220. At most about
+    // 40 records fit between the send queue and the write, so no queue has
+    // two in flight, and every return is ready when it enters its window.
+    return_pool.delete();
+    for (int q = 0; q < QUEUES; q++)
+      if (bank_of(12'(q)) == 4'(busy_bank) && !ever_active[q] && !used_queues.exists(q))
+        return_pool.push_back(q);
+    return_pool.shuffle();
+    return_next = 0;
+
+    // Records sent in the first 200 cycles are not judged, while the wheel
+    // lanes settle into marking the bank in every cycle.
+    done = 1'b0;
+    link_judged = 1'b0;
+    write_wait = -1;
+    read_wait = -1;
+    fork
+      watch_link(done);
+      begin
+        return_bank = busy_bank;
+        return_traffic = 1'b1;
+        wait_cycles(200);
+        link_judged = 1'b1;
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
+
+        // Records sent from here on may meet the opened bank
+        link_judged = 1'b0;
+        config_timed(1'b1, {4'd15, shadow[RATE_CTRL][11:0]}, write_lane, value, write_wait);
+        if (write_wait >= 0)
+          config_timed(1'b0, 16'd0, 1 - write_lane, value, read_wait);
+        if (read_wait >= 0 && value[15:12] != 4'd15)
+          fail($sformatf("closed bank %0d: LATE_SLOTS reads %0d after a write of 15", busy_bank, value[15:12]));
+
+        window_start = link;
+        start = cycle;
+        wait_cycles(CLOSED_AFTER);
+        for (int l = 0; l < 2; l++)
+          open_rate[l] = per_cycle(link.credits[l] - window_start.credits[l], cycle - start);
+
+        return_traffic = 1'b0;
+        return_bank = -1;
+        if (!link_stuck)
+          wait_returns_drained();
+        done = 1'b1;
+      end
+    join
+    return_pool.delete();
+
+    $display("INFO closed: case=%s bank=%0d slot_cycles=%0d gap0=%0d gap1=%0d wait0=%0d wait1=%0d config=%0d read=%0d rate0=%0.3f rate1=%0.3f wheel=%0.3f open0=%0.3f open1=%0.3f",
+             name, busy_bank, slot_cycles, link.longest_gap[0], link.longest_gap[1],
+             link.longest_wait[0], link.longest_wait[1], write_wait, read_wait,
+             closed_rate[0], closed_rate[1], hot_rate, open_rate[0], open_rate[1]);
+
+    // Bounds
+    for (int l = 0; l < 2; l++) begin
+      if (link.longest_gap[l] > CLOSED_MAX_GAP)
+        fail($sformatf("closed bank %0d: lane %0d had no credit for %0d cycles with records outstanding, expected %0d at most",
+                       busy_bank, l, link.longest_gap[l], CLOSED_MAX_GAP));
+      if (closed_rate[l] < CLOSED_MIN_RATE)
+        fail($sformatf("closed bank %0d: lane %0d returns %0.3f credits per cycle, expected %0.3f or more",
+                       busy_bank, l, closed_rate[l], CLOSED_MIN_RATE));
+    end
+    if (hot_rate < CLOSED_MIN_WHEEL)
+      fail($sformatf("closed bank %0d: %0.3f requests per cycle of its fast queues, expected %0.2f or more",
+                     busy_bank, hot_rate, CLOSED_MIN_WHEEL));
+    if (write_wait > CLOSED_MAX_CONFIG)
+      fail($sformatf("closed bank %0d: RATE_CTRL write on lane %0d behind returns answered after %0d cycles, expected %0d at most",
+                     busy_bank, write_lane, write_wait, CLOSED_MAX_CONFIG));
+    if (read_wait >= 0 && open_rate[0] + open_rate[1] < CLOSED_MIN_RISE * (closed_rate[0] + closed_rate[1]))
+      fail($sformatf("closed bank %0d: %0.3f credits per cycle after LATE_SLOTS went to 15, %0.3f at 0",
+                     busy_bank, open_rate[0] + open_rate[1], closed_rate[0] + closed_rate[1]));
+
+    if (!link_stuck)
+      mark_idle(hot);
+    wait_cycles(200);
+  endtask
+
+  // ==========================================================================
   // Main
   // ==========================================================================
   initial begin
@@ -3107,6 +3583,7 @@
       "fullwheel": test_fullwheel();
       "fastqueue": test_fastqueue();
       "parking":   test_parking();
+      "late":      test_late();
       "external":  wait (external_done);
       default:    fail($sformatf("unknown test %s", test_name));
     endcase
@@ -3119,6 +3596,7 @@
     case (test_name)
       "config", "fastqueue": limit = 160000.0;
       "parking":             limit = 120000.0;
+      "late":                limit = 35000.0;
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
@@ -8,6 +8,9 @@
 //   one cycle after it is on these nets, a read in the same cycle)
 //   act_valid, act_queue, act_ready, rel_valid, rel_entry, rel_ready,
 //   ins_valid, ins_entry, ins_ready (wake inserts included)
+// and the ports of u_bank_alloc: in_req, in_queue, in_bank, in_older,
+// in_grant, wh_req, wh_bank, wh_late, wh_older and wh_grant, with its nets
+// rst_n, late_mark, late_phase, in_hold, in_free, peek_hold and lane1_turn.
 // and, for the parity run only, the memory array mem of the state-bank model
 // under u_bank_array.g_bank[b].u_port.u_bank.u_macro.
 `timescale 1ns/1ps
@@ -17,8 +20,10 @@
 
   ccu_tb bench ();
 
-  localparam int REQUESTORS = 4;
-  localparam int LANES      = 2;
+  localparam int REQUESTORS   = 4;
+  localparam int LANES        = 2;
+  localparam int INTAKE_LANES = ccu_pkg::INTAKE_LANES;
+  localparam int WINDOW       = ccu_pkg::WINDOW;
 
   // ==========================================================================
   // Sampling
@@ -402,6 +407,289 @@
     end
   endtask
 
+  // ==========================================================================
+  // Banks marked by late wheel entries
+  // ==========================================================================
+  // A bank is marked in a cycle when, in the cycle before, the oldest asking
+  // entry of a wheel lane was for it and more than LATE_SLOTS slots late. A
+  // marked bank takes no intake op in phases 1 to 3 and no wheel op in
+  // phases 0 and 1, with phase 0 the first cycle after the core reset.
+  // LATE_SLOTS is taken from the writes of RATE_CTRL at the return port.
+  // While a write is on its way, and for a few cycles after its response,
+  // either the old or the new value may apply.
+  localparam int OP_BOUND     = 11;
+  localparam int INTAKE_WRITE = 6;
+  localparam int WHEEL_WRITE  = 9;
+
+  int         late_now = 15;
+  int         late_before = 15;
+  longint     late_changed;
+  int         late_written [$];
+
+  function automatic void late_range(output int low, output int high);
+    low = late_now;
+    high = late_now;
+    if (cycle - late_changed <= 3) begin
+      if (late_before < low)
+        low = late_before;
+      if (late_before > high)
+        high = late_before;
+    end
+    foreach (late_written[i]) begin
+      if (late_written[i] < low)
+        low = late_written[i];
+      if (late_written[i] > high)
+        high = late_written[i];
+    end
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
+  // Rule state, cleared by the core reset
+  int         phase_model;
+  bit         reset_before = 1'b1;
+  bit         marks_known;
+  bit [15:0]  marks_must;
+  bit [15:0]  marks_may;
+  longint     marked_from [16];
+  bit [15:0]  booked [16];
+  bit         turns_known;
+  bit [15:0]  turns_next;
+  int         op_entry [INTAKE_LANES];
+  bit [11:0]  op_queue [INTAKE_LANES];
+  int         op_bank [INTAKE_LANES];
+  longint     op_since [INTAKE_LANES];
+  bit         op_judged [INTAKE_LANES];
+  bit         op_reported [INTAKE_LANES];
+
+  // Counts and worst figures
+  int         phase_errors;
+  int         mark_errors;
+  longint     marked_cycles;
+  int         closed_intake_grants;
+  int         closed_wheel_grants;
+  int         open_judged;
+  int         open_shut;
+  int         turn_judged;
+  int         turn_errors;
+  int         ops_judged;
+  int         ops_over;
+  int         op_worst;
+  int         closed_cycles;
+  int         closed_unmarked;
+
+  function automatic void late_rule_reset();
+    late_now = 15;
+    late_before = 15;
+    late_written.delete();
+    marks_known = 1'b0;
+    turns_known = 1'b0;
+    for (int b = 0; b < 16; b++) begin
+      marked_from[b] = -1;
+      booked[b] = '0;
+    end
+    for (int l = 0; l < INTAKE_LANES; l++)
+      op_entry[l] = -1;
+  endfunction
+
+  task automatic check_late_rule();
+    bit [15:0] mark;
+    bit [15:0] turn;
+    bit [15:0] lane1_ready;
+    bit [15:0] lane0_took;
+    bit [15:0] lane1_took;
+    int phase;
+    int low;
+    int high;
+
+    phase_model = reset_before ? 0 : (phase_model + 1) % 4;
+    reset_before = bench.dut.u_bank_alloc.rst_n !== 1'b1;
+    if (reset_before) begin
+      late_rule_reset();
+      return;
+    end
+    phase = phase_model;
+    mark = bench.dut.u_bank_alloc.late_mark;
+    turn = bench.dut.u_bank_alloc.lane1_turn;
+
+    // Phase
+    if (bench.dut.u_bank_alloc.late_phase !== 2'(phase)) begin
+      phase_errors++;
+      report($sformatf("late_phase %0d, expected %0d counted from the core reset",
+                       bench.dut.u_bank_alloc.late_phase, phase));
+    end
+
+    // Marks against the oldest asking entries of the cycle before
+    if (marks_known && ((marks_must & ~mark) != '0 || (mark & ~marks_may) != '0)) begin
+      mark_errors++;
+      report($sformatf("banks marked %04h, expected at least %04h and at most %04h from the oldest asking wheel entries",
+                       mark, marks_must, marks_may));
+    end
+    for (int b = 0; b < 16; b++) begin
+      if (!mark[b])
+        marked_from[b] = -1;
+      else begin
+        marked_cycles++;
+        if (marked_from[b] < 0)
+          marked_from[b] = cycle;
+      end
+    end
+
+    // The closed-bank bounds of the testbench hold for a bank marked throughout
+    if (bench.link_judged && bench.return_pool.size() > 0) begin
+      closed_cycles++;
+      if (!mark[bench.return_bank])
+        closed_unmarked++;
+    end
+
+    // No intake grant on a marked bank in phases 1 to 3, no wheel grant in phases 0 and 1
+    for (int l = 0; l < INTAKE_LANES; l++)
+      for (int e = 0; e < WINDOW; e++)
+        if (bench.dut.u_bank_alloc.in_grant[l][e] === 1'b1 && mark[bench.dut.u_bank_alloc.in_bank[l][e]] && phase != 0) begin
+          closed_intake_grants++;
+          report($sformatf("intake lane %0d granted marked bank %0d in phase %0d",
+                           l, bench.dut.u_bank_alloc.in_bank[l][e], phase));
+        end
+    for (int l = 0; l < LANES; l++)
+      for (int e = 0; e < WINDOW; e++)
+        if (bench.dut.u_bank_alloc.wh_grant[l][e] === 1'b1 && mark[bench.dut.u_bank_alloc.wh_bank[l][e]] && phase < 2) begin
+          closed_wheel_grants++;
+          report($sformatf("wheel lane %0d granted marked bank %0d in phase %0d",
+                           l, bench.dut.u_bank_alloc.wh_bank[l][e], phase));
+        end
+
+    // A bank marked in each of the last 9 cycles is open to intake in phase
+    // 0 unless its sweep peeks. Earlier grants, as booked here, leave its
+    // read and write cycles free.
+    if (phase == 0)
+      for (int b = 0; b < 16; b++)
+        if (mark[b] && marked_from[b] >= 0 && marked_from[b] <= cycle - 8 &&
+            bench.dut.u_bank_alloc.peek_hold[b] !== 1'b1) begin
+          open_judged++;
+          if (bench.dut.u_bank_alloc.in_free[b] !== 1'b1 || booked[(cycle + 1) % 16][b] || booked[(cycle + INTAKE_WRITE) % 16][b]) begin
+            open_shut++;
+            report($sformatf("bank %0d, marked since cycle %0d, shut to intake in phase 0: in_free %b, writes booked %b in 1 and %b in 6 cycles",
+                             b, marked_from[b], bench.dut.u_bank_alloc.in_free[b],
+                             booked[(cycle + 1) % 16][b], booked[(cycle + INTAKE_WRITE) % 16][b]));
+          end
+        end
+
+    // Turns of lane 1 against the cycle before: set when lane 0 takes a bank
+    // for which lane 1 holds an eligible op, kept until lane 1 takes it or
+    // holds no ready op for it
+    if (turns_known && turn !== turns_next) begin
+      turn_errors++;
+      report($sformatf("turns of lane 1 %04h, expected %04h", turn, turns_next));
+    end
+    lane1_ready = '0;
+    lane0_took = '0;
+    lane1_took = '0;
+    for (int e = 0; e < WINDOW; e++) begin
+      bit [3:0] bank0;
+      bit [3:0] bank1;
+      bank0 = bench.dut.u_bank_alloc.in_bank[0][e];
+      bank1 = bench.dut.u_bank_alloc.in_bank[1][e];
+      if (bench.dut.u_bank_alloc.in_req[1][e] === 1'b1 && bench.dut.u_bank_alloc.in_hold[1][e] !== 1'b1)
+        lane1_ready[bank1] = 1'b1;
+      if (bench.dut.u_bank_alloc.in_grant[0][e] === 1'b1)
+        lane0_took[bank0] = 1'b1;
+      if (bench.dut.u_bank_alloc.in_grant[1][e] === 1'b1)
+        lane1_took[bank1] = 1'b1;
+    end
+    for (int b = 0; b < 16; b++)
+      if (turn[b] && lane1_ready[b] && !lane1_took[b])
+        turn_judged++;
+    turns_next = (turn & lane1_ready & ~lane1_took) |
+                 (lane0_took & lane1_ready & bench.dut.u_bank_alloc.in_free);
+    turns_known = 1'b1;
+
+    // The oldest ready op of each intake lane, for a bank marked from 8
+    // cycles before it became so, is granted within OP_BOUND cycles
+    for (int l = 0; l < INTAKE_LANES; l++) begin
+      logic [WINDOW-1:0] ready;
+      int oldest;
+      for (int e = 0; e < WINDOW; e++)
+        ready[e] = bench.dut.u_bank_alloc.in_req[l][e] === 1'b1 && bench.dut.u_bank_alloc.in_hold[l][e] !== 1'b1;
+      oldest = -1;
+      for (int e = 0; e < WINDOW; e++)
+        if (ready[e] && (ready & bench.dut.u_bank_alloc.in_older[l][e]) == '0)
+          oldest = e;
+      if (oldest != op_entry[l] || (oldest >= 0 && bench.dut.u_bank_alloc.in_queue[l][oldest] != op_queue[l])) begin
+        op_entry[l] = oldest;
+        if (oldest >= 0) begin
+          op_queue[l] = bench.dut.u_bank_alloc.in_queue[l][oldest];
+          op_bank[l] = bench.dut.u_bank_alloc.in_bank[l][oldest];
+          op_since[l] = cycle;
+          op_judged[l] = marked_from[op_bank[l]] >= 0 && marked_from[op_bank[l]] <= cycle - 8;
+          op_reported[l] = 1'b0;
+        end
+      end
+      if (op_entry[l] < 0)
+        continue;
+      if (!mark[op_bank[l]])
+        op_judged[l] = 1'b0;
+      if (bench.dut.u_bank_alloc.in_grant[l][op_entry[l]] === 1'b1) begin
+        if (op_judged[l]) begin
+          ops_judged++;
+          if (cycle - op_since[l] > op_worst)
+            op_worst = cycle - op_since[l];
+        end
+        op_entry[l] = -1;
+      end else if (op_judged[l] && !op_reported[l] && cycle - op_since[l] >= OP_BOUND) begin
+        ops_over++;
+        op_reported[l] = 1'b1;
+        report($sformatf("intake lane %0d: op of queue %0d, oldest ready op of its lane since cycle %0d, not granted marked bank %0d within %0d cycles",
+                         l, op_queue[l], op_since[l], op_bank[l], OP_BOUND));
+      end
+    end
+
+    // Marks expected in the next cycle
+    late_range(low, high);
+    marks_must = '0;
+    marks_may = '0;
+    for (int l = 0; l < LANES; l++) begin
+      logic [WINDOW-1:0] asking;
+      for (int e = 0; e < WINDOW; e++)
+        asking[e] = bench.dut.u_bank_alloc.wh_req[l][e] === 1'b1;
+      for (int e = 0; e < WINDOW; e++)
+        if (asking[e] && (asking & bench.dut.u_bank_alloc.wh_older[l][e]) == '0) begin
+          if (int'(bench.dut.u_bank_alloc.wh_late[l][e]) > high)
+            marks_must[bench.dut.u_bank_alloc.wh_bank[l][e]] = 1'b1;
+          if (int'(bench.dut.u_bank_alloc.wh_late[l][e]) > low)
+            marks_may[bench.dut.u_bank_alloc.wh_bank[l][e]] = 1'b1;
+        end
+    end
+    marks_known = 1'b1;
+
+    // Bank writes of this cycle's grants
+    booked[cycle % 16] = '0;
+    for (int l = 0; l < INTAKE_LANES; l++)
+      for (int e = 0; e < WINDOW; e++)
+        if (bench.dut.u_bank_alloc.in_grant[l][e] === 1'b1)
+          booked[(cycle + INTAKE_WRITE) % 16][bench.dut.u_bank_alloc.in_bank[l][e]] = 1'b1;
+    for (int l = 0; l < LANES; l++)
+      for (int e = 0; e < WINDOW; e++)
+        if (bench.dut.u_bank_alloc.wh_grant[l][e] === 1'b1)
+          booked[(cycle + WHEEL_WRITE) % 16][bench.dut.u_bank_alloc.wh_bank[l][e]] = 1'b1;
+  endtask
+
   // Sampled just after the bench has driven its inputs for the coming edge
   always @(negedge clk) begin
     #0.05;
@@ -411,6 +699,8 @@
     check_returns();
     check_releases();
     check_wheel();
+    check_late_rule();
+    track_late_slots();
     if (cycle % 512 == 0)
       check_held();
   end
@@ -619,6 +909,19 @@
     end
   end
 
+  // A run of the late test must exercise the rule
+  always @(bench.ending) begin
+    $display("INFO internal late: marked=%0d closed_intake=%0d closed_wheel=%0d open_judged=%0d open_shut=%0d turn_judged=%0d turn_errors=%0d ops_judged=%0d op_worst=%0d ops_over=%0d mark_errors=%0d phase_errors=%0d closed_cycles=%0d closed_unmarked=%0d",
+             marked_cycles, closed_intake_grants, closed_wheel_grants, open_judged, open_shut,
+             turn_judged, turn_errors, ops_judged, op_worst, ops_over, mark_errors, phase_errors,
+             closed_cycles, closed_unmarked);
+    if (bench.test_name == "late" && (marked_cycles < 100 || open_judged < 100 || ops_judged < 100))
+      report($sformatf("late test marked banks in %0d cycles, judged %0d open cycles and %0d ops, expected 100 or more of each",
+                       marked_cycles, open_judged, ops_judged));
+    if (closed_unmarked > 0)
+      report($sformatf("closed-bank bounds judged in %0d cycles in which their bank was not marked", closed_unmarked));
+  end
+
   always @(bench.ending)
     $display("INFO internal: %0d returns judged, worst %0d cycles; %0d releases judged, worst %0d cycles; %0d bank conflicts; %0d wheel moves; %0d parks, %0d wakes, %0d after the target",
              return_judged, return_worst, release_judged, release_worst, bank_conflicts, wheel_moves, parks, wakes, wakes_late);
diff -ruN a/tests/late_sweep_report.py b/tests/late_sweep_report.py
--- a/tests/late_sweep_report.py
+++ b/tests/late_sweep_report.py
@@ -0,0 +1,88 @@
+#!/usr/bin/env python3
+# ============================================================================
+# late_sweep_report.py : results and worst figures of a late-test sweep
+# ============================================================================
+import os
+import re
+import sys
+
+out, top = sys.argv[1], sys.argv[2]
+seeds = sorted(int(name[5:-3]) for name in os.listdir(out) if re.fullmatch(r"seed_\d+\.rc", name))
+if len(seeds) < 32:
+    print(f"late sweep: {len(seeds)} seeds run, 32 expected")
+    sys.exit(1)
+cases = ["a", "b"]
+failed = 0
+missing = 0
+worst = {}
+
+
+def note(bound, value, seed, where, lowest=False):
+    old = worst.get(bound)
+    if old is None or (value < old[0] if lowest else value > old[0]):
+        worst[bound] = [value, seed, where, {seed}]
+    elif value == old[0]:
+        old[3].add(seed)
+
+
+for seed in seeds:
+    try:
+        log = open(f"{out}/seed_{seed}.log", errors="replace").read()
+        rc = open(f"{out}/seed_{seed}.rc").read().strip()
+    except OSError:
+        log, rc = "", "missing"
+    problems = []
+    if rc == "124":
+        problems.append("timed out")
+    elif rc != "0":
+        problems.append(f"exit status {rc}")
+    if not re.search(r"^BENCH PASS", log, re.M) or re.search(r"BENCH FAIL", log):
+        problems.append("no BENCH PASS")
+
+    figures = {}
+    for case in cases:
+        line = re.search(rf"^INFO closed: case={case} (.*)$", log, re.M)
+        if line:
+            figures[case] = dict(pair.split("=") for pair in line.group(1).split())
+        else:
+            problems.append(f"no figures of case {case}")
+    rule = re.search(r"^INFO internal late: (.*)$", log, re.M)
+    if top == "ccu_internal_tb" and not rule:
+        problems.append("no figures of the internal bench")
+
+    for case, f in figures.items():
+        for lane in "01":
+            note("CLOSED_MAX_GAP", int(f["gap" + lane]), seed, f"case {case} lane {lane}")
+            note("CLOSED_MAX_WAIT", int(f["wait" + lane]), seed, f"case {case} lane {lane}")
+            note("CLOSED_MIN_RATE", float(f["rate" + lane]), seed, f"case {case} lane {lane}", lowest=True)
+        note("CLOSED_MAX_CONFIG", int(f["config"]), seed, f"case {case}")
+        note("CLOSED_MIN_WHEEL", float(f["wheel"]), seed, f"case {case}", lowest=True)
+    if rule:
+        r = dict(pair.split("=") for pair in rule.group(1).split())
+        note("OP_BOUND", int(r["op_worst"]), seed, f"{r['ops_judged']} ops judged")
+
+    for bank, late_slots, deferred in re.findall(r"^INFO late: bank (\d+), LATE_SLOTS (\d+), CNT_DEFER (\d+),", log, re.M):
+        if late_slots != "15":
+            note(f"CNT_DEFER_BANK_{bank}", int(deferred), seed, f"LATE_SLOTS {late_slots}")
+
+    errors = re.findall(r"^ERROR.*$", log, re.M)
+    if problems or errors:
+        failed += 1
+        print(f"seed {seed:2d}  FAIL  {', '.join(problems)}")
+        for e in errors[:5]:
+            print(f"          {e[:220]}")
+    else:
+        print(f"seed {seed:2d}  pass")
+
+print()
+for bound in ["CLOSED_MAX_GAP", "CLOSED_MAX_WAIT", "CLOSED_MAX_CONFIG", "CLOSED_MIN_RATE",
+              "CLOSED_MIN_WHEEL", "OP_BOUND", "CNT_DEFER_BANK_9", "CNT_DEFER_BANK_6"]:
+    if bound in worst:
+        value, seed, where, at = worst[bound]
+        print(f"{bound:18s}  worst {value:<8}  seed {seed:2d}  {where:22s}  {len(at)} seeds at this figure")
+    elif bound != "OP_BOUND" or top == "ccu_internal_tb":
+        print(f"{bound:18s}  no figure")
+        missing += 1
+
+print(f"late sweep: {len(seeds) - failed} of {len(seeds)} seeds passed")
+sys.exit(1 if failed or missing else 0)
diff -ruN a/tests/run_internal.sh b/tests/run_internal.sh
--- a/tests/run_internal.sh
+++ b/tests/run_internal.sh
@@ -33,6 +33,8 @@
   "+test=fullwheel"
   "+test=parking +seed=19"
   "+test=parking +seed=21"
+  "+test=late +seed=23"
+  "+test=late +seed=23 +late_slots=0"
 )
 
 # A run listed in signoff/pending under internal/NAME is a known miss: it is
diff -ruN a/tests/run_late_sweep.sh b/tests/run_late_sweep.sh
--- a/tests/run_late_sweep.sh
+++ b/tests/run_late_sweep.sh
@@ -0,0 +1,41 @@
+#!/bin/bash
+# ============================================================================
+# run_late_sweep.sh : late test over 32 seeds, with worst figures
+# ============================================================================
+set -u
+list=${1:+$(realpath "$1")}
+cd "$(dirname "$0")/.."
+
+out=build/late_sweep
+mkdir -p "$out"
+rm -f "$out"/seed_*.log "$out"/seed_*.rc
+
+# An optional file list, one path a line from the top of the tree, replaces
+# the RTL and the memory models (a netlist with its cell models). The
+# internal bench probes nets of the RTL, so a netlist runs in the testbench
+# alone, without the per-op figure.
+if [ -n "$list" ]; then
+  design=$(grep -v '^[[:space:]]*\(#\|$\)' "$list" | tr '\n' ' ')
+  top=ccu_tb
+  bench="tb/ccu_tb_pkg.sv tb/ccu_tb.sv"
+else
+  design="$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
+          sim/fakeram_256x64.v sim/fakeregfile_128x64.v sim/ICGx1_ASAP7_75t_L.v"
+  top=ccu_internal_tb
+  bench="tb/ccu_tb_pkg.sv tb/ccu_tb.sv tests/ccu_internal_tb.sv"
+fi
+
+# Build
+if ! verilator --binary --timing -Wno-fatal -j 4 --top-module $top \
+       -Mdir "$out/obj" -o late_sweep $design $bench > "$out/build.log" 2>&1; then
+  tail -20 "$out/build.log"
+  echo "late sweep: build failed"
+  exit 1
+fi
+
+# Seeds, four at a time
+seq 1 32 | xargs -P 4 -I {} sh -c \
+  "timeout 300 $out/obj/late_sweep +test=late +seed={} +period_ns=1.17647 > $out/seed_{}.log 2>&1; echo \$? > $out/seed_{}.rc"
+
+# Results and worst figures
+python3 tests/late_sweep_report.py "$out" $top
