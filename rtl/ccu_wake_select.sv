// ============================================================================
// ccu_wake_select.sv : round robin of woken queues to the insert searches
// ============================================================================
module ccu_wake_select
  import ccu_pkg::*;
#(
  parameter int OFFERS = 2
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic [SLOT_W-1:0]            slot_now,

  input  logic [BANKS-1:0]             stage_valid,
  input  logic [BANKS-1:0][7:0]        stage_word,
  input  logic [BANKS-1:0][SLOT_W:0]   stage_target,
  output logic [BANKS-1:0]             stage_taken,

  output logic [OFFERS-1:0]            offer_valid,
  output logic [OFFERS-1:0]            offer_urgent,
  output logic [OFFERS-1:0][11:0]      offer_queue,
  output logic [OFFERS-1:0][SLOT_W-1:0] offer_target,
  output logic [OFFERS-1:0][3:0]       offer_late,
  input  logic [OFFERS-1:0]            offer_take
);

  function automatic logic [3:0] lowest16(input logic [15:0] bits);
    lowest16 = '0;
    for (int index = 15; index >= 0; index--)
      if (bits[index])
        lowest16 = 4'(index);
  endfunction

  // --------------------------------------------------------------------------
  // Picks
  // --------------------------------------------------------------------------
  // Each offer has a pick register in front of it. A bank is picked in one
  // cycle, its stage is read into the offer in the next, and the stage is
  // cleared at the bank a cycle later still by a registered pulse. Banks
  // held in a pick register or being cleared are left out of the picks.
  logic [OFFERS-1:0]      picked;
  logic [OFFERS-1:0][3:0] picked_bank;
  logic [OFFERS-1:0]      load;
  logic [OFFERS-1:0]      pick_now;
  logic [OFFERS-1:0][3:0] pick;
  logic [3:0]             start_bank;

  always_comb begin
    logic [15:0] open;
    logic [15:0] upper;

    open = stage_valid & ~stage_taken;
    for (int k = 0; k < OFFERS; k++) begin
      load[k] = picked[k] && (!offer_valid[k] || offer_take[k]);
      if (picked[k])
        open[picked_bank[k]] = 1'b0;
    end

    for (int k = 0; k < OFFERS; k++) begin
      upper       = open & ({BANKS{1'b1}} << start_bank);
      pick[k]     = (upper != '0) ? lowest16(upper) : lowest16(open);
      pick_now[k] = (!picked[k] || load[k]) && open != '0;
      if (pick_now[k])
        open[pick[k]] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      picked      <= '0;
      start_bank  <= '0;
      stage_taken <= '0;
    end else begin
      stage_taken <= '0;
      for (int k = 0; k < OFFERS; k++) begin
        if (pick_now[k]) begin
          picked[k]  <= 1'b1;
          start_bank <= pick[k] + 4'd1;
        end else if (load[k]) begin
          picked[k]  <= 1'b0;
        end
        if (load[k])
          stage_taken[picked_bank[k]] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < OFFERS; k++)
      if (pick_now[k])
        picked_bank[k] <= pick[k];
  end

  // --------------------------------------------------------------------------
  // Offers
  // --------------------------------------------------------------------------
  // The target is ceil(NE / 16). Against N it either lies 1 to 1,024 slots
  // ahead, and is kept, or has passed, and the queue goes to the first
  // insertable slot with the lateness saturated at 15. A woken target lies
  // at most 512 slots ahead, so one read further ahead has wrapped.
  always_ff @(posedge clk) begin
    if (!rst_n)
      offer_valid <= '0;
    else
      for (int k = 0; k < OFFERS; k++)
        if (load[k])
          offer_valid[k] <= 1'b1;
        else if (offer_take[k])
          offer_valid[k] <= 1'b0;
  end

  for (genvar k = 0; k < OFFERS; k++) begin : g_offer
    logic [7:0]        word;
    logic [SLOT_W:0]   stored;
    logic [SLOT_W-1:0] target;
    logic [SLOT_W-1:0] behind;
    logic              passed;

    assign word   = stage_word[picked_bank[k]];
    assign stored = stage_target[picked_bank[k]];
    assign target = stored[SLOT_W:1] + SLOT_W'(stored[0]);
    assign behind = slot_now - target;
    assign passed = behind[SLOT_W-1:10] != '1;

    always_ff @(posedge clk) begin
      if (load[k]) begin
        offer_queue[k]  <= {word, picked_bank[k] ^ word[3:0] ^ word[7:4]};
        offer_target[k] <= passed ? slot_now : target;
        offer_late[k]   <= !passed ? 4'd0 : (behind > SLOT_W'(15)) ? 4'd15 : behind[3:0];
      end
    end

    // An offer that no search has taken for WAKE_URGENT cycles is urgent,
    // and holds back its lane's insert for a search.
    logic [4:0] waited;

    always_ff @(posedge clk) begin
      if (!rst_n || load[k] || !offer_valid[k] || offer_take[k]) begin
        waited          <= '0;
        offer_urgent[k] <= 1'b0;
      end else if (!offer_urgent[k]) begin
        waited          <= waited + 5'd1;
        offer_urgent[k] <= waited == 5'(WAKE_URGENT - 1);
      end
    end
  end

endmodule
