// ============================================================================
// ccu_config.sv : register block, event counters and response FIFO
// ============================================================================
module ccu_config
  import ccu_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic              cfg_valid,
  input  logic              cfg_write,
  input  logic [12:0]       cfg_addr,
  input  logic [15:0]       cfg_wdata,
  output logic              cfg_ready,

  output config_t           cfg,

  output logic              resp_valid,
  output logic [31:0]       resp_data,
  input  logic              resp_ready,

  input  logic [1:0]        ev_reserved,
  input  logic [1:0]        ev_stale,
  input  logic              ev_enq_drop,
  input  logic [2:0]        ev_parity,
  input  logic [1:0]        ev_defer,
  input  logic              ts_running,
  input  logic [TIME_W-1:0] time_now,
  input  logic [SLOT_W-1:0] slot_now,
  input  logic              ready
);

  // --------------------------------------------------------------------------
  // Reset values
  // --------------------------------------------------------------------------
  localparam logic [15:0] RESET_TARGET      = 16'h0640;
  localparam logic [3:0]  RESET_WEIGHT      = 4'd3;
  localparam logic [7:0]  RESET_ADD_STEP    = 8'd16;
  localparam logic [7:0]  RESET_DEC_GAIN    = 8'd16;
  localparam logic [5:0]  RESET_BURST       = 6'd8;
  localparam logic [15:0] RESET_IMIN        = 16'h0080;
  localparam logic [15:0] RESET_IMAX        = 16'hFFFF;
  localparam logic        RESET_AIMD_ENABLE = 1'b1;
  localparam logic [3:0]  RESET_SLOT_CYCLES = 4'd2;
  localparam logic [15:0] RESET_STALE_LIMIT = 16'hFFFF;

  localparam int COUNTERS     = 5;
  localparam int CNT_RESERVED = 0;
  localparam int CNT_STALE    = 1;
  localparam int CNT_PARITY   = 2;
  localparam int CNT_ENQ_DROP = 3;
  localparam int CNT_DEFER    = 4;

  // --------------------------------------------------------------------------
  // Access stage
  // --------------------------------------------------------------------------
  logic        access_valid;
  logic        access_write;
  logic [12:0] access_addr;
  logic [15:0] access_wdata;
  logic [3:0]  resp_count;

  logic        reply_valid;

  // Places are kept for the two accesses in flight, so a record that is
  // taken always finds room in the response FIFO.
  assign cfg_ready = (resp_count + 4'(access_valid) + 4'(reply_valid)) < 4'(RESP_FIFO_DEPTH);

  always_ff @(posedge clk) begin
    if (!rst_n)
      access_valid <= 1'b0;
    else
      access_valid <= cfg_valid && cfg_ready;
  end

  always_ff @(posedge clk) begin
    if (cfg_valid && cfg_ready) begin
      access_write <= cfg_write;
      access_addr  <= cfg_addr;
      access_wdata <= cfg_wdata;
    end
  end

  // --------------------------------------------------------------------------
  // Address decode
  // --------------------------------------------------------------------------
  logic                       write_now;
  logic                       class_hit;
  logic [CLASSES-1:0][7:0]    class_write;
  logic                       write_rate_ctrl;
  logic                       write_stale_limit;
  logic                       write_status;
  logic [COUNTERS-1:0]        write_counter;

  assign write_now = access_valid && access_write;
  assign class_hit = access_addr <= ADDR_CLASS_LAST;

  always_comb begin
    class_write = '0;
    if (write_now && class_hit)
      class_write[access_addr[5:3]][access_addr[2:0]] = 1'b1;
  end

  assign write_rate_ctrl   = write_now && access_addr == ADDR_RATE_CTRL;
  assign write_stale_limit = write_now && access_addr == ADDR_STALE_LIMIT;
  assign write_status      = write_now && access_addr == ADDR_STATUS;

  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter_write
    assign write_counter[index] = write_now && access_addr == ADDR_CNT_RESERVED + 13'(index);
  end

  // --------------------------------------------------------------------------
  // Per-class rate-law registers
  // --------------------------------------------------------------------------
  for (genvar class_index = 0; class_index < CLASSES; class_index++) begin : g_class
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        cfg.target[class_index]   <= RESET_TARGET;
        cfg.weight[class_index]   <= RESET_WEIGHT;
        cfg.add_step[class_index] <= RESET_ADD_STEP;
        cfg.dec_gain[class_index] <= RESET_DEC_GAIN;
        cfg.burst[class_index]    <= RESET_BURST;
        cfg.imin[class_index]     <= RESET_IMIN;
        cfg.imax[class_index]     <= RESET_IMAX;
      end else begin
        if (class_write[class_index][FIELD_TARGET])
          cfg.target[class_index] <= access_wdata;
        if (class_write[class_index][FIELD_WEIGHT])
          cfg.weight[class_index] <= access_wdata[3:0];
        if (class_write[class_index][FIELD_ADD_STEP])
          cfg.add_step[class_index] <= access_wdata[7:0];
        if (class_write[class_index][FIELD_DEC_GAIN])
          cfg.dec_gain[class_index] <= access_wdata[7:0];
        if (class_write[class_index][FIELD_BURST])
          cfg.burst[class_index] <= access_wdata[5:0];
        if (class_write[class_index][FIELD_IMIN])
          cfg.imin[class_index] <= access_wdata;
        if (class_write[class_index][FIELD_IMAX])
          cfg.imax[class_index] <= access_wdata;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Global registers
  // --------------------------------------------------------------------------
  logic parity_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg.aimd_enable <= RESET_AIMD_ENABLE;
      cfg.slot_cycles <= RESET_SLOT_CYCLES;
      cfg.stale_limit <= RESET_STALE_LIMIT;
    end else begin
      if (write_rate_ctrl) begin
        cfg.aimd_enable <= access_wdata[0];
        cfg.slot_cycles <= (access_wdata[7:4] == 4'd0) ? 4'd1 : access_wdata[7:4];
      end
      if (write_stale_limit)
        cfg.stale_limit <= access_wdata;
    end
  end

  // --------------------------------------------------------------------------
  // Status and counters
  // --------------------------------------------------------------------------
  logic [COUNTERS-1:0][2:0]  event_count;
  logic [COUNTERS-1:0][15:0] counter;
  logic                      ts_running_q;
  logic                      ready_q;

  // Events are registered here first, so their producers drive a short path.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_count  <= '0;
      ts_running_q <= 1'b0;
      ready_q      <= 1'b0;
    end else begin
      event_count[CNT_RESERVED] <= 3'(ev_reserved);
      event_count[CNT_STALE]    <= 3'(ev_stale);
      event_count[CNT_PARITY]   <= ev_parity;
      event_count[CNT_ENQ_DROP] <= 3'(ev_enq_drop);
      event_count[CNT_DEFER]    <= 3'(ev_defer);
      ts_running_q              <= ts_running;
      ready_q                   <= ready;
    end
  end

  // A write clears a counter, and events of the same cycle count after the
  // clear, so none is lost.
  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    logic [16:0] sum;
    logic [15:0] base;

    assign base = write_counter[index] ? 16'd0 : counter[index];
    assign sum  = {1'b0, base} + 17'(event_count[index]);

    always_ff @(posedge clk) begin
      if (!rst_n)
        counter[index] <= '0;
      else
        counter[index] <= sum[16] ? 16'hFFFF : sum[15:0];
    end
  end

  // A parity error in the same cycle as a clearing write leaves the bit set.
  always_ff @(posedge clk) begin
    if (!rst_n)
      parity_error <= 1'b0;
    else if (event_count[CNT_PARITY] != 3'd0)
      parity_error <= 1'b1;
    else if (write_status && access_wdata[0])
      parity_error <= 1'b0;
  end

  // --------------------------------------------------------------------------
  // Read back
  // --------------------------------------------------------------------------
  logic        reply_write;
  logic [12:0] reply_addr;
  logic        reply_class_hit;
  logic [2:0]  reply_class;
  logic [15:0] rate_ctrl_value;
  logic [15:0] status_value;
  logic [15:0] class_value;
  logic [15:0] read_value;

  // The value is read in the cycle after the access, so a response shows
  // the register as the access left it.
  always_ff @(posedge clk) begin
    if (!rst_n)
      reply_valid <= 1'b0;
    else
      reply_valid <= access_valid;
  end

  always_ff @(posedge clk) begin
    if (access_valid) begin
      reply_write <= access_write;
      reply_addr  <= access_addr;
    end
  end

  assign reply_class_hit = reply_addr <= ADDR_CLASS_LAST;
  assign reply_class     = reply_addr[5:3];

  // RATE_CTRL[15:12] reads zero until the lateness threshold is added there
  assign rate_ctrl_value = {4'd0, 4'd0, cfg.slot_cycles, 3'd0, cfg.aimd_enable};
  assign status_value    = {13'd0, ready_q, ts_running_q, parity_error};

  always_comb begin
    case (reply_addr[2:0])
      FIELD_TARGET:   class_value = cfg.target[reply_class];
      FIELD_WEIGHT:   class_value = 16'(cfg.weight[reply_class]);
      FIELD_ADD_STEP: class_value = 16'(cfg.add_step[reply_class]);
      FIELD_DEC_GAIN: class_value = 16'(cfg.dec_gain[reply_class]);
      FIELD_BURST:    class_value = 16'(cfg.burst[reply_class]);
      FIELD_IMIN:     class_value = cfg.imin[reply_class];
      FIELD_IMAX:     class_value = cfg.imax[reply_class];
      default:        class_value = 16'd0;
    endcase
  end

  always_comb begin
    if (reply_class_hit) begin
      read_value = class_value;
    end else begin
      case (reply_addr)
        ADDR_RATE_CTRL:    read_value = rate_ctrl_value;
        ADDR_STALE_LIMIT:  read_value = cfg.stale_limit;
        ADDR_STATUS:       read_value = status_value;
        ADDR_CNT_RESERVED: read_value = counter[CNT_RESERVED];
        ADDR_CNT_STALE:    read_value = counter[CNT_STALE];
        ADDR_CNT_PARITY:   read_value = counter[CNT_PARITY];
        ADDR_CNT_ENQ_DROP: read_value = counter[CNT_ENQ_DROP];
        ADDR_CNT_DEFER:    read_value = counter[CNT_DEFER];
        ADDR_TIME_LO:      read_value = time_now[15:0];
        ADDR_TIME_HI:      read_value = 16'(time_now[23:16]);
        ADDR_SLOT_NOW:     read_value = 16'(slot_now);
        ADDR_ID:           read_value = BLOCK_ID;
        default:           read_value = 16'd0;
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Response FIFO
  // --------------------------------------------------------------------------
  localparam int RESP_INDEX_W = $clog2(RESP_FIFO_DEPTH);

  logic [RESP_FIFO_DEPTH-1:0][29:0] resp_entry;
  logic [RESP_INDEX_W-1:0]          resp_write_index;
  logic [RESP_INDEX_W-1:0]          resp_read_index;
  logic                             resp_push;
  logic                             resp_pop;

  assign resp_push = reply_valid;
  assign resp_pop  = resp_valid && resp_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resp_write_index <= '0;
      resp_read_index  <= '0;
      resp_count       <= '0;
    end else begin
      if (resp_push)
        resp_write_index <= resp_write_index + 1'b1;
      if (resp_pop)
        resp_read_index <= resp_read_index + 1'b1;
      resp_count <= resp_count + 4'(resp_push) - 4'(resp_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (resp_push)
      resp_entry[resp_write_index] <= {reply_write, reply_addr, read_value};
  end

  assign resp_valid = resp_count != 4'd0;
  assign resp_data  = {2'b10, resp_entry[resp_read_index]};

endmodule
