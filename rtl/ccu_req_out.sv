// ============================================================================
// ccu_req_out.sv : request FIFOs, response merge and request ports
// ============================================================================
module ccu_req_out
  import ccu_pkg::*;
#(
  parameter int LANES = 2,
  parameter int DEPTH = REQ_FIFO_DEPTH
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic [LANES-1:0]       push_valid,
  input  logic [LANES-1:0][31:0] push_data,
  output logic [LANES-1:0]       entry_free,

  input  logic                   resp_valid,
  input  logic [31:0]            resp_data,
  output logic                   resp_ready,

  input  logic                   ready,

  output logic [LANES-1:0]       req_valid,
  input  logic [LANES-1:0]       req_ready,
  output logic [32*LANES-1:0]    req_data
);

  localparam int INDEX_W      = $clog2(DEPTH);
  localparam int COUNT_W      = $clog2(DEPTH + 1);
  localparam int RESP_WAIT    = 16;
  localparam int RESP_WAIT_W  = $clog2(RESP_WAIT + 1);

  // --------------------------------------------------------------------------
  // Response holding register
  // --------------------------------------------------------------------------
  logic                   hold_valid;
  logic [31:0]            hold_data;
  logic [RESP_WAIT_W-1:0] hold_wait;
  logic                   hold_urgent;
  logic [LANES-1:0]       resp_load;
  logic [LANES-1:0]       lane_idle;
  logic [LANES-1:0]       lane_response;
  logic                   response_waiting;
  logic                   first_out_free;
  logic                   idle_load;
  logic                   hold_leaves;

  // Only one response stands in the port registers at a time, because
  // lanes stall independently and responses must leave in order.
  assign response_waiting = |lane_response;
  assign hold_urgent      = hold_wait == RESP_WAIT_W'(RESP_WAIT);
  assign idle_load        = hold_valid && ready && !response_waiting && !hold_urgent && |lane_idle;
  assign hold_leaves      = |resp_load;

  // The holding register keeps req_ready out of the path to the response
  // FIFO. Only a load into an idle lane frees it in the same cycle.
  assign resp_ready = !hold_valid || idle_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      hold_wait  <= '0;
    end else begin
      if (resp_valid && resp_ready)
        hold_valid <= 1'b1;
      else if (hold_leaves)
        hold_valid <= 1'b0;

      if (!hold_valid || hold_leaves)
        hold_wait <= '0;
      else if (!hold_urgent)
        hold_wait <= hold_wait + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (resp_valid && resp_ready)
      hold_data <= resp_data;
  end

  // --------------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------------
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [DEPTH-1:0][REQUEST_FIELDS_W-1:0] entry;
    logic [INDEX_W-1:0]     write_index;
    logic [INDEX_W-1:0]     read_index;
    logic [COUNT_W-1:0]     count;
    logic                   out_valid;
    logic                   out_request;
    logic [31:0]            out_data;
    logic                   taken;
    logic                   out_free;
    logic                   pop;
    logic                   load_request;
    logic [31:0]            next_request;

    // Every push is written, and a push into an empty FIFO is popped into
    // the port register in the same cycle.
    always_ff @(posedge clk) begin
      if (push_valid[lane])
        entry[write_index] <= request_fields(push_data[lane]);
    end

    assign taken        = out_valid && req_ready[lane];
    assign out_free     = !out_valid || taken;

    if (lane == 0) begin : g_first
      assign first_out_free = out_free;
    end
    assign load_request = ready && (count != '0 || push_valid[lane]) && !resp_load[lane];
    assign pop          = out_free && load_request;
    assign next_request = (count != '0) ? request_word(entry[read_index]) : push_data[lane];

    // A lane with nothing to send takes the response. After the response
    // has waited RESP_WAIT cycles, lane 0 takes it ahead of its requests.
    assign lane_idle[lane]     = !out_valid && count == '0 && !push_valid[lane];
    assign lane_response[lane] = out_valid && !out_request;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_index <= '0;
        read_index  <= '0;
        count       <= '0;
      end else begin
        if (push_valid[lane])
          write_index <= (write_index == INDEX_W'(DEPTH - 1)) ? '0 : write_index + 1'b1;
        if (pop)
          read_index <= (read_index == INDEX_W'(DEPTH - 1)) ? '0 : read_index + 1'b1;
        count <= count + COUNT_W'(push_valid[lane]) - COUNT_W'(pop);
      end
    end

    // Port registers
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        out_valid   <= 1'b0;
        out_request <= 1'b0;
        entry_free[lane] <= 1'b0;
      end else begin
        if (out_free) begin
          out_valid   <= load_request || resp_load[lane];
          out_request <= load_request;
        end
        entry_free[lane] <= taken && out_request;
      end
    end

    always_ff @(posedge clk) begin
      if (resp_load[lane])
        out_data <= hold_data;
      else if (pop)
        out_data <= next_request;
    end

    // The synchronized reset falls with the pin, so a word stops standing
    // on the lane at once, before the port register clears.
    assign req_valid[lane]          = out_valid && rst_n;
    assign req_data[32*lane +: 32]  = out_data;
  end

  // --------------------------------------------------------------------------
  // Response lane choice
  // --------------------------------------------------------------------------
  always_comb begin
    resp_load = '0;
    if (hold_valid && ready && !response_waiting && hold_urgent) begin
      resp_load[0] = first_out_free;
    end else if (idle_load) begin
      for (int lane = LANES - 1; lane >= 0; lane--) begin
        if (lane_idle[lane])
          resp_load = LANES'(1) << lane;
      end
    end
  end

endmodule
