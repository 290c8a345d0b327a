// ============================================================================
// ccu_bank_array.sv : sixteen bank ports and the read select
// ============================================================================
module ccu_bank_array
  import ccu_pkg::*;
#(
  parameter int REQUESTORS = 4
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  input  logic [SLOT_W-1:0]            slot_now,

  input  logic                         sweep_valid,
  input  logic [7:0]                   sweep_word,

  input  logic [REQUESTORS-1:0]        rd_valid,
  input  logic [REQUESTORS-1:0][3:0]   rd_bank,
  input  logic [REQUESTORS-1:0][7:0]   rd_word,

  input  logic [REQUESTORS-1:0]        wr_valid,
  input  logic [REQUESTORS-1:0][3:0]   wr_bank,
  input  logic [REQUESTORS-1:0][7:0]   wr_word,
  input  logic [REQUESTORS-1:0][63:0]  wr_data,

  input  logic [REQUESTORS-1:0]        sel_valid,
  input  logic [REQUESTORS-1:0][3:0]   sel_bank,
  output record_t [REQUESTORS-1:0]     rd_record,
  output logic [REQUESTORS-1:0]        rd_bad,
  output logic [2:0]                   parity_events,

  output logic [BANKS-1:0]             stage_valid,
  output logic [BANKS-1:0][7:0]        stage_word,
  output logic [BANKS-1:0][SLOT_W:0]   stage_target,
  input  logic [BANKS-1:0]             stage_taken,
  input  logic [BANKS-1:0]             defer_seen,
  input  logic                         window_end,
  output logic [BANKS-1:0]             sweep_want
);

  // --------------------------------------------------------------------------
  // Bank ports
  // --------------------------------------------------------------------------
  logic [BANKS-1:0][63:0] bank_data;
  logic [BANKS-1:0]       bank_parity_ok;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    ccu_bank_port #(
      .BANK       (b),
      .REQUESTORS (REQUESTORS)
    ) u_port (
      .clk                (clk),
      .rst_n              (rst_n),
      .scan_en            (scan_en),
      .sweep_valid        (sweep_valid),
      .sweep_word         (sweep_word),
      .rd_valid           (rd_valid),
      .rd_bank            (rd_bank),
      .rd_word            (rd_word),
      .wr_valid           (wr_valid),
      .wr_bank            (wr_bank),
      .wr_word            (wr_word),
      .wr_data            (wr_data),
      .rd_data            (bank_data[b]),
      .rd_parity_ok       (bank_parity_ok[b]),
      .slot_group_in      (slot_now[SLOT_W-1:4]),
      .stage_valid        (stage_valid[b]),
      .stage_word         (stage_word[b]),
      .stage_target       (stage_target[b]),
      .stage_taken        (stage_taken[b]),
      .defer_seen         (defer_seen[b]),
      .window_end         (window_end),
      .sweep_want         (sweep_want[b])
    );
  end

  // --------------------------------------------------------------------------
  // Read select and recovery
  // --------------------------------------------------------------------------
  record_t [REQUESTORS-1:0] selected;
  record_t [REQUESTORS-1:0] repaired;
  logic [REQUESTORS-1:0]    selected_ok;
  logic [REQUESTORS-1:0]    rd_error;

  // A record with bad parity is replaced by the default record. Only the
  // active and scheduled flags survive, by vote of their copies. NE is put
  // four slots behind the slot counter so that a visit stays eligible even
  // if the counter moved since the grant. rd_bad tells the requestor, since
  // every kind other than a visit parks the queue instead.
  logic [SLOT_W-1:0] recovery_slot;

  assign recovery_slot = slot_now - SLOT_W'(4);

  always_comb begin
    for (int r = 0; r < REQUESTORS; r++) begin
      selected[r]    = record_t'(bank_data[sel_bank[r]]);
      selected_ok[r] = bank_parity_ok[sel_bank[r]];
      repaired[r]    = selected[r];
      if (!selected_ok[r]) begin
        repaired[r]           = default_record();
        repaired[r].next_elig = {recovery_slot, 4'd0};
        repaired[r].active    = {3{majority(selected[r].active)}};
        repaired[r].scheduled = {3{majority(selected[r].scheduled)}};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < REQUESTORS; r++)
      if (sel_valid[r])
        rd_record[r] <= repaired[r];
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      rd_error <= '0;
    else
      rd_error <= sel_valid & ~selected_ok;
  end

  assign rd_bad = rd_error;

  // --------------------------------------------------------------------------
  // Parity events
  // --------------------------------------------------------------------------
  always_comb begin
    parity_events = '0;
    for (int r = 0; r < REQUESTORS; r++)
      parity_events = parity_events + 3'(rd_error[r]);
  end

endmodule
