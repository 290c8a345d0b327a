// ============================================================================
// ccu_tb.sv : self-checking top-level testbench of the CCU
// ============================================================================
`timescale 1ns/1ps

module ccu_tb;
  import ccu_tb_pkg::*;

  localparam int LANES = 2;

  // ==========================================================================
  // Ports and design
  // ==========================================================================
  logic                  clk;
  logic                  rst_n;
  logic [1:0]            ret_valid;
  logic [127:0]          ret_data;
  logic [1:0]            ret_credit;
  logic                  enq_valid;
  logic                  enq_ready;
  logic [31:0]           enq_data;
  logic [LANES-1:0]      req_valid;
  logic [LANES-1:0]      req_ready;
  logic [32*LANES-1:0]   req_data;
  logic                  ts_clk;
  logic                  ts_rst_n;
  logic [23:0]           ts_time;
  logic                  scan_en;
  logic                  test_mode;
  logic [15:0]           scan_in;
  logic [15:0]           scan_out;

  ccu dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .ret_valid  (ret_valid),
    .ret_data   (ret_data),
    .ret_credit (ret_credit),
    .enq_valid  (enq_valid),
    .enq_ready  (enq_ready),
    .enq_data   (enq_data),
    .req_valid  (req_valid),
    .req_ready  (req_ready),
    .req_data   (req_data),
    .ts_clk     (ts_clk),
    .ts_rst_n   (ts_rst_n),
    .ts_time    (ts_time),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================
  real clk_period = 1.17647;
  real ts_period  = 3.2;

  initial begin
    clk = 1'b0;
    void'($value$plusargs("period_ns=%f", clk_period));
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // Started off the clk grid so that the two clocks drift through every phase
  initial begin
    ts_clk = 1'b0;
    #0.37;
    forever #(ts_period / 2.0) ts_clk = ~ts_clk;
  end

  // ==========================================================================
  // Time-sync source
  // ==========================================================================
  bit [23:0] ts_count;

  always @(negedge ts_clk)
    ts_count <= ts_count + 24'd1;

  assign ts_time = to_gray(ts_count);

  // ==========================================================================
  // Bench state
  // ==========================================================================
  localparam int K_LATENCY  = 0;
  localparam int K_CONFIG   = 1;
  localparam int K_NULL     = 2;
  localparam int K_RESERVED = 3;

  typedef struct {
    int         kind;
    bit [11:0]  queue;
    int         delay;
    int         age;
    bit         write;
    bit [12:0]  addr;
    bit [15:0]  data;
    int         tag;
  } ret_item_t;

  typedef struct {
    bit         write;
    bit [12:0]  addr;
    bit [15:0]  value;
    bit         check;
    int         tag;
    longint     sent;
  } response_t;

  typedef struct {
    bit [1:0]   kind;
    bit [11:0]  queue;
  } enq_item_t;

  longint     cycle;
  longint     stall_cycles;

  // Traffic manager credits
  int         credits [2];
  int         credits_new [2];
  int         outstanding [2];
  ret_item_t  send_q [2][$];
  longint     returns_sent;

  // Enqueue events
  enq_item_t  enq_q [$];

  // Config responses
  response_t  expect_q [$];
  bit [15:0]  reply_value [int];
  longint     reply_sent [int];
  int         next_tag;
  int         config_queued;
  bit [15:0]  shadow [0:127];
  int         counter [5];
  bit         counter_known [5];
  longint     counter_event;
  int         burst_allow [8];

  // Queues
  bit [15:0]  avg_model [QUEUES];
  bit         active [QUEUES];
  bit         ever_active [QUEUES];
  longint     active_at [QUEUES];
  longint     idle_at [QUEUES];
  longint     idle_stall [QUEUES];
  longint     last_request [QUEUES];
  longint     enq_cycle [QUEUES];     // last accepted enqueue event of each queue
  int         request_count [QUEUES];
  int         token_sum [QUEUES];
  int         max_late [QUEUES];
  bit         watch [QUEUES];
  longint     request_log [int][$];
  int         count_log [int][$];
  int         late_log [int][$];

  longint     requests_seen;
  longint     responses_seen;
  int         late_seen;
  int         late_histogram [16];
  int         idle_grace = 160;

  // Schedule of queues with a fixed interval, from a reference request on
  bit         track [QUEUES];
  bit         track_gaps [QUEUES];
  int         track_interval [QUEUES];
  int         track_skip [QUEUES];
  longint     track_ref [QUEUES];
  longint     track_step [QUEUES];
  int         track_cycles = 2;
  int         track_early = 6;
  int         track_slack = 12;
  longint     track_stall;
  longint     track_miss = 64;
  int         track_requests;
  int         track_late;
  int         track_late_worst;
  int         track_worst;
  int         track_first = 1 << 30;
  int         track_excess;
  int         track_overdue;
  bit         track_quiet;

  // Request port behaviour
  int         ready_mode [LANES];
  int         ready_percent = 50;

  // Background traffic
  bit         return_traffic;
  int         return_bank = -1;
  int         return_delay_min = 100;
  int         return_delay_max = 2000;
  bit         enq_traffic;
  int         enq_percent = 25;
  int         enq_pool [$];

  // Credit waits of the intake lanes, in port order
  typedef struct {
    longint     sent;
    bit         contested;
  } lane_record_t;

  bit           lane_watch;
  int           contested_bank;
  longint       share_start;
  longint       share_end;
  lane_record_t lane_sent [2][$];
  int           contested_credits [2];
  longint       longest_wait [2];
  longint       longest_other_wait;

  // Liveness
  int         live_bound;
  int         live_skip_bank = -1;

  // Reset tracking
  bit         armed;
  bit         in_reset;
  int         reset_low_cycles;
  bit         sweeping;
  int         since_release;
  longint     first_credit [2];
  int         credit_run [2];
  bit         ready_up;
  bit         enq_ready_seen;

  // Time-sync tracking
  longint     ts_edge_cycle;
  bit         ts_in_reset;

  // Set by a wrapping bench that drives the test itself or flips stored bits
  bit         external_done;
  bit         parity_flag;

  // First-cycle accesses after a reset
  bit         probe_enq_after_reset;
  enq_item_t  probe_enq;
  bit         probe_ret_after_reset;
  int         probe_tag;

  // ==========================================================================
  // Error reporting
  // ==========================================================================
  int errors;
  int error_limit = 20;
  string test_name;

  function automatic void fail(string message);
    errors++;
    $display("ERROR at %0.1f ns, cycle %0d: %s", $realtime, cycle, message);
    if (errors >= error_limit) begin
      $display("too many errors, stopping");
      $display("BENCH FAIL");
      $error("%s: %0d mismatches", test_name, errors);
      $finish;
    end
  endfunction

  // ==========================================================================
  // Register and queue model
  // ==========================================================================
  function automatic void model_reset();
    for (int a = 0; a < 128; a++)
      shadow[a] = reset_value(13'(a));
    for (int k = 0; k < 5; k++) begin
      counter[k] = 0;
      counter_known[k] = 1'b1;
    end

    for (int c = 0; c < 8; c++)
      burst_allow[c] = 8;
    parity_flag = 1'b0;
    for (int q = 0; q < QUEUES; q++) begin
      avg_model[q] = '0;
      active[q] = 1'b0;
      ever_active[q] = 1'b0;
      last_request[q] = 0;
      request_count[q] = 0;
      token_sum[q] = 0;
      max_late[q] = 0;
    end
    expect_q.delete();
  endfunction

  function automatic int weight_of(int c);
    return shadow[8 * c + F_WEIGHT];
  endfunction

  // TS_RUNNING as the core sees it: 0, 1, or 2 while it may be changing
  function automatic int ts_state();
    if (ts_in_reset)
      return (cycle - ts_edge_cycle > 8) ? 0 : 2;
    return (cycle - ts_edge_cycle > 48) ? 1 : 2;
  endfunction

  function automatic void count_event(int index);
    if (counter[index] < 16'hFFFF)
      counter[index]++;
    counter_event = cycle;
  endfunction

  // Value that a config record sees, applied in arrival order
  function automatic response_t config_apply(ret_item_t item);
    response_t r;
    bit [12:0] addr;
    bit [15:0] value;
    addr = item.addr;
    r.write = item.write;
    r.addr = addr;
    r.tag = item.tag;
    r.sent = cycle;
    r.check = 1'b1;
    value = '0;
    if (!listed(addr)) begin
      value = '0;
    end else if (addr < 13'h040 || addr == RATE_CTRL || addr == STALE_LIMIT) begin
      if (item.write) begin
        shadow[addr] = (shadow[addr] & ~write_mask(addr)) | (item.data & write_mask(addr));
        if (addr == RATE_CTRL && shadow[addr][7:4] == 4'd0)
          shadow[addr][7:4] = 4'd1;
        if (addr < 13'h040 && addr[2:0] == F_BURST && shadow[addr] > burst_allow[addr[5:3]])
          burst_allow[addr[5:3]] = shadow[addr];
      end
      value = shadow[addr];
    end else if (is_counter(addr)) begin
      int index;
      index = addr - CNT_RESERVED;
      if (item.write) begin
        counter[index] = 0;
        counter_known[index] = index != 4;
      end
      value = 16'(counter[index]);
      r.check = counter_known[index] && (cycle - counter_event) > 40;
    end else if (addr == STATUS) begin
      if (item.write && item.data[0])
        parity_flag = 1'b0;
      value = {13'd0, 1'b1, ts_state() == 1, parity_flag};
      r.check = ts_state() != 2;
    end else if (addr == ID) begin
      value = 16'hCC01;
    end else begin
      r.check = 1'b0;
    end
    r.value = value;
    return r;
  endfunction

  // ==========================================================================
  // Request lane words
  // ==========================================================================
  // Exact: word format, count range and BURST, queue ever marked active,
  // response order, address and value. Within a margin: no request for a
  // queue idle longer than idle_grace ready cycles, since a visit already in
  // flight may still issue.
  function automatic void take_word(int lane, bit [31:0] word);
    if (word[31:30] == 2'b01) begin
      bit [11:0] queue;
      int count;
      int late;
      int c;
      queue = word[29:18];
      count = word[17:10];
      late = word[9:6];
      c = queue[2:0];
      requests_seen++;
      if (word[5:0] != 6'd0)
        fail($sformatf("lane %0d request 0x%08h: bits [5:0] not zero", lane, word));
      if (count < 1 || count > 63)
        fail($sformatf("lane %0d request 0x%08h: count %0d out of 1..63", lane, word, count));
      if (count > burst_allow[c])
        fail($sformatf("lane %0d request for queue %0d: count %0d above BURST %0d", lane, queue, count, burst_allow[c]));
      if (!ever_active[queue])
        fail($sformatf("lane %0d request for queue %0d, never marked active since reset", lane, queue));
      else if (!active[queue]) begin
        longint free_cycles;
        free_cycles = (cycle - idle_at[queue]) - (stall_cycles - idle_stall[queue]);
        if (free_cycles > idle_grace)
          fail($sformatf("lane %0d request for queue %0d, %0d cycles after its mark-idle event", lane, queue, free_cycles));
      end
      last_request[queue] = cycle;
      request_count[queue]++;
      token_sum[queue] += count;
      if (late > max_late[queue])
        max_late[queue] = late;
      if (late > 0)
        late_seen++;
      late_histogram[late]++;
      if (watch[queue]) begin
        request_log[queue].push_back(cycle);
        count_log[queue].push_back(count);
        late_log[queue].push_back(late);
      end
      if (track[queue])
        track_request(queue, late);
    end else if (word[31:30] == 2'b10) begin
      response_t e;
      responses_seen++;
      if (expect_q.size() == 0) begin
        fail($sformatf("lane %0d unexpected config response 0x%08h", lane, word));
        return;
      end
      e = expect_q.pop_front();
      if (word[29] != e.write || word[28:16] != e.addr)
        fail($sformatf("lane %0d response 0x%08h out of order: expected %s of 0x%03h",
                       lane, word, e.write ? "write" : "read", e.addr));
      else if (e.check && word[15:0] != e.value)
        fail($sformatf("lane %0d response for 0x%03h: value 0x%04h, expected 0x%04h",
                       lane, e.addr, word[15:0], e.value));
      reply_value[e.tag] = word[15:0];
      reply_sent[e.tag] = e.sent;
    end else begin
      fail($sformatf("lane %0d word 0x%08h has type %0b", lane, word, word[31:30]));
    end
  endfunction

  // ==========================================================================
  // Background traffic
  // ==========================================================================
  function automatic bit [11:0] random_queue_in_bank(int bank);
    bit [11:0] q;
    q = 12'($urandom);
    q[3:0] = 4'(bank) ^ q[7:4] ^ q[11:8];
    return q;
  endfunction

  function automatic ret_item_t latency_item(bit [11:0] queue, int delay);
    ret_item_t item;
    item.kind = K_LATENCY;
    item.queue = queue;
    item.delay = delay;
    item.age = 8;
    item.tag = -1;
    return item;
  endfunction

  function automatic void top_up();
    if (return_traffic) begin
      for (int l = 0; l < 2; l++) begin
        while (send_q[l].size() < 3) begin
          bit [11:0] q;
          do
            q = (return_bank >= 0) ? random_queue_in_bank(return_bank) : 12'($urandom);
          while (track[q] && track_quiet);
          send_q[l].push_back(latency_item(q, $urandom_range(return_delay_max, return_delay_min)));
        end
      end
    end
    if (enq_traffic && enq_q.size() == 0 && enq_pool.size() > 0 && $urandom_range(99) < enq_percent) begin
      enq_item_t e;
      e.queue = 12'(enq_pool[$urandom_range(enq_pool.size() - 1)]);
      e.kind = 2'b01;
      enq_q.push_back(e);
    end
  endfunction

  // ==========================================================================
  // Cycle process: monitors first, then drives for the next edge
  // ==========================================================================
  // Outputs mean nothing until the first reset has acted
  always @(negedge clk) begin
    cycle++;
    if (rst_n === 1'b0)
      armed = 1'b1;
    if (!armed) begin
      ret_valid = 2'b00;
      enq_valid = 1'b0;
      req_ready = '1;
    end else begin
      tick();
    end
  end

  task automatic tick();
    check_reset_state();
    monitor_credits();
    drive_requests();
    drive_enqueue();
    drive_returns();
    top_up();
    if (lane_watch)
      watch_lanes();
    if (live_bound > 0 && cycle % 256 == 0)
      check_liveness();
    if (cycle % 256 == 128)
      check_tracked();
  endtask

  task automatic check_reset_state();
    if (!rst_n) begin
      if (!in_reset) begin
        in_reset = 1'b1;
        reset_low_cycles = 0;
        bench_core_reset();
      end
      reset_low_cycles++;
      if (reset_low_cycles >= 2 && (ret_credit !== 2'b00 || enq_ready !== 1'b0 || req_valid !== '0))
        fail($sformatf("port open in reset: ret_credit %b enq_ready %b req_valid %b", ret_credit, enq_ready, req_valid));
      return;
    end
    if (in_reset) begin
      in_reset = 1'b0;
      sweeping = 1'b1;
      since_release = 0;
      first_credit[0] = -1;
      first_credit[1] = -1;
      credit_run[0] = 0;
      credit_run[1] = 0;
      enq_ready_seen = 1'b0;
    end
    if (sweeping) begin
      since_release++;
      if (since_release <= SWEEP) begin
        if (enq_ready !== 1'b0 || req_valid !== '0)
          fail($sformatf("port open in the initialization sweep, %0d cycles after reset: enq_ready %b req_valid %b",
                         since_release, enq_ready, req_valid));
        if (ret_credit !== 2'b00)
          fail($sformatf("credit %b only %0d cycles after reset, before the sweep ends", ret_credit, since_release));
      end
      for (int l = 0; l < 2; l++) begin
        if (ret_credit[l] === 1'b1) begin
          if (first_credit[l] < 0)
            first_credit[l] = cycle;
          if (cycle != first_credit[l] + credit_run[l])
            fail($sformatf("lane %0d reset credits not in consecutive cycles", l));
          credit_run[l]++;
        end
      end
      if (enq_ready === 1'b1)
        enq_ready_seen = 1'b1;
      if (credit_run[0] == CREDITS && credit_run[1] == CREDITS) begin
        sweeping = 1'b0;
        ready_up = 1'b1;
      end else if (since_release > SWEEP + 400) begin
        fail($sformatf("reset credits not returned %0d cycles after reset: %0d and %0d",
                       since_release, credit_run[0], credit_run[1]));
        sweeping = 1'b0;
      end
    end
    if (ready_up && !sweeping && (^{ret_credit, enq_ready, req_valid}) === 1'bx)
      fail($sformatf("unknown output after reset: ret_credit %b enq_ready %b req_valid %b", ret_credit, enq_ready, req_valid));
  endtask

  task automatic bench_core_reset();
    for (int l = 0; l < 2; l++) begin
      credits[l] = 0;
      credits_new[l] = 0;
      outstanding[l] = CREDITS;
    end
    ready_up = 1'b0;
    model_reset();
    config_queued = 0;
    enq_q.delete();
    send_q[0].delete();
    send_q[1].delete();
    ret_valid = 2'b00;
    enq_valid = 1'b0;
  endtask

  task automatic monitor_credits();
    if (in_reset)
      return;
    for (int l = 0; l < 2; l++) begin
      if (ret_credit[l] === 1'b1) begin
        if (outstanding[l] == 0)
          fail($sformatf("lane %0d credit with no record outstanding", l));
        else
          outstanding[l]--;
        credits_new[l]++;
      end
    end
  endtask

  task automatic drive_requests();
    bit [LANES-1:0] ready;
    for (int l = 0; l < LANES; l++) begin
      case (ready_mode[l])
        0:       ready[l] = 1'b1;
        1:       ready[l] = $urandom_range(99) < ready_percent;
        default: ready[l] = 1'b0;
      endcase
    end
    if (ready != '1)
      stall_cycles++;
    req_ready = ready;
    if (in_reset)
      return;
    for (int l = 0; l < LANES; l++) begin
      if (req_valid[l] === 1'bx && ready_up)
        fail($sformatf("lane %0d req_valid unknown", l));
      if (req_valid[l] === 1'b1 && ready[l]) begin
        if ($isunknown(req_data[32*l +: 32]))
          fail($sformatf("lane %0d req_data unknown: %h", l, req_data[32*l +: 32]));
        take_word(l, req_data[32*l +: 32]);
      end
    end
  endtask

  task automatic drive_enqueue();
    enq_item_t e;
    if (in_reset) begin
      enq_valid = 1'b0;
      return;
    end
    if (probe_enq_after_reset) begin
      enq_valid = 1'b1;
      enq_data = enqueue_word(probe_enq.kind, probe_enq.queue);
      if (enq_ready === 1'b1) begin
        probe_enq_after_reset = 1'b0;
        accept_enqueue(probe_enq);
      end
      return;
    end
    if (enq_q.size() == 0) begin
      enq_valid = 1'b0;
      enq_data = $urandom;
      return;
    end
    e = enq_q[0];
    enq_valid = 1'b1;
    enq_data = enqueue_word(e.kind, e.queue);
    if (enq_ready === 1'b1) begin
      void'(enq_q.pop_front());
      enq_cycle[e.queue] = cycle;
      accept_enqueue(e);
    end
  endtask

  function automatic void accept_enqueue(enq_item_t e);
    case (e.kind)
      2'b01: begin
        // Deferrals depend on bank timing, so CNT_DEFER is exact only until the wheel runs
        counter_known[4] = 1'b0;
        if (!active[e.queue])
          active_at[e.queue] = cycle;
        active[e.queue] = 1'b1;
        ever_active[e.queue] = 1'b1;
      end
      2'b10: begin
        if (active[e.queue]) begin
          idle_at[e.queue] = cycle;
          idle_stall[e.queue] = stall_cycles;
        end
        active[e.queue] = 1'b0;
      end
      default: count_event(3);
    endcase
  endfunction

  task automatic drive_returns();
    bit [1:0] valid;
    if (in_reset) begin
      ret_valid = 2'b00;
      return;
    end
    valid = 2'b00;
    for (int l = 0; l < 2; l++) begin
      ret_data[64*l +: 64] = {$urandom, $urandom};
      if (l == 0 && probe_ret_after_reset) begin
        // Record sent with no credit held: it must be dropped
        probe_ret_after_reset = 1'b0;
        valid[0] = 1'b1;
        ret_data[63:0] = config_record(1'b0, ID, 16'd0);
        continue;
      end
      if (credits[l] > 0 && send_q[l].size() > 0) begin
        ret_item_t item;
        item = send_q[l].pop_front();
        credits[l]--;
        outstanding[l]++;
        valid[l] = 1'b1;
        returns_sent++;
        ret_data[64*l +: 64] = build_record(item);
      end
    end
    ret_valid = valid;
    for (int l = 0; l < 2; l++) begin
      credits[l] += credits_new[l];
      credits_new[l] = 0;
      if (credits[l] + outstanding[l] != CREDITS)
        fail($sformatf("lane %0d credits not conserved: %0d held, %0d outstanding", l, credits[l], outstanding[l]));
    end
  endtask

  function automatic bit [63:0] build_record(ret_item_t item);
    bit [23:0] arrival;
    bit [23:0] send;
    case (item.kind)
      K_LATENCY: begin
        int c;
        arrival = ts_count - 24'(item.age);
        send = arrival - 24'(item.delay);
        c = item.queue[2:0];
        if (item.age > 1000) begin
          if (ts_state() == 2) begin
            counter_known[1] = 1'b0;
            return latency_record(item.queue, send, arrival);
          end else if (ts_state() == 1 && item.age > shadow[STALE_LIMIT]) begin
            count_event(1);
            return latency_record(item.queue, send, arrival);
          end
        end
        avg_model[item.queue] = ewma(avg_model[item.queue], sample_of(send, arrival), weight_of(c));
        return latency_record(item.queue, send, arrival);
      end
      K_CONFIG: begin
        config_queued--;
        expect_q.push_back(config_apply(item));
        return config_record(item.write, item.addr, item.data);
      end
      K_RESERVED: begin
        count_event(0);
        return {2'b11, 30'($urandom), 32'($urandom)};
      end
      default:
        return {2'b00, 30'($urandom), 32'($urandom)};
    endcase
  endfunction

  // Returns only, so each credit frees the oldest record of its lane. A
  // credit seen now belongs to a record sent at least three cycles ago.
  function automatic void watch_lanes();
    for (int l = 0; l < 2; l++) begin
      if (ret_credit[l] === 1'b1 && lane_sent[l].size() > 0) begin
        lane_record_t r;
        r = lane_sent[l].pop_front();
        note_wait(l, r, cycle - r.sent);
        if (r.contested && cycle >= share_start && cycle < share_end)
          contested_credits[l]++;
      end
      if (ret_valid[l]) begin
        lane_record_t r;
        r.sent = cycle;
        r.contested = bank_of(ret_data[64 * l + 50 +: 12]) == 4'(contested_bank);
        lane_sent[l].push_back(r);
      end
    end
  endfunction

  function automatic void note_wait(int lane, lane_record_t r, longint waited);
    if (waited > longest_wait[lane])
      longest_wait[lane] = waited;
    if (lane == 1 && !r.contested && waited > longest_other_wait)
      longest_other_wait = waited;
  endfunction

  // A bound in cycles, set by each test well above its longest interval
  function automatic void check_liveness();
    int late_queues;
    late_queues = 0;
    for (int q = 0; q < QUEUES; q++) begin
      if (active[q] && bank_of(12'(q)) != live_skip_bank &&
          cycle - active_at[q] > live_bound && cycle - last_request[q] > live_bound) begin
        if (late_queues < 3)
          fail($sformatf("active queue %0d (bank %0d) has had no request for %0d cycles",
                         q, bank_of(12'(q)), cycle - (last_request[q] > active_at[q] ? last_request[q] : active_at[q])));
        late_queues++;
        last_request[q] = cycle;
      end
    end
  endfunction

  // ==========================================================================
  // Request schedule of a queue with a fixed interval
  // ==========================================================================
  // NE grows by exactly the interval at each eligible visit, however late the
  // visit was, so request k after the reference is due in the slot
  // ceil(k * I / 16) slots after it. A request is never early. It may trail
  // that slot by the lateness it reports, by track_slack cycles (insert search
  // and the wheel lanes) and by any time the slot counter stood still. At
  // lateness 15 the delay is not bounded by the word.
  function automatic longint track_due(bit [11:0] queue, longint step);
    return track_ref[queue] + longint'(track_cycles) * ((step * track_interval[queue] + 15) / 16);
  endfunction

  function automatic void track_start(bit [11:0] queue, int interval, int skip, bit gaps);
    track[queue] = 1'b1;
    track_gaps[queue] = gaps;
    track_interval[queue] = interval;
    track_skip[queue] = skip;
    track_ref[queue] = -1;
    track_step[queue] = 0;
  endfunction

  function automatic void track_request(bit [11:0] queue, int late);
    longint step;
    longint due;
    longint delay;
    if (track_skip[queue] > 0) begin
      track_skip[queue]--;
      return;
    end
    if (track_ref[queue] < 0) begin
      track_ref[queue] = cycle;
      track_step[queue] = 0;
      return;
    end

    // Idle time may leave visits without a request; the nearest due slot is taken then
    step = track_step[queue] + 1;
    if (track_gaps[queue]) begin
      longint span;
      span = longint'(track_cycles) * track_interval[queue];
      step = ((cycle - track_ref[queue]) * 16 + span / 2) / span;
      if (step <= track_step[queue]) begin
        fail($sformatf("queue %0d (interval 0x%04h): second request within one interval, %0d cycles after the reference",
                       queue, track_interval[queue], cycle - track_ref[queue]));
        step = track_step[queue] + 1;
      end
    end
    track_step[queue] = step;
    due = track_due(queue, step);
    delay = cycle - due;
    track_requests++;
    if (late > 0)
      track_late++;
    if (late > track_late_worst)
      track_late_worst = late;
    if (delay > track_worst)
      track_worst = delay;
    if (delay < track_first)
      track_first = delay;
    if (late < 15 && delay - longint'(track_cycles) * late > track_excess)
      track_excess = delay - longint'(track_cycles) * late;
    if (delay < -track_early)
      fail($sformatf("queue %0d (interval 0x%04h): request %0d is %0d cycles early",
                     queue, track_interval[queue], step, -delay));
    else if (late < 15 && delay > longint'(track_cycles) * late + track_slack + track_stall)
      fail($sformatf("queue %0d (interval 0x%04h): request %0d is %0d cycles late and reports lateness %0d",
                     queue, track_interval[queue], step, delay, late));
  endfunction

  // A due request that never came
  function automatic void check_tracked();
    for (int q = 0; q < QUEUES; q++) begin
      if (track[q] && !track_gaps[q] && track_ref[q] >= 0 && active[q]) begin
        longint due;
        due = track_due(12'(q), track_step[q] + 1);
        if (cycle > due + track_miss + track_stall) begin
          if (track_overdue < 5)
            fail($sformatf("queue %0d (interval 0x%04h): request %0d due at cycle %0d has not come",
                           q, track_interval[q], track_step[q] + 1, due));
          track_overdue++;
          track_step[q]++;
        end
      end
    end
  endfunction

  function automatic void track_stop();
    $display("INFO tracked: %0d requests, %0d with lateness, delay %0d to %0d cycles, %0d beyond lateness, slot counter stood %0d cycles",
             track_requests, track_late, track_first, track_worst, track_excess, track_stall);
    for (int q = 0; q < QUEUES; q++)
      track[q] = 1'b0;
    track_requests = 0;
    track_late = 0;
    track_late_worst = 0;
    track_worst = 0;
    track_first = 1 << 30;
    track_excess = 0;
    track_stall = 0;
  endfunction

  // ==========================================================================
  // Helpers for the tests
  // ==========================================================================
  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic config_send(bit write, bit [12:0] addr, bit [15:0] data, int lane, output int tag);
    ret_item_t item;
    item.kind = K_CONFIG;
    item.write = write;
    item.addr = addr;
    item.data = data;
    item.tag = next_tag++;
    tag = item.tag;
    config_queued++;
    if (lane < 0)
      lane = $urandom_range(1);
    send_q[lane].push_back(item);
  endtask

  task automatic config_wait(int tag, output bit [15:0] value);
    int waited;
    waited = 0;
    while (!reply_value.exists(tag)) begin
      @(posedge clk);
      waited++;
      if (waited > 5000) begin
        fail($sformatf("no response to config record %0d after %0d cycles", tag, waited));
        value = '0;
        return;
      end
    end
    value = reply_value[tag];
    reply_value.delete(tag);
  endtask

  task automatic config_write(bit [12:0] addr, bit [15:0] data);
    int tag;
    bit [15:0] value;
    config_send(1'b1, addr, data, -1, tag);
    config_wait(tag, value);
  endtask

  task automatic config_read(bit [12:0] addr, output bit [15:0] value);
    int tag;
    config_send(1'b0, addr, 16'd0, -1, tag);
    config_wait(tag, value);
  endtask

  task automatic set_class(int c, int field, bit [15:0] value);
    config_write(class_addr(c, field), value);
  endtask

  task automatic set_all_classes(int field, bit [15:0] value);
    int tag;
    bit [15:0] reply;
    for (int c = 0; c < 8; c++)
      config_send(1'b1, class_addr(c, field), value, -1, tag);
    config_wait(tag, reply);
  endtask

  task automatic set_slot_cycles(int slot_cycles);
    config_write(RATE_CTRL, {shadow[RATE_CTRL][15:8], 4'(slot_cycles), shadow[RATE_CTRL][3:0]});
  endtask

  task automatic read_slot(output int slot);
    bit [15:0] value;
    config_read(SLOT_NOW, value);
    slot = value[13:0];
  endtask

  task automatic enqueue(bit [1:0] kind, int queue);
    enq_item_t e;
    e.kind = kind;
    e.queue = 12'(queue);
    enq_q.push_back(e);
  endtask

  task automatic wait_enqueue_drained();
    int waited;
    waited = 0;
    while (enq_q.size() > 0) begin
      @(posedge clk);
      waited++;
      if (waited > 40000) begin
        fail("enqueue events not accepted");
        return;
      end
    end
  endtask

  task automatic wait_returns_drained();
    int waited;
    int limit;
    waited = 0;
    limit = 2000 + 2 * (send_q[0].size() + send_q[1].size());
    while (send_q[0].size() > 0 || send_q[1].size() > 0 || outstanding[0] > 0 || outstanding[1] > 0) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("returns not drained: %0d and %0d credits outstanding", outstanding[0], outstanding[1]));
        return;
      end
    end
  endtask

  task automatic wait_responses_drained();
    int waited;
    waited = 0;
    while (expect_q.size() > 0 || config_queued > 0) begin
      @(posedge clk);
      waited++;
      if (waited > 20000) begin
        fail($sformatf("%0d config responses missing", expect_q.size()));
        expect_q.delete();
        return;
      end
    end
  endtask

  task automatic wait_ready();
    int waited;
    waited = 0;
    while (!ready_up || sweeping) begin
      @(posedge clk);
      waited++;
      if (waited > 2000) begin
        fail("block not ready after reset");
        return;
      end
    end
    @(posedge clk);
    if (!enq_ready_seen && enq_ready !== 1'b1)
      fail("enq_ready not raised after the initialization sweep");
  endtask

  // Core reset held for a whole number of clk periods from an arbitrary phase
  task automatic pulse_core_reset(int periods);
    #($urandom_range(999) * clk_period / 1000.0);
    rst_n = 1'b0;
    #(periods * clk_period);
    rst_n = 1'b1;
  endtask

  task automatic pulse_ts_reset(int periods);
    #($urandom_range(999) * ts_period / 1000.0);
    ts_reset_assert();
    #(periods * ts_period);
    ts_reset_release();
  endtask

  // Returns in flight while T clears may be counted stale before TS_RUNNING falls
  function automatic void ts_reset_assert();
    if (return_traffic || outstanding[0] != 0 || outstanding[1] != 0)
      counter_known[1] = 1'b0;
    ts_rst_n = 1'b0;
    ts_in_reset = 1'b1;
    ts_edge_cycle = cycle;
  endfunction

  function automatic void ts_reset_release();
    ts_rst_n = 1'b1;
    ts_in_reset = 1'b0;
    ts_edge_cycle = cycle;
  endfunction

  task automatic full_reset();
    fork
      pulse_core_reset(6);
      pulse_ts_reset(6);
    join
    wait_ready();
    wait_cycles(60);
  endtask

  task automatic mark_active(int queues [$]);
    foreach (queues[i])
      enqueue(2'b01, queues[i]);
    wait_enqueue_drained();
  endtask

  task automatic mark_idle(int queues [$]);
    foreach (queues[i])
      enqueue(2'b10, queues[i]);
    wait_enqueue_drained();
  endtask

  function automatic void clear_stats();
    for (int q = 0; q < QUEUES; q++) begin
      request_count[q] = 0;
      token_sum[q] = 0;
      max_late[q] = 0;
    end
    requests_seen = 0;
    late_seen = 0;
    for (int k = 0; k < 16; k++)
      late_histogram[k] = 0;
  endfunction

  // Queue spread over banks and classes: an odd multiplier permutes 0..4095
  function automatic int spread_queue(int k);
    return (k * 1237 + 411) % QUEUES;
  endfunction

  function automatic real per_cycle(longint events, longint cycles);
    return real'(events) / real'(cycles);
  endfunction

  // Ideal request slots of an always-active queue, visited on time from its second request.
  // A queue whose target lies more than 1,023 slots ahead is parked and woken for that
  // target, so every visit is eligible and no hop is modelled.
  function automatic void predict_spacing(bit [11:0] queue, bit [15:0] average, int c, int slot0, int visits,
                                          ref int slots [$]);
    bit [17:0] next_elig;
    bit [15:0] interval;
    int n;
    interval = DEFAULT_INTERVAL;
    next_elig = 18'(slot0) << 4;
    n = slot0;
    slots.delete();
    for (int v = 0; v < visits; v++) begin
      slots.push_back(n);
      next_elig = next_elig + 18'(interval);
      interval = aimd(interval, average, shadow[8 * c + F_TARGET], 8'(shadow[8 * c + F_ADD_STEP]),
                      8'(shadow[8 * c + F_DEC_GAIN]), shadow[8 * c + F_IMIN], shadow[8 * c + F_IMAX],
                      dither(14'(n), queue));
      n = (int'(next_elig) + 15) >> 4;
    end
  endfunction

  // ==========================================================================
  // Test: uniform traffic at full offered load
  // ==========================================================================
  task automatic test_workload();
    int queues [$];
    int extra [$];
    int slow [$];
    int slot0;
    int slot1;
    longint start;
    longint returns0;
    longint requests0;
    real returns_rate;
    real requests_rate;
    int warm = 3000;
    int window = 4000;

    // 1,024 queues at 192 slots offer 2.7 releases per cycle at the reset
    // SLOT_CYCLES of 2. Eight queues of class 7 at 1,250 slots are parked
    // between visits and must still be woken under that load.
    full_reset();
    set_all_classes(F_IMIN, 16'h0C00);
    set_all_classes(F_IMAX, 16'h0C00);
    set_class(7, F_IMIN, 16'h4E20);
    set_class(7, F_IMAX, 16'h4E20);

    for (int k = 0; queues.size() + extra.size() < 1056; k++) begin
      if (spread_queue(k) % 8 == 7)
        continue;
      if (queues.size() < 1024)
        queues.push_back(spread_queue(k));
      else
        extra.push_back(spread_queue(k));
    end
    for (int k = 0; k < 8; k++)
      slow.push_back(fresh_queue(7, 2 * k));
    read_slot(slot0);
    mark_active(slow);
    mark_active(queues);

    // Full load on both interfaces, with enqueue events on a side set
    live_bound = 6000;
    return_traffic = 1'b1;
    enq_pool = queues;
    enq_traffic = 1'b1;
    enq_percent = 20;
    for (int round = 0; round < (warm + window) / 200; round++) begin
      if (round == warm / 200) begin
        start = cycle;
        returns0 = returns_sent;
        requests0 = requests_seen;
      end
      foreach (extra[i])
        if ($urandom_range(3) == 0)
          enqueue(active[extra[i]] ? 2'b10 : 2'b01, extra[i]);
      wait_cycles(200);
    end
    returns_rate = per_cycle(returns_sent - returns0, cycle - start);
    requests_rate = per_cycle(requests_seen - requests0, cycle - start);
    $display("FIGURE returns_per_cycle %0.3f", returns_rate);
    $display("FIGURE requests_per_cycle %0.3f", requests_rate);
    $display("FIGURE cycles %0d", cycle);
    if (returns_rate < 1.8)
      fail($sformatf("returns per cycle %0.3f below 1.8", returns_rate));
    if (requests_rate < 1.8)
      fail($sformatf("requests per cycle %0.3f below 1.8", requests_rate));

    // One request per 1,250 slots of the slot counter, which stands at times under this load
    read_slot(slot1);
    foreach (slow[i]) begin
      int expected;
      expected = ring_diff(slot1, slot0, 14) / 1250;
      if (request_count[slow[i]] < expected)
        fail($sformatf("parked queue %0d at 1,250 slots: %0d requests in %0d slots under full load, expected %0d",
                       slow[i], request_count[slow[i]], ring_diff(slot1, slot0, 14), expected + 1));
    end

    // Drain and quiesce
    return_traffic = 1'b0;
    enq_traffic = 1'b0;
    wait_enqueue_drained();
    wait_returns_drained();
    live_bound = 0;
    mark_idle(queues);
    mark_idle(extra);
    mark_idle(slow);
    wait_cycles(400);
    check_counters_quiet();
  endtask

  task automatic check_counters_quiet();
    int tag;
    bit [15:0] value;
    for (int a = CNT_RESERVED; a <= CNT_ENQ_DROP; a++)
      config_send(1'b0, 13'(a), 16'd0, -1, tag);
    config_wait(tag, value);
    wait_responses_drained();
  endtask

  // ==========================================================================
  // Test: registers, counters and responses
  // ==========================================================================
  task automatic test_config();
    int tag;
    bit [15:0] value;
    int slot_a;
    int slot_b;
    longint at_a;
    int queues [$];
    longint start;
    longint requests0;

    full_reset();

    // Reset values of the whole map and beyond
    for (int a = 0; a < 13'h058; a++)
      config_send(1'b0, 13'(a), 16'd0, -1, tag);
    config_send(1'b0, 13'h0FFF, 16'd0, -1, tag);
    config_send(1'b0, 13'h1FFF, 16'd0, -1, tag);
    config_send(1'b0, 13'h1040, 16'd0, -1, tag);
    wait_responses_drained();

    // Random writes everywhere, mixed with reads, on both lanes
    for (int pass = 0; pass < 3; pass++) begin
      for (int k = 0; k < 120; k++) begin
        bit [12:0] addr;
        addr = 13'($urandom_range(13'h05F));
        if ($urandom_range(7) == 0)
          addr = 13'($urandom);
        if (addr == RATE_CTRL)
          config_send(1'b1, addr, 16'($urandom) & 16'hF0F1 | 16'h0010, -1, tag);
        else
          config_send($urandom_range(2) != 0, addr, 16'($urandom), -1, tag);
      end
      wait_responses_drained();
    end
    for (int a = 0; a < 13'h058; a++)
      config_send(1'b0, 13'(a), 16'd0, -1, tag);
    wait_responses_drained();

    // SLOT_CYCLES write of zero stores one, late-change field stays zero
    config_write(RATE_CTRL, 16'hF001);
    config_read(RATE_CTRL, value);
    config_write(RATE_CTRL, 16'h0021);

    // STATUS: parity flag clear, write of one keeps it clear
    config_write(STATUS, 16'hFFFF);
    config_read(STATUS, value);

    // Counters of dropped records and events
    test_counters();

    // Time and slot counter
    check_time("config");
    read_slot(slot_a);
    at_a = cycle;
    wait_cycles(400);
    read_slot(slot_b);
    if (ring_diff(slot_b, slot_a, 14) < 195 || ring_diff(slot_b, slot_a, 14) > 205)
      fail($sformatf("SLOT_NOW advanced %0d slots in %0d cycles at SLOT_CYCLES 2",
                     ring_diff(slot_b, slot_a, 14), cycle - at_a));
    set_slot_cycles(5);
    read_slot(slot_a);
    wait_cycles(500);
    read_slot(slot_b);
    if (ring_diff(slot_b, slot_a, 14) < 98 || ring_diff(slot_b, slot_a, 14) > 103)
      fail($sformatf("SLOT_NOW advanced %0d slots in 500 cycles at SLOT_CYCLES 5", ring_diff(slot_b, slot_a, 14)));
    set_slot_cycles(2);

    // Responses held while req_ready is low on both lanes
    ready_mode[0] = 2;
    ready_mode[1] = 2;
    for (int k = 0; k < 40; k++)
      config_send($urandom_range(1), 13'($urandom_range(13'h04F)), 16'($urandom), -1, tag);
    wait_cycles(600);
    ready_mode[0] = 0;
    ready_mode[1] = 0;
    wait_responses_drained();

    // One lane stalled at a time; a response may wait for the stalled lane
    ready_mode[0] = 2;
    for (int k = 0; k < 24; k++)
      config_send(1'b0, 13'(k), 16'd0, -1, tag);
    wait_cycles(300);
    ready_mode[0] = 0;
    wait_responses_drained();
    ready_mode[1] = 2;
    for (int k = 0; k < 24; k++)
      config_send(1'b0, 13'($urandom_range(13'h03F)), 16'd0, -1, tag);
    wait_cycles(300);
    ready_mode[1] = 0;
    wait_responses_drained();

    // Config-read burst while full slots keep both lanes busy
    set_all_classes(F_IMIN, 16'h0C00);
    set_all_classes(F_IMAX, 16'h0C00);
    for (int k = 0; k < 1024; k++)
      queues.push_back(spread_queue(k));
    mark_active(queues);
    return_traffic = 1'b1;
    wait_cycles(2500);
    start = cycle;
    requests0 = requests_seen;
    for (int k = 0; k < 32; k++)
      config_send(1'b0, 13'($urandom_range(13'h04F)), 16'd0, k % 2, tag);
    wait_responses_drained();
    $display("INFO 32 reads answered in %0d cycles under full slots, %0.3f requests per cycle meanwhile",
             cycle - start, per_cycle(requests_seen - requests0, cycle - start));
    if (cycle - start > 32 * 20 + 200)
      fail($sformatf("32 config reads took %0d cycles under full slots", cycle - start));

    // Same with stalls on the request lanes
    ready_mode[0] = 1;
    ready_mode[1] = 1;
    for (int k = 0; k < 32; k++)
      config_send(1'b0, 13'($urandom_range(13'h04F)), 16'd0, -1, tag);
    wait_cycles(300);
    ready_mode[0] = 0;
    ready_mode[1] = 0;
    wait_responses_drained();
    return_traffic = 1'b0;
    wait_returns_drained();
    mark_idle(queues);
    wait_cycles(300);
  endtask

  task automatic test_counters();
    int tag;
    bit [15:0] value;
    bit [15:0] stale_limit;

    // Reserved and null records
    for (int k = 0; k < 37; k++) begin
      ret_item_t item;
      item.kind = (k % 3 == 2) ? K_NULL : K_RESERVED;
      item.tag = -1;
      send_q[k % 2].push_back(item);
    end

    // Enqueue events of unused kinds
    for (int k = 0; k < 11; k++)
      enqueue((k % 2) ? 2'b11 : 2'b00, $urandom_range(QUEUES - 1));
    wait_enqueue_drained();

    // Stale and fresh returns
    config_write(STALE_LIMIT, 16'd100);
    for (int k = 0; k < 23; k++) begin
      ret_item_t item;
      item = latency_item(12'($urandom), 500);
      if (k % 3 == 0)
        item.age = 5000;
      send_q[k % 2].push_back(item);
    end
    wait_returns_drained();
    wait_cycles(60);
    for (int a = CNT_RESERVED; a <= CNT_DEFER; a++)
      config_send(1'b0, 13'(a), 16'd0, -1, tag);
    wait_responses_drained();

    // Any write clears a counter
    for (int a = CNT_RESERVED; a <= CNT_DEFER; a++)
      config_send(1'b1, 13'(a), 16'h1234, -1, tag);
    for (int a = CNT_RESERVED; a <= CNT_DEFER; a++)
      config_send(1'b0, 13'(a), 16'd0, -1, tag);
    wait_responses_drained();
    config_write(STALE_LIMIT, 16'hFFFF);

    // Saturation of CNT_RESERVED
    for (int k = 0; k < 65540; k++) begin
      ret_item_t item;
      item.kind = K_RESERVED;
      item.tag = -1;
      send_q[k % 2].push_back(item);
    end
    wait_returns_drained();
    wait_cycles(60);
    config_read(CNT_RESERVED, value);
    if (value != 16'hFFFF)
      fail($sformatf("CNT_RESERVED 0x%04h after 65,540 reserved records", value));
    config_write(CNT_RESERVED, 16'd0);

  endtask

  // ==========================================================================
  // Test: resets
  // ==========================================================================
  task automatic test_resets();
    int queues [$];
    bit [15:0] value;
    int waited;

    // Both resets at minimum length from the power-up state
    fork
      pulse_core_reset(4);
      pulse_ts_reset(4);
    join
    wait_ready();
    wait_cycles(60);
    check_after_reset("both resets from power-up");

    // Core reset alone in mid-traffic, with an access in the first cycle after it
    start_random_traffic(queues);
    wait_cycles(700);
    #($urandom_range(999) * clk_period / 1000.0);
    rst_n = 1'b0;
    #(4 * clk_period);
    rst_n = 1'b1;
    return_traffic = 1'b0;
    enq_traffic = 1'b0;
    ready_mode[0] = 0;
    ready_mode[1] = 0;
    probe_enq.kind = 2'b01;
    probe_enq.queue = 12'd77;
    probe_enq_after_reset = 1'b1;
    probe_ret_after_reset = 1'b1;
    config_send(1'b0, ID, 16'd0, 0, probe_tag);
    first_request_wait(77, 1200, waited);
    if (waited < 0)
      fail("mark-active event held through the core reset was not applied");
    config_wait(probe_tag, value);
    check_after_reset("core reset in mid-traffic");
    queues = {77};
    mark_idle(queues);

    // Time-sync reset alone in mid-traffic, released near 0x5A5A5A
    start_random_traffic(queues);
    config_write(STALE_LIMIT, 16'd40);
    config_write(CNT_STALE, 16'd0);
    wait_cycles(300);
    quiet_returns();
    ts_reset_assert();
    wait_cycles(20);
    return_traffic = 1'b1;
    wait_cycles(80);
    config_read(STATUS, value);
    if (value[1] !== 1'b0)
      fail($sformatf("STATUS 0x%04h: TS_RUNNING set during a time-sync reset", value));
    send_stale_returns(6);
    wait_cycles(40);
    @(posedge ts_clk);
    ts_count = 24'h5A5A59;
    ts_reset_release();
    wait_cycles(120);
    config_read(STATUS, value);
    if (value[1] !== 1'b1)
      fail($sformatf("STATUS 0x%04h: TS_RUNNING not back after the time-sync reset", value));
    check_time("after release at 0x5A5A5A");
    send_stale_returns(5);
    wait_cycles(200);
    stop_random_traffic(queues);
    config_read(CNT_STALE, value);
    if (value != 16'(counter[1]) || counter[1] != 5)
      fail($sformatf("CNT_STALE %0d after the time-sync reset, expected %0d", value, counter[1]));

    // Minimum-length resets from a random state, alone and together
    for (int k = 0; k < 6; k++) begin
      start_random_traffic(queues);
      wait_cycles($urandom_range(600, 100));
      case (k)
        0: pulse_core_reset(4);
        1: pulse_ts_reset(4);
        2: fork pulse_core_reset(4); pulse_ts_reset(4); join
        3: fork pulse_core_reset(4); begin #(2 * clk_period); pulse_ts_reset(4); end join
        4: fork begin #(3 * ts_period); pulse_core_reset(4); end pulse_ts_reset(4); join
        5: fork pulse_core_reset(40); begin #(10 * clk_period); pulse_ts_reset(4); end join
      endcase
      if (k == 1) begin
        wait_cycles(80);
        check_time("after a minimum time-sync reset");
        stop_random_traffic(queues);
      end else begin
        return_traffic = 1'b0;
        enq_traffic = 1'b0;
        ready_mode[0] = 0;
        ready_mode[1] = 0;
        wait_ready();
        wait_cycles(60);
        check_after_reset($sformatf("minimum-length reset case %0d", k));
      end
    end

    // Time-sync reset in each clk cycle of a crossing, fresh returns throughout
    config_write(STALE_LIMIT, 16'd40);
    config_write(CNT_STALE, 16'd0);
    for (int k = 0; k < 12; k++) begin
      quiet_returns();
      @(posedge ts_clk);
      #(k * clk_period + 0.05);
      ts_reset_assert();
      fork
        begin
          #(4 * ts_period);
          ts_reset_release();
        end
        begin
          wait_cycles(9);
          return_traffic = 1'b1;
        end
      join
      wait_cycles(70);
      check_time($sformatf("time-sync reset at offset %0d", k));
      send_stale_returns(1);
    end
    quiet_returns();
    wait_cycles(60);
    config_read(CNT_STALE, value);
    if (value != 16'(counter[1]) || counter[1] != 12)
      fail($sformatf("CNT_STALE %0d after time-sync resets across a crossing, expected %0d", value, counter[1]));

    // Core reset in each clk cycle of the TS_RUNNING crossing
    for (int k = 0; k < 12; k++) begin
      @(posedge ts_clk);
      #0.3;
      ts_reset_assert();
      fork
        begin
          #(4 * ts_period);
          ts_reset_release();
        end
        begin
          #(4 * ts_period + (8 + k) * clk_period);
          rst_n = 1'b0;
          #(4 * clk_period);
          rst_n = 1'b1;
        end
      join
      wait_ready();
      wait_cycles(60);
      check_after_reset($sformatf("core reset at offset %0d of the TS_RUNNING crossing", k));
    end
  endtask

  task automatic quiet_returns();
    return_traffic = 1'b0;
    wait_returns_drained();
  endtask

  task automatic check_after_reset(string where);
    bit [15:0] value;
    int tag;
    int queues [$];
    int waited;
    for (int a = 13'h000; a < 13'h050; a++)
      if (a != TIME_LO && a != TIME_HI && a != SLOT_NOW)
        config_send(1'b0, 13'(a), 16'd0, -1, tag);
    wait_responses_drained();
    config_read(STATUS, value);
    if (value != 16'h0006)
      fail($sformatf("%s: STATUS 0x%04h, expected READY and TS_RUNNING", where, value));
    check_time(where);

    // Every queue is idle after a reset, so only a newly activated one may request
    queues.push_back($urandom_range(QUEUES - 1));
    mark_active(queues);
    first_request_wait(queues[0], 400, waited);
    if (waited < 0)
      fail($sformatf("%s: queue %0d activated after the reset got no request", where, queues[0]));
    mark_idle(queues);
    wait_cycles(100);
  endtask

  task automatic check_time(string where);
    bit [15:0] lo;
    bit [15:0] hi;
    bit [23:0] source;
    int lag;
    config_read(TIME_LO, lo);
    source = ts_count;
    config_read(TIME_HI, hi);
    lag = int'(16'(source[15:0] - lo));
    if (lag > 32768)
      lag = lag - 65536;
    if (lag < -2 || lag > 40)
      fail($sformatf("%s: TIME_LO 0x%04h, source time 0x%06h", where, lo, source));
    if (hi[15:8] != 8'd0 || (hi[7:0] != source[23:16] && hi[7:0] != 8'(source[23:16] - 8'd1)))
      fail($sformatf("%s: TIME_HI 0x%04h, source time 0x%06h", where, hi, source));
  endtask

  task automatic first_request_wait(int queue, int limit, output int waited);
    int count0;
    count0 = request_count[queue];
    waited = 0;
    while (request_count[queue] == count0) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        waited = -1;
        return;
      end
    end
  endtask

  task automatic start_random_traffic(ref int queues [$]);
    queues.delete();
    for (int k = 0; k < 64; k++)
      queues.push_back($urandom_range(QUEUES - 1));
    foreach (queues[i])
      enqueue(2'b01, queues[i]);
    return_traffic = 1'b1;
    enq_pool = queues;
    enq_traffic = 1'b1;
    ready_mode[0] = 1;
    ready_mode[1] = 1;
    ready_percent = 80;
  endtask

  task automatic stop_random_traffic(ref int queues [$]);
    return_traffic = 1'b0;
    enq_traffic = 1'b0;
    ready_mode[0] = 0;
    ready_mode[1] = 0;
    wait_enqueue_drained();
    wait_returns_drained();
    mark_idle(queues);
    wait_responses_drained();
    wait_cycles(200);
  endtask

  task automatic send_stale_returns(int n);
    for (int k = 0; k < n; k++) begin
      ret_item_t item;
      item = latency_item(12'($urandom), 300);
      item.age = 3000;
      send_q[k % 2].push_back(item);
    end
  endtask

  // ==========================================================================
  // Test: exact averages through the target probe
  // ==========================================================================
  // A queue whose class target equals its average keeps its interval exactly,
  // because the increase step is then the dither alone, which is below one LSB.
  // One LSB of average more makes the interval grow by about 4/16 slot per
  // visit, one LSB less makes it shrink by a quarter at once.
  task automatic test_average();
    int weights [8] = '{0, 1, 3, 4, 7, 8, 9, 15};
    int probes [$];
    int fillers [$];
    bit [15:0] targets [8];

    full_reset();
    set_slot_cycles(1);
    set_all_classes(F_ADD_STEP, 16'd255);
    set_all_classes(F_DEC_GAIN, 16'd255);

    for (int round = 0; round < 3; round++) begin
      probes.delete();
      for (int c = 0; c < 8; c++) begin
        set_class(c, F_WEIGHT, 16'(weights[(c + 3 * round) % 8]));
        probes.push_back({$urandom_range(511), 3'(c)});
      end
      fillers.delete();
      for (int k = 0; k < 16; k++)
        fillers.push_back(random_queue_in_bank(bank_of(12'(probes[k % 8]))));

      // Hot queue: both lanes at gaps of 0 to 6 cycles, then a random mix
      for (int k = 0; k < 42; k++) begin
        int gap;
        gap = k % 7;
        send_q[k % 2].push_back(latency_item(12'(probes[round]), $urandom_range(4095, 1)));
        repeat (gap) begin
          @(posedge clk);
          if ($urandom_range(1))
            send_q[(k + 1) % 2].push_back(latency_item(12'(fillers[$urandom_range(15)]), $urandom_range(3000, 50)));
        end
      end
      for (int t = 0; t < 400; t++) begin
        for (int l = 0; l < 2; l++) begin
          int pick;
          pick = $urandom_range(99);
          if (pick < 40)
            send_q[l].push_back(latency_item(12'(probes[$urandom_range(7)]), $urandom_range(4200, 0)));
          else if (pick < 70)
            send_q[l].push_back(latency_item(12'(fillers[$urandom_range(15)]), $urandom_range(4095, 0)));
        end
        @(posedge clk);
      end
      wait_returns_drained();
      wait_cycles(100);

      // Target of each class set to the model average of its probe queue
      for (int c = 0; c < 8; c++) begin
        targets[c] = avg_model[probes[c]];
        set_class(c, F_TARGET, targets[c]);
      end
      foreach (probes[i]) begin
        watch[probes[i]] = 1'b1;
        request_log[probes[i]].delete();
      end
      mark_active(probes);
      wait_cycles(18 * 64 + 200);
      foreach (probes[i]) begin
        check_steady(probes[i], targets[i], weights[(i + 3 * round) % 8]);
        watch[probes[i]] = 1'b0;
      end
      mark_idle(probes);
      wait_cycles(300);
    end
  endtask

  task automatic check_steady(int queue, bit [15:0] target, int weight);
    int n;
    longint first;
    longint last;
    n = request_log[queue].size();
    if (n < 17) begin
      fail($sformatf("probe queue %0d (average 0x%04h, weight %0d): %0d requests, expected 17 or more",
                     queue, target, weight, n));
      return;
    end
    for (int k = 2; k < 17; k++) begin
      longint gap;
      gap = request_log[queue][k] - request_log[queue][k - 1];
      if (gap < 60 || gap > 68) begin
        fail($sformatf("probe queue %0d (model average 0x%04h, weight %0d): request gap %0d cycles after visit %0d, expected 64; average differs from the model",
                       queue, target, weight, gap, k));
        return;
      end
    end
    first = request_log[queue][1];
    last = request_log[queue][16];
    if (last - first < 15 * 64 - 4 || last - first > 15 * 64 + 4)
      fail($sformatf("probe queue %0d (model average 0x%04h, weight %0d): 15 intervals took %0d cycles, expected 960; average differs from the model",
                     queue, target, weight, last - first));
  endtask

  // ==========================================================================
  // Test: rate law at the extreme register values
  // ==========================================================================
  task automatic test_ratelaw();
    int probes [8];
    int list [$];
    int slots [$];
    int waited;

    full_reset();
    set_slot_cycles(1);
    for (int c = 0; c < 8; c++)
      probes[c] = {$urandom_range(511), 3'(c)};

    // Burst refill while idle, at BURST 63 and 1
    for (int c = 6; c < 8; c++) begin
      set_class(c, F_TARGET, 16'd0);
      set_class(c, F_IMIN, 16'h0080);
      set_class(c, F_IMAX, 16'h0080);
      set_class(c, F_BURST, c == 6 ? 16'd63 : 16'd1);
    end
    for (int c = 6; c < 8; c++)
      watch[probes[c]] = 1'b1;
    list = {probes[6], probes[7]};
    mark_active(list);
    for (int c = 6; c < 8; c++) begin
      first_request_wait(probes[c], 200, waited);
      if (waited < 0 && request_count[probes[c]] == 0)
        fail($sformatf("queue %0d: no first request", probes[c]));
    end
    mark_idle(list);
    wait_cycles(1200);
    for (int c = 6; c < 8; c++) begin
      request_log[probes[c]].delete();
      count_log[probes[c]].delete();
    end
    mark_active(list);
    wait_cycles(300);
    check_burst_counts(probes[6], 63);
    check_burst_counts(probes[7], 1);
    mark_idle(list);

    // Additive and multiplicative steps at their extremes
    set_class(0, F_ADD_STEP, 16'd1);
    set_class(0, F_TARGET, 16'hFFFF);
    // At one cycle per slot the reinsertion takes longer than 8 slots, so the floor is 16
    set_class(1, F_ADD_STEP, 16'd255);
    set_class(1, F_TARGET, 16'hFFFF);
    set_class(1, F_IMIN, 16'h0100);
    set_class(2, F_ADD_STEP, 16'd0);
    set_class(2, F_TARGET, 16'hFFFF);
    set_class(3, F_DEC_GAIN, 16'd255);
    set_class(3, F_TARGET, 16'd0);
    set_class(4, F_DEC_GAIN, 16'd1);
    set_class(4, F_TARGET, 16'd0);
    set_class(4, F_IMAX, 16'h3C00);
    set_class(5, F_DEC_GAIN, 16'd0);
    set_class(5, F_TARGET, 16'd0);
    for (int c = 3; c < 6; c++) begin
      set_class(c, F_WEIGHT, 16'd0);
      send_q[c % 2].push_back(latency_item(12'(probes[c]), 5000));
    end
    wait_returns_drained();
    wait_cycles(60);
    list.delete();
    for (int c = 0; c < 6; c++) begin
      list.push_back(probes[c]);
      watch[probes[c]] = 1'b1;
      request_log[probes[c]].delete();
    end
    mark_active(list);
    wait_cycles(4600);
    for (int c = 0; c < 6; c++) begin
      int visits;
      visits = c == 3 ? 2 : (c == 4 ? 7 : 24);
      predict_spacing(12'(probes[c]), avg_model[probes[c]], c, 0, visits + 1, slots);
      check_against_prediction(probes[c], c, slots, visits);
    end
    mark_idle(list);
    wait_cycles(200);
    ratelaw_fine_interval(probes);
  endtask

  // One queue in each bank at 16.125 slots. NE grows by the whole interval
  // at each visit, its 1/16-slot bits included, so 48 visits take 774 slots,
  // and a record that lost bit 1 of its interval would run 6 slots early.
  task automatic ratelaw_fine_interval(int probes [8]);
    localparam int C = 6;
    localparam bit [15:0] INTERVAL = 16'h0102;
    localparam int VISITS = 48;
    int list [$];
    longint start;

    foreach (probes[c])
      used_queues[probes[c]] = 1;
    set_slot_cycles(2);
    set_class(C, F_TARGET, 16'd0);
    set_class(C, F_IMIN, INTERVAL);
    set_class(C, F_IMAX, INTERVAL);
    for (int b = 0; b < 16; b++) begin
      int q;
      q = fresh_queue(C, b);
      list.push_back(q);
      track_start(12'(q), INTERVAL, 1, 1'b0);
    end
    track_cycles = 2;
    track_early = 3;
    track_slack = 12;
    track_miss = 64;
    mark_active(list);
    start = cycle;
    wait_cycles(2 * ((VISITS * int'(INTERVAL) + 15) / 16) + 2 * 64 + 100);
    foreach (list[i])
      if (track_step[list[i]] < VISITS)
        fail($sformatf("queue %0d (bank %0d, interval 0x%04h): %0d requests after the reference, expected %0d",
                       list[i], bank_of(12'(list[i])), INTERVAL, track_step[list[i]], VISITS));
    track_stop();
    mark_idle(list);
    wait_cycles(200);
  endtask

  task automatic check_burst_counts(int queue, int burst);
    if (count_log[queue].size() < 2) begin
      fail($sformatf("queue %0d at BURST %0d: %0d requests after reactivation, expected 2 or more",
                     queue, burst, count_log[queue].size()));
      return;
    end
    if (count_log[queue][0] != burst || count_log[queue][1] != 1)
      fail($sformatf("queue %0d at BURST %0d: counts %0d then %0d after an idle time, expected %0d then 1",
                     queue, burst, count_log[queue][0], count_log[queue][1], burst));
  endtask

  // Predicted and seen request times, both taken from the second request
  task automatic check_against_prediction(int queue, int c, ref int slots [$], input int visits);
    int n;
    n = request_log[queue].size();
    if (n < visits + 1) begin
      fail($sformatf("class %0d queue %0d: %0d requests, the rate law predicts %0d in this time", c, queue, n, visits + 1));
      return;
    end
    for (int k = 2; k <= visits; k++) begin
      longint seen;
      int predicted;
      int tolerance;
      seen = request_log[queue][k] - request_log[queue][1];
      predicted = slots[k] - slots[1];
      tolerance = 4 + k / 4;
      if (seen < predicted - tolerance || seen > predicted + tolerance) begin
        fail($sformatf("class %0d queue %0d: request %0d at %0d cycles after the second, the rate law gives %0d slots",
                       c, queue, k, seen, predicted));
        return;
      end
    end
  endtask

  // ==========================================================================
  // Test: wheel inserts
  // ==========================================================================
  task automatic test_wheel();
    int list [$];
    int group [$];
    int used [int];
    int waited;
    longint start;

    full_reset();

    // Activation inserts at the first insertable slot, at every phase of the slot period
    for (int slot_cycles = 1; slot_cycles <= 3; slot_cycles++) begin
      set_slot_cycles(slot_cycles);
      list.delete();
      for (int k = 0; k < 8 * slot_cycles + 8; k++) begin
        int q;
        do q = $urandom_range(QUEUES - 1); while (used.exists(q));
        used[q] = 1;
        list.push_back(q);
        wait_cycles($urandom_range(2 * slot_cycles));
        enqueue(2'b01, q);
        first_request_wait(q, 150, waited);
        if (waited < 0)
          fail($sformatf("SLOT_CYCLES %0d: queue %0d activated, no request within 150 cycles", slot_cycles, q));
      end
      mark_idle(list);
      wait_cycles(200);
    end

    // Equal intervals leaving one slot together
    set_slot_cycles(15);
    set_class(5, F_TARGET, 16'd0);
    set_class(5, F_IMIN, 16'h0100);
    set_class(5, F_IMAX, 16'h0100);
    list.delete();
    for (int g = 0; g < 4; g++) begin
      group.delete();
      for (int k = 0; k < (g == 3 ? 6 : 4); k++) begin
        int q;
        do q = {$urandom_range(511), 3'd5}; while (used.exists(q));
        used[q] = 1;
        group.push_back(q);
        list.push_back(q);
      end
      mark_active(group);
      wait_cycles(40);
    end
    wait_cycles(300);
    set_slot_cycles(2);
    wait_cycles(400);
    foreach (list[i])
      request_count[list[i]] = 0;
    start = cycle;
    wait_cycles(3200);
    foreach (list[i])
      if (request_count[list[i]] < 3200 / 32 - 6)
        fail($sformatf("equal-interval queue %0d: %0d requests in 3,200 cycles, expected 100", list[i], request_count[list[i]]));
    mark_idle(list);
    wait_cycles(300);

    // Mark-active event against a leaving release, at offsets around it
    set_class(6, F_TARGET, 16'd0);
    set_class(6, F_IMIN, 16'h0100);
    set_class(6, F_IMAX, 16'h0100);
    set_class(6, F_BURST, 16'd1);
    for (int offset = -8; offset <= 14; offset++) begin
      int q;
      longint t1;
      int count;
      do q = {$urandom_range(511), 3'd6}; while (used.exists(q));
      used[q] = 1;
      group = {q};
      mark_active(group);
      first_request_wait(q, 200, waited);
      t1 = cycle;
      enqueue(2'b10, q);
      // The next visit, due 64 slots after the first, leaves the wheel
      while (cycle < t1 + 118 + offset)
        @(posedge clk);
      enqueue(2'b01, q);
      wait_enqueue_drained();
      count = request_count[q];
      wait_cycles(260);
      if (request_count[q] - count < 3)
        fail($sformatf("queue %0d re-activated %0d cycles from its leaving release: %0d requests in 260 cycles",
                       q, offset, request_count[q] - count));
      mark_idle(group);
    end
    wait_cycles(200);
    wheel_long_deferral(used);
  endtask

  // One queue alone in the wheel at one cycle per slot, in a bank that both
  // return lanes flood with returns of the bank's other queues in every
  // cycle that the credits allow. Its release is deferred again and again
  // until its NE lags N by about 15,700 slots, where NE read modulo 16,384
  // slots would lie ahead. The interface specification (section 6.6) holds
  // a drifted NE, so that a visit after a deferral of any length is
  // eligible and clamps NE: the release is offered again within 91 slots of
  // the flood's end and requests within 7 cycles of its visit, so the queue
  // must request within 300 cycles of the flood's end, with lateness 15.
  task automatic wheel_long_deferral(int used [int]);
    localparam int BANK = 5;
    localparam int C = 2;
    localparam int FLOOD_CYCLES = 15800;
    localparam int BOUND = 300;
    int single [$];
    int pool [$];
    int q;
    int waited;
    int slot0;
    int slot1;
    int first;
    longint flood_end;
    bit [15:0] deferred0;
    bit [15:0] deferred1;

    set_slot_cycles(1);
    set_class(C, F_BURST, 16'd8);
    set_class(C, F_IMIN, 16'h0400);
    set_class(C, F_IMAX, 16'h0400);
    do q = int'(queue_at(BANK, 8'($urandom_range(255)))); while (used.exists(q) || q[2:0] != 3'(C));
    used[q] = 1;
    for (int word = 0; word < 256; word++)
      if (int'(queue_at(BANK, 8'(word))) != q)
        pool.push_back(int'(queue_at(BANK, 8'(word))));
    single = {q};
    watch[q] = 1'b1;
    request_log[q].delete();
    late_log[q].delete();
    mark_active(single);
    wait_requests(single, 4, 1000);
    config_read(CNT_DEFER, deferred0);
    read_slot(slot0);
    first_request_wait(q, 200, waited);
    if (waited < 0)
      fail($sformatf("queue %0d at 64 slots: no request within 200 cycles before the flood", q));

    for (int k = 0; k < FLOOD_CYCLES; k++) begin
      for (int l = 0; l < 2; l++)
        while (send_q[l].size() < 3)
          send_q[l].push_back(latency_item(12'(pool[$urandom_range(pool.size() - 1)]), $urandom_range(400, 100)));
      @(posedge clk);
    end
    flood_end = cycle;
    first = request_log[q].size();
    waited = 0;
    while (request_log[q].size() == first && waited < 4 * BOUND + 2000) begin
      @(posedge clk);
      waited++;
    end
    read_slot(slot1);
    config_read(CNT_DEFER, deferred1);
    $display("INFO long deferral: queue %0d of bank %0d at 64 slots, flood of %0d cycles, slot counter %0d to %0d, %0d deferrals, next request %0d cycles after the flood with lateness %0d",
             q, BANK, FLOOD_CYCLES, slot0, slot1, 16'(deferred1 - deferred0), waited,
             request_log[q].size() > first ? late_log[q][first] : -1);
    if (request_log[q].size() == first || waited > BOUND)
      fail($sformatf("queue %0d: no request within %0d cycles after its release was deferred for about 15,700 slots (%0d cycles)",
                     q, BOUND, waited));
    else if (late_log[q][first] != 15)
      fail($sformatf("queue %0d: first request after a deferral of about 15,700 slots reports lateness %0d, expected 15",
                     q, late_log[q][first]));
    watch[q] = 1'b0;
    mark_idle(single);
    wait_cycles(200);
  endtask

  // ==========================================================================
  // Test: incast into one bank
  // ==========================================================================
  task automatic test_incast();
    int list [$];
    int hot [$];
    int starved;
    int deferred;
    int hot_late;
    bit [15:0] value;

    full_reset();
    set_slot_cycles(1);
    for (int c = 0; c < 7; c++) begin
      set_class(c, F_IMIN, 16'h0400);
      set_class(c, F_IMAX, 16'h0400);
    end
    set_class(7, F_TARGET, 16'd0);
    set_class(7, F_IMIN, 16'h0080);
    set_class(7, F_IMAX, 16'h0080);
    for (int k = 0; k < 64; k++) begin
      int q;
      q = spread_queue(k);
      if (q[2:0] == 3'd7)
        q[2:0] = 3'd6;
      list.push_back(q);
      if (bank_of(12'(q)) == 4'd5)
        hot.push_back(q);
    end
    do
      starved = {$urandom_range(511), 3'd7};
    while (bank_of(12'(starved)) != 4'd5);
    list.push_back(starved);
    hot.push_back(starved);
    mark_active(list);
    wait_cycles(600);

    // Returns at full rate into bank 5 in ten bursts of 900 cycles (900 slots each).
    // The busy bank's queues fall behind by about 900 slots a burst, so without
    // the NE clamp their NE would wrap into the future before the last pause.
    config_write(CNT_DEFER, 16'd0);
    clear_stats();
    live_bound = 400;
    live_skip_bank = 5;
    foreach (hot[i]) begin
      watch[hot[i]] = 1'b1;
      request_log[hot[i]].delete();
      late_log[hot[i]].delete();
    end
    for (int round = 0; round < 10; round++) begin
      int counts [$];
      longint burst;
      burst = cycle;
      return_bank = 5;
      return_traffic = 1'b1;
      wait_cycles(900);
      return_traffic = 1'b0;
      return_bank = -1;
      wait_returns_drained();
      foreach (hot[i])
        counts.push_back(request_count[hot[i]]);
      wait_cycles(250);
      foreach (hot[i])
        if (request_count[hot[i]] == counts[i])
          fail($sformatf("queue %0d of the busy bank: no request in the pause after burst %0d", hot[i], round));

      // The release due in the burst was deferred at least once, 16 slots late
      foreach (hot[i]) begin
        int q;
        q = hot[i];
        foreach (request_log[q][k]) begin
          if (request_log[q][k] >= burst + 100) begin
            if (late_log[q][k] != 15)
              fail($sformatf("queue %0d of the busy bank: first request after burst %0d reports lateness %0d, expected 15",
                             q, round, late_log[q][k]));
            break;
          end
        end
        request_log[q].delete();
        late_log[q].delete();
      end
    end
    live_skip_bank = -1;
    wait_cycles(600);
    config_read(CNT_DEFER, value);
    deferred = value;
    hot_late = 0;
    foreach (hot[i])
      if (max_late[hot[i]] > hot_late)
        hot_late = max_late[hot[i]];
    $display("INFO incast: CNT_DEFER %0d, largest lateness in the busy bank %0d, %0d requests with lateness",
             deferred, hot_late, late_seen);
    if (deferred > 0 && hot_late == 0)
      fail($sformatf("%0d releases deferred, yet no request of the busy bank reports lateness", deferred));
    live_bound = 0;
    incast_short_bursts(hot);
    incast_slow_end(hot);
    foreach (hot[i])
      watch[hot[i]] = 1'b0;
    mark_idle(list);
    wait_cycles(300);
    foreach (list[i])
      used_queues[list[i]] = 1;
    incast_parked();
    incast_single();
  endtask

  // One queue alone in the wheel, in a bank that short bursts of returns
  // hold busy. At two cycles per slot a request that reports lateness 8 or
  // more had its release deferred, so CNT_DEFER counts at least one
  // deferral for each, whichever wheel lane took the release.
  task automatic incast_single();
    localparam int BANK = 13;
    localparam int C = 3;
    int list [$];
    int q;
    int deferred_requests;
    bit [15:0] value;

    set_slot_cycles(2);
    set_class(C, F_IMIN, 16'h0100);
    set_class(C, F_IMAX, 16'h0100);
    q = fresh_queue(C, BANK);
    list = {q};
    watch[q] = 1'b1;
    mark_active(list);
    wait_cycles(200);
    config_write(CNT_DEFER, 16'd0);
    request_log[q].delete();
    late_log[q].delete();
    for (int round = 0; round < 10; round++) begin
      return_bank = BANK;
      return_traffic = 1'b1;
      wait_cycles(40);
      return_traffic = 1'b0;
      return_bank = -1;
      wait_returns_drained();
      wait_cycles(120);
    end
    wait_cycles(100);
    config_read(CNT_DEFER, value);
    deferred_requests = 0;
    foreach (late_log[q][k])
      if (late_log[q][k] >= 8)
        deferred_requests++;
    $display("INFO incast single: queue %0d of bank %0d, %0d of %0d requests report 8 or more, CNT_DEFER %0d",
             q, BANK, deferred_requests, late_log[q].size(), value);
    if (deferred_requests == 0)
      fail($sformatf("queue %0d alone in busy bank %0d: no request reports a deferral", q, BANK));
    else if (value < deferred_requests)
      fail($sformatf("CNT_DEFER %0d with one queue in the wheel, below the %0d of its requests that report a deferral",
                     value, deferred_requests));
    watch[q] = 1'b0;
    mark_idle(list);
  endtask

  // Short bursts at two cycles per slot. A visit that waited less than 16
  // cycles reports at most 7 slots of its own, so a request that reports 8
  // or more had its release deferred at least once, and CNT_DEFER counts at
  // least one deferral for each.
  task automatic incast_short_bursts(int hot [$]);
    bit [15:0] value;
    int deferred_requests;

    set_slot_cycles(2);
    wait_cycles(600);
    config_write(CNT_DEFER, 16'd0);
    foreach (hot[i]) begin
      request_log[hot[i]].delete();
      late_log[hot[i]].delete();
    end
    for (int round = 0; round < 20; round++) begin
      return_bank = 5;
      return_traffic = 1'b1;
      wait_cycles(12);
      return_traffic = 1'b0;
      return_bank = -1;
      wait_cycles(288);
    end
    wait_returns_drained();
    wait_cycles(200);
    config_read(CNT_DEFER, value);
    deferred_requests = 0;
    foreach (hot[i])
      foreach (late_log[hot[i]][k])
        if (late_log[hot[i]][k] >= 8)
          deferred_requests++;
    $display("INFO incast: %0d requests of the busy bank report 8 or more after short bursts, CNT_DEFER %0d",
             deferred_requests, value);
    if (deferred_requests == 0 || value < deferred_requests)
      fail($sformatf("CNT_DEFER %0d after short bursts, below the %0d requests that report a deferral",
                     value, deferred_requests));
  endtask

  // Parked queues of one bank under an incast into it. The returns start
  // before the wake window of the parked queues opens and last a whole pass
  // of a busy bank's sweep (6,144 cycles) beyond their targets, and fast
  // queues of the bank add releases that fall late. LATE_SLOTS is written
  // low, which the base stepping ignores. In the base the returns beat every
  // wake, so the parked queues wake within a pass after the incast. In the
  // second stepping a wake past its target closes the bank like a late
  // release, so every parked queue must wake within the incast. Eight
  // cycles per slot keep a pass within 768 slots, so that no queue is woken
  // more than an interval after its target.
  //
  // A queue woken more than an interval late would catch up with visits
  // that report lateness 0, so only the visit after the wake is judged. Its
  // reported lateness must cover its delay, less the slots from the wake to
  // the visit and any time that the slot counter stood.
  task automatic incast_parked();
    localparam int BANK = 11;
    localparam int SLOT_CYCLES = 8;
    localparam int PARKED_SLOTS = 1030;
    localparam int PASS_CYCLES = 6144;
    localparam int WAKE_TO_VISIT = 4;
    int parked [$];
    int fast [$];
    bit [15:0] value;
    bit second;
    int slot0;
    int slot1;
    longint slot0_cycle;
    longint due;
    longint burst_start;
    longint burst_end;
    longint woken_last;
    int stood;
    int slots_late;
    int reported_late;

    set_slot_cycles(SLOT_CYCLES);
    config_write(RATE_CTRL, {4'd1, shadow[RATE_CTRL][11:0]});
    config_read(RATE_CTRL, value);
    second = value[15:12] == 4'd1;
    set_class(7, F_TARGET, reset_value(class_addr(7, F_TARGET)));
    set_class(7, F_IMIN, 16'(PARKED_SLOTS * 16));
    set_class(7, F_IMAX, 16'(PARKED_SLOTS * 16));
    for (int k = 0; k < 8; k++)
      parked.push_back(fresh_queue(7, BANK));
    for (int k = 0; k < 4; k++)
      fast.push_back(fresh_queue(k, BANK));
    foreach (parked[i]) begin
      watch[parked[i]] = 1'b1;
      request_log[parked[i]].delete();
      late_log[parked[i]].delete();
    end

    // The first visit still adds the reset interval of 64 slots, so the
    // second is the one that parks each queue
    mark_active(fast);
    mark_active(parked);
    wait_requests(parked, 2, 80 * SLOT_CYCLES);
    read_slot(slot0);
    slot0_cycle = cycle;
    due = 0;
    foreach (parked[i])
      if (request_log[parked[i]][1] > due)
        due = request_log[parked[i]][1];
    due += SLOT_CYCLES * PARKED_SLOTS;
    burst_start = due - SLOT_CYCLES * (512 + 16);
    burst_end = due + PASS_CYCLES + 30 * SLOT_CYCLES;

    while (cycle < burst_start)
      @(posedge clk);
    return_bank = BANK;
    return_traffic = 1'b1;
    while (cycle < burst_end)
      @(posedge clk);
    return_traffic = 1'b0;
    return_bank = -1;
    wait_requests(parked, 3, PASS_CYCLES);
    wait_returns_drained();
    read_slot(slot1);
    stood = int'(cycle - slot0_cycle) / SLOT_CYCLES - ring_diff(slot1, slot0, 14);
    if (stood < 0)
      stood = 0;

    woken_last = 0;
    slots_late = 0;
    reported_late = 0;
    foreach (parked[i]) begin
      int q;
      int delay;
      int early;
      q = parked[i];
      if (request_log[q].size() < 3)
        continue;
      // The activation sets NE to N no earlier than the cycle in which its
      // event was accepted, the first visit adds the reset interval of 64
      // slots and the second the parked interval, so the third visit's slot
      // starts more than (63 + PARKED_SLOTS) * SLOT_CYCLES cycles after that
      // cycle. The second visit is no reference: the insert search may place
      // it some slots after its target, and the third keeps to the target
      // all the same (interface specification, sections 6.4 to 6.6).
      early = int'(request_log[q][2] - enq_cycle[q]) / SLOT_CYCLES - (64 + PARKED_SLOTS);
      if (early < -1)
        fail($sformatf("parked queue %0d of bank %0d: visited %0d slots before its target", q, BANK, -early));
      delay = int'(request_log[q][2] - request_log[q][1]) / SLOT_CYCLES - PARKED_SLOTS;
      if (late_log[q][2] < 15 && late_log[q][2] < delay - WAKE_TO_VISIT - stood)
        fail($sformatf("parked queue %0d of bank %0d: visited %0d slots after its target, reports lateness %0d",
                       q, BANK, delay, late_log[q][2]));
      if (request_log[q][2] > woken_last)
        woken_last = request_log[q][2];
      if (delay > slots_late)
        slots_late = delay;
      if (late_log[q][2] > reported_late)
        reported_late = late_log[q][2];
    end
    config_read(CNT_DEFER, value);
    $display("FIGURE incast_parked_slots_late %0d", slots_late);
    $display("INFO incast parked: stepping %0d, last parked queue visited %0d cycles after the incast ended, up to %0d slots late, lateness reported up to %0d, slot counter stood %0d slots, CNT_DEFER %0d",
             second ? 2 : 1, woken_last - burst_end, slots_late, reported_late, stood, value);
    if (second && woken_last > burst_end)
      fail($sformatf("a parked queue of bank %0d was visited %0d cycles after the incast ended, with LATE_SLOTS 1",
                     BANK, woken_last - burst_end));

    foreach (parked[i])
      watch[parked[i]] = 1'b0;
    mark_idle(fast);
    mark_idle(parked);
    config_write(RATE_CTRL, reset_value(RATE_CTRL));
    wait_cycles(300);
  endtask

  // ==========================================================================
  // Test: both intake lanes on one bank
  // ==========================================================================
  // Lane 0 carries returns for the contested bank only. Lane 1 carries three
  // for that bank and then one for another bank, which waits behind them.
  // Each lane sends whenever it holds a credit, far above the bank's rate of
  // one operation in two cycles, and the lanes use disjoint queues so that
  // no return waits for one of its own queue. The lanes must take turns on
  // the bank, so lane 1 takes 40% to 60% of its grants. A credit marks the
  // record's entry into its intake window, and a full window refills only
  // the place that was granted, so the credits of contested records count
  // the bank's grants to within a window.
  //
  // With turns lane 1 takes the bank once in four cycles and frees four
  // records in three turns, so a record that finds seven ahead of it waits
  // about 24 cycles plus the credit path. SHARE_WAIT leaves two records of
  // margin.
  localparam int SHARE_WARM   = 200;
  localparam int SHARE_WINDOW = 2000;
  localparam int SHARE_WAIT   = 32;

  task automatic test_sharing();
    int other;
    int total;
    real share;
    longint outstanding_age;

    full_reset();
    contested_bank = 9;
    contested_credits = '{0, 0};
    longest_wait = '{0, 0};
    longest_other_wait = 0;
    lane_sent[0].delete();
    lane_sent[1].delete();
    lane_watch = 1'b1;

    share_start = cycle + SHARE_WARM;
    share_end = share_start + SHARE_WINDOW;
    other = 0;
    while (cycle < share_end) begin
      while (send_q[0].size() < 3)
        send_q[0].push_back(latency_item(lane_queue(0, contested_bank), $urandom_range(2000, 100)));
      while (send_q[1].size() < 3) begin
        int bank;
        bank = contested_bank;
        if (other == 3)
          bank = (contested_bank + 1 + $urandom_range(14)) % 16;
        other = (other + 1) % 4;
        send_q[1].push_back(latency_item(lane_queue(1, bank), $urandom_range(2000, 100)));
      end
      @(posedge clk);
    end

    // Records still waiting at the end of the window count with their age
    outstanding_age = 0;
    foreach (lane_sent[1][i])
      if (cycle - lane_sent[1][i].sent > outstanding_age)
        outstanding_age = cycle - lane_sent[1][i].sent;
    if (outstanding_age > longest_wait[1])
      longest_wait[1] = outstanding_age;
    foreach (lane_sent[1][i])
      if (!lane_sent[1][i].contested && cycle - lane_sent[1][i].sent > longest_other_wait)
        longest_other_wait = cycle - lane_sent[1][i].sent;

    total = contested_credits[0] + contested_credits[1];
    share = total > 0 ? real'(contested_credits[1]) / real'(total) : 0.0;
    $display("FIGURE lane1_contested_share %0.3f", share);
    $display("FIGURE lane1_longest_wait %0d", longest_wait[1]);
    $display("FIGURE lane1_other_bank_longest_wait %0d", longest_other_wait);
    $display("INFO sharing: bank %0d took %0d and %0d records of lanes 0 and 1 in %0d cycles (%0.3f per cycle), longest wait of lane 0 %0d cycles",
             contested_bank, contested_credits[0], contested_credits[1], SHARE_WINDOW,
             per_cycle(total, SHARE_WINDOW), longest_wait[0]);
    if (share < 0.4 || share > 0.6)
      fail($sformatf("lane 1 took %0d of %0d grants of saturated bank %0d (%0.3f), expected 40%% to 60%%",
                     contested_credits[1], total, contested_bank, share));
    if (longest_wait[1] > SHARE_WAIT)
      fail($sformatf("a return of lane 1 waited %0d cycles for its credit with bank %0d saturated, expected %0d at most",
                     longest_wait[1], contested_bank, SHARE_WAIT));

    send_q[0].delete();
    send_q[1].delete();
    wait_returns_drained();
    lane_watch = 1'b0;
  endtask

  // Lane 0 uses queues with bit 11 clear, lane 1 those with it set
  function automatic bit [11:0] lane_queue(int lane, int bank);
    bit [11:0] q;
    q = 12'($urandom);
    q[11] = 1'(lane);
    q[3:0] = 4'(bank) ^ q[7:4] ^ q[11:8];
    return q;
  endfunction

  // Bursts that begin at one cycle per slot and end at eight. A release of
  // the busy bank deferred in the first part is 16 slots or more late, so it
  // carries lateness 15 through every later deferral, and its first visit
  // after the burst reports 15 even though that visit is on time. Sixteen
  // more queues in the bank keep every place of the release windows in use.
  task automatic incast_slow_end(int hot [$]);
    int extra [$];
    int busy [$];
    int short_count;

    busy = hot;
    while (extra.size() < 16) begin
      int q;
      q = {$urandom_range(511), 3'($urandom_range(6))};
      q[7:4] = 4'd5 ^ q[3:0] ^ q[11:8];
      if (!(q inside {busy})) begin
        extra.push_back(q);
        busy.push_back(q);
        watch[q] = 1'b1;
      end
    end
    mark_active(extra);

    short_count = 0;
    for (int round = 0; round < 6; round++) begin
      longint burst;

      set_slot_cycles(1);
      wait_cycles(100);
      foreach (busy[i]) begin
        request_log[busy[i]].delete();
        late_log[busy[i]].delete();
      end
      burst = cycle;
      return_bank = 5;
      return_traffic = 1'b1;
      wait_cycles(300);
      set_slot_cycles(8);
      wait_cycles(300);
      return_traffic = 1'b0;
      return_bank = -1;
      wait_returns_drained();
      wait_cycles(400);

      foreach (busy[i]) begin
        int q;
        bit seen;
        q = busy[i];
        seen = 1'b0;
        foreach (request_log[q][k]) begin
          if (request_log[q][k] >= burst + 100) begin
            seen = 1'b1;
            if (late_log[q][k] != 15) begin
              short_count++;
              fail($sformatf("queue %0d of the busy bank: first request after slow-ending burst %0d reports lateness %0d, expected 15",
                             q, round, late_log[q][k]));
            end
            break;
          end
        end
        if (!seen)
          fail($sformatf("queue %0d of the busy bank: no request after slow-ending burst %0d", q, round));
      end
    end
    $display("INFO incast: %0d first requests after slow-ending bursts, %0d below lateness 15",
             6 * busy.size(), short_count);
    mark_idle(extra);
    foreach (extra[i])
      watch[extra[i]] = 1'b0;
  endtask

  // ==========================================================================
  // Test: request port stalls
  // ==========================================================================
  // Every eligible visit of an active queue adds one token and the request
  // takes them all, so with a fixed interval the counts of a queue add up to
  // the visits due between its activation and its idle event.
  task automatic test_stalls();
    int list [$];
    int slot0;
    longint cycle0;
    longint accepted [int];
    int slot1;
    longint cycle1;
    int tag;
    int total_low;
    int total_high;
    int total;

    full_reset();
    set_all_classes(F_IMIN, 16'h0400);
    set_all_classes(F_IMAX, 16'h0400);
    for (int k = 0; k < 100; k++)
      list.push_back(spread_queue(3 * k + 7));
    read_slot(slot0);
    cycle0 = cycle;
    foreach (list[i]) begin
      enqueue(2'b01, list[i]);
      wait_enqueue_drained();
      accepted[list[i]] = cycle;
    end

    // Random stalls, long stalls on both lanes and on one
    return_traffic = 1'b1;
    return_delay_max = 400;
    ready_mode[0] = 1;
    ready_mode[1] = 1;
    ready_percent = 50;
    wait_cycles(2000);
    ready_mode[0] = 2;
    ready_mode[1] = 2;
    for (int k = 0; k < 12; k++)
      config_send(1'b0, 13'($urandom_range(13'h04F)), 16'd0, -1, tag);
    wait_cycles(1000);
    ready_mode[1] = 0;
    wait_cycles(1500);
    ready_mode[0] = 1;
    ready_mode[1] = 1;
    ready_percent = 70;
    for (int k = 0; k < 12; k++)
      config_send(1'b0, 13'($urandom_range(13'h04F)), 16'd0, -1, tag);
    wait_cycles(1000);
    ready_mode[0] = 0;
    ready_mode[1] = 0;
    return_traffic = 1'b0;
    wait_returns_drained();
    wait_responses_drained();
    wait_cycles(2000);

    // Idle events in a quiet phase, with the slot counter read just before
    read_slot(slot1);
    cycle1 = cycle;
    total = 0;
    total_low = 0;
    total_high = 0;
    foreach (list[i]) begin
      int q;
      int slot_active;
      int slot_idle;
      int low;
      int high;
      q = list[i];
      enqueue(2'b10, q);
      wait_enqueue_drained();
      slot_active = int'(accepted[q] - cycle0) / 2;
      slot_idle = ring_diff(slot1, slot0, 14) + int'(cycle - cycle1) / 2;
      low = (slot_idle - slot_active - 16) / 64 + 1;
      high = (slot_idle - slot_active + 8) / 64 + 1;
      total += token_sum[q];
      total_low += low;
      total_high += high;
      if (token_sum[q] < low || token_sum[q] > high)
        fail($sformatf("queue %0d: counts add up to %0d, visits due %0d to %0d", q, token_sum[q], low, high));
    end
    $display("INFO stalls: %0d tokens issued, %0d to %0d due", total, total_low, total_high);
    wait_cycles(300);
  endtask

  // ==========================================================================
  // Test: every queue scheduled, full wheel
  // ==========================================================================
  task automatic test_fullwheel();
    int list [$];
    longint start;
    longint requests0;
    real rate;
    int missing;

    full_reset();
    set_all_classes(F_TARGET, 16'd0);
    set_all_classes(F_IMIN, 16'h0080);
    set_all_classes(F_IMAX, 16'h0080);
    set_slot_cycles(15);
    for (int q = 0; q < QUEUES; q++)
      list.push_back(spread_queue(q));
    mark_active(list);
    wait_cycles(6000);

    // Inserts into the slot just released, at full rate
    set_slot_cycles(1);
    wait_cycles(2000);
    clear_stats();
    start = cycle;
    requests0 = requests_seen;
    wait_cycles(6000);
    rate = per_cycle(requests_seen - requests0, cycle - start);
    $display("INFO full wheel: %0.3f requests per cycle", rate);
    if (rate < 1.8)
      fail($sformatf("full wheel: %0.3f requests per cycle, below 1.8", rate));
    missing = 0;
    for (int q = 0; q < QUEUES; q++) begin
      if (request_count[q] < 2) begin
        if (missing < 5)
          fail($sformatf("full wheel: queue %0d has %0d requests in 6,000 cycles, expected 2 or more", q, request_count[q]));
        missing++;
      end
    end
    if (missing > 0)
      $display("INFO full wheel: %0d queues served fewer than twice", missing);
  endtask

  // ==========================================================================
  // Test: uniform traffic at the parking distance
  // ==========================================================================
  // 2,048 queues at 569 slots and 4,096 queues at 1,138 slots offer 2,048 /
  // 1,138 = 1.7996 releases per cycle at two cycles per slot. At 569 slots
  // every target lies in the wheel. At 1,138 slots every visit on time parks
  // its queue and a wake inserts it again. +queues=, +slots= and
  // +slot_cycles= run one case alone, for example 4,096 queues at 2,276
  // slots of one cycle.
  task automatic test_intervals();
    int queues;
    int slots;
    int slot_cycles;

    queues = 0;
    slots = 0;
    slot_cycles = 2;
    void'($value$plusargs("queues=%d", queues));
    void'($value$plusargs("slots=%d", slots));
    void'($value$plusargs("slot_cycles=%d", slot_cycles));
    if (slots > 0) begin
      interval_load(queues, slots, slot_cycles, $sformatf("queues_%0d_at_%0d_by_%0d", queues, slots, slot_cycles));
      return;
    end
    if (queues != 4096)
      interval_load(2048, 569, 2, "queues_2048_at_569");
    if (queues != 2048)
      interval_load(4096, 1138, 2, "queues_4096_at_1138");
  endtask

  // Figures of the last interval load, for a wrapping bench
  real        load_returns_rate;
  real        load_requests_rate;

  task automatic interval_load(int count, int slots, int slot_cycles, string name);
    int queues [$];
    int period;
    int window;
    int starved;
    longint start;
    longint returns0;
    longint requests0;
    real offered;
    real floor;
    real returns_rate;
    real requests_rate;

    full_reset();
    set_slot_cycles(slot_cycles);
    set_all_classes(F_IMIN, 16'(slots * 16));
    set_all_classes(F_IMAX, 16'(slots * 16));
    for (int k = 0; k < count; k++)
      queues.push_back(spread_queue(k));
    mark_active(queues);

    // Activation at one event per cycle spreads the queues unevenly over an
    // interval, so warm-up and window are whole intervals.
    period = slot_cycles * slots;
    window = period * ((4500 + period - 1) / period);
    return_traffic = 1'b1;
    enq_pool = queues;
    enq_traffic = 1'b1;
    enq_percent = 20;
    wait_cycles(2 * period);
    clear_stats();
    start = cycle;
    returns0 = returns_sent;
    requests0 = requests_seen;
    wait_cycles(window);
    returns_rate = per_cycle(returns_sent - returns0, cycle - start);
    requests_rate = per_cycle(requests_seen - requests0, cycle - start);
    load_returns_rate = returns_rate;
    load_requests_rate = requests_rate;
    $display("FIGURE %s_returns_per_cycle %0.3f", name, returns_rate);
    $display("FIGURE %s_requests_per_cycle %0.3f", name, requests_rate);

    starved = 0;
    foreach (queues[i])
      if (request_count[queues[i]] == 0)
        starved++;
    $display("INFO intervals: %0d queues at %0d slots of %0d cycles, %0d without a request in %0d cycles, lateness 0 to 15: %p",
             count, slots, slot_cycles, starved, window, late_histogram);

    // A window of whole intervals shows no more requests than are offered,
    // so a load of 1.7996 (1.8 at two decimals) is held to 1.795, and a load
    // of 1.8 or more to 1.8.
    offered = per_cycle(count, period);
    floor = (offered < 1.8) ? 1.795 : 1.8;
    if (returns_rate < 1.8)
      fail($sformatf("%0d queues at %0d slots: returns per cycle %0.3f below 1.8", count, slots, returns_rate));
    if (requests_rate < floor)
      fail($sformatf("%0d queues at %0d slots: requests per cycle %0.3f below %0.3f, with %0.4f offered",
                     count, slots, requests_rate, floor, offered));
    if (starved > 0)
      fail($sformatf("%0d queues at %0d slots: %0d queues without a request in %0d cycles, two intervals or more",
                     count, slots, starved, window));

    return_traffic = 1'b0;
    enq_traffic = 1'b0;
    wait_enqueue_drained();
    wait_returns_drained();
    mark_idle(queues);
    wait_cycles(400);
  endtask

  // ==========================================================================
  // Test: rate falls under congestion; a fast queue in a full wheel
  // ==========================================================================
  task automatic test_fastqueue();
    int list [$];
    int others [$];
    int fast;
    longint start;
    longint requests0;
    real rate;
    int waited;
    longint first;

    full_reset();
    set_all_classes(F_TARGET, 16'd0);
    set_all_classes(F_WEIGHT, 16'd0);
    set_all_classes(F_DEC_GAIN, 16'd255);

    // Every queue far above target, then active
    for (int q = 0; q < QUEUES; q++)
      send_q[q % 2].push_back(latency_item(12'(q), 5000));
    wait_returns_drained();
    for (int q = 0; q < QUEUES; q++)
      list.push_back(spread_queue(q));
    mark_active(list);
    wait_cycles(600);
    start = cycle;
    requests0 = requests_seen;
    wait_cycles(8192);
    rate = per_cycle(requests_seen - requests0, cycle - start);
    $display("INFO congestion: %0.3f requests per cycle with every queue above target", rate);
    if (rate >= 0.6)
      fail($sformatf("every queue above target: %0.3f requests per cycle, expected below 0.6", rate));

    // One fast queue among 4,095 scheduled slow ones
    fast = 12'h123;
    foreach (list[i])
      if (list[i] != fast)
        others.push_back(list[i]);
    mark_idle(others);
    set_class(3, F_IMIN, 16'h0080);
    set_class(3, F_IMAX, 16'h0080);
    watch[fast] = 1'b1;
    request_log[fast].delete();
    first_request_wait(fast, 12000, waited);
    if (waited < 0) begin
      fail($sformatf("fast queue %0d: no request within 12,000 cycles", fast));
      return;
    end
    // The visit that takes the new interval may still add the old one to NE
    first_request_wait(fast, 12000, waited);
    if (waited < 0) begin
      fail($sformatf("fast queue %0d: one request, then none within 12,000 cycles", fast));
      return;
    end
    request_log[fast].delete();
    request_log[fast].push_back(cycle);
    first = cycle;
    for (int k = 0; k < 8; k++) begin
      first_request_wait(fast, 3000, waited);
      if (waited < 0)
        break;
    end
    $display("INFO fast queue: %0d requests in %0d cycles after its first eligible visit, interval 8 slots",
             request_log[fast].size() - 1, cycle - first);
    if (request_log[fast].size() < 9 || cycle - first > 8 * 64)
      fail($sformatf("fast queue %0d (8-slot interval, 4,095 slow queues scheduled): %0d requests in %0d cycles, expected one per 16 cycles",
                     fast, request_log[fast].size() - 1, cycle - first));
  endtask

  // ==========================================================================
  // Test: parked queues
  // ==========================================================================
  // Queues whose targets lie more than 1,023 slots ahead leave the wheel
  // between visits and are woken by the bank sweep. The phases run without a
  // reset between them, so the slot counter and NE wrap on the way.
  int used_queues [int];

  function automatic int fresh_queue(int c, int bank);
    int q;
    do begin
      q = {$urandom_range(511), 3'(c)};
      if (bank >= 0)
        q[7:4] = 4'(bank) ^ q[3:0] ^ q[11:8];
    end while (used_queues.exists(q));
    used_queues[q] = 1;
    return q;
  endfunction

  task automatic wait_requests(int queues [$], int n, int limit);
    int waited;
    waited = 0;
    foreach (queues[i]) begin
      while (request_log[queues[i]].size() < n) begin
        @(posedge clk);
        waited++;
        if (waited > limit) begin
          fail($sformatf("queue %0d: %0d requests, %0d expected within %0d cycles",
                         queues[i], request_log[queues[i]].size(), n, limit));
          return;
        end
      end
    end
  endtask

  task automatic test_parking();
    full_reset();
    parking_periods();
    parking_idle();
    parking_returns();
    parking_contention();
    parking_alone();
    parking_peeked_returns();
    parking_peeked_wakes();
    full_reset();
    parking_flag();

    // Every queue active at 1,125 slots of two cycles, with returns at full
    // rate, so that every visit on time parks its queue. This offers 4,096 /
    // 2,250 = 1.820 requests per cycle, because the 1.7996 of 1,138 slots
    // would leave no margin above the 1.8 that the figures must show.
    interval_load(4096, 1125, 2, "parked");
  endtask

  // Returns at full rate into one bank, the same records every time
  task automatic bank_burst(int bank, output longint cycles);
    longint start;
    for (int k = 0; k < 192; k++) begin
      bit [11:0] q;
      q[11:4] = 8'(k % 24 + 16);
      q[3:0] = 4'(bank) ^ q[7:4] ^ q[11:8];
      used_queues[int'(q)] = 1;
      send_q[k % 2].push_back(latency_item(q, 300 + k));
    end
    start = cycle;
    wait_returns_drained();
    cycles = cycle - start;
  endtask

  // The parked flag of a bank must clear once its parked queue has left and
  // a pass has found nothing. A bank whose flag is clear is not peeked, so it
  // serves a saturating burst exactly as fast as before anything parked there.
  task automatic parking_flag();
    localparam int C = 5;
    int banks [2] = '{12, 7};
    int parked [$];
    longint first_burst [2];
    longint last_burst [2];

    set_slot_cycles(1);
    set_class(C, F_BURST, 16'd1);
    set_class(C, F_IMIN, 16'h4100);
    set_class(C, F_IMAX, 16'h4100);
    foreach (banks[i]) begin
      bank_burst(banks[i], first_burst[i]);
      wait_cycles(100);
    end

    // Parked at the second visit, 1,040 slots ahead, and gone after the wake
    foreach (banks[i])
      parked.push_back(fresh_queue(C, banks[i]));
    mark_active(parked);
    wait_cycles(300);
    mark_idle(parked);
    wait_cycles(2000);

    foreach (banks[i]) begin
      bank_burst(banks[i], last_burst[i]);
      wait_cycles(100);
      if (last_burst[i] != first_burst[i])
        fail($sformatf("bank %0d: burst took %0d cycles after its parked queue left, %0d before any queue parked",
                       banks[i], last_burst[i], first_burst[i]));
    end
    $display("INFO parked flag: bursts of banks 12 and 7 took %0d and %0d cycles", last_burst[0], last_burst[1]);
    set_class(C, F_BURST, 16'd8);
  endtask

  // Intervals on both sides of the parking distance of 1,023 slots, up to
  // the largest
  task automatic parking_periods();
    bit [15:0] intervals [8] = '{16'h2588, 16'h3FF0, 16'h3FFC, 16'h4000, 16'h4010, 16'h5DC0, 16'hAAAB, 16'hFFFF};
    int list [$];
    longint start;

    set_slot_cycles(1);
    for (int c = 0; c < 8; c++) begin
      set_class(c, F_IMIN, intervals[c]);
      set_class(c, F_IMAX, intervals[c]);
    end
    for (int k = 0; k < 48; k++) begin
      int q;
      q = fresh_queue(k % 8, k % 16);
      list.push_back(q);
      track_start(12'(q), intervals[k % 8], 1, 1'b0);
    end
    track_cycles = 1;
    track_early = 3;
    track_slack = 4;
    track_miss = 64;
    mark_active(list);
    start = cycle;
    wait_cycles(3 * 4096 + 400);

    // A quiet bank is swept every 256 cycles, so each wake comes before its
    // target. At one cycle per slot a grant one cycle late still reports 1.
    foreach (list[i]) begin
      longint expected;
      expected = ((cycle - start - 200) * 16) / intervals[i % 8];
      if (track_step[list[i]] < expected - 1)
        fail($sformatf("queue %0d (interval 0x%04h): %0d requests after the reference, expected %0d",
                       list[i], intervals[i % 8], track_step[list[i]], expected));
    end
    if (track_late_worst > 1)
      fail($sformatf("a request of a parked queue in a quiet wheel reports lateness %0d", track_late_worst));
    track_stop();
    mark_idle(list);
  endtask

  // Idle and active events while a queue is parked
  task automatic parking_idle();
    localparam bit [15:0] INTERVAL = 16'h5DC0;
    int idle_then_active [$];
    int idle_one_visit [$];
    int idle_until_left [$];
    int all [$];
    longint base;

    set_slot_cycles(2);
    set_class(2, F_IMIN, INTERVAL);
    set_class(2, F_IMAX, INTERVAL);
    set_class(2, F_BURST, 16'd2);
    for (int k = 0; k < 10; k++)
      idle_then_active.push_back(fresh_queue(2, k));
    for (int k = 0; k < 6; k++) begin
      idle_one_visit.push_back(fresh_queue(2, k + 10));
      idle_until_left.push_back(fresh_queue(2, (k + 3) % 16));
    end
    all = {idle_then_active, idle_one_visit, idle_until_left};
    foreach (all[i]) begin
      watch[all[i]] = 1'b1;
      request_log[all[i]].delete();
      count_log[all[i]].delete();
      track_start(12'(all[i]), INTERVAL, 1, 1'b1);
    end
    track_cycles = 2;
    track_early = 3;
    track_slack = 6;
    mark_active(all);
    wait_requests(all, 2, 600);
    base = 0;
    foreach (all[i])
      if (request_log[all[i]][1] > base)
        base = request_log[all[i]][1];

    // All parked now, next visit 3,000 cycles after the second request
    mark_idle(all);
    for (int k = 0; k < 10; k++) begin
      int group [$];
      while (cycle < base + 100 + 270 * k)
        @(posedge clk);
      group = {idle_then_active[k]};
      mark_active(group);
    end
    while (cycle < base + 3400)
      @(posedge clk);
    foreach (idle_then_active[i]) begin
      int q;
      q = idle_then_active[i];
      if (request_log[q].size() != 3 || count_log[q][2] != 1)
        fail($sformatf("queue %0d marked idle and active while parked: %0d requests, last count %0d, expected 3 and 1",
                       q, request_log[q].size(), count_log[q][count_log[q].size() - 1]));
    end
    mark_idle(idle_then_active);

    // One idle visit adds a token and keeps the queue parked
    mark_active(idle_one_visit);
    while (cycle < base + 6400)
      @(posedge clk);
    foreach (idle_one_visit[i]) begin
      int q;
      q = idle_one_visit[i];
      if (request_log[q].size() != 3 || count_log[q][2] != 2)
        fail($sformatf("queue %0d active again after one idle visit: %0d requests, last count %0d, expected 3 and 2",
                       q, request_log[q].size(), count_log[q][count_log[q].size() - 1]));
    end
    mark_idle(idle_one_visit);

    // Two idle visits fill BURST, so the queue has left and is inserted at once
    foreach (idle_until_left[i]) begin
      int q;
      int waited;
      int group [$];
      q = idle_until_left[i];
      track[q] = 1'b0;
      if (request_log[q].size() != 2)
        fail($sformatf("idle queue %0d: %0d requests, expected 2", q, request_log[q].size()));
      group = {q};
      mark_active(group);
      first_request_wait(q, 100, waited);
      if (waited < 0 || count_log[q][count_log[q].size() - 1] != 2)
        fail($sformatf("queue %0d active again after leaving the wheel: no request with count 2 within 100 cycles", q));
    end
    mark_idle(idle_until_left);
    foreach (all[i])
      watch[all[i]] = 1'b0;
    track_stop();
  endtask

  // Returns to parked queues, before and across their wake. At WEIGHT 8
  // every sample moves the average by about a 256th of the distance, so a
  // sample lost to a wake written over it shows in the next interval.
  task automatic parking_returns();
    localparam bit [15:0] TARGET = 16'h0100;
    localparam bit [15:0] INTERVAL = 16'h44C0;
    localparam int RETURNS = 24;
    int list [$];
    longint second [int];
    longint last;

    set_slot_cycles(1);
    set_class(5, F_WEIGHT, 16'd8);
    set_class(5, F_TARGET, TARGET);
    set_class(5, F_DEC_GAIN, 16'd4);
    set_class(5, F_IMIN, INTERVAL);
    set_class(5, F_IMAX, 16'hFA00);
    for (int k = 0; k < 16; k++)
      list.push_back(fresh_queue(5, k));
    foreach (list[i]) begin
      watch[list[i]] = 1'b1;
      request_log[list[i]].delete();
    end
    mark_active(list);
    wait_requests(list, 2, 400);
    last = 0;
    foreach (list[i]) begin
      second[list[i]] = request_log[list[i]][1];
      if (second[list[i]] > last)
        last = second[list[i]];
    end

    // Samples of 4,095 counts from 300 to 1,036 cycles after the second
    // request, across the wake that comes about 500 slots before the target
    while (cycle < last + 1050) begin
      foreach (list[i]) begin
        longint offset;
        offset = cycle - second[list[i]] - 300;
        if (offset >= 0 && offset % 32 == 0 && offset / 32 < RETURNS)
          send_q[i % 2].push_back(latency_item(12'(list[i]), 4095));
      end
      @(posedge clk);
    end
    wait_requests(list, 5, 5000);

    // 1,100 slots twice, then the interval that the raised average gives
    foreach (list[i]) begin
      int q;
      bit [15:0] low;
      bit [15:0] high;
      longint gaps [3];
      q = list[i];
      if (request_log[q].size() < 5)
        continue;
      for (int k = 0; k < 3; k++)
        gaps[k] = request_log[q][k + 2] - request_log[q][k + 1];
      low = aimd(INTERVAL, avg_model[q], TARGET, 8'(shadow[8 * 5 + F_ADD_STEP]), 8'd4, INTERVAL, 16'hFA00, 20'd0);
      high = aimd(INTERVAL, avg_model[q], TARGET, 8'(shadow[8 * 5 + F_ADD_STEP]), 8'd4, INTERVAL, 16'hFA00, 20'hFFFFF);
      if (gaps[0] < 1100 - 6 || gaps[0] > 1100 + 6 || gaps[1] < 1100 - 6 || gaps[1] > 1100 + 6)
        fail($sformatf("queue %0d: request gaps %0d and %0d cycles while parked, expected 1,100", q, gaps[0], gaps[1]));
      else if (gaps[2] < (int'(low) >> 4) - 6 || gaps[2] > ((int'(high) + 15) >> 4) + 6)
        fail($sformatf("queue %0d: gap %0d cycles after %0d returns while parked, the model average 0x%04h gives interval 0x%04h",
                       q, gaps[2], RETURNS, avg_model[q], low));
    end
    mark_idle(list);
    foreach (list[i])
      watch[list[i]] = 1'b0;
  endtask

  // Parked queues under full return traffic. Bursts into one bank keep its
  // port busy for 800 slots, so its sweep wakes some queues after their
  // targets and their requests carry the lateness.
  task automatic parking_contention();
    int intervals [8] = '{1100, 1300, 1600, 2000, 2400, 2800, 3400, 4000};
    int list [$];
    bit done;

    set_slot_cycles(2);
    for (int c = 0; c < 8; c++) begin
      set_class(c, F_IMIN, 16'(intervals[c] * 16));
      set_class(c, F_IMAX, 16'(intervals[c] * 16));
      set_class(c, F_BURST, 16'd8);
    end
    for (int k = 0; k < 256; k++) begin
      int q;
      q = fresh_queue(k % 8, k % 16);
      list.push_back(q);
      track_start(12'(q), intervals[k % 8] * 16, 1, 1'b0);
    end
    track_cycles = 2;
    track_early = 4;
    track_slack = 24;
    track_miss = 3000;
    mark_active(list);
    wait_cycles(400);

    return_traffic = 1'b1;
    enq_pool = list;
    enq_traffic = 1'b1;
    enq_percent = 20;
    done = 1'b0;
    fork
      begin
        for (int round = 0; round < 4; round++) begin
          wait_cycles(2500);
          return_bank = (round * 7 + 3) % 16;
          wait_cycles(1600);
          return_bank = -1;
        end
        done = 1'b1;
      end
      watch_slot_counter(done);
    join
    return_traffic = 1'b0;
    enq_traffic = 1'b0;
    wait_enqueue_drained();
    wait_returns_drained();
    foreach (list[i]) begin
      int expected;
      expected = (4 * 4100 / 2) / intervals[i % 8];
      if (track_step[list[i]] < expected - 1)
        fail($sformatf("queue %0d (interval %0d slots): %0d requests under traffic, expected %0d",
                       list[i], intervals[i % 8], track_step[list[i]], expected));
    end
    if (track_late == 0)
      fail("no request of a parked queue reports lateness, though its bank was held busy");
    track_stop();
    mark_idle(list);
    wait_cycles(200);
  endtask

  // One parked queue in each bank, which no other write parks, under
  // returns to other queues that keep every bank busy at times. Each sweep
  // must stay on through its passes for the one queue it holds.
  task automatic parking_alone();
    int list [$];
    bit done;

    full_reset();
    set_slot_cycles(1);
    set_class(6, F_IMIN, 16'h7D00);
    set_class(6, F_IMAX, 16'h7D00);
    for (int b = 0; b < 16; b++) begin
      int q;
      q = fresh_queue(6, b);
      list.push_back(q);
      track_start(12'(q), 16'h7D00, 1, 1'b0);
    end
    track_cycles = 1;
    track_early = 4;
    track_slack = 32;
    track_miss = 1200;
    track_quiet = 1'b1;
    mark_active(list);
    wait_cycles(200);
    return_traffic = 1'b1;
    done = 1'b0;
    fork
      begin
        wait_cycles(6 * 2000 + 600);
        done = 1'b1;
      end
      watch_slot_counter(done);
    join
    return_traffic = 1'b0;
    wait_returns_drained();
    foreach (list[i])
      if (track_step[list[i]] < 5)
        fail($sformatf("queue %0d, alone parked in bank %0d: %0d requests after the reference, expected 6",
                       list[i], bank_of(12'(list[i])), track_step[list[i]]));
    track_quiet = 1'b0;
    track_stop();
    mark_idle(list);
  endtask

  // ==========================================================================
  // Test: intake writes behind the peek of a parked queue
  // ==========================================================================
  // A bank that takes one return in every third cycle, always on the same
  // lane, is free in one cycle of three, and each free cycle is followed by
  // a write. Its sweep then peeks one word in three cycles, and the peek
  // that raises a parked queue has the write of a queue of its bank right
  // behind it. A group lists up to six banks in lane order: entries 0 to 2
  // take lane 0 in the first three cycles of a round, entries 3 to 5 lane 1
  // (-1 for none).
  localparam bit [15:0] PEEK_INTERVAL = 16'h4200;
  localparam bit [15:0] PEEK_AVERAGE  = 16'h4000;
  localparam bit [15:0] PEEK_TARGET   = 16'h3F7E;
  localparam int        PEEK_TRIALS   = 3;
  localparam int        PEEK_STAGGER  = 1010;
  localparam int        PEEK_SPACING  = 15;

  int         peek_first [16];
  int         peek_second [16];
  int         peek_filler [16];
  bit [15:0]  peek_average [int][$];

  function automatic bit [11:0] queue_at(int bank, bit [7:0] word);
    return {word, 4'(bank) ^ word[3:0] ^ word[7:4]};
  endfunction

  // Return k of a bank goes to its first queue when k % 4 is phase, to its
  // second queue two returns later, and to its filler otherwise. A bank
  // without a filler sends every return to its first queue. Samples take
  // an average up to PEEK_AVERAGE and then keep it within 64 of it.
  function automatic ret_item_t peek_return(int bank, int k, int phase);
    int queue;
    int delay;
    if (peek_filler[bank] < 0 || k % 4 == phase)
      queue = peek_first[bank];
    else if (k % 4 == (phase + 2) % 4)
      queue = peek_second[bank];
    else
      return latency_item(12'(peek_filler[bank]), 500);
    if (avg_model[queue] < PEEK_AVERAGE - 16'd1024)
      delay = 4095;
    else if (avg_model[queue] < PEEK_AVERAGE)
      delay = 2048;
    else
      delay = 0;
    return latency_item(12'(queue), delay);
  endfunction

  task automatic peek_stream(int group [6], int phase, int rounds);
    for (int k = 0; k < rounds; k++)
      for (int slot = 0; slot < 3; slot++) begin
        @(posedge clk);
        for (int l = 0; l < 2; l++)
          if (group[3 * l + slot] >= 0)
            send_q[l].push_back(peek_return(group[3 * l + slot], k, phase));
      end
  endtask

  // Average of each queue at each of its visits. No return of these queues
  // is near a visit, so a cycle late is exact.
  task automatic peek_log(int queues [$], ref bit done);
    while (!done) begin
      @(posedge clk);
      foreach (queues[i])
        while (peek_average[queues[i]].size() < request_log[queues[i]].size())
          peek_average[queues[i]].push_back(avg_model[queues[i]]);
    end
  endtask

  function automatic int group_banks(int group [6]);
    int n;
    n = 0;
    foreach (group[i])
      if (group[i] >= 0)
        n++;
    return n;
  endfunction

  // One stream per interval, from before the first queue's target can be
  // raised until one pass of 256 peeks after it, and 16 more peeks for the
  // second queue. A bank stops sweeping at most two passes after its last
  // wake, so every parking visit after the first finds its counter stopped
  // at the same word. With every stream started at the same offset
  // modulo 4 cycles from the lead's visit, the raising peek of the first
  // queue falls on the same return of the pattern in each such interval.
  // The second queue lies 15 words on, with its target 16 slots (16 rounds)
  // later, so it is raised 16 rounds after the first, at the same place
  // modulo 4, the first queue's wake taking one round. Had the first not
  // been raised, the second's word would come one round early and not be
  // near either. The phases of intervals 1 and 2 then put each of the four
  // returns of a pattern behind the raising peek of one queue.
  task automatic peek_trials(int group [6], longint at);
    int lead;
    int spread;
    int queues [$];
    bit [15:0] interval;

    lead = peek_first[group[0]];
    spread = 6 * (group_banks(group) - 1);
    foreach (group[i])
      if (group[i] >= 0) begin
        queues.push_back(peek_first[group[i]]);
        queues.push_back(peek_second[group[i]]);
      end

    // First queues two slots apart, each second queue 16 slots after its first
    while (cycle < at)
      @(posedge clk);
    foreach (group[i])
      if (group[i] >= 0) begin
        enqueue(2'b01, peek_first[group[i]]);
        wait_cycles(6);
      end
    while (cycle < at + 48)
      @(posedge clk);
    foreach (group[i])
      if (group[i] >= 0) begin
        enqueue(2'b01, peek_second[group[i]]);
        wait_cycles(6);
      end

    interval = PEEK_INTERVAL;
    for (int k = 0; k < PEEK_TRIALS; k++) begin
      longint visit;
      longint target;
      longint start;
      longint finish;
      wait_requests('{lead}, k + 2, 20000);
      @(posedge clk);
      visit = request_log[lead][k + 1];
      if (k >= 2)
        interval = aimd(interval, peek_average[lead][k], PEEK_TARGET, 8'd0, 8'd16, PEEK_INTERVAL, 16'hFFFF, 20'd0);
      target = visit + 3 * ((int'(interval) + 15) >> 4);
      start = visit + ((target - 3 * 513 - 12 - visit) / 4) * 4;
      finish = target + spread - 3 * 495 + 3 + 768 + 3 * (PEEK_SPACING + 1) + 20;
      if (cycle > start)
        fail($sformatf("returns to bank %0d could not start before cycle %0d", group[0], start));
      while (cycle < start)
        @(posedge clk);
      peek_stream(group, k % 2, ((int'(finish - start) / 3 + 3) / 4) * 4);
    end
    wait_requests(queues, PEEK_TRIALS + 4, 30000);
  endtask

  // A return written in the cycle after the raising peek must reach the
  // woken record. Lost, it leaves the average about 64 off the model's,
  // which moves the interval set at the next visit by about 16 slots at
  // DEC_GAIN 16, seen in the gap two visits later.
  task automatic parking_peeked_returns();
    int groups [3][6] = '{'{12, 13, -1, 14, 15, -1}, '{0, 1, 2, 3, 4, 5}, '{6, 7, 8, 9, 10, 11}};
    int queues [$];
    bit done;
    longint start;

    full_reset();
    set_slot_cycles(3);
    set_all_classes(F_WEIGHT, 16'd8);
    set_all_classes(F_TARGET, PEEK_TARGET);
    set_all_classes(F_ADD_STEP, 16'd0);
    set_all_classes(F_DEC_GAIN, 16'd16);
    set_all_classes(F_BURST, 16'd1);
    set_all_classes(F_IMIN, PEEK_INTERVAL);

    for (int b = 0; b < 16; b++) begin
      bit [11:0] second;
      do begin
        peek_first[b] = fresh_queue($urandom_range(7), b);
        second = queue_at(b, 8'(peek_first[b] >> 4) + 8'(PEEK_SPACING));
      end while (used_queues.exists(int'(second)));
      used_queues[int'(second)] = 1;
      peek_second[b] = second;
      peek_filler[b] = fresh_queue($urandom_range(7), b);
      queues.push_back(peek_first[b]);
      queues.push_back(peek_second[b]);
    end
    foreach (queues[i]) begin
      watch[queues[i]] = 1'b1;
      request_log[queues[i]].delete();
      peek_average[queues[i]].delete();
    end

    // Groups PEEK_STAGGER cycles apart. The four-bank group goes first, and
    // the free cycle that it leaves on each lane in every round carries the
    // enqueue events of the last group.
    start = cycle;
    done = 1'b0;
    fork
      begin
        fork
          peek_trials(groups[0], start);
          peek_trials(groups[1], start + PEEK_STAGGER);
          peek_trials(groups[2], start + 2 * PEEK_STAGGER);
        join
        done = 1'b1;
      end
      peek_log(queues, done);
    join

    foreach (queues[i]) begin
      int q;
      bit [15:0] low;
      bit [15:0] high;
      q = queues[i];
      if (request_log[q].size() < PEEK_TRIALS + 4)
        continue;
      low = PEEK_INTERVAL;
      high = PEEK_INTERVAL;
      for (int v = 2; v < PEEK_TRIALS + 2; v++) begin
        longint gap;
        low = aimd(low, peek_average[q][v], PEEK_TARGET, 8'd0, 8'd16, PEEK_INTERVAL, 16'hFFFF, 20'd0);
        high = aimd(high, peek_average[q][v], PEEK_TARGET, 8'd0, 8'd16, PEEK_INTERVAL, 16'hFFFF, 20'hFFFFF);
        gap = request_log[q][v + 2] - request_log[q][v + 1];
        if (gap < 3 * (int'(low) >> 4) - 6 || gap > 3 * ((int'(high) + 15) >> 4) + 6) begin
          fail($sformatf("queue %0d (bank %0d): gap %0d cycles after visit %0d, the model average 0x%04h at visit %0d gives %0d to %0d",
                         q, bank_of(12'(q)), gap, v + 2, peek_average[q][v], v + 1,
                         3 * (int'(low) >> 4), 3 * ((int'(high) + 15) >> 4)));
          break;
        end
      end
    end
    $display("INFO peeked returns: %0d parked queues, %0d visits each", queues.size(), PEEK_TRIALS + 4);
    mark_idle(queues);
    foreach (queues[i])
      watch[queues[i]] = 1'b0;
  endtask

  // Here the first queue of a bank takes every return, so every peek of its
  // word, raising or repeated, has its write behind it. Once woken, its
  // window holds the wake of a second parked queue of the bank until the
  // returns stop. That queue lies just before the first in the order of the
  // sweep, and its target comes 50 slots after the returns stop, so it is
  // late unless the sweep went past the first queue's word while they ran.
  // Each group has its own pair of classes, whose intervals put the groups'
  // returns one after the other.
  task automatic parking_peeked_wakes();
    localparam int BEHIND = 448;
    int groups [3][6] = '{'{0, 1, 2, 3, 4, 5}, '{6, 7, 8, 9, 10, 11}, '{12, 13, -1, 14, 15, -1}};
    int slots [3] = '{1040, 2000, 2960};
    int victims [16];
    int queues [$];

    full_reset();
    set_slot_cycles(2);
    for (int g = 0; g < 3; g++) begin
      set_class(2 * g, F_IMIN, 16'(16 * slots[g]));
      set_class(2 * g, F_IMAX, 16'(16 * slots[g]));
      set_class(2 * g + 1, F_IMIN, 16'(16 * (slots[g] + BEHIND)));
      set_class(2 * g + 1, F_IMAX, 16'(16 * (slots[g] + BEHIND)));
    end
    for (int g = 0; g < 3; g++)
      for (int i = 0; i < 6; i++) begin
        int b;
        bit [11:0] q;
        b = groups[g][i];
        if (b < 0)
          continue;
        do begin
          victims[b] = fresh_queue(2 * g + 1, b);
          for (int d = 1; d <= 32; d++) begin
            q = queue_at(b, 8'(victims[b] >> 4) + 8'(d));
            if (q[2:0] == 3'(2 * g))
              break;
          end
        end while (q[2:0] != 3'(2 * g) || used_queues.exists(int'(q)));
        used_queues[int'(q)] = 1;
        peek_first[b] = q;
        peek_second[b] = -1;
        peek_filler[b] = -1;
      end
    for (int b = 0; b < 16; b++) begin
      queues.push_back(peek_first[b]);
      queues.push_back(victims[b]);
    end
    foreach (queues[i]) begin
      watch[queues[i]] = 1'b1;
      request_log[queues[i]].delete();
      late_log[queues[i]].delete();
    end
    for (int g = 0; g < 3; g++) begin
      for (int i = 0; i < 6; i++)
        if (groups[g][i] >= 0) begin
          enqueue(2'b01, peek_first[groups[g][i]]);
          wait_cycles(4);
        end
      for (int i = 0; i < 6; i++)
        if (groups[g][i] >= 0) begin
          enqueue(2'b01, victims[groups[g][i]]);
          wait_cycles(4);
        end
    end

    for (int g = 0; g < 3; g++) begin
      longint start;
      longint finish;
      wait_requests(queues, 2, 2000);
      start = request_log[peek_first[groups[g][0]]][1] + 2 * (slots[g] - 513) - 40;
      finish = request_log[victims[groups[g][0]]][1] + 2 * (slots[g] + BEHIND) - 100;
      if (cycle > start)
        fail($sformatf("returns to bank %0d could not start before cycle %0d", groups[g][0], start));
      while (cycle < start)
        @(posedge clk);
      peek_stream(groups[g], 0, int'(finish - start) / 3);
    end

    for (int g = 0; g < 3; g++)
      for (int i = 0; i < 6; i++) begin
        int q;
        longint due;
        if (groups[g][i] < 0)
          continue;
        q = victims[groups[g][i]];
        wait_requests('{q}, 3, 3000);
        if (request_log[q].size() < 3)
          continue;
        due = request_log[q][1] + 2 * (slots[g] + BEHIND);
        if (late_log[q][2] != 0 || request_log[q][2] > due + 12)
          fail($sformatf("queue %0d (bank %0d), parked behind a woken queue that takes returns: request %0d cycles after its target with lateness %0d",
                         q, bank_of(12'(q)), request_log[q][2] - due, late_log[q][2]));
      end
    $display("INFO peeked wakes: 16 banks, each with a parked queue behind a woken one");
    mark_idle(queues);
    foreach (queues[i])
      watch[queues[i]] = 1'b0;
  endtask

  // Time that the slot counter stood still, from SLOT_NOW read every 256 cycles.
  // A read waits a few cycles in the intake behind returns, so four slots of
  // difference are taken as noise.
  task automatic watch_slot_counter(ref bit done);
    int tag;
    bit [15:0] value;
    int slot0;
    int advanced;
    longint sent0;
    config_send(1'b0, SLOT_NOW, 16'd0, 0, tag);
    config_wait(tag, value);
    slot0 = value[13:0];
    sent0 = reply_sent[tag];
    advanced = 0;
    while (!done) begin
      int behind;
      wait_cycles(256);
      config_send(1'b0, SLOT_NOW, 16'd0, 0, tag);
      config_wait(tag, value);
      advanced += ring_diff(value[13:0], slot0, 14);
      slot0 = value[13:0];
      behind = int'(reply_sent[tag] - sent0) / track_cycles - advanced;
      if (behind > 4 && behind * track_cycles > track_stall)
        track_stall = behind * track_cycles;
    end
  endtask

  // ==========================================================================
  // Test: stored bits flipped by the state-bank model
  // ==========================================================================
  // +flip=BANK:WORD:BIT:NS,... makes the state-bank model invert a stored bit
  // at a fixed time, so each case is set up just before its flips. The
  // entries are taken in order: an active copy of a lone active queue, the
  // same copy and one more bit of that queue at one later time, a bit of a
  // parked queue left alone, and a bit of a parked queue that receives
  // returns across the repair of its word.
  typedef struct {
    int         bank;
    int         word;
    int         index;
    real        at;
    bit [11:0]  queue;
  } flip_t;

  flip_t flips [$];

  localparam int FLIP_SLOT_CYCLES = 2;

  function automatic void read_flips();
    string text;
    string part;
    if (!$value$plusargs("flip=%s", text))
      return;
    text = {text, ","};
    part = "";
    for (int i = 0; i < text.len(); i++) begin
      if (text[i] == ",") begin
        flip_t f;
        int ns;
        if ($sscanf(part, "%d:%d:%d:%d", f.bank, f.word, f.index, ns) != 4 ||
            f.bank > 15 || f.word > 255 || f.index > 63)
          fail($sformatf("+flip entry '%s' is not BANK:WORD:BIT:NS", part));
        f.at = ns;
        f.queue = {8'(f.word), 4'(f.bank) ^ 4'(f.word) ^ 4'(f.word >> 4)};
        flips.push_back(f);
        part = "";
      end else begin
        part = {part, text.substr(i, i)};
      end
    end
  endfunction

  // Cycle of the clock edge at which the model applies the flip
  task automatic wait_flip(flip_t f, string what, output longint at_cycle);
    if ($realtime > f.at)
      fail($sformatf("flip of %s at %0.0f ns comes before its setup, at %0.0f ns", what, f.at, $realtime));
    while ($realtime < f.at)
      @(negedge clk);
    at_cycle = cycle;
  endtask

  task automatic wait_until_ns(real at);
    while ($realtime < at)
      @(posedge clk);
  endtask

  task automatic test_flips();
    localparam bit [15:0] WHEEL_INTERVAL  = 16'h1000;
    localparam bit [15:0] PARKED_INTERVAL = 16'h44C0;

    if (flips.size() != 5 || !(flips[0].index inside {[56:58]}) || flips[1].index != flips[0].index
        || flips[1].at != flips[2].at || flips[2].index inside {[56:61]}
        || flips[1].queue != flips[0].queue || flips[2].queue != flips[0].queue
        || flips[3].queue[2:0] != flips[4].queue[2:0] || flips[3].queue[2:0] == flips[0].queue[2:0]
        || flips[3].bank == flips[4].bank) begin
      fail("+flip needs an active copy, that copy and another bit together, then two parked queues of one class");
      return;
    end

    full_reset();
    set_slot_cycles(FLIP_SLOT_CYCLES);
    set_class(flips[0].queue[2:0], F_IMIN, WHEEL_INTERVAL);
    set_class(flips[0].queue[2:0], F_IMAX, WHEEL_INTERVAL);
    set_class(flips[3].queue[2:0], F_IMIN, PARKED_INTERVAL);
    set_class(flips[3].queue[2:0], F_IMAX, PARKED_INTERVAL);
    flip_active_copy(flips[0], flips[1], WHEEL_INTERVAL);

    counter_known[2] = 1'b0;
    fork
      flip_parked(flips[3], 1'b0);
      flip_parked(flips[4], 1'b1);
    join
    foreach (flips[i]) begin
      watch[flips[i].queue] = 1'b0;
      request_log[flips[i].queue].delete();
      count_log[flips[i].queue].delete();
    end
    full_reset();
  endtask

  // Wait for requests k and k + 1 of a watched queue. Request k is due at a
  // cycle, with the count given, and request k + 1 follows after a gap.
  task automatic check_next_requests(bit [11:0] queue, int k, longint due, int count, int gap, string what);
    longint seen;
    while (request_log[queue].size() < k + 2 && cycle < due + gap + 200)
      @(posedge clk);
    if (request_log[queue].size() < k + 1) begin
      fail($sformatf("queue %0d: no request after %s, due at cycle %0d", queue, what, due));
      return;
    end
    if (request_log[queue][k] < due - 4 || request_log[queue][k] > due + 12 || count_log[queue][k] != count)
      fail($sformatf("queue %0d: request at cycle %0d with count %0d after %s, expected at %0d with count %0d",
                     queue, request_log[queue][k], count_log[queue][k], what, due, count));
    seen = (request_log[queue].size() < k + 2) ? -1 : request_log[queue][k + 1] - request_log[queue][k];
    if (seen < gap - 8 || seen > gap + 12)
      fail($sformatf("queue %0d: next request %0d cycles after the one after %s, expected %0d",
                     queue, seen, what, gap));
  endtask

  // A lone active queue in the wheel, whose releases take wheel lane 0.
  // Flips come between its visits. One flipped copy gives bad parity, so the
  // visit goes on with the default record, active by vote: it requests with
  // one token, and its next target lies 60 slots on (NE four slots back plus
  // the default interval). A copy flipped with a second bit keeps parity
  // good, and the vote alone keeps the queue active at its own interval.
  task automatic flip_active_copy(flip_t single, flip_t pair, bit [15:0] interval);
    int group [$];
    longint flipped;
    int spacing;
    bit [15:0] value;

    spacing = FLIP_SLOT_CYCLES * (interval / 16);
    group = {single.queue};
    watch[single.queue] = 1'b1;
    request_log[single.queue].delete();
    count_log[single.queue].delete();
    wait_until_ns(single.at - 350 * clk_period);
    mark_active(group);

    wait_flip(single, "an active copy", flipped);
    if (request_log[single.queue].size() != 2 || flipped - request_log[single.queue][1] < 40) begin
      fail($sformatf("queue %0d: %0d requests before bit %0d flipped, expected two, the last at least 40 cycles before",
                     single.queue, request_log[single.queue].size(), single.index));
      return;
    end
    check_next_requests(single.queue, 2, request_log[single.queue][1] + spacing, 1, FLIP_SLOT_CYCLES * 60,
                        $sformatf("bit %0d flipped alone", single.index));

    wait_flip(pair, "an active copy and another bit", flipped);
    if (request_log[single.queue].size() != 4 || flipped - request_log[single.queue][3] < 40) begin
      fail($sformatf("queue %0d: %0d requests before bits %0d and %0d flipped, expected four, the last at least 40 cycles before",
                     single.queue, request_log[single.queue].size(), pair.index, flips[2].index));
      return;
    end
    check_next_requests(single.queue, 4, request_log[single.queue][3] + spacing, 1, spacing,
                        $sformatf("bits %0d and %0d flipped", pair.index, flips[2].index));

    // Only the first of the two read bad parity
    counter[2] = 1;
    counter_known[2] = 1'b1;
    parity_flag = 1'b1;
    config_read(CNT_PARITY, value);
    config_read(STATUS, value);
    mark_idle(group);
  endtask

  // A parked queue whose word turns bad is rewritten by its sweep, or by a
  // return that reads it first, as parked with a target 1,521 to 1,536 slots
  // after N, where N is taken at most one pass of the sweep after the flip.
  // The queue is woken for that target and requests there. The rewrite of a
  // bad word opens no window, so a return written just after it keeps P set.
  // Each bank is quiet before, so its sweep starts from word 0 when the
  // queue parks and peeks the queue's word about as many cycles later. The
  // first return is sent 2 cycles after that, so that it reads the word after
  // the peek and is written just after the rewrite.
  task automatic flip_parked(flip_t f, bit returns);
    localparam int PASS = 256 + 16;
    int group [$];
    longint flipped;
    longint parked;
    longint first;
    longint last;

    group = {f.queue};
    watch[f.queue] = 1'b1;
    request_log[f.queue].delete();
    wait_until_ns(f.at - 200 * clk_period);
    mark_active(group);
    wait_flip(f, "a parked record", flipped);
    if (request_log[f.queue].size() != 2 || flipped - request_log[f.queue][1] < 20) begin
      fail($sformatf("queue %0d: %0d requests before its flip, expected two, the last at least 20 cycles before",
                     f.queue, request_log[f.queue].size()));
      return;
    end
    parked = request_log[f.queue][1];

    if (returns) begin
      int gaps [3] = '{3, 2, 4};
      while (cycle < parked + f.word + 2)
        @(posedge clk);
      for (int k = 0; k < 16; k++) begin
        send_q[k % 2].push_back(latency_item(f.queue, 200 + k));
        wait_cycles(gaps[k % 3]);
      end
    end

    first = flipped + FLIP_SLOT_CYCLES * 1521 - 2;
    last = flipped + FLIP_SLOT_CYCLES * 1536 + (returns ? 2 * PASS + 200 : PASS) + 24;
    while (request_log[f.queue].size() < 3 && cycle <= last)
      @(posedge clk);
    if (request_log[f.queue].size() < 3)
      fail($sformatf("queue %0d: no request within %0d cycles after bit %0d of its parked record flipped%s",
                     f.queue, last - flipped, f.index, returns ? " and returns met its repair" : ""));
    else if (request_log[f.queue][2] < first)
      fail($sformatf("queue %0d: request %0d cycles after bit %0d of its parked record flipped, expected %0d to %0d",
                     f.queue, request_log[f.queue][2] - flipped, f.index, first - flipped, last - flipped));
    else
      $display("INFO flip: queue %0d requests %0d cycles after bit %0d of its parked record flipped",
               f.queue, request_log[f.queue][2] - flipped, f.index);
    mark_idle(group);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  initial begin
    int seed;
    rst_n = 1'b1;
    ts_rst_n = 1'b1;
    ret_valid = 2'b00;
    ret_data = '0;
    enq_valid = 1'b0;
    enq_data = '0;
    req_ready = '1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    ts_count = 24'h000100;
    model_reset();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    void'($value$plusargs("errors=%d", error_limit));
    read_flips();
    if (flips.size() > 0)
      test_flips();
    run_test();
    finish_bench();
  end

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "config":   test_config();
      "resets":    test_resets();
      "average":   test_average();
      "ratelaw":   test_ratelaw();
      "wheel":     test_wheel();
      "incast":    test_incast();
      "stalls":    test_stalls();
      "intervals": test_intervals();
      "sharing":   test_sharing();
      "fullwheel": test_fullwheel();
      "fastqueue": test_fastqueue();
      "parking":   test_parking();
      "external":  wait (external_done);
      default:    fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  // Watchdog at about twice the cycles of the longest passing run of each test
  initial begin
    real limit;
    #1;
    case (test_name)
      "config", "fastqueue": limit = 160000.0;
      "parking":             limit = 120000.0;
      "external":            limit = 400000.0;
      default:               limit = 60000.0;
    endcase
    #(clk_period * limit);
    fail($sformatf("watchdog: test %s still running at cycle %0d", test_name, cycle));
    finish_bench();
  end

  event ending;

  task automatic finish_bench();
    -> ending;
    wait_cycles(20);
    if (expect_q.size() != 0)
      fail($sformatf("%0d config responses never arrived", expect_q.size()));
    $display("INFO %s: %0d cycles, %0d requests, %0d responses, %0d returns",
             test_name, cycle, requests_seen, responses_seen, returns_sent);
    $display("INFO lateness of requests, 0 to 15: %p", late_histogram);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%s: %0d mismatches", test_name, errors);
    end
    $finish;
  endtask

endmodule
