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

  input  logic                        sweep_valid,
  input  logic [7:0]                  sweep_word,
  input  logic [9:0]                  slot_group,

  input  logic [REQUESTORS-1:0]       rd_valid,
  input  logic [REQUESTORS-1:0][3:0]  rd_bank,
  input  logic [REQUESTORS-1:0][7:0]  rd_word,

  input  logic [REQUESTORS-1:0]       wr_valid,
  input  logic [REQUESTORS-1:0][3:0]  wr_bank,
  input  logic [REQUESTORS-1:0][7:0]  wr_word,
  input  logic [REQUESTORS-1:0][63:0] wr_data,

  output logic [63:0]                 rd_data,
  output logic                        rd_parity_ok,

  output logic                        wake_valid,
  output logic [7:0]                  wake_word,
  output logic [SLOT_W-1:0]           wake_target,
  input  logic                        wake_taken,
  output logic                        sweep_want
);

  // --------------------------------------------------------------------------
  // Requestor match
  // --------------------------------------------------------------------------
  logic [REQUESTORS-1:0] rd_hit;
  logic [REQUESTORS-1:0] wr_hit;
  logic                  read_now;
  logic [7:0]            read_word;
  logic                  write_in;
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
    read_now = |rd_hit;
    write_in = |wr_hit;
  end

  // --------------------------------------------------------------------------
  // Park sweep
  // --------------------------------------------------------------------------
  logic       peek_want;
  logic [7:0] peek_word_next;
  logic       peek_go;
  logic       peek_capture;
  logic       park_written;

  ccu_park_sweep u_sweep (
    .clk          (clk),
    .rst_n        (rst_n),
    .run          (!sweep_valid),
    .slot_group   (slot_group),
    .park_written (park_written),
    .peek_want    (peek_want),
    .peek_word    (peek_word_next),
    .peek_go      (peek_go),
    .peek_capture (peek_capture),
    .peek_data    (rd_data),
    .peek_ok      (rd_parity_ok),
    .wake_valid   (wake_valid),
    .wake_word    (wake_word),
    .wake_target  (wake_target),
    .wake_taken   (wake_taken)
  );

  // The allocator learns a cycle late that the sweep wants a cycle
  always_ff @(posedge clk) begin
    if (!rst_n)
      sweep_want <= 1'b0;
    else
      sweep_want <= peek_want;
  end

  // --------------------------------------------------------------------------
  // Write register
  // --------------------------------------------------------------------------
  // held_word holds the word of the pending write, and otherwise the word of
  // the next peek, so that a peek adds no third address to the macro.
  logic        write_pending;
  logic [7:0]  held_word;
  logic [63:0] write_data;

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
      held_word <= peek_word_next;
  end

  always_ff @(posedge clk) begin
    if (sweep_valid)
      write_data <= default_record();
    else if (write_in)
      write_data <= write_data_in;
  end

  // --------------------------------------------------------------------------
  // Macro
  // --------------------------------------------------------------------------
  logic        macro_ce;
  logic [7:0]  macro_addr;
  logic [63:0] macro_wdata;
  logic [63:0] macro_rdata;

  // The allocator never grants a read into a cycle that holds a write, and
  // a pending write keeps its address if one ever does. A peek takes the
  // cycles that neither uses.
  assign peek_go    = peek_want && !write_pending && !read_now;
  assign macro_ce   = write_pending || read_now || peek_want;
  assign macro_addr = (read_now && !write_pending) ? read_word : held_word;

  // Parity is formed here, after the write register, because the requestors'
  // write data leaves their result registers late and crosses the die.
  assign macro_wdata  = {^write_data[62:0], write_data[62:0]};
  assign park_written = write_pending && write_data[62];

  ccu_state_bank u_bank (
    .clk   (clk),
    .ce    (macro_ce),
    .we    (write_pending),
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
