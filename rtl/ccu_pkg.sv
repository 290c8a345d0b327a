// ============================================================================
// ccu_pkg.sv : shared sizes, formats and unit bundles
// ============================================================================
package ccu_pkg;

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------
  localparam int QUEUE_W           = 12;
  localparam int QUEUES            = 4096;
  localparam int CLASSES           = 8;
  localparam int BANKS             = 16;
  localparam int BANK_WORDS        = 256;
  localparam int SLOTS             = 1024;
  localparam int WHEEL_MACROS      = 8;
  localparam int WHEEL_WORDS       = 128;
  localparam int SLOT_W            = 14;
  localparam int TIME_W            = 24;
  localparam int INTAKE_LANES      = 2;
  localparam int CREDITS           = 8;
  localparam int WINDOW            = 4;
  localparam int INTAKE_D          = 5;
  localparam int WHEEL_D           = 8;
  localparam int DEFER_CYCLES      = 16;
  localparam int REQ_FIFO_DEPTH    = 12;
  localparam int RESP_FIFO_DEPTH   = 8;
  localparam int SCAN_CHAINS       = 16;
  localparam int FORWARD_DEPTH     = INTAKE_D - 1;
  localparam int FORWARD_SOURCES   = INTAKE_LANES * FORWARD_DEPTH;
  localparam int ACT_FIFO_DEPTH    = 4;
  localparam int INSERT_FIFO_DEPTH = 12;
  localparam int TRAIL_SLOTS       = 64;
  localparam int PARK_SLOTS        = SLOTS - 1 - TRAIL_SLOTS;
  localparam int WAKE_SLOTS        = 512;
  localparam int RECOVER_SLOTS     = 1536;
  localparam int HOP_SLOTS         = 1024;
  localparam int DRIFT_SLOTS       = 5120;
  localparam int PASSED_AHEAD      = 4608;
  localparam int SWEEP_BUSY_LIMIT  = 16;
  localparam int WAKE_URGENT       = 4;

  // --------------------------------------------------------------------------
  // State record
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic        parity;
    logic        parked;
    logic [2:0]  scheduled;
    logic [2:0]  active;
    logic [5:0]  tokens;
    logic [17:0] next_elig;
    logic [15:0] interval;
    logic [15:0] average;
  } record_t;

  localparam logic [15:0] DEFAULT_INTERVAL = 16'h0400;

  // Fields that an intake op can change, passed between intake lanes
  typedef struct packed {
    logic        active;
    logic        scheduled;
    logic [17:0] next_elig;
    logic [15:0] average;
  } forward_t;

  // --------------------------------------------------------------------------
  // Intake operations
  // --------------------------------------------------------------------------
  localparam logic [1:0] OP_RETURN = 2'b01;
  localparam logic [1:0] OP_ACTIVE = 2'b10;
  localparam logic [1:0] OP_IDLE   = 2'b11;

  typedef struct packed {
    logic [1:0]  kind;
    logic [11:0] queue;
    logic [15:0] sample;
  } intake_op_t;

  // --------------------------------------------------------------------------
  // Request words
  // --------------------------------------------------------------------------
  // A request word is {2'b01, queue, 2'b00, tokens, lateness, 6'b000000}.
  // The request FIFO keeps only its variable fields.
  localparam int REQUEST_FIELDS_W = 22;

  function automatic logic [REQUEST_FIELDS_W-1:0] request_fields(input logic [31:0] word);
    return {word[29:18], word[15:6]};
  endfunction

  function automatic logic [31:0] request_word(input logic [REQUEST_FIELDS_W-1:0] fields);
    return {2'b01, fields[21:10], 2'b00, fields[9:0], 6'b000000};
  endfunction

  // --------------------------------------------------------------------------
  // Wheel entries and inserts
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic [11:0] queue;
    logic [3:0]  late;
    logic [13:0] due_slot;
  } release_t;

  typedef struct packed {
    logic [11:0] queue;
    logic [3:0]  late;
    logic [13:0] target;
  } insert_t;

  // --------------------------------------------------------------------------
  // Register block outputs
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic [7:0][15:0] target;
    logic [7:0][3:0]  weight;
    logic [7:0][7:0]  add_step;
    logic [7:0][7:0]  dec_gain;
    logic [7:0][5:0]  burst;
    logic [7:0][15:0] imin;
    logic [7:0][15:0] imax;
    logic             aimd_enable;
    logic [3:0]       slot_cycles;
    logic [15:0]      stale_limit;
  } config_t;

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------
  localparam logic [12:0] ADDR_CLASS_LAST  = 13'h03F;
  localparam logic [2:0]  FIELD_TARGET     = 3'd0;
  localparam logic [2:0]  FIELD_WEIGHT     = 3'd1;
  localparam logic [2:0]  FIELD_ADD_STEP   = 3'd2;
  localparam logic [2:0]  FIELD_DEC_GAIN   = 3'd3;
  localparam logic [2:0]  FIELD_BURST      = 3'd4;
  localparam logic [2:0]  FIELD_IMIN       = 3'd5;
  localparam logic [2:0]  FIELD_IMAX       = 3'd6;
  localparam logic [12:0] ADDR_RATE_CTRL   = 13'h040;
  localparam logic [12:0] ADDR_STALE_LIMIT = 13'h041;
  localparam logic [12:0] ADDR_STATUS      = 13'h042;
  localparam logic [12:0] ADDR_CNT_RESERVED = 13'h043;
  localparam logic [12:0] ADDR_CNT_STALE   = 13'h044;
  localparam logic [12:0] ADDR_CNT_PARITY  = 13'h045;
  localparam logic [12:0] ADDR_CNT_ENQ_DROP = 13'h046;
  localparam logic [12:0] ADDR_CNT_DEFER   = 13'h047;
  localparam logic [12:0] ADDR_TIME_LO     = 13'h048;
  localparam logic [12:0] ADDR_TIME_HI     = 13'h049;
  localparam logic [12:0] ADDR_SLOT_NOW    = 13'h04A;
  localparam logic [12:0] ADDR_ID          = 13'h04F;
  localparam logic [15:0] BLOCK_ID         = 16'hCC01;

  // --------------------------------------------------------------------------
  // Helpers
  // --------------------------------------------------------------------------
  function automatic logic [3:0] bank_of(input logic [11:0] queue);
    return queue[3:0] ^ queue[7:4] ^ queue[11:8];
  endfunction

  function automatic logic [7:0] word_of(input logic [11:0] queue);
    return queue[11:4];
  endfunction

  function automatic logic majority(input logic [2:0] copies);
    return (copies[0] & copies[1]) | (copies[0] & copies[2]) | (copies[1] & copies[2]);
  endfunction

  function automatic logic record_parity(input record_t rec);
    return ^rec[62:0];
  endfunction

  function automatic record_t default_record();
    record_t rec;
    rec          = '0;
    rec.interval = DEFAULT_INTERVAL;
    rec.parity   = record_parity(rec);
    return rec;
  endfunction

endpackage
