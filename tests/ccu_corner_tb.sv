// ============================================================================
// ccu_corner_tb.sv : reset ports, overload, deferral and lane-share checks
// ============================================================================
// Relies on these nets of the top level ccu: ready, slot_now, and the
// ports wh_req, wh_bank and wh_grant of u_bank_alloc.
`timescale 1ns/1ps

module ccu_corner_tb;
  import ccu_tb_pkg::*;

  ccu_tb bench ();

  localparam int LANES  = 2;
  localparam int WINDOW = ccu_pkg::WINDOW;

  logic clk;
  assign clk = bench.clk;

  string corner;
  int    late_slots = -1;

  function automatic void report(string message);
    bench.fail({"corner: ", message});
  endfunction

  function automatic bit [11:0] queue_at(int bank, bit [7:0] word);
    return {word, 4'(bank) ^ word[3:0] ^ word[7:4]};
  endfunction

  // ==========================================================================
  // Slot counter since the last core reset
  // ==========================================================================
  longint slots;
  int     last_slot = -1;

  always @(negedge clk) begin
    #0.05;
    if (bench.dut.ready !== 1'b1) begin
      slots = 0;
      last_slot = -1;
    end else begin
      int now;
      now = bench.dut.slot_now;
      if (last_slot >= 0 && ring_diff(now, last_slot, 14) > 0)
        slots += ring_diff(now, last_slot, 14);
      last_slot = now;
    end
  end

  // ==========================================================================
  // Helpers
  // ==========================================================================
  // LATE_SLOTS of the second stepping, kept with the other RATE_CTRL fields
  task automatic set_late_slots(int value);
    bit [15:0] readback;
    bench.config_write(RATE_CTRL, {4'(value), bench.shadow[RATE_CTRL][11:0]});
    bench.config_read(RATE_CTRL, readback);
    $display("INFO corner: LATE_SLOTS %0d written, RATE_CTRL reads 0x%04h", value, readback);
  endtask

  function automatic string list_text(int values [$]);
    string text;
    text = "";
    foreach (values[i])
      text = {text, $sformatf(" %0d", values[i])};
    return text;
  endfunction

  function automatic string lateness_text();
    int counts [$];
    foreach (bench.late_histogram[i])
      counts.push_back(bench.late_histogram[i]);
    return list_text(counts);
  endfunction

  function automatic void shuffle(ref int list [$]);
    for (int i = list.size() - 1; i > 0; i--) begin
      int j;
      int keep;
      j = $urandom_range(i);
      keep = list[i];
      list[i] = list[j];
      list[j] = keep;
    end
  endfunction

  // Keeps both return lanes supplied from a list, so that a record goes out
  // in every cycle that a credit allows
  bit  feeding;
  int  feed_pool [$];

  always @(posedge clk) begin
    if (feeding && feed_pool.size() > 0)
      for (int l = 0; l < 2; l++)
        while (bench.send_q[l].size() < 3)
          bench.send_q[l].push_back(bench.latency_item(12'(feed_pool[$urandom_range(feed_pool.size() - 1)]),
                                                        $urandom_range(400, 100)));
  end

  task automatic feed_stop();
    feeding = 1'b0;
    bench.send_q[0].delete();
    bench.send_q[1].delete();
  endtask

  // ==========================================================================
  // Ports during a core reset
  // ==========================================================================
  // ret_credit, enq_ready and req_valid must be low from the moment rst_n
  // is low, with or without a clock edge. A response stands on a stalled
  // request lane and enq_ready is high when rst_n falls, 300 ps after a
  // rising edge.
  int reset_judged;
  int reset_open;

  function automatic void check_ports_low(string when);
    reset_judged++;
    $display("INFO reset outputs: %s: ret_credit %b enq_ready %b req_valid %b",
             when, bench.ret_credit, bench.enq_ready, bench.req_valid);
    if (bench.ret_credit !== 2'b00 || bench.enq_ready !== 1'b0 || bench.req_valid !== '0) begin
      reset_open++;
      report($sformatf("%s, with rst_n low: ret_credit %b enq_ready %b req_valid %b",
                       when, bench.ret_credit, bench.enq_ready, bench.req_valid));
    end
  endfunction

  task automatic stand_response();
    int tag;
    int waited;
    bench.ready_mode[0] = 2;
    bench.ready_mode[1] = 2;
    for (int k = 0; k < 6; k++)
      bench.config_send(1'b0, ID, 16'd0, k % 2, tag);
    waited = 0;
    while (!(bench.req_valid !== '0 && bench.enq_ready === 1'b1) && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 200)
      report("no response standing with enq_ready high 200 cycles after six ID reads");
  endtask

  task automatic end_core_reset();
    repeat (6) @(posedge clk);
    #0.2;
    bench.ready_mode[0] = 0;
    bench.ready_mode[1] = 0;
    bench.rst_n = 1'b1;
    bench.wait_ready();
    bench.wait_cycles(60);
  endtask

  task automatic reset_outputs();
    real period;
    period = bench.clk_period;

    // Power-up: rst_n falls before the first rising edge, at 0.59 ns
    #0.05;
    bench.rst_n = 1'b0;
    #0.1;
    check_ports_low("power-up, 150 ps from time 0, before any clk edge");
    #0.3;
    check_ports_low("power-up, 450 ps from time 0, before any clk edge");
    end_core_reset();

    // Running clock
    stand_response();
    @(posedge clk);
    #0.3;
    bench.rst_n = 1'b0;
    #0.1;
    check_ports_low("100 ps after rst_n fell, 400 ps after a rising edge");
    #0.6;
    check_ports_low("700 ps after rst_n fell, before the next rising edge");
    end_core_reset();

    // Stopped clock. The bench's clock reads clk_period at every half
    // period, so a long period holds the next rising edge back by 100 ns.
    stand_response();
    @(posedge clk);
    #0.3;
    bench.clk_period = 200.0;
    bench.rst_n = 1'b0;
    #0.1;
    check_ports_low("100 ps after rst_n fell, clock stopped");
    #10.0;
    check_ports_low("10 ns after rst_n fell, clock stopped");
    #80.0;
    check_ports_low("90 ns after rst_n fell, clock stopped");
    bench.clk_period = period;
    end_core_reset();

    $display("INFO reset outputs: %0d points judged, %0d with a port open", reset_judged, reset_open);
  endtask

  // ==========================================================================
  // Uniform load over all queues
  // ==========================================================================
  // Every queue is marked active in random order, one event a cycle as
  // enq_ready allows, and then both return lanes carry a return in every
  // cycle. From one interval after the last event, requests are counted in
  // steps of 100 cycles for six intervals, and every window of three
  // intervals within them must reach 1.8 requests per cycle. The windows
  // are whole intervals, so a load of 1.95 offers 1.95 in each.
  localparam int STEP = 100;

  task automatic uniform_load(string name, int slot_cycles, int slots_each, bit [15:0] target,
                              int delay_min, int delay_max);
    int     queues [$];
    int     period;
    int     window;
    int     span;
    longint counts [$];
    longint start;
    real    worst;
    longint worst_at;
    string  text;

    bench.full_reset();
    bench.set_slot_cycles(slot_cycles);
    if (late_slots >= 0)
      set_late_slots(late_slots);
    bench.set_all_classes(F_IMIN, 16'(slots_each * 16));
    bench.set_all_classes(F_IMAX, 16'(slots_each * 16));
    bench.set_all_classes(F_TARGET, target);
    for (int q = 0; q < QUEUES; q++)
      queues.push_back(q);
    shuffle(queues);
    bench.mark_active(queues);

    bench.return_delay_min = delay_min;
    bench.return_delay_max = delay_max;
    bench.return_traffic = 1'b1;
    period = slot_cycles * slots_each;
    window = 3 * period;
    span = 6 * period;
    bench.wait_cycles(period);

    start = bench.cycle;
    for (int t = 0; t <= span / STEP; t++) begin
      counts.push_back(bench.requests_seen);
      if (t < span / STEP)
        bench.wait_cycles(STEP);
    end
    bench.return_traffic = 1'b0;

    text = "";
    for (int k = 0; k + 1000 / STEP < counts.size(); k += 1000 / STEP)
      text = {text, $sformatf(" %0.2f", real'(counts[k + 1000 / STEP] - counts[k]) / 1000.0)};
    $display("INFO %s: %0d queues at %0d slots of %0d cycles (%0.3f offered), requests per 1,000 cycles from one interval after the last event:%s",
             name, QUEUES, slots_each, slot_cycles, real'(QUEUES) / real'(period), text);

    worst = 1.0e9;
    worst_at = 0;
    for (int k = 0; k * STEP + window <= span; k++) begin
      real rate;
      rate = real'(counts[k + window / STEP] - counts[k]) / real'(window);
      if (rate < worst) begin
        worst = rate;
        worst_at = k * STEP;
      end
    end
    $display("INFO %s: lowest rate over three intervals %0.3f requests per cycle, in the window from cycle %0d; %0.3f over the six intervals",
             name, worst, start + worst_at, real'(counts[counts.size() - 1] - counts[0]) / real'(span));
    $display("INFO %s: lateness 0 to 15 over the run:%s", name, lateness_text());
    if (worst < 1.8)
      report($sformatf("%s: %0.3f requests per cycle over three intervals from cycle %0d, below 1.8",
                       name, worst, start + worst_at));
  endtask

  // ==========================================================================
  // Release deferred past the range of NE
  // ==========================================================================
  // One queue of bank 5 (or +bank) at 80 slots (or +interval_slots) runs
  // in rhythm at SLOT_CYCLES 2 (or +slot_cycles). Just after one of its
  // requests both return lanes flood its bank until the slot counter lies
  // flood_slots past the queue's next target, with returns of the bank's
  // other queues or of the queue itself. The release is deferred all
  // along. Once the returns stop, the queue must request again within
  // WRAP_BOUND cycles, with lateness 15, and the visit that makes the
  // request must write NE clamped to 1,024 slots behind its slot counter
  // value (interface specification, section 6.6, step 1). Floods of 14,337
  // to 16,383 slots leave a lag that reads as 1 to 2,047 slots ahead modulo
  // 16,384 slots, and from 15,360 slots on only the sweep's rewrite of the
  // drifted NE keeps the visit from reading it as ahead.
  //
  // The bound: at most 16 returns are outstanding when the flood stops, and
  // the bank takes an intake op in every second cycle at most, so they are
  // written within about 45 cycles. The entry, deferred every 16 cycles and
  // put at the first insertable slot, up to 10 slots past the pointer, is
  // due again within about 40 cycles, and its request is valid 7 cycles
  // later. That is about 100 cycles, and the bound leaves three times that.
  // A flood of 4,000 slots, short of the wrap, is followed by a request
  // after 53 cycles.
  localparam int WRAP_BOUND = 300;

  // Visits of the watched queue on either wheel lane: the cycle, the slot
  // counter value and whether a request left, and the NE that the visit
  // writes, taken from the rate law's write-back three cycles later
  int        visit_queue = -1;
  longint    visit_cycle [$];
  int        visit_slot [$];
  bit        visit_request [$];
  bit [17:0] visit_written [$];

  for (genvar l = 0; l < 2; l++) begin : g_visit_watch
    always @(negedge clk) begin
      #0.05;
      if (bench.dut.g_wheel_lane[l].u_lane.u_rate_law.visit_valid === 1'b1
          && int'(bench.dut.g_wheel_lane[l].u_lane.u_rate_law.visit_queue) == visit_queue) begin
        visit_cycle.push_back(bench.cycle);
        visit_slot.push_back(int'(bench.dut.g_wheel_lane[l].u_lane.u_rate_law.visit_slot));
        visit_request.push_back(bench.dut.g_wheel_lane[l].u_lane.u_rate_law.request_valid);
      end
      if (bench.dut.g_wheel_lane[l].u_lane.u_rate_law.done_valid === 1'b1
          && int'(bench.dut.g_wheel_lane[l].u_lane.u_rate_law.done_queue) == visit_queue)
        visit_written.push_back(bench.dut.g_wheel_lane[l].u_lane.u_rate_law.done_record.next_elig);
    end
  end

  task automatic deferral_wrap();
    int     flood_slots;
    bit     own;
    int     queue;
    int     single [$];
    int     waited;
    int     gap;
    int     late;
    longint target;
    longint flood_start;
    longint flood_end;
    longint past;
    string  source;
    bit [15:0] deferred0;
    bit [15:0] deferred1;
    int     slot_cycles;
    int     interval;
    int     bank;
    int     made;
    bit [17:0] clamped;

    flood_slots = 9000;
    void'($value$plusargs("flood_slots=%d", flood_slots));
    own = 1'b0;
    void'($value$plusargs("own_returns=%d", own));
    slot_cycles = 2;
    void'($value$plusargs("slot_cycles=%d", slot_cycles));
    bank = 5;
    void'($value$plusargs("bank=%d", bank));
    interval = 80;
    void'($value$plusargs("interval_slots=%d", interval));

    bench.full_reset();
    bench.set_slot_cycles(slot_cycles);
    bench.set_class(2, F_IMIN, 16'(interval * 16));
    bench.set_class(2, F_IMAX, 16'(interval * 16));
    queue = bench.fresh_queue(2, bank);
    visit_queue = queue;
    bench.watch[queue] = 1'b1;
    bench.request_log[queue].delete();
    bench.late_log[queue].delete();
    single.push_back(queue);
    bench.mark_active(single);
    bench.wait_requests(single, 6, 2000);
    bench.config_read(CNT_DEFER, deferred0);

    // The next target lies at most one interval after the slot of a request
    bench.first_request_wait(queue, 400, waited);
    target = slots + interval;
    feed_pool.delete();
    if (own)
      feed_pool.push_back(queue);
    else
      for (int word = 0; word < 256; word++)
        if (queue_at(bank, 8'(word)) != 12'(queue))
          feed_pool.push_back(queue_at(bank, 8'(word)));
    flood_start = bench.cycle;
    feeding = 1'b1;
    while (slots < target + flood_slots)
      @(posedge clk);
    feed_stop();
    flood_end = bench.cycle;
    past = slots - target;

    waited = 0;
    while (bench.request_log[queue].size() == 0 || bench.request_log[queue][$] < flood_end) begin
      @(posedge clk);
      waited++;
      if (waited > 2 * 16384 + 2000)
        break;
    end
    bench.config_read(CNT_DEFER, deferred1);
    gap = -1;
    late = -1;
    if (bench.request_log[queue].size() > 0 && bench.request_log[queue][$] >= flood_end) begin
      gap = int'(bench.request_log[queue][$] - flood_end);
      late = bench.late_log[queue][$];
    end
    // The visit that made the request: the last one with a request at or
    // before it, whose write-back has been seen
    repeat (8) @(posedge clk);
    made = -1;
    if (gap >= 0)
      foreach (visit_cycle[i])
        if (visit_request[i] && visit_cycle[i] <= bench.request_log[queue][$] && i < visit_written.size())
          made = i;
    source = own ? "its own" : "other queues'";
    $display("INFO deferral wrap: queue %0d of bank %0d at %0d slots, SLOT_CYCLES %0d, flood of %s returns for %0d cycles to %0d slots past its target, %0d deferrals counted, next request %0d cycles after the flood with lateness %0d",
             queue, bank, interval, slot_cycles, source, flood_end - flood_start, past,
             16'(deferred1 - deferred0), gap, late);
    if (made >= 0) begin
      clamped = 18'(visit_slot[made] * 16 - 16384);
      $display("INFO deferral wrap: the request's visit at slot counter value %0d wrote NE 0x%05h, clamped value 0x%05h",
               visit_slot[made], visit_written[made], clamped);
    end
    if (gap < 0)
      report($sformatf("deferral wrap: queue %0d made no request in %0d cycles after a flood of %0d slots past its target",
                       queue, waited, flood_slots));
    else if (gap > WRAP_BOUND)
      report($sformatf("deferral wrap: queue %0d requested %0d cycles after a flood of %0d slots past its target, bound %0d",
                       queue, gap, flood_slots, WRAP_BOUND));
    else if (late != 15)
      report($sformatf("deferral wrap: queue %0d requested %0d cycles after the flood with lateness %0d, expected 15",
                       queue, gap, late));
    else if (made < 0)
      report($sformatf("deferral wrap: no visit of queue %0d with a request was seen before its request after the flood",
                       queue));
    else if (visit_written[made] != clamped)
      report($sformatf("deferral wrap: the visit of queue %0d at slot counter value %0d wrote NE 0x%05h, not clamped to 0x%05h",
                       queue, visit_slot[made], visit_written[made], clamped));
  endtask

  // ==========================================================================
  // Wheel lanes sharing one bank
  // ==========================================================================
  // 25 queues of one bank at 8 to 31 slots of one cycle, drawn per class,
  // ask the bank for more visits than it serves. After WARM cycles, over
  // SHARE_CYCLES, every queue must get at least a third of the mean count,
  // and wheel lane 1 must be granted the bank in every 1,000 cycles in
  // which it asked for it in 100 cycles or more. Where no queue starves, the fewest requests of a
  // queue are 0.7 of the mean or more, and a queue that starves gets none
  // or about a quarter of the mean.
  localparam int SHARE_BANK   = 13;
  localparam int SHARE_QUEUES = 25;
  localparam int WARM         = 10000;
  localparam int SHARE_CYCLES = 20000;

  bit     share_watch;
  longint lane_grants [LANES];
  longint lane_asks [LANES];

  always @(negedge clk) begin
    #0.05;
    if (share_watch)
      for (int l = 0; l < LANES; l++) begin
        bit asked;
        asked = 1'b0;
        for (int e = 0; e < WINDOW; e++) begin
          if (bench.dut.u_bank_alloc.wh_req[l][e] === 1'b1 && bench.dut.u_bank_alloc.wh_bank[l][e] == 4'(SHARE_BANK))
            asked = 1'b1;
          if (bench.dut.u_bank_alloc.wh_grant[l][e] === 1'b1 && bench.dut.u_bank_alloc.wh_bank[l][e] == 4'(SHARE_BANK))
            lane_grants[l]++;
        end
        if (asked)
          lane_asks[l]++;
      end
  end

  task automatic wheel_lane_share();
    int     queues [$];
    int     slots_of [$];
    int     counts_before [$];
    int     counts [$];
    real    offered;
    real    mean;
    int     floor;
    int     fewest;
    string  text;
    longint grants0 [LANES];
    longint asks0 [LANES];
    int     idle_blocks;
    int     block_grants [LANES][$];
    int     block_asks [LANES][$];

    // Drawn before any config record, so that both steppings draw alike
    for (int c = 0; c < 8; c++)
      slots_of.push_back($urandom_range(31, 8));
    bench.full_reset();
    bench.set_slot_cycles(1);
    if (late_slots >= 0)
      set_late_slots(late_slots);
    for (int c = 0; c < 8; c++) begin
      bench.set_class(c, F_IMIN, 16'(slots_of[c] * 16));
      bench.set_class(c, F_IMAX, 16'(slots_of[c] * 16));
    end
    offered = 0.0;
    for (int k = 0; k < SHARE_QUEUES; k++) begin
      queues.push_back(queue_at(SHARE_BANK, 8'(37 * k + 11)));
      offered += 1.0 / real'(slots_of[queues[k] % 8]);
    end
    $display("INFO wheel lane share: intervals of classes 0 to 7:%s slots; %0d queues of bank %0d offer %0.2f visits per cycle",
             list_text(slots_of), SHARE_QUEUES, SHARE_BANK, offered);
    bench.mark_active(queues);
    bench.wait_cycles(WARM);

    foreach (queues[k])
      counts_before.push_back(bench.request_count[queues[k]]);
    share_watch = 1'b1;
    for (int block = 0; block < SHARE_CYCLES / 1000; block++) begin
      for (int l = 0; l < LANES; l++) begin
        grants0[l] = lane_grants[l];
        asks0[l] = lane_asks[l];
      end
      bench.wait_cycles(1000);
      for (int l = 0; l < LANES; l++) begin
        block_grants[l].push_back(int'(lane_grants[l] - grants0[l]));
        block_asks[l].push_back(int'(lane_asks[l] - asks0[l]));
      end
    end
    share_watch = 1'b0;

    mean = 0.0;
    text = "";
    fewest = 1 << 30;
    foreach (queues[k]) begin
      counts.push_back(bench.request_count[queues[k]] - counts_before[k]);
      mean += real'(counts[k]) / real'(SHARE_QUEUES);
      text = {text, $sformatf(" %0d", counts[k])};
      if (counts[k] < fewest)
        fewest = counts[k];
    end
    floor = int'(mean / 3.0);
    $display("INFO wheel lane share: requests per queue in %0d cycles:%s", SHARE_CYCLES, text);
    $display("INFO wheel lane share: mean %0.1f, fewest %0d, floor %0d", mean, fewest, floor);
    for (int l = 0; l < LANES; l++)
      $display("INFO wheel lane share: wheel lane %0d granted bank %0d, per 1,000 cycles:%s; asking in%s cycles",
               l, SHARE_BANK, list_text(block_grants[l]), list_text(block_asks[l]));

    foreach (queues[k])
      if (counts[k] < floor)
        report($sformatf("wheel lane share: queue %0d got %0d requests in %0d cycles, below %0d, a third of the mean",
                         queues[k], counts[k], SHARE_CYCLES, floor));
    idle_blocks = 0;
    foreach (block_grants[1][b])
      if (block_asks[1][b] >= 100 && block_grants[1][b] == 0)
        idle_blocks++;
    if (idle_blocks > 0)
      report($sformatf("wheel lane share: wheel lane 1 asked for bank %0d in 100 cycles or more but was not granted it, in %0d of %0d blocks of 1,000 cycles",
                       SHARE_BANK, idle_blocks, SHARE_CYCLES / 1000));
  endtask

  // ==========================================================================
  // A bank marked by late releases, after a flood of returns
  // ==========================================================================
  // 14 queues of one bank at 40 slots of one cycle ask 0.350 visits per
  // cycle. Both return lanes flood the bank with returns of its other
  // queues for 2,000 cycles. From 4,000 cycles after the flood, over 10,000
  // cycles (250 intervals), the queues must be back at their demand, at
  // 0.345 requests per cycle or more, which allows a request at each edge
  // of the window, and no 14 requests in a row, one round of the queues,
  // may all report lateness 15.
  localparam int MARK_BANK    = 3;
  localparam int MARK_QUEUES  = 14;
  localparam int MARK_FLOOD   = 2000;
  localparam int MARK_SETTLE  = 4000;
  localparam int MARK_CYCLES  = 10000;

  function automatic void late_runs(int queues [$], longint from, longint to, output int requests,
                                    output int late15, output int longest);
    longint keys [$];
    int     run;

    // Cycle and lateness in one key, sorted by cycle
    foreach (queues[k])
      foreach (bench.request_log[queues[k]][i])
        if (bench.request_log[queues[k]][i] >= from && bench.request_log[queues[k]][i] < to)
          keys.push_back(16 * bench.request_log[queues[k]][i] + bench.late_log[queues[k]][i]);
    keys.sort();
    requests = keys.size();
    late15 = 0;
    longest = 0;
    run = 0;
    foreach (keys[i]) begin
      if (keys[i] % 16 == 15) begin
        late15++;
        run++;
        if (run > longest)
          longest = run;
      end else
        run = 0;
    end
  endfunction

  task automatic late_marks();
    int     queues [$];
    longint before_start;
    longint flood_end;
    longint start;
    int     requests;
    int     late15;
    int     longest;
    real    rate;

    bench.full_reset();
    bench.set_slot_cycles(1);
    if (late_slots >= 0)
      set_late_slots(late_slots);
    bench.set_all_classes(F_IMIN, 16'(40 * 16));
    bench.set_all_classes(F_IMAX, 16'(40 * 16));
    for (int k = 0; k < MARK_QUEUES; k++) begin
      queues.push_back(queue_at(MARK_BANK, 8'(17 * k + 3)));
      bench.watch[queues[k]] = 1'b1;
      bench.request_log[queues[k]].delete();
      bench.late_log[queues[k]].delete();
    end
    bench.mark_active(queues);
    bench.wait_cycles(2000);

    before_start = bench.cycle;
    bench.wait_cycles(4000);
    late_runs(queues, before_start, bench.cycle, requests, late15, longest);
    $display("INFO late marks: %0d queues of bank %0d at 40 slots, before the flood: %0.3f requests per cycle, %0d of %0d at lateness 15, longest run %0d",
             MARK_QUEUES, MARK_BANK, real'(requests) / 4000.0, late15, requests, longest);

    feed_pool.delete();
    for (int word = 0; word < 256; word++) begin
      bit [11:0] q;
      bit        taken;
      q = queue_at(MARK_BANK, 8'(word));
      taken = 1'b0;
      foreach (queues[k])
        if (queues[k] == int'(q))
          taken = 1'b1;
      if (!taken)
        feed_pool.push_back(q);
    end
    feeding = 1'b1;
    bench.wait_cycles(MARK_FLOOD);
    feed_stop();
    flood_end = bench.cycle;

    bench.wait_cycles(MARK_SETTLE);
    start = bench.cycle;
    bench.wait_cycles(MARK_CYCLES);
    late_runs(queues, start, bench.cycle, requests, late15, longest);
    rate = real'(requests) / real'(MARK_CYCLES);
    $display("INFO late marks: from %0d cycles after the flood, over %0d cycles: %0.3f requests per cycle, %0d of %0d at lateness 15, longest run %0d; lateness 0 to 15 over the run:%s",
             MARK_SETTLE, MARK_CYCLES, rate, late15, requests, longest, lateness_text());
    if (rate < 0.345)
      report($sformatf("late marks: %0.3f requests per cycle after the flood, below 0.345 of 0.350 offered", rate));
    if (longest >= MARK_QUEUES)
      report($sformatf("late marks: %0d requests in a row at lateness 15 after the flood, %0d or more is a round of the queues",
                       longest, MARK_QUEUES));
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  initial begin
    if (!$value$plusargs("corner=%s", corner))
      corner = "";
    void'($value$plusargs("late_slots=%d", late_slots));
    case (corner)
      "reset_outputs":    reset_outputs();
      "parked_overload":  uniform_load("parked overload", 2, 1050, 16'hFFFF, 0, 4095);
      "late_uniform":     uniform_load("late uniform", 1, 2100, 16'h0640, 100, 2000);
      "deferral_wrap":    deferral_wrap();
      "wheel_lane_share": wheel_lane_share();
      "late_marks":       late_marks();
      default:            report($sformatf("unknown corner '%s'", corner));
    endcase
    bench.external_done = 1'b1;
  end

endmodule
