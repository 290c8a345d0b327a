// ============================================================================
// ccu_bank_port.sv : access register and read register of one bank
// ============================================================================
module ccu_bank_port
  import ccu_pkg::*;
#(
  parameter int BANK       = 0,
  parameter int REQUESTORS = 4
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  input  logic                        sweep_valid,
  input  logic [7:0]                  sweep_word,
  input  logic [9:0]                  slot_group_in,

  input  logic [REQUESTORS-1:0]       rd_valid,
  input  logic [REQUESTORS-1:0][3:0]  rd_bank,
  input  logic [REQUESTORS-1:0][7:0]  rd_word,

  input  logic [REQUESTORS-1:0]       wr_valid,
  input  logic [REQUESTORS-1:0][3:0]  wr_bank,
  input  logic [REQUESTORS-1:0][7:0]  wr_word,
  input  logic [REQUESTORS-1:0][63:0] wr_data,

  output logic [63:0]                 rd_data,
  output logic                        rd_parity_ok,

  output logic                        stage_valid,
  output logic [7:0]                  stage_word,
  output logic [SLOT_W:0]             stage_target,
  input  logic                        stage_taken,
  input  logic                        defer_seen,
  input  logic                        window_end,
  output logic                        sweep_want
);

  // --------------------------------------------------------------------------
  // Requestor match
  // --------------------------------------------------------------------------
  // Requestors below INTAKE_LANES are the intake lanes
  logic [REQUESTORS-1:0] rd_hit;
  logic [REQUESTORS-1:0] wr_hit;
  logic                  read_now;
  logic [7:0]            read_word;
  logic                  write_in;
  logic                  intake_in;
  logic [7:0]            write_word_in;
  logic [63:0]           write_data_in;

  always_comb begin
    read_word     = '0;
    write_word_in = '0;
    write_data_in = '0;
    for (int r = 0; r < REQUESTORS; r++) begin
      rd_hit[r] = rd_valid[r] && rd_bank[r] == 4'(BANK);
      wr_hit[r] = wr_valid[r] && wr_bank[r] == 4'(BANK);
      read_word     = read_word | ({8{rd_hit[r]}} & rd_word[r]);
      write_word_in = write_word_in | ({8{wr_hit[r]}} & wr_word[r]);
      write_data_in = write_data_in | ({64{wr_hit[r]}} & wr_data[r]);
    end
    read_now  = |rd_hit;
    write_in  = |wr_hit;
    intake_in = |wr_hit[INTAKE_LANES-1:0];
  end

  // --------------------------------------------------------------------------
  // Park sweep
  // --------------------------------------------------------------------------
  logic        write_pending;
  logic [7:0]  held_word;
  logic [63:0] write_data;
  logic [62:0] hold_data;
  logic        port_free;
  logic [7:0]  access_word_next;
  logic        peek_go;
  logic        peek_capture;
  logic        park_written;
  logic        wake_go;
  logic        wake_done;
  logic        wake_quiet;
  logic        wake_repair;
  logic        peek_drift;
  logic [7:0]  wake_word;
  logic        hold_from_read;
  logic        hold_from_write;
  logic        window_open_next;
  logic [7:0]  window_word_next;
  logic        sweep_request;

  assign port_free = !write_pending && !read_now;

  // Each port keeps its own copy of N's group, a cycle late, so that the
  // compare stays beside the macro.
  logic [9:0] slot_group;

  always_ff @(posedge clk)
    slot_group <= slot_group_in;

  ccu_park_sweep u_sweep (
    .clk              (clk),
    .rst_n            (rst_n),
    .run              (!sweep_valid),
    .slot_group       (slot_group),
    .park_written     (park_written),
    .defer_seen       (defer_seen),
    .window_end       (window_end),
    .port_free        (port_free),
    .write_now        (write_pending),
    .write_word       (held_word),
    .window_open_next (window_open_next),
    .window_word_next (window_word_next),
    .sweep_want       (sweep_request),
    .access_word_next (access_word_next),
    .peek_go          (peek_go),
    .peek_capture     (peek_capture),
    .peek_data        (rd_data),
    .peek_ok          (rd_parity_ok),
    .peek_drift       (peek_drift),
    .hold_next_elig   (hold_data[49:32]),
    .wake_go          (wake_go),
    .wake_done        (wake_done),
    .wake_quiet       (wake_quiet),
    .wake_repair      (wake_repair),
    .wake_word        (wake_word),
    .hold_from_read   (hold_from_read),
    .hold_from_write  (hold_from_write),
    .stage_valid      (stage_valid),
    .stage_word       (stage_word),
    .stage_target     (stage_target),
    .stage_taken      (stage_taken)
  );

  // The allocator learns a cycle late that the sweep wants a cycle
  always_ff @(posedge clk) begin
    if (!rst_n)
      sweep_want <= 1'b0;
    else
      sweep_want <= sweep_request;
  end

  // --------------------------------------------------------------------------
  // Window of a wake
  // --------------------------------------------------------------------------
  // An intake operation takes P from its own read and writes INTAKE_D cycles
  // after it, so only one that read the woken word before the wake can write
  // P from before it, and it writes within WINDOW_CYCLES of the wake. Its P
  // is cleared at the macro. Forwarded results carry no P, so the window is
  // never extended.
  localparam int WINDOW_CYCLES = INTAKE_D;

  logic       write_intake;
  logic [2:0] window_left;
  logic [7:0] window_word;
  logic       force_clear;
  logic       wake_opens;

  // The wake's word opens the window in the cycle after the wake.
  assign wake_opens  = wake_done && !wake_quiet;
  assign force_clear = write_pending && write_intake
                       && (wake_opens ? held_word == wake_word
                                      : window_left != '0 && held_word == window_word);

  always_comb begin
    window_word_next = window_word;
    if (wake_opens)
      window_word_next = wake_word;
    window_open_next = wake_opens || window_left > 3'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      window_left <= '0;
    else if (wake_opens)
      window_left <= 3'(WINDOW_CYCLES - 1);
    else if (window_left != '0)
      window_left <= window_left - 3'd1;
  end

  always_ff @(posedge clk) begin
    window_word  <= window_word_next;
    write_intake <= intake_in;
  end

  // --------------------------------------------------------------------------
  // Write register
  // --------------------------------------------------------------------------
  // held_word holds the word of the pending write, and otherwise the word of
  // the sweep's next access, so that the sweep adds no third address to the
  // macro.
  always_ff @(posedge clk) begin
    if (!rst_n)
      write_pending <= 1'b0;
    else
      write_pending <= write_in || sweep_valid;
  end

  always_ff @(posedge clk) begin
    if (sweep_valid)
      held_word <= sweep_word;
    else if (write_in)
      held_word <= write_word_in;
    else
      held_word <= access_word_next;
  end

  always_ff @(posedge clk) begin
    if (sweep_valid)
      write_data <= default_record();
    else if (write_in)
      write_data <= write_data_in;
  end

  // --------------------------------------------------------------------------
  // Hold register
  // --------------------------------------------------------------------------
  // The candidate's record, P cleared, from the peek or from the newest
  // requestor write of its word. A word with bad parity is held as the
  // record that parks it again, and a drifted word, or a parked one whose
  // target has passed by more than DRIFT_SLOTS, with NE DRIFT_SLOTS behind
  // N, with N taken as its group of 16 slots in both.
  record_t     repaired;
  record_t     clamped;
  logic [62:0] hold_next;
  logic        hold_clk;

  always_comb begin
    repaired           = default_record();
    repaired.next_elig = {slot_group + 10'(RECOVER_SLOTS / 16), 8'd0};
    repaired.active    = {3{majority(rd_data[58:56])}};
    repaired.scheduled = {3{majority(rd_data[61:59])}};
    repaired.parked    = 1'b1;

    clamped            = record_t'(rd_data);
    clamped.parity     = 1'b0;
    clamped.parked     = 1'b0;
    clamped.next_elig  = {slot_group - 10'(DRIFT_SLOTS / 16), 8'd0};

    if (hold_from_write)
      hold_next = {1'b0, write_data[61:0]};
    else if (!rd_parity_ok)
      hold_next = repaired[62:0];
    else if (peek_drift)
      hold_next = clamped[62:0];
    else
      hold_next = {1'b0, rd_data[61:0]};
  end

  ccu_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (hold_from_read || hold_from_write),
    .test_enable (scan_en),
    .gclk        (hold_clk)
  );

  always_ff @(posedge hold_clk)
    hold_data <= hold_next;

  // --------------------------------------------------------------------------
  // Macro
  // --------------------------------------------------------------------------
  logic        macro_ce;
  logic        macro_we;
  logic [7:0]  macro_addr;
  logic [62:0] macro_data;
  logic [63:0] macro_wdata;
  logic [63:0] macro_rdata;

  // The allocator never grants a read into a cycle that holds a write, and
  // a pending write keeps its address if one ever does. The sweep takes the
  // cycles that neither uses.
  assign macro_ce   = write_pending || read_now || peek_go || wake_go;
  assign macro_we   = write_pending || wake_go;
  assign macro_addr = (read_now && !write_pending) ? read_word : held_word;
  assign macro_data = write_pending ? {write_data[62] && !force_clear, write_data[61:0]} : hold_data;

  // Parity is formed here, after the write register, because the requestors'
  // write data leaves their result registers late and crosses the die.
  assign macro_wdata  = {^macro_data, macro_data};
  assign park_written = macro_we && macro_data[62];

  ccu_state_bank u_bank (
    .clk   (clk),
    .ce    (macro_ce),
    .we    (macro_we),
    .addr  (macro_addr),
    .wdata (macro_wdata),
    .rdata (macro_rdata)
  );

  // --------------------------------------------------------------------------
  // Read register and parity
  // --------------------------------------------------------------------------
  logic read_pending;

  always_ff @(posedge clk) begin
    if (!rst_n)
      read_pending <= 1'b0;
    else
      read_pending <= read_now && !write_pending;
  end

  // A peek shares the read register. Read data is selected in the cycle
  // after it lands, before a peek that follows it can land.
  always_ff @(posedge clk) begin
    if (read_pending || peek_capture) begin
      rd_data      <= macro_rdata;
      rd_parity_ok <= ~^macro_rdata;
    end
  end

endmodule
