// ============================================================================
// ccu_bank_alloc.sv : bank allocator, scoreboard and in-flight table
// ============================================================================
module ccu_bank_alloc
  import ccu_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                                            clk,
  input  logic                                            rst_n,

  input  logic [INTAKE_LANES-1:0][WINDOW-1:0]             in_req,
  input  logic [INTAKE_LANES-1:0][WINDOW-1:0][11:0]       in_queue,
  input  logic [INTAKE_LANES-1:0][WINDOW-1:0][3:0]        in_bank,
  input  logic [INTAKE_LANES-1:0][WINDOW-1:0][WINDOW-1:0] in_older,
  output logic [INTAKE_LANES-1:0][WINDOW-1:0]             in_grant,
  output logic [INTAKE_LANES-1:0][FORWARD_SOURCES-1:0]    in_forward,

  input  logic [LANES-1:0][WINDOW-1:0]                    wh_req,
  input  logic [LANES-1:0][WINDOW-1:0][11:0]              wh_queue,
  input  logic [LANES-1:0][WINDOW-1:0][3:0]               wh_bank,
  input  logic [LANES-1:0][WINDOW-1:0][3:0]               wh_late,
  input  logic [LANES-1:0][WINDOW-1:0][WINDOW-1:0]        wh_older,
  output logic [LANES-1:0][WINDOW-1:0]                    wh_grant,

  input  logic [BANKS-1:0]                                sweep_want
);

  localparam int IN_FLIGHT = INTAKE_D;
  localparam int WH_FLIGHT = WHEEL_D;
  localparam int HORIZON   = WHEEL_D;

  function automatic logic [WINDOW-1:0] oldest(
    input logic [WINDOW-1:0]             eligible,
    input logic [WINDOW-1:0][WINDOW-1:0] older
  );
    logic [WINDOW-1:0] pick;
    for (int e = 0; e < WINDOW; e++)
      pick[e] = eligible[e] && !(|(eligible & older[e]));
    return pick;
  endfunction

  // --------------------------------------------------------------------------
  // Scoreboard
  // --------------------------------------------------------------------------
  // write_busy[b][k] marks a write into bank b k cycles ahead. Reads are
  // never booked: a read takes the cycle right after its grant. peek_hold[b]
  // keeps the next cycle of bank b free for its sweep, to peek or to wake.
  logic [BANKS-1:0][HORIZON:1] write_busy;
  logic [BANKS-1:0]            peek_hold;
  logic [BANKS-1:0]            in_free;
  logic [BANKS-1:0]            wh_free;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      in_free[b] = !write_busy[b][1] && !peek_hold[b] && !write_busy[b][INTAKE_D + 1];
      wh_free[b] = !write_busy[b][1] && !peek_hold[b];
    end
  end

  // --------------------------------------------------------------------------
  // In-flight table
  // --------------------------------------------------------------------------
  logic [INTAKE_LANES-1:0][IN_FLIGHT:1]       in_flight_valid;
  logic [INTAKE_LANES-1:0][IN_FLIGHT:1][11:0] in_flight_queue;
  logic [LANES-1:0][WH_FLIGHT:1]              wh_flight_valid;
  logic [LANES-1:0][WH_FLIGHT:1][11:0]        wh_flight_queue;

  // --------------------------------------------------------------------------
  // Holds and forward selects
  // --------------------------------------------------------------------------
  logic [INTAKE_LANES-1:0][WINDOW-1:0]                  in_hold;
  logic [LANES-1:0][WINDOW-1:0]                         wh_hold;
  logic [INTAKE_LANES-1:0][WINDOW-1:0][FORWARD_SOURCES-1:0] entry_forward;

  always_comb begin
    for (int l = 0; l < INTAKE_LANES; l++)
      for (int e = 0; e < WINDOW; e++) begin
        in_hold[l][e] = 1'b0;
        for (int m = 0; m < LANES; m++)
          for (int d = 1; d <= WH_FLIGHT; d++)
            if (wh_flight_valid[m][d] && wh_flight_queue[m][d] == in_queue[l][e])
              in_hold[l][e] = 1'b1;
      end

    for (int l = 0; l < LANES; l++)
      for (int e = 0; e < WINDOW; e++) begin
        wh_hold[l][e] = 1'b0;
        for (int m = 0; m < INTAKE_LANES; m++)
          for (int d = 1; d <= IN_FLIGHT; d++)
            if (in_flight_valid[m][d] && in_flight_queue[m][d] == wh_queue[l][e])
              wh_hold[l][e] = 1'b1;
      end
  end

  // The newest unwritten intake result of the same queue wins. Two intake
  // ops of one queue are never granted in one cycle, so one lane at most
  // matches at each distance.
  always_comb begin
    for (int l = 0; l < INTAKE_LANES; l++)
      for (int e = 0; e < WINDOW; e++) begin
        logic found;
        found               = 1'b0;
        entry_forward[l][e] = '0;
        for (int d = 1; d <= FORWARD_DEPTH; d++)
          for (int m = 0; m < INTAKE_LANES; m++)
            if (!found && in_flight_valid[m][d] && in_flight_queue[m][d] == in_queue[l][e]) begin
              found                                          = 1'b1;
              entry_forward[l][e][m * FORWARD_DEPTH + d - 1] = 1'b1;
            end
      end
  end

  // --------------------------------------------------------------------------
  // Intake picks
  // --------------------------------------------------------------------------
  // Lane 0 picks first. A bank that it took from an eligible op of lane 1
  // becomes lane 1's turn, and lane 0 stays off it until lane 1 has taken it
  // or holds no eligible op for it, so a saturated bank alternates.
  logic [INTAKE_LANES-1:0][WINDOW-1:0] in_eligible;
  logic [WINDOW-1:0]                   lane1_clear;
  logic [BANKS-1:0]                    intake_claim;
  logic [BANKS-1:0]                    lane1_turn;
  logic [BANKS-1:0]                    lane0_free;
  logic [BANKS-1:0]                    lane0_kept;

  always_comb begin
    lane0_free = in_free & ~lane1_turn;
    lane0_kept = in_free & lane1_turn;
    for (int e = 0; e < WINDOW; e++) begin
      in_eligible[0][e] = in_req[0][e] && !in_hold[0][e] && lane0_free[in_bank[0][e]];
      in_eligible[1][e] = in_req[1][e] && !in_hold[1][e] && in_free[in_bank[1][e]];
    end

    in_grant[0] = oldest(in_eligible[0], in_older[0]);

    for (int e = 0; e < WINDOW; e++) begin
      lane1_clear[e] = 1'b1;
      for (int f = 0; f < WINDOW; f++)
        if (in_grant[0][f] && in_bank[0][f] == in_bank[1][e])
          lane1_clear[e] = 1'b0;
    end
    in_grant[1] = oldest(in_eligible[1] & lane1_clear, in_older[1]);

    // Intake ops win a contested bank. A bank that lane 0 leaves to lane 1
    // is not given to a wheel op either, so that a return still beats a
    // release there.
    intake_claim = '0;
    for (int e = 0; e < WINDOW; e++)
      if (in_req[0][e] && !in_hold[0][e] && lane0_kept[in_bank[0][e]])
        intake_claim[in_bank[0][e]] = 1'b1;
    for (int l = 0; l < INTAKE_LANES; l++)
      for (int e = 0; e < WINDOW; e++)
        if (in_grant[l][e])
          intake_claim[in_bank[l][e]] = 1'b1;

    for (int l = 0; l < INTAKE_LANES; l++) begin
      in_forward[l] = '0;
      for (int e = 0; e < WINDOW; e++)
        if (in_grant[l][e])
          in_forward[l] = in_forward[l] | entry_forward[l][e];
    end
  end

  // --------------------------------------------------------------------------
  // Turns of lane 1
  // --------------------------------------------------------------------------
  logic [BANKS-1:0] lane0_took;
  logic [BANKS-1:0] lane1_took;
  logic [BANKS-1:0] lane1_wants;
  logic [BANKS-1:0] lane1_asks;

  always_comb begin
    lane0_took  = '0;
    lane1_took  = '0;
    lane1_wants = '0;
    lane1_asks  = '0;
    for (int e = 0; e < WINDOW; e++) begin
      if (in_grant[0][e])
        lane0_took[in_bank[0][e]] = 1'b1;
      if (in_grant[1][e])
        lane1_took[in_bank[1][e]] = 1'b1;
      if (in_eligible[1][e])
        lane1_wants[in_bank[1][e]] = 1'b1;
      if (in_req[1][e] && !in_hold[1][e])
        lane1_asks[in_bank[1][e]] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      lane1_turn <= '0;
    else
      lane1_turn <= (lane1_turn | (lane0_took & lane1_wants)) & ~lane1_took & lane1_asks;
  end

  // --------------------------------------------------------------------------
  // Wheel picks
  // --------------------------------------------------------------------------
  // Bank matches and ranks between window entries of two lanes come from
  // registers, so the clash test after the first picks is one AND-OR. A
  // lane owed a bank wins it, and otherwise the later release wins, the
  // lower lane on a tie.
  localparam int LANE_W = (LANES > 1) ? $clog2(LANES) : 1;

  logic [BANKS-1:0]                                    owed;
  logic [BANKS-1:0][LANE_W-1:0]                        owed_lane;
  logic [LANES-1:0][LANES-1:0][WINDOW-1:0][WINDOW-1:0] same_bank;
  logic [LANES-1:0][LANES-1:0][WINDOW-1:0][WINDOW-1:0] beaten;

  always_comb begin
    for (int l = 0; l < LANES; l++)
      for (int m = 0; m < LANES; m++)
        for (int e = 0; e < WINDOW; e++)
          for (int f = 0; f < WINDOW; f++) begin
            logic             debt;
            logic [LANE_W-1:0] creditor;
            debt                  = owed[wh_bank[l][e]];
            creditor              = owed_lane[wh_bank[l][e]];
            same_bank[l][m][e][f] = wh_bank[l][e] == wh_bank[m][f];
            if (debt && creditor == LANE_W'(m))
              beaten[l][m][e][f] = 1'b1;
            else if (debt && creditor == LANE_W'(l))
              beaten[l][m][e][f] = 1'b0;
            else
              beaten[l][m][e][f] = wh_late[m][f] > wh_late[l][e]
                                   || (wh_late[m][f] == wh_late[l][e] && m < l);
          end
  end

  logic [LANES-1:0][WINDOW-1:0] wh_eligible;
  logic [LANES-1:0][WINDOW-1:0] wh_first;
  logic [LANES-1:0][WINDOW-1:0] wh_blocked;
  logic [LANES-1:0][WINDOW-1:0] wh_second;
  logic [LANES-1:0]             first_loses;
  logic [LANES-1:0]             second_loses;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      for (int e = 0; e < WINDOW; e++)
        wh_eligible[l][e] = wh_req[l][e] && !wh_hold[l][e] && wh_free[wh_bank[l][e]]
                            && !intake_claim[wh_bank[l][e]];
      wh_first[l] = oldest(wh_eligible[l], wh_older[l]);
    end

    // The later release wins a bank, the lower lane on a tie. The loser
    // takes its oldest entry in a bank that no other lane picked.
    for (int l = 0; l < LANES; l++) begin
      first_loses[l] = 1'b0;
      wh_blocked[l]  = '0;
      for (int m = 0; m < LANES; m++)
        if (m != l)
          for (int e = 0; e < WINDOW; e++)
            for (int f = 0; f < WINDOW; f++)
              if (wh_first[m][f] && same_bank[l][m][e][f]) begin
                wh_blocked[l][e] = 1'b1;
                if (wh_first[l][e] && beaten[l][m][e][f])
                  first_loses[l] = 1'b1;
              end
      wh_second[l] = oldest(wh_eligible[l] & ~wh_blocked[l], wh_older[l]);
    end

    // With three lanes two losers can meet again on their second picks
    second_loses = '0;
    if (LANES > 2)
      for (int l = 0; l < LANES; l++)
        for (int m = 0; m < LANES; m++)
          if (m != l)
            for (int e = 0; e < WINDOW; e++)
              for (int f = 0; f < WINDOW; f++)
                if (first_loses[l] && first_loses[m] && wh_second[l][e] && wh_second[m][f]
                    && same_bank[l][m][e][f] && beaten[l][m][e][f])
                  second_loses[l] = 1'b1;

    for (int l = 0; l < LANES; l++) begin
      if (!first_loses[l])
        wh_grant[l] = wh_first[l];
      else if (!second_loses[l])
        wh_grant[l] = wh_second[l];
      else
        wh_grant[l] = '0;
    end
  end

  // Banks owed
  // A lane whose first pick loses a bank to another lane's first pick is
  // owed that bank until it is granted it. Under lateness alone the lower
  // lane wins every meeting once lateness saturates at 15, and the other
  // lane's entries for that bank would only ever be deferred.
  logic [LANES-1:0][BANKS-1:0] first_bank;
  logic [LANES-1:0][BANKS-1:0] granted_bank;

  always_comb begin
    first_bank   = '0;
    granted_bank = '0;
    for (int l = 0; l < LANES; l++)
      for (int e = 0; e < WINDOW; e++) begin
        if (wh_first[l][e])
          first_bank[l][wh_bank[l][e]] = 1'b1;
        if (wh_grant[l][e])
          granted_bank[l][wh_bank[l][e]] = 1'b1;
      end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed      <= '0;
      owed_lane <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        if (owed[b] && granted_bank[owed_lane[b]][b])
          owed[b] <= 1'b0;
        for (int l = 0; l < LANES; l++)
          if (first_loses[l] && first_bank[l][b]) begin
            owed[b]      <= 1'b1;
            owed_lane[b] <= LANE_W'(l);
          end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Table and scoreboard update
  // --------------------------------------------------------------------------
  logic [INTAKE_LANES-1:0]       in_granted;
  logic [INTAKE_LANES-1:0][11:0] in_granted_queue;
  logic [LANES-1:0]              wh_granted;
  logic [LANES-1:0][11:0]        wh_granted_queue;
  logic [BANKS-1:0]              in_write_booked;
  logic [BANKS-1:0]              wh_write_booked;

  always_comb begin
    in_write_booked = '0;
    wh_write_booked = '0;
    for (int l = 0; l < INTAKE_LANES; l++) begin
      in_granted[l]       = |in_grant[l];
      in_granted_queue[l] = '0;
      for (int e = 0; e < WINDOW; e++)
        if (in_grant[l][e]) begin
          in_granted_queue[l]            = in_queue[l][e];
          in_write_booked[in_bank[l][e]] = 1'b1;
        end
    end
    for (int l = 0; l < LANES; l++) begin
      wh_granted[l]       = |wh_grant[l];
      wh_granted_queue[l] = '0;
      for (int e = 0; e < WINDOW; e++)
        if (wh_grant[l][e]) begin
          wh_granted_queue[l]            = wh_queue[l][e];
          wh_write_booked[wh_bank[l][e]] = 1'b1;
        end
    end
  end

  // --------------------------------------------------------------------------
  // Sweep cycles of busy banks
  // --------------------------------------------------------------------------
  // A bank accessed in SWEEP_BUSY_LIMIT cycles in a row, whose sweep wants
  // to peek, gets a free cycle. It is booked two cycles ahead, where no
  // write is booked and no read has been granted yet.
  logic [BANKS-1:0]      bank_used;
  logic [BANKS-1:0][4:0] busy_run;
  logic [BANKS-1:0]      peek_book;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_used[b] = in_write_booked[b] || wh_write_booked[b] || write_busy[b][1];
      peek_book[b] = busy_run[b] >= 5'(SWEEP_BUSY_LIMIT) && sweep_want[b] && !peek_hold[b]
                     && !write_busy[b][2];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_run  <= '0;
      peek_hold <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        if (!bank_used[b])
          busy_run[b] <= '0;
        else if (busy_run[b] != 5'(SWEEP_BUSY_LIMIT))
          busy_run[b] <= busy_run[b] + 5'd1;
      end
      peek_hold <= peek_book;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_busy      <= '0;
      in_flight_valid <= '0;
      wh_flight_valid <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        for (int k = 1; k < HORIZON; k++)
          write_busy[b][k] <= write_busy[b][k + 1];
        write_busy[b][HORIZON] <= wh_write_booked[b];
        if (in_write_booked[b])
          write_busy[b][INTAKE_D] <= 1'b1;
      end
      for (int l = 0; l < INTAKE_LANES; l++) begin
        in_flight_valid[l][1] <= in_granted[l];
        for (int d = 2; d <= IN_FLIGHT; d++)
          in_flight_valid[l][d] <= in_flight_valid[l][d - 1];
      end
      for (int l = 0; l < LANES; l++) begin
        wh_flight_valid[l][1] <= wh_granted[l];
        for (int d = 2; d <= WH_FLIGHT; d++)
          wh_flight_valid[l][d] <= wh_flight_valid[l][d - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < INTAKE_LANES; l++) begin
      in_flight_queue[l][1] <= in_granted_queue[l];
      for (int d = 2; d <= IN_FLIGHT; d++)
        in_flight_queue[l][d] <= in_flight_queue[l][d - 1];
    end
    for (int l = 0; l < LANES; l++) begin
      wh_flight_queue[l][1] <= wh_granted_queue[l];
      for (int d = 2; d <= WH_FLIGHT; d++)
        wh_flight_queue[l][d] <= wh_flight_queue[l][d - 1];
    end
  end

endmodule
