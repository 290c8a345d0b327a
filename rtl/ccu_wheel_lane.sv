// ============================================================================
// ccu_wheel_lane.sv : release window, visit pipeline and reinsertion
// ============================================================================
module ccu_wheel_lane
  import ccu_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          ready,
  input  logic [SLOT_W-1:0]             slot_now,
  input  config_t                       cfg,

  input  logic                          rel_valid,
  input  release_t                      rel_entry,
  output logic                          rel_ready,
  output logic [2:0]                    rel_load,

  output logic                          ins_valid,
  output insert_t                       ins_entry,
  input  logic                          ins_ready,

  output logic [WINDOW-1:0]             alloc_req,
  output logic [WINDOW-1:0][11:0]       alloc_queue,
  output logic [WINDOW-1:0][3:0]        alloc_bank,
  output logic [WINDOW-1:0][3:0]        alloc_late,
  output logic [WINDOW-1:0][WINDOW-1:0] alloc_older,
  input  logic [WINDOW-1:0]             alloc_grant,

  output logic                          rd_valid,
  output logic [3:0]                    rd_bank,
  output logic [7:0]                    rd_word,
  output logic                          sel_valid,
  output logic [3:0]                    sel_bank,
  input  record_t                       rd_record,
  output logic                          wr_valid,
  output logic [3:0]                    wr_bank,
  output logic [7:0]                    wr_word,
  output logic [63:0]                   wr_data,

  output logic                          push_valid,
  output logic [31:0]                   push_data,
  input  logic                          entry_free,

  output logic                          defer_event,
  output logic [3:0]                    defer_bank
);

  localparam int REQ_CREDIT_W = $clog2(REQ_FIFO_DEPTH + 1);
  localparam int INS_CREDIT_W = $clog2(INSERT_FIFO_DEPTH + 1);
  localparam int INS_PTR_W    = $clog2(INSERT_FIFO_DEPTH);

  // ==========================================================================
  // Window
  // ==========================================================================
  logic [WINDOW-1:0]                  valid;
  logic [WINDOW-1:0][11:0]            queue;
  logic [WINDOW-1:0][3:0]             bank;
  logic [WINDOW-1:0][3:0]             carried;
  logic [WINDOW-1:0][SLOT_W-1:0]      due_slot;
  logic [WINDOW-1:0][4:0]             waited;
  logic [WINDOW-1:0][WINDOW-1:0]      older;
  logic [REQ_CREDIT_W-1:0]            req_credit;
  logic [INS_CREDIT_W-1:0]            ins_credit;

  logic                               accept;
  logic [WINDOW-1:0]                  defer_pick;
  logic [WINDOW-1:0]                  free_slot;
  logic [WINDOW-1:0]                  leave_slot;
  logic [WINDOW-1:0]                  opening;
  logic [WINDOW-1:0]                  entry_new;
  logic                               spare_valid;
  release_t                           spare;
  release_t                           incoming;

  always_comb begin
    free_slot = '0;
    for (int e = WINDOW - 1; e >= 0; e--)
      if (!valid[e])
        free_slot = WINDOW'(1) << e;

    leave_slot = '0;
    for (int e = WINDOW - 1; e >= 0; e--)
      if (alloc_grant[e] || defer_pick[e])
        leave_slot = WINDOW'(1) << e;
  end

  // A full window still takes an entry, into the spare register. The spare
  // moves into the place that a grant frees in the same cycle, so the
  // allocator keeps seeing a full window while the lane is busy. The grant
  // only steers that move and never reaches rel_ready. Every entry taken
  // holds one request FIFO place until its visit ends.
  assign rel_ready = ready && !spare_valid && req_credit != '0;
  assign accept    = rel_valid && rel_ready;
  assign rel_load  = 3'($countones(valid)) + 3'(spare_valid);
  assign opening   = (&valid) ? leave_slot : free_slot;
  assign entry_new = (spare_valid || accept) ? opening : '0;
  assign incoming  = spare_valid ? spare : rel_entry;

  always_ff @(posedge clk) begin
    if (!rst_n)
      spare_valid <= 1'b0;
    else if (spare_valid)
      spare_valid <= opening == '0;
    else
      spare_valid <= accept && opening == '0;
  end

  always_ff @(posedge clk) begin
    if (!spare_valid)
      spare <= rel_entry;
  end

  // --------------------------------------------------------------------------
  // Due test and lateness
  // --------------------------------------------------------------------------
  logic [WINDOW-1:0][SLOT_W-1:0] overdue;
  logic [WINDOW-1:0]             is_due;
  logic [WINDOW-1:0][3:0]        lateness;
  logic [WINDOW-1:0][4:0]        late_sum;

  always_comb begin
    for (int e = 0; e < WINDOW; e++) begin
      overdue[e]  = slot_now - due_slot[e];
      is_due[e]   = !overdue[e][SLOT_W-1];
      late_sum[e] = {1'b0, carried[e]} + {1'b0, overdue[e][3:0]};
      if (overdue[e][SLOT_W-1:4] != '0 || late_sum[e][4])
        lateness[e] = 4'd15;
      else
        lateness[e] = late_sum[e][3:0];
    end
  end

  // --------------------------------------------------------------------------
  // Allocator requests and deferral
  // --------------------------------------------------------------------------
  // An entry is offered for DEFER_CYCLES due cycles and deferred in the
  // cycle after, so the deferral never waits on the grant. A grant needs two
  // insert credits so that a deferral in the same cycle still finds one.
  logic [WINDOW-1:0] expired;
  logic              expire_now;
  logic              defer_now;
  logic [3:0]        defer_late;
  logic [11:0]       defer_queue;
  logic [3:0]        defer_bank_now;

  always_comb begin
    for (int e = 0; e < WINDOW; e++) begin
      expired[e]   = waited[e] == 5'(DEFER_CYCLES);
      alloc_req[e] = valid[e] && is_due[e] && !expired[e] && ins_credit >= INS_CREDIT_W'(2);
    end

    defer_pick = '0;
    for (int e = WINDOW - 1; e >= 0; e--)
      if (valid[e] && expired[e] && ins_credit != '0)
        defer_pick = WINDOW'(1) << e;
    expire_now = |defer_pick;

    defer_late     = '0;
    defer_queue    = '0;
    defer_bank_now = '0;
    for (int e = 0; e < WINDOW; e++)
      if (defer_pick[e]) begin
        defer_late     = lateness[e];
        defer_queue    = queue[e];
        defer_bank_now = bank[e];
      end
    defer_now = expire_now;
  end

  assign alloc_queue = queue;
  assign alloc_bank  = bank;
  assign alloc_late  = lateness;
  assign alloc_older = older;
  assign defer_event = defer_now;
  assign defer_bank  = defer_bank_now;

  always_ff @(posedge clk) begin
    if (!rst_n)
      valid <= '0;
    else
      valid <= (valid & ~alloc_grant & ~defer_pick) | entry_new;
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < WINDOW; e++) begin
      if (valid[e] && is_due[e] && !expired[e])
        waited[e] <= waited[e] + 5'd1;
      if (entry_new[e]) begin
        queue[e]    <= incoming.queue;
        bank[e]     <= bank_of(incoming.queue);
        carried[e]  <= incoming.late;
        due_slot[e] <= incoming.due_slot;
        waited[e]   <= '0;
        for (int f = 0; f < WINDOW; f++) begin
          older[e][f] <= f != e;
          older[f][e] <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Pipeline to the visit
  // ==========================================================================
  typedef struct packed {
    logic [11:0]       queue;
    logic [3:0]        bank;
    logic [3:0]        late;
    logic [SLOT_W-1:0] slot;
  } stage_t;

  logic       granted;
  stage_t     granted_op;
  logic [4:1] stage_valid;
  stage_t     stage [4:1];

  always_comb begin
    granted         = |alloc_grant;
    granted_op      = '0;
    granted_op.slot = slot_now;
    for (int e = 0; e < WINDOW; e++)
      if (alloc_grant[e]) begin
        granted_op.queue = queue[e];
        granted_op.bank  = bank[e];
        granted_op.late  = lateness[e];
      end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      stage_valid <= '0;
    else
      stage_valid <= {stage_valid[3:1], granted};
  end

  always_ff @(posedge clk) begin
    stage[1] <= granted_op;
    for (int s = 2; s <= 4; s++)
      stage[s] <= stage[s - 1];
  end

  assign rd_valid  = stage_valid[1];
  assign rd_bank   = stage[1].bank;
  assign rd_word   = word_of(stage[1].queue);
  assign sel_valid = stage_valid[3];
  assign sel_bank  = stage[3].bank;

  // ==========================================================================
  // Rate law
  // ==========================================================================
  logic    request_valid;
  logic    reinsert_check;
  logic    reinsert_valid;
  insert_t reinsert;
  logic    done_valid;
  logic [11:0] done_queue;
  record_t done_record;

  ccu_rate_law u_rate_law (
    .clk            (clk),
    .rst_n          (rst_n),
    .visit_valid    (stage_valid[4]),
    .visit_queue    (stage[4].queue),
    .visit_late     (stage[4].late),
    .visit_slot     (stage[4].slot),
    .visit_record   (rd_record),
    .cfg            (cfg),
    .request_valid  (request_valid),
    .request_data   (push_data),
    .reinsert_check (reinsert_check),
    .reinsert_valid (reinsert_valid),
    .reinsert       (reinsert),
    .done_valid     (done_valid),
    .done_queue     (done_queue),
    .done_record    (done_record)
  );

  assign push_valid = request_valid;

  // Write-back, parity added at the bank port
  always_comb begin
    wr_valid    = done_valid;
    wr_bank     = bank_of(done_queue);
    wr_word     = word_of(done_queue);
    wr_data     = done_record;
  end

  // ==========================================================================
  // Insert FIFO
  // ==========================================================================
  insert_t [INSERT_FIFO_DEPTH-1:0] ins_fifo;
  logic [INS_PTR_W-1:0]            ins_head;
  logic [INS_PTR_W-1:0]            ins_tail;
  logic [INS_CREDIT_W-1:0]         ins_count;
  logic                            ins_pop;
  insert_t                         deferred;

  function automatic logic [INS_PTR_W-1:0] ins_next(input logic [INS_PTR_W-1:0] pointer);
    return pointer == INS_PTR_W'(INSERT_FIFO_DEPTH - 1) ? '0 : pointer + 1'b1;
  endfunction

  assign deferred.queue  = defer_queue;
  assign deferred.late   = defer_late;
  assign deferred.target = slot_now;

  assign ins_valid = ins_count != '0;
  assign ins_entry = ins_fifo[ins_head];
  assign ins_pop   = ins_valid && ins_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ins_head  <= '0;
      ins_tail  <= '0;
      ins_count <= '0;
    end else begin
      if (ins_pop)
        ins_head <= ins_next(ins_head);
      if (defer_now && reinsert_valid)
        ins_tail <= ins_next(ins_next(ins_tail));
      else if (defer_now || reinsert_valid)
        ins_tail <= ins_next(ins_tail);
      ins_count <= ins_count + INS_CREDIT_W'(defer_now) + INS_CREDIT_W'(reinsert_valid)
                   - INS_CREDIT_W'(ins_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (reinsert_valid)
      ins_fifo[ins_tail] <= reinsert;
    if (defer_now && reinsert_valid)
      ins_fifo[ins_next(ins_tail)] <= deferred;
    else if (defer_now)
      ins_fifo[ins_tail] <= deferred;
  end

  // ==========================================================================
  // Credits
  // ==========================================================================
  logic visit_silent;
  logic visit_leaves;

  logic [INS_CREDIT_W-1:0] ins_credit_kept;

  assign visit_silent    = stage_valid[4] && !request_valid;
  assign visit_leaves    = reinsert_check && !reinsert_valid;
  assign ins_credit_kept = ins_credit - INS_CREDIT_W'(defer_now) + INS_CREDIT_W'(ins_pop)
                           + INS_CREDIT_W'(visit_leaves);

  // A visit books an insert place at its grant and a deferral when it
  // happens. Both come back when the insert leaves or is not needed. The
  // grant, which settles late in the cycle, only picks between two sums.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_credit <= REQ_CREDIT_W'(REQ_FIFO_DEPTH);
      ins_credit <= INS_CREDIT_W'(INSERT_FIFO_DEPTH);
    end else begin
      req_credit <= req_credit - REQ_CREDIT_W'(accept)
                    + REQ_CREDIT_W'(entry_free) + REQ_CREDIT_W'(visit_silent)
                    + REQ_CREDIT_W'(expire_now);
      ins_credit <= granted ? ins_credit_kept - INS_CREDIT_W'(1) : ins_credit_kept;
    end
  end

endmodule
