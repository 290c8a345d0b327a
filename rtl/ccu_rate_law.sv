// ============================================================================
// ccu_rate_law.sv : visit decision, AIMD and reschedule target
// ============================================================================
module ccu_rate_law
  import ccu_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic              visit_valid,
  input  logic [11:0]       visit_queue,
  input  logic [3:0]        visit_late,
  input  logic [SLOT_W-1:0] visit_slot,
  input  record_t           visit_record,
  input  config_t           cfg,

  output logic              request_valid,
  output logic [31:0]       request_data,

  output logic              reinsert_check,
  output logic              reinsert_valid,
  output insert_t           reinsert,

  output logic              done_valid,
  output logic [11:0]       done_queue,
  output record_t           done_record
);

  // ==========================================================================
  // Visit decision
  // ==========================================================================
  logic [2:0]  class_id;
  logic [5:0]  burst;
  logic [17:0] slot_fixed;
  logic [17:0] lead;
  logic        eligible;
  logic [6:0]  tokens_up;
  logic [5:0]  tokens_refill;
  logic        active;
  logic        request;
  logic [5:0]  tokens_left;
  logic        stays;
  logic        below;
  logic [15:0] target_delay;

  assign class_id     = visit_queue[2:0];
  assign burst        = cfg.burst[class_id];
  assign target_delay = cfg.target[class_id];
  assign slot_fixed   = {visit_slot, 4'b0000};

  // Eligibility and token refill
  // An entry is released at or after its target slot, ceil(NE / 16), unless
  // the insert search went round the wheel and placed it up to 1,024 slots
  // early, and the intake ops and the sweep hold the NE of a scheduled
  // queue with P clear no more than 5,120 slots behind N. A parity repair
  // sets P and puts NE at most 1,536 slots ahead. NE read more than 1,024
  // slots ahead with P clear, or 2,048 slots or more ahead with P set, is
  // therefore a target passed long ago whose lag has wrapped modulo 16,384
  // slots. Such a visit is eligible and clamps NE.
  logic forward;
  logic wrapped;

  always_comb begin
    lead          = visit_record.next_elig - slot_fixed;
    forward       = !lead[17] && lead != '0;
    wrapped       = forward && (lead[16:15] != '0 || (!visit_record.parked && lead > 18'd16384));
    eligible      = !forward || wrapped;
    tokens_up     = {1'b0, visit_record.tokens} + 7'd1;
    tokens_refill = visit_record.tokens;
    if (eligible)
      tokens_refill = tokens_up > {1'b0, burst} ? burst : tokens_up[5:0];
  end

  // Request and reschedule decision
  always_comb begin
    active      = majority(visit_record.active);
    request     = active && tokens_refill != '0;
    tokens_left = request ? 6'd0 : tokens_refill;
    stays       = active || tokens_left < burst;
    below       = visit_record.average < target_delay;
  end

  assign request_valid = visit_valid && request;
  assign request_data  = request_word({visit_queue, tokens_refill, visit_late});

  // ==========================================================================
  // Stage 1: next eligible time and first product
  // ==========================================================================
  typedef struct packed {
    logic [11:0]       queue;
    logic [SLOT_W-1:0] slot;
    logic [15:0]       average;
    logic [15:0]       interval;
    logic [17:0]       next_elig;
    logic              eligible;
    logic              wrapped;
    logic [5:0]        tokens;
    logic              active;
    logic              stays;
    logic              adjust;
    logic              below;
    logic [15:0]       factor;
    logic [7:0]        gain;
    logic [15:0]       bound;
  } first_t;

  logic   first_valid;
  first_t first;

  always_ff @(posedge clk) begin
    if (!rst_n)
      first_valid <= 1'b0;
    else
      first_valid <= visit_valid;
  end

  always_ff @(posedge clk) begin
    if (visit_valid) begin
      first.queue     <= visit_queue;
      first.slot      <= visit_slot;
      first.average   <= visit_record.average;
      first.interval  <= visit_record.interval;
      first.next_elig <= visit_record.next_elig;
      first.eligible  <= eligible;
      first.wrapped   <= wrapped;
      first.tokens    <= tokens_left;
      first.active    <= active;
      first.stays     <= stays;
      first.adjust    <= active && cfg.aimd_enable;
      first.below     <= below;
      first.factor    <= below ? visit_record.interval : visit_record.average - target_delay;
      first.gain      <= below ? cfg.add_step[class_id] : cfg.dec_gain[class_id];
      first.bound     <= below ? cfg.imin[class_id] : cfg.imax[class_id];
    end
  end

  // NE = NE + I, held no more than 1,024 slots behind the visit
  logic [17:0]       first_slot_fixed;
  logic [17:0]       advanced;
  logic [17:0]       behind;
  logic [17:0]       next_elig;
  logic [31:0]       product;
  logic [SLOT_W-1:0] weyl;

  always_comb begin
    first_slot_fixed = {first.slot, 4'b0000};
    advanced         = first.next_elig + {2'b00, first.interval};
    behind           = first_slot_fixed - advanced;
    next_elig        = first.next_elig;
    if (first.eligible) begin
      next_elig = advanced;
      if (first.wrapped || (!behind[17] && behind > 18'd16384))
        next_elig = first_slot_fixed - 18'd16384;
    end
  end

  assign product = first.interval * first.factor;
  assign weyl    = SLOT_W'(first.slot * SLOT_W'(10125));

  // ==========================================================================
  // Stage 2: gain product, dither and target
  // ==========================================================================
  typedef struct packed {
    logic [11:0]       queue;
    logic [15:0]       average;
    logic [15:0]       interval;
    logic [17:0]       next_elig;
    logic [5:0]        tokens;
    logic              active;
    logic              stays;
    logic [SLOT_W-1:0] slot;
    logic              adjust;
    logic              below;
    logic [31:0]       product;
    logic [7:0]        gain;
    logic [19:0]       dither;
    logic [15:0]       bound;
  } second_t;

  logic    second_valid;
  second_t second;

  always_ff @(posedge clk) begin
    if (!rst_n)
      second_valid <= 1'b0;
    else
      second_valid <= first_valid;
  end

  always_ff @(posedge clk) begin
    if (first_valid) begin
      second.queue     <= first.queue;
      second.average   <= first.average;
      second.interval  <= first.interval;
      second.next_elig <= next_elig;
      second.tokens    <= first.tokens;
      second.active    <= first.active;
      second.stays     <= first.stays;
      second.slot      <= first.slot;
      second.adjust    <= first.adjust;
      second.below     <= first.below;
      second.product   <= product;
      second.gain      <= first.gain;
      second.dither    <= {weyl, first.queue[5:0]};
      second.bound     <= first.bound;
    end
  end

  // Reschedule target: ceil(NE / 16). A target at or before the visit slot
  // asks the wheel for its first insertable slot, and one more than
  // PARK_SLOTS ahead parks the queue. The release pointer trails N by up to
  // TRAIL_SLOTS, so a kept target lies less than one turn after it.
  logic [SLOT_W-1:0] due_slot;
  logic [SLOT_W-1:0] ahead;
  logic              passed;
  logic              far;
  logic [SLOT_W-1:0] target;

  always_comb begin
    due_slot = SLOT_W'((second.next_elig + 18'd15) >> 4);
    ahead    = due_slot - second.slot;
    passed   = ahead[SLOT_W-1] || ahead == '0;
    far      = !passed && ahead > SLOT_W'(PARK_SLOTS);
    target   = passed ? second.slot : due_slot;
  end

  // The increase of I rounds at bit 20 and the decrease at bit 16, so the
  // dither enters four places lower for the decrease.
  logic [39:0] scaled;
  logic [19:0] rounding;

  assign rounding = second.below ? second.dither : {4'b0000, second.dither[19:4]};
  assign scaled   = second.product * second.gain + {20'd0, rounding};

  // ==========================================================================
  // Stage 3: step limits and new interval
  // ==========================================================================
  typedef struct packed {
    logic              parks;
    logic [11:0]       queue;
    logic [15:0]       average;
    logic [15:0]       interval;
    logic [17:0]       next_elig;
    logic [5:0]        tokens;
    logic              active;
    logic              stays;
    logic [SLOT_W-1:0] target;
    logic              adjust;
    logic              below;
    logic [23:0]       step;
    logic [15:0]       bound;
  } third_t;

  logic   third_valid;
  third_t third;

  always_ff @(posedge clk) begin
    if (!rst_n)
      third_valid <= 1'b0;
    else
      third_valid <= second_valid;
  end

  always_ff @(posedge clk) begin
    if (second_valid) begin
      third.parks     <= second.stays && far;
      third.queue     <= second.queue;
      third.average   <= second.average;
      third.interval  <= second.interval;
      third.next_elig <= second.next_elig;
      third.tokens    <= second.tokens;
      third.active    <= second.active;
      third.stays     <= second.stays;
      third.target    <= target;
      third.adjust    <= second.adjust;
      third.below     <= second.below;
      third.step      <= scaled[39:16];
      third.bound     <= second.bound;
    end
  end

  // Decrease of I, limited to half of it
  logic [19:0] rise_step;
  logic [14:0] rise_limit;
  logic [15:0] rise_full;
  logic [15:0] rise_half;
  logic [15:0] rise_interval;

  always_comb begin
    rise_step     = third.step[23:4];
    rise_limit    = third.interval[15:1];
    rise_full     = third.interval - rise_step[15:0];
    rise_half     = third.interval - {1'b0, rise_limit};
    rise_interval = rise_step > {5'd0, rise_limit} ? rise_half : rise_full;
    if (rise_interval < third.bound)
      rise_interval = third.bound;
  end

  // Increase of I
  logic [24:0] fall_sum;
  logic [15:0] fall_interval;

  always_comb begin
    fall_sum      = {9'd0, third.interval} + {1'b0, third.step};
    fall_interval = fall_sum > {9'd0, third.bound} ? third.bound : fall_sum[15:0];
  end

  logic [15:0] new_interval;

  always_comb begin
    new_interval = third.interval;
    if (third.adjust)
      new_interval = third.below ? rise_interval : fall_interval;
  end

  // --------------------------------------------------------------------------
  // Reinsert and write-back
  // --------------------------------------------------------------------------
  // A parked queue stays scheduled but is not inserted
  assign reinsert_check  = third_valid;
  assign reinsert_valid  = third_valid && third.stays && !third.parks;
  assign reinsert.queue  = third.queue;
  assign reinsert.late   = '0;
  assign reinsert.target = third.target;

  always_ff @(posedge clk) begin
    if (!rst_n)
      done_valid <= 1'b0;
    else
      done_valid <= third_valid;
  end

  always_ff @(posedge clk) begin
    if (third_valid) begin
      done_queue                <= third.queue;
      done_record.parity        <= 1'b0;
      done_record.parked        <= third.parks;
      done_record.scheduled     <= {3{third.stays}};
      done_record.active        <= {3{third.active}};
      done_record.tokens        <= third.tokens;
      done_record.next_elig     <= third.next_elig;
      done_record.interval      <= new_interval;
      done_record.average       <= third.average;
    end
  end

endmodule
