// ============================================================================
// ccu_wake_select.sv : round robin of wake candidates to the wheel lanes
// ============================================================================
module ccu_wake_select
  import ccu_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic [BANKS-1:0]             candidate_valid,
  input  logic [BANKS-1:0][7:0]        candidate_word,
  input  logic [BANKS-1:0][SLOT_W-1:0] candidate_target,
  output logic                         candidate_taken,
  output logic [3:0]                   candidate_bank,

  output logic                         wake_valid,
  output logic                         wake_urgent,
  output logic [11:0]                  wake_queue,
  output logic [SLOT_W-1:0]            wake_target,
  input  logic [LANES-1:0]             wake_ready,
  output logic [LANES-1:0]             wake_take
);

  function automatic logic [3:0] lowest16(input logic [15:0] bits);
    lowest16 = '0;
    for (int index = 15; index >= 0; index--)
      if (bits[index])
        lowest16 = 4'(index);
  endfunction

  // --------------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------------
  always_comb begin
    logic offered;
    offered = wake_valid;
    for (int lane = 0; lane < LANES; lane++) begin
      wake_take[lane] = offered && wake_ready[lane];
      offered         = offered && !wake_ready[lane];
    end
  end

  // --------------------------------------------------------------------------
  // Round robin
  // --------------------------------------------------------------------------
  // The bank is picked in one cycle and its word fetched in the next, since
  // the candidates lie across the bank array. A picked candidate stays valid
  // at its bank until the registered clear arrives there, so the bank just
  // taken is left out of the next pick.
  logic        picked;
  logic [3:0]  picked_bank;
  logic [3:0]  start_bank;
  logic [15:0] open;
  logic [15:0] upper;
  logic [3:0]  pick;
  logic        pick_now;
  logic        load;

  always_comb begin
    open = candidate_valid;
    if (candidate_taken)
      open[candidate_bank] = 1'b0;
    upper    = open & ({BANKS{1'b1}} << start_bank);
    pick     = (upper != '0) ? lowest16(upper) : lowest16(open);
    pick_now = !picked && open != '0;
    load     = picked && !wake_valid;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      picked          <= 1'b0;
      start_bank      <= '0;
      wake_valid      <= 1'b0;
      candidate_taken <= 1'b0;
    end else begin
      if (pick_now) begin
        picked     <= 1'b1;
        start_bank <= pick + 4'd1;
      end else if (load) begin
        picked     <= 1'b0;
      end

      if (load)
        wake_valid <= 1'b1;
      else if (wake_take != '0)
        wake_valid <= 1'b0;

      candidate_taken <= load;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_now)
      picked_bank <= pick;
  end

  // --------------------------------------------------------------------------
  // Offer
  // --------------------------------------------------------------------------
  logic [7:0] picked_word;

  assign picked_word = candidate_word[picked_bank];

  always_ff @(posedge clk) begin
    if (load) begin
      wake_queue     <= {picked_word, picked_bank ^ picked_word[3:0] ^ picked_word[7:4]};
      wake_target    <= candidate_target[picked_bank];
      candidate_bank <= picked_bank;
    end
  end

  // --------------------------------------------------------------------------
  // Urgency
  // --------------------------------------------------------------------------
  // An offer that no lane has taken for WAKE_URGENT cycles is urgent. The
  // lanes then stop taking releases until one of them has a free place for
  // it, so a wheel that is kept full cannot starve a parked queue.
  logic [4:0] offered_for;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offered_for <= '0;
      wake_urgent <= 1'b0;
    end else if (!wake_valid || wake_take != '0) begin
      offered_for <= '0;
      wake_urgent <= 1'b0;
    end else if (!wake_urgent) begin
      offered_for <= offered_for + 5'd1;
      wake_urgent <= offered_for == 5'(WAKE_URGENT - 1);
    end
  end

endmodule
