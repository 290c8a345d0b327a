// ============================================================================
// ccu_intake_lane.sv : intake window, EWMA and activation inserts
// ============================================================================
module ccu_intake_lane
  import ccu_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 ready,

  input  logic                                 op_valid,
  input  intake_op_t                           op,
  output logic                                 op_ready,

  output logic [WINDOW-1:0]                    win_valid,
  output logic [WINDOW-1:0]                    win_new,
  output logic [11:0]                          win_new_queue,
  input  logic [WINDOW-1:0]                    other_valid,
  input  logic [WINDOW-1:0][11:0]              other_queue,
  input  logic [WINDOW-1:0]                    other_grant,
  input  logic [WINDOW-1:0]                    other_new,
  input  logic [11:0]                          other_new_queue,

  output logic [WINDOW-1:0]                    alloc_req,
  output logic [WINDOW-1:0][11:0]              alloc_queue,
  output logic [WINDOW-1:0][3:0]               alloc_bank,
  output logic [WINDOW-1:0][WINDOW-1:0]        alloc_older,
  input  logic [WINDOW-1:0]                    alloc_grant,
  input  logic [FORWARD_SOURCES-1:0]           alloc_forward,

  output logic                                 rd_valid,
  output logic [3:0]                           rd_bank,
  output logic [7:0]                           rd_word,
  output logic                                 sel_valid,
  output logic [3:0]                           sel_bank,
  input  record_t                              rd_record,
  input  logic                                 rd_bad,
  output logic                                 wr_valid,
  output logic [3:0]                           wr_bank,
  output logic [7:0]                           wr_word,
  output logic [63:0]                          wr_data,

  output forward_t [FORWARD_DEPTH-1:0]         history,
  input  forward_t [FORWARD_SOURCES-1:0]       forward_data,

  input  config_t                              cfg,
  input  logic [SLOT_W-1:0]                    slot_now,

  output logic                                 act_valid,
  output logic [11:0]                          act_queue,
  input  logic                                 act_ready
);

  localparam int CREDIT_W = $clog2(ACT_FIFO_DEPTH + 1);
  localparam int ACT_PTR_W = $clog2(ACT_FIFO_DEPTH);

  // ==========================================================================
  // Window
  // ==========================================================================
  logic [WINDOW-1:0]                   valid;
  logic [WINDOW-1:0][1:0]              kind;
  logic [WINDOW-1:0][11:0]             queue;
  logic [WINDOW-1:0][3:0]              bank;
  logic [WINDOW-1:0][15:0]             sample;
  logic [WINDOW-1:0][WINDOW-1:0]       older;
  logic [WINDOW-1:0][WINDOW-1:0]       waits_own;
  logic [WINDOW-1:0][WINDOW-1:0]       waits_other;
  logic [CREDIT_W-1:0]                 act_credit;

  logic                                accept;
  logic [WINDOW-1:0]                   free_slot;
  logic [WINDOW-1:0]                   new_waits_own;
  logic [WINDOW-1:0]                   new_waits_other;

  // Free slot and per-queue order
  always_comb begin
    free_slot = '0;
    for (int e = WINDOW - 1; e >= 0; e--)
      if (!valid[e])
        free_slot = WINDOW'(1) << e;

    // A full window refills the place granted in this cycle, so that the
    // allocator keeps four ops to choose from while the lane is busy
    if (&valid)
      free_slot = alloc_grant;

    op_ready = ready && (!(&valid) || alloc_grant != '0);
    accept   = op_valid && op_ready;
    win_new  = accept ? free_slot : '0;

    for (int k = 0; k < WINDOW; k++) begin
      new_waits_own[k]   = valid[k] && !alloc_grant[k] && queue[k] == op.queue;
      new_waits_other[k] = other_valid[k] && !other_grant[k] && other_queue[k] == op.queue;
      // Lane 0 takes the older op of a cycle
      if (LANE != 0 && other_new[k] && other_new_queue == op.queue)
        new_waits_other[k] = 1'b1;
    end
  end

  assign win_valid     = valid;
  assign win_new_queue = op.queue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= (valid & ~alloc_grant) | win_new;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < WINDOW; e++) begin
      waits_own[e]   <= waits_own[e] & ~alloc_grant;
      waits_other[e] <= waits_other[e] & ~other_grant;
      if (win_new[e]) begin
        kind[e]        <= op.kind;
        queue[e]       <= op.queue;
        bank[e]        <= bank_of(op.queue);
        sample[e]      <= op.sample;
        waits_own[e]   <= new_waits_own;
        waits_other[e] <= new_waits_other;
        for (int f = 0; f < WINDOW; f++) begin
          older[e][f] <= f != e;
          older[f][e] <= 1'b0;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Allocator requests
  // --------------------------------------------------------------------------
  always_comb begin
    for (int e = 0; e < WINDOW; e++)
      alloc_req[e] = valid[e] && !(|waits_own[e]) && !(|waits_other[e])
                     && (kind[e] != OP_ACTIVE || act_credit != '0);
  end

  assign alloc_queue = queue;
  assign alloc_bank  = bank;
  assign alloc_older = older;

  // ==========================================================================
  // Pipeline to the compute stage
  // ==========================================================================
  typedef struct packed {
    logic [1:0]                 kind;
    logic [11:0]                queue;
    logic [3:0]                 bank;
    logic [15:0]                sample;
    logic [FORWARD_SOURCES-1:0] forward;
  } stage_t;

  logic       granted;
  stage_t     granted_op;
  logic [4:1] stage_valid;
  stage_t     stage [4:1];

  always_comb begin
    granted    = |alloc_grant;
    granted_op = '0;
    for (int e = 0; e < WINDOW; e++)
      if (alloc_grant[e]) begin
        granted_op.kind   = kind[e];
        granted_op.queue  = queue[e];
        granted_op.bank   = bank[e];
        granted_op.sample = sample[e];
      end
    granted_op.forward = alloc_forward;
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

  // Read access and read select
  assign rd_valid  = stage_valid[1];
  assign rd_bank   = stage[1].bank;
  assign rd_word   = word_of(stage[1].queue);
  assign sel_valid = stage_valid[3];
  assign sel_bank  = stage[3].bank;

  // ==========================================================================
  // Compute stage
  // ==========================================================================
  stage_t      op_now;
  forward_t    base;
  logic [2:0]  class_id;
  logic [3:0]  weight;
  logic [16:0] difference;
  logic [16:0] step;
  record_t     updated;
  logic        activation;
  logic [17:0] lag;
  logic        drifted;

  assign op_now   = stage[4];
  assign class_id = op_now.queue[2:0];

  // Forward select
  always_comb begin
    base.active    = majority(rd_record.active);
    base.scheduled = majority(rd_record.scheduled);
    base.next_elig = rd_record.next_elig;
    base.average   = rd_record.average;
    if (|op_now.forward) begin
      base = '0;
      for (int k = 0; k < FORWARD_SOURCES; k++)
        if (op_now.forward[k])
          base = base | forward_data[k];
    end
  end

  // Average, flags and next eligible time
  always_comb begin
    weight     = cfg.weight[class_id] > 4'd8 ? 4'd8 : cfg.weight[class_id];
    difference = {1'b0, op_now.sample} - {1'b0, base.average};
    step       = 17'($signed(difference) >>> weight);
    activation = 1'b0;

    updated           = rd_record;
    updated.parity    = 1'b0;
    updated.average   = base.average;
    updated.next_elig = base.next_elig;
    updated.active    = {3{base.active}};
    updated.scheduled = {3{base.scheduled}};

    case (op_now.kind)
      OP_RETURN: begin
        updated.average = base.average + step[15:0];
      end
      OP_ACTIVE: begin
        updated.active = 3'b111;
        if (!base.scheduled) begin
          updated.scheduled = 3'b111;
          updated.parked    = 1'b0;
          updated.next_elig = {slot_now, 4'b0000};
          activation        = 1'b1;
        end
      end
      OP_IDLE: begin
        updated.active = 3'b000;
      end
      default: ;
    endcase

    // NE of a scheduled queue more than DRIFT_SLOTS behind N, or further
    // ahead than its target can lie (HOP_SLOTS with P clear, PASSED_AHEAD
    // with P set), has drifted, as after a release deferred again and
    // again, and is brought up to DRIFT_SLOTS behind N. A visit or a wake
    // then goes on as it would have done, and the lag never reaches the
    // wrap of NE.
    lag     = {slot_now, 4'b0000} - base.next_elig;
    drifted = base.scheduled
              && (lag[17] ? lag < (rd_record.parked ? 18'(2 ** 18 - PASSED_AHEAD * 16)
                                                    : 18'(2 ** 18 - HOP_SLOTS * 16))
                          : lag > 18'(DRIFT_SLOTS * 16));
    if (drifted)
      updated.next_elig = {slot_now, 4'b0000} - 18'(DRIFT_SLOTS * 16);

    // A record read with bad parity may belong to a parked queue or to one
    // in the wheel. Parking it with a far target is safe in both cases: a
    // wheel entry parks at its visit, and the sweep wakes a parked queue.
    if (rd_bad) begin
      updated.parked    = 1'b1;
      updated.next_elig = {slot_now + SLOT_W'(RECOVER_SLOTS), 4'b0000};
      activation        = 1'b0;
      if (op_now.kind == OP_ACTIVE)
        updated.scheduled = 3'b111;
    end
  end

  // --------------------------------------------------------------------------
  // Result and forward history
  // --------------------------------------------------------------------------
  logic    result_valid;
  record_t result;

  always_ff @(posedge clk) begin
    if (!rst_n)
      result_valid <= 1'b0;
    else
      result_valid <= stage_valid[4];
  end

  forward_t                      newest;
  forward_t [FORWARD_DEPTH-1:1]  earlier;

  always_ff @(posedge clk) begin
    if (stage_valid[4])
      result <= updated;
    wr_bank    <= op_now.bank;
    wr_word    <= word_of(op_now.queue);
    earlier[1] <= newest;
    for (int d = 2; d < FORWARD_DEPTH; d++)
      earlier[d] <= earlier[d - 1];
  end

  always_comb begin
    newest.active    = result.active[0];
    newest.scheduled = result.scheduled[0];
    newest.next_elig = result.next_elig;
    newest.average   = result.average;
  end

  assign history = {earlier, newest};

  // Parity is added at the bank port
  always_comb begin
    wr_valid    = result_valid;
    wr_data     = result;
  end

  // ==========================================================================
  // Activation inserts
  // ==========================================================================
  logic [ACT_FIFO_DEPTH-1:0][11:0] act_fifo;
  logic [ACT_PTR_W-1:0]            act_head;
  logic [ACT_PTR_W-1:0]            act_tail;
  logic [CREDIT_W-1:0]             act_count;
  logic                            act_push;
  logic                            act_pop;
  logic                            act_taken;
  logic                            act_unused;

  logic [CREDIT_W-1:0]             act_credit_kept;

  assign act_push        = stage_valid[4] && activation;
  assign act_pop         = act_valid && act_ready;
  assign act_taken       = granted && granted_op.kind == OP_ACTIVE;
  assign act_unused      = stage_valid[4] && op_now.kind == OP_ACTIVE && !activation;
  assign act_valid       = act_count != '0;
  assign act_queue       = act_fifo[act_head];
  assign act_credit_kept = act_credit + CREDIT_W'(act_unused) + CREDIT_W'(act_pop);

  // A mark-active op books its FIFO entry at the grant, so an activation
  // never finds the FIFO full.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      act_head   <= '0;
      act_tail   <= '0;
      act_count  <= '0;
      act_credit <= CREDIT_W'(ACT_FIFO_DEPTH);
    end else begin
      if (act_push)
        act_tail <= act_tail + 1'b1;
      if (act_pop)
        act_head <= act_head + 1'b1;
      act_count  <= act_count + CREDIT_W'(act_push) - CREDIT_W'(act_pop);
      act_credit <= act_taken ? act_credit_kept - CREDIT_W'(1) : act_credit_kept;
    end
  end

  always_ff @(posedge clk) begin
    if (act_push)
      act_fifo[act_tail] <= op_now.queue;
  end

endmodule
