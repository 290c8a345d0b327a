// ============================================================================
// ccu_intake.sv : return and enqueue intake, credits, lane steering
// ============================================================================
module ccu_intake
  import ccu_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic [INTAKE_LANES-1:0]       ret_valid,
  input  logic [64*INTAKE_LANES-1:0]    ret_data,
  output logic [INTAKE_LANES-1:0]       ret_credit,

  input  logic                          enq_valid,
  input  logic [31:0]                   enq_data,
  output logic                          enq_ready,

  input  logic                          ready,
  input  logic [TIME_W-1:0]             time_now,
  input  logic                          ts_running,
  input  config_t                       cfg,

  output logic [INTAKE_LANES-1:0]       op_valid,
  output intake_op_t [INTAKE_LANES-1:0] op,
  input  logic [INTAKE_LANES-1:0]       op_ready,

  output logic                          cfg_valid,
  output logic                          cfg_write,
  output logic [12:0]                   cfg_addr,
  output logic [15:0]                   cfg_wdata,
  input  logic                          cfg_ready,

  output logic [1:0]                    ev_reserved,
  output logic [1:0]                    ev_stale,
  output logic                          ev_enq_drop
);

  localparam int LANES         = INTAKE_LANES;
  localparam int FIFO_INDEX_W  = $clog2(CREDITS);
  localparam int CREDIT_W      = $clog2(CREDITS + 1);
  localparam int ORDER_DEPTH   = LANES * CREDITS;
  localparam int ORDER_INDEX_W = $clog2(ORDER_DEPTH);
  localparam int ENQ_DEPTH     = 4;
  localparam int ENQ_INDEX_W   = $clog2(ENQ_DEPTH);
  localparam int ENQ_COUNT_W   = $clog2(ENQ_DEPTH + 1);
  localparam int ENQ_WAIT      = 8;
  localparam int ENQ_WAIT_W    = $clog2(ENQ_WAIT + 1);
  localparam int SAMPLE_MAX    = 4095;

  localparam logic [1:0] TYPE_LATENCY  = 2'b01;
  localparam logic [1:0] TYPE_CONFIG   = 2'b10;
  localparam logic [1:0] TYPE_RESERVED = 2'b11;

  localparam logic [1:0] KIND_ACTIVE   = 2'b01;
  localparam logic [1:0] KIND_IDLE     = 2'b10;

  // Returns keep the queue in index and the 12.4 sample in value. Config
  // records keep the register address and the write data.
  typedef struct packed {
    logic        is_config;
    logic        write;
    logic [12:0] index;
    logic [15:0] value;
  } entry_t;

  typedef struct packed {
    logic        idle;
    logic [11:0] queue;
  } event_t;

  // --------------------------------------------------------------------------
  // Return port registers
  // --------------------------------------------------------------------------
  logic [LANES-1:0]             port_valid;
  logic [LANES-1:0][63:0]       port_data;

  always_ff @(posedge clk) begin
    if (!rst_n)
      port_valid <= '0;
    else
      port_valid <= ret_valid;
  end

  always_ff @(posedge clk) begin
    port_data <= ret_data;
  end

  // --------------------------------------------------------------------------
  // Return decode and lane FIFOs
  // --------------------------------------------------------------------------
  logic [LANES-1:0]             accepted;
  logic [LANES-1:0]             push_config;
  logic [LANES-1:0]             dropped;
  logic [LANES-1:0]             reserved_seen;
  logic [LANES-1:0]             stale_seen;
  logic [LANES-1:0]             head_valid;
  entry_t [LANES-1:0]           head;
  logic [LANES-1:0]             return_pop;
  logic [LANES-1:0]             config_pop;
  logic [LANES-1:0]             credit_pulse;
  logic [LANES-1:0]             credit_q;
  logic [LANES-1:0]             lane_push;
  logic [LANES-1:0][11:0]       lane_push_queue;
  logic [LANES-1:0][FIFO_INDEX_W-1:0] lane_write_index;
  logic [LANES-1:0][FIFO_INDEX_W-1:0] lane_read_index;
  logic [LANES-1:0][CREDITS-1:0]      slot_return;
  logic [LANES-1:0][CREDITS-1:0][11:0] slot_queue;
  logic [LANES-1:0]             head_blocked;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [1:0]              record_type;
    logic [TIME_W-1:0]       send_stamp;
    logic [TIME_W-1:0]       arrival_stamp;
    logic [TIME_W-1:0]       latency;
    logic [TIME_W-1:0]       age;
    logic [15:0]             sample;
    logic                    stale;
    logic                    push_return;
    logic                    push;
    entry_t                  new_entry;
    entry_t [CREDITS-1:0]    entry;
    logic [FIFO_INDEX_W-1:0] write_index;
    logic [FIFO_INDEX_W-1:0] read_index;
    logic [CREDIT_W-1:0]     count;
    logic                    pop;
    logic [CREDIT_W-1:0]     owed;
    logic [CREDIT_W-1:0]     owed_total;
    logic [CREDIT_W-1:0]     held;

    assign record_type   = port_data[lane][63:62];
    assign send_stamp    = port_data[lane][49:26];
    assign arrival_stamp = port_data[lane][25:2];
    assign latency       = arrival_stamp - send_stamp;
    assign age           = time_now - arrival_stamp;
    assign sample        = (latency > TIME_W'(SAMPLE_MAX)) ? 16'(SAMPLE_MAX << 4) : {latency[11:0], 4'd0};
    assign stale         = ts_running && (age > TIME_W'(cfg.stale_limit));

    // A record with no credit outstanding is a protocol error and is dropped.
    // This also keeps the port closed through reset and the sweep.
    assign accepted[lane]      = port_valid[lane] && held != '0;
    assign push_return         = accepted[lane] && record_type == TYPE_LATENCY && !stale;
    assign push_config[lane]   = accepted[lane] && record_type == TYPE_CONFIG;
    assign push                = push_return || push_config[lane];
    assign dropped[lane]       = accepted[lane] && !push;
    assign reserved_seen[lane] = accepted[lane] && record_type == TYPE_RESERVED;
    assign stale_seen[lane]    = accepted[lane] && record_type == TYPE_LATENCY && stale;

    always_comb begin
      new_entry.is_config = push_config[lane];
      new_entry.write     = port_data[lane][61];
      if (push_config[lane]) begin
        new_entry.index = port_data[lane][60:48];
        new_entry.value = port_data[lane][15:0];
      end else begin
        new_entry.index = {1'b0, port_data[lane][61:50]};
        new_entry.value = sample;
      end
    end

    always_ff @(posedge clk) begin
      if (push)
        entry[write_index] <= new_entry;
    end

    assign pop              = return_pop[lane] || config_pop[lane];
    assign head_valid[lane] = count != '0;
    assign head[lane]       = entry[read_index];

    assign lane_push[lane]        = push_return;
    assign lane_push_queue[lane]  = port_data[lane][61:50];
    assign lane_write_index[lane] = write_index;
    assign lane_read_index[lane]  = read_index;

    for (genvar slot = 0; slot < CREDITS; slot++) begin : g_slot
      logic [FIFO_INDEX_W-1:0] offset;

      assign offset                  = FIFO_INDEX_W'(slot) - read_index;
      assign slot_return[lane][slot] = (CREDIT_W'(offset) < count) && !entry[slot].is_config;
      assign slot_queue[lane][slot]  = entry[slot].index[11:0];
    end

    // Returns of one queue keep their port order across the two lanes. Each
    // entry notes the older returns of its queue still waiting in the other
    // lane, and waits at the head until they have left.
    localparam int OTHER = 1 - lane;

    logic [CREDITS-1:0][CREDITS-1:0] older;
    logic [CREDITS-1:0]              older_new;
    logic [CREDITS-1:0]              other_pop_mask;

    always_comb begin
      for (int slot = 0; slot < CREDITS; slot++) begin
        older_new[slot] = slot_return[OTHER][slot] && slot_queue[OTHER][slot] == lane_push_queue[lane];
      end
      if (lane == 1 && lane_push[OTHER] && lane_push_queue[OTHER] == lane_push_queue[lane])
        older_new[lane_write_index[OTHER]] = 1'b1;
      other_pop_mask = '0;
      if (return_pop[OTHER])
        other_pop_mask[lane_read_index[OTHER]] = 1'b1;
    end

    always_ff @(posedge clk) begin
      for (int slot = 0; slot < CREDITS; slot++) begin
        if (push_return && FIFO_INDEX_W'(slot) == write_index)
          older[slot] <= older_new & ~other_pop_mask;
        else
          older[slot] <= older[slot] & ~other_pop_mask;
      end
    end

    assign head_blocked[lane] = older[read_index] != '0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_index <= '0;
        read_index  <= '0;
        count       <= '0;
      end else begin
        if (push)
          write_index <= write_index + 1'b1;
        if (pop)
          read_index <= read_index + 1'b1;
        count <= count + CREDIT_W'(push) - CREDIT_W'(pop);
      end
    end

    // owed counts entries freed but not yet returned. It resets to the full
    // count so that the first 8 pulses follow the end of the sweep. held
    // mirrors the credits that the traffic manager holds.
    assign owed_total         = owed + CREDIT_W'(dropped[lane]) + CREDIT_W'(pop);
    assign credit_pulse[lane] = ready && owed_total != '0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        owed             <= CREDIT_W'(CREDITS);
        held             <= '0;
        credit_q[lane]   <= 1'b0;
      end else begin
        owed             <= owed_total - CREDIT_W'(credit_pulse[lane]);
        held             <= held + CREDIT_W'(credit_q[lane]) - CREDIT_W'(accepted[lane]);
        credit_q[lane]   <= credit_pulse[lane];
      end
    end
  end

  assign ev_reserved = 2'(reserved_seen[0]) + 2'(reserved_seen[1]);
  assign ev_stale    = 2'(stale_seen[0]) + 2'(stale_seen[1]);

  // --------------------------------------------------------------------------
  // Config record order
  // --------------------------------------------------------------------------
  // Lane numbers of config records in arrival order, lane 0 first within a
  // cycle. Config records wait at their lane FIFO head until their turn.
  logic [ORDER_DEPTH-1:0]   order_lane;
  logic [ORDER_INDEX_W:0]   order_write;
  logic [ORDER_INDEX_W:0]   order_read;
  logic                     order_valid;
  logic                     config_lane;
  logic                     config_at_head;

  assign order_valid    = order_write != order_read;
  assign config_lane    = order_lane[order_read[ORDER_INDEX_W-1:0]];
  assign config_at_head = head_valid[config_lane] && head[config_lane].is_config;

  assign cfg_valid = order_valid && config_at_head;
  assign cfg_write = head[config_lane].write;
  assign cfg_addr  = head[config_lane].index;
  assign cfg_wdata = head[config_lane].value;

  always_comb begin
    config_pop = '0;
    config_pop[config_lane] = cfg_valid && cfg_ready;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_write <= '0;
      order_read  <= '0;
    end else begin
      order_write <= order_write + (ORDER_INDEX_W+1)'(push_config[0]) + (ORDER_INDEX_W+1)'(push_config[1]);
      if (cfg_valid && cfg_ready)
        order_read <= order_read + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (push_config[0])
      order_lane[order_write[ORDER_INDEX_W-1:0]] <= 1'b0;
    if (push_config[1])
      order_lane[order_write[ORDER_INDEX_W-1:0] + ORDER_INDEX_W'(push_config[0])] <= 1'b1;
  end

  // --------------------------------------------------------------------------
  // Enqueue port and FIFO
  // --------------------------------------------------------------------------
  logic                     enq_port_valid;
  logic                     enq_ready_q;
  logic [1:0]               enq_port_kind;
  logic [11:0]              enq_port_queue;
  logic                     enq_kind_known;
  logic                     enq_push;
  logic                     enq_pop;
  event_t [ENQ_DEPTH-1:0]   enq_entry;
  logic [ENQ_INDEX_W-1:0]   enq_write_index;
  logic [ENQ_INDEX_W-1:0]   enq_read_index;
  logic [ENQ_COUNT_W-1:0]   enq_count;
  logic [ENQ_COUNT_W-1:0]   enq_count_next;
  logic                     enq_head_valid;
  event_t                   enq_head;
  logic [ENQ_WAIT_W-1:0]    enq_wait;
  logic                     enq_starved;

  always_ff @(posedge clk) begin
    if (!rst_n)
      enq_port_valid <= 1'b0;
    else
      enq_port_valid <= enq_valid && enq_ready_q;
  end

  always_ff @(posedge clk) begin
    enq_port_kind  <= enq_data[31:30];
    enq_port_queue <= enq_data[11:0];
  end

  assign enq_kind_known = enq_port_kind == KIND_ACTIVE || enq_port_kind == KIND_IDLE;
  assign enq_push       = enq_port_valid && enq_kind_known;
  assign ev_enq_drop    = enq_port_valid && !enq_kind_known;
  assign enq_count_next = enq_count + ENQ_COUNT_W'(enq_push) - ENQ_COUNT_W'(enq_pop);

  // enq_ready is a register, so it assumes that a transfer is taken in every
  // cycle in which it is high and keeps a place for it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enq_write_index <= '0;
      enq_read_index  <= '0;
      enq_count       <= '0;
      enq_ready_q     <= 1'b0;
    end else begin
      if (enq_push)
        enq_write_index <= enq_write_index + 1'b1;
      if (enq_pop)
        enq_read_index <= enq_read_index + 1'b1;
      enq_count <= enq_count_next;
      enq_ready_q <= ready && (enq_count_next + ENQ_COUNT_W'(enq_ready_q)) < ENQ_COUNT_W'(ENQ_DEPTH);
    end
  end

  // Handshake outputs
  // The port registers clear at the next clock edge, so the synchronized
  // reset, which falls with the pin, holds the outputs low in the meantime.
  assign ret_credit = credit_q & {INTAKE_LANES{rst_n}};
  assign enq_ready  = enq_ready_q & rst_n;

  always_ff @(posedge clk) begin
    if (enq_push) begin
      enq_entry[enq_write_index].idle  <= enq_port_kind == KIND_IDLE;
      enq_entry[enq_write_index].queue <= enq_port_queue;
    end
  end

  assign enq_head_valid = enq_count != '0;
  assign enq_head       = enq_entry[enq_read_index];
  assign enq_starved    = enq_wait == ENQ_WAIT_W'(ENQ_WAIT);

  always_ff @(posedge clk) begin
    if (!rst_n || !enq_head_valid || enq_pop)
      enq_wait <= '0;
    else if (!enq_starved)
      enq_wait <= enq_wait + 1'b1;
  end

  // --------------------------------------------------------------------------
  // Lane steering
  // --------------------------------------------------------------------------
  // An enqueue event takes a lane that has no return to offer. After it has
  // waited ENQ_WAIT cycles it takes lane 0 ahead of its return. At most one
  // event leaves per cycle, so events stay in order.
  logic [LANES-1:0] return_offer;
  logic [LANES-1:0] enq_lane;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_offer
    assign return_offer[lane] = head_valid[lane] && !head[lane].is_config && !head_blocked[lane];
  end

  always_comb begin
    enq_lane = '0;
    if (enq_head_valid) begin
      if (!return_offer[0] || enq_starved)
        enq_lane[0] = 1'b1;
      else if (!return_offer[1])
        enq_lane[1] = 1'b1;
    end
  end

  assign enq_pop = |(enq_lane & op_ready);

  for (genvar lane = 0; lane < LANES; lane++) begin : g_op
    assign op_valid[lane]   = return_offer[lane] || enq_lane[lane];
    assign return_pop[lane] = return_offer[lane] && !enq_lane[lane] && op_ready[lane];

    always_comb begin
      if (enq_lane[lane]) begin
        op[lane].kind   = enq_head.idle ? OP_IDLE : OP_ACTIVE;
        op[lane].queue  = enq_head.queue;
        op[lane].sample = 16'd0;
      end else begin
        op[lane].kind   = OP_RETURN;
        op[lane].queue  = head[lane].index[11:0];
        op[lane].sample = head[lane].value;
      end
    end
  end

endmodule
