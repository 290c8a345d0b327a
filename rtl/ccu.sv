// ============================================================================
// ccu.sv : Manihiki-CCU top level
// ============================================================================
module ccu
  import ccu_pkg::*;
#(
  parameter int RELEASE_LANES = 2
) (
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic [1:0]                 ret_valid,
  input  logic [127:0]               ret_data,
  output logic [1:0]                 ret_credit,

  input  logic                       enq_valid,
  output logic                       enq_ready,
  input  logic [31:0]                enq_data,

  output logic [RELEASE_LANES-1:0]   req_valid,
  input  logic [RELEASE_LANES-1:0]   req_ready,
  output logic [32*RELEASE_LANES-1:0] req_data,

  input  logic                       ts_clk,
  input  logic                       ts_rst_n,
  input  logic [TIME_W-1:0]          ts_time,

  input  logic                       scan_en,
  input  logic                       test_mode,
  input  logic [SCAN_CHAINS-1:0]     scan_in,
  output logic [SCAN_CHAINS-1:0]     scan_out
);

  localparam int LANES      = RELEASE_LANES;
  localparam int REQUESTORS = INTAKE_LANES + LANES;

  // Chains are stitched in the layout flow
  assign scan_out = '0;

  // ==========================================================================
  // Resets and time
  // ==========================================================================
  logic              core_rst_n;
  logic              ts_core_rst_n;
  logic [TIME_W-1:0] time_now;
  logic              ts_running;

  ccu_reset_sync u_core_reset (
    .clk         (clk),
    .rst_n_async (rst_n),
    .test_mode   (test_mode),
    .rst_n_sync  (core_rst_n)
  );

  ccu_reset_sync u_ts_reset (
    .clk         (ts_clk),
    .rst_n_async (ts_rst_n),
    .test_mode   (test_mode),
    .rst_n_sync  (ts_core_rst_n)
  );

  ccu_time_sync u_time_sync (
    .ts_clk     (ts_clk),
    .ts_rst_n   (ts_core_rst_n),
    .ts_time    (ts_time),
    .clk        (clk),
    .rst_n      (core_rst_n),
    .time_now   (time_now),
    .ts_running (ts_running)
  );

  // ==========================================================================
  // Initialization sweep
  // ==========================================================================
  logic       sweep_valid;
  logic [7:0] sweep_word;
  logic       ready;

  ccu_init_sweep u_init_sweep (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .sweep_valid (sweep_valid),
    .sweep_word  (sweep_word),
    .ready       (ready)
  );

  // ==========================================================================
  // Intake and registers
  // ==========================================================================
  config_t                       cfg;
  logic [INTAKE_LANES-1:0]       op_valid;
  intake_op_t [INTAKE_LANES-1:0] op;
  logic [INTAKE_LANES-1:0]       op_ready;
  logic                          cfg_valid;
  logic                          cfg_write;
  logic [12:0]                   cfg_addr;
  logic [15:0]                   cfg_wdata;
  logic                          cfg_ready;
  logic [1:0]                    ev_reserved;
  logic [1:0]                    ev_stale;
  logic                          ev_enq_drop;
  logic [2:0]                    ev_parity;
  logic [1:0]                    ev_defer;
  logic                          resp_valid;
  logic [31:0]                   resp_data;
  logic                          resp_ready;
  logic [SLOT_W-1:0]             slot_now;

  ccu_intake u_intake (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .ret_valid   (ret_valid),
    .ret_data    (ret_data),
    .ret_credit  (ret_credit),
    .enq_valid   (enq_valid),
    .enq_data    (enq_data),
    .enq_ready   (enq_ready),
    .ready       (ready),
    .time_now    (time_now),
    .ts_running  (ts_running),
    .cfg         (cfg),
    .op_valid    (op_valid),
    .op          (op),
    .op_ready    (op_ready),
    .cfg_valid   (cfg_valid),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ready   (cfg_ready),
    .ev_reserved (ev_reserved),
    .ev_stale    (ev_stale),
    .ev_enq_drop (ev_enq_drop)
  );

  ccu_config u_config (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .cfg_valid   (cfg_valid),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ready   (cfg_ready),
    .cfg         (cfg),
    .resp_valid  (resp_valid),
    .resp_data   (resp_data),
    .resp_ready  (resp_ready),
    .ev_reserved (ev_reserved),
    .ev_stale    (ev_stale),
    .ev_enq_drop (ev_enq_drop),
    .ev_parity   (ev_parity),
    .ev_defer    (ev_defer),
    .ts_running  (ts_running),
    .time_now    (time_now),
    .slot_now    (slot_now),
    .ready       (ready)
  );

  // ==========================================================================
  // Requestor buses
  // ==========================================================================
  logic [REQUESTORS-1:0]        rd_valid;
  logic [REQUESTORS-1:0][3:0]   rd_bank;
  logic [REQUESTORS-1:0][7:0]   rd_word;
  logic [REQUESTORS-1:0]        sel_valid;
  logic [REQUESTORS-1:0][3:0]   sel_bank;
  record_t [REQUESTORS-1:0]     rd_record;
  logic [REQUESTORS-1:0]        rd_bad;
  logic [REQUESTORS-1:0]        wr_valid;
  logic [REQUESTORS-1:0][3:0]   wr_bank;
  logic [REQUESTORS-1:0][7:0]   wr_word;
  logic [REQUESTORS-1:0][63:0]  wr_data;

  logic [INTAKE_LANES-1:0][WINDOW-1:0]             in_req;
  logic [INTAKE_LANES-1:0][WINDOW-1:0][11:0]       in_queue;
  logic [INTAKE_LANES-1:0][WINDOW-1:0][3:0]        in_bank;
  logic [INTAKE_LANES-1:0][WINDOW-1:0][WINDOW-1:0] in_older;
  logic [INTAKE_LANES-1:0][WINDOW-1:0]             in_grant;
  logic [INTAKE_LANES-1:0][FORWARD_SOURCES-1:0]    in_forward;

  logic [LANES-1:0][WINDOW-1:0]             wh_req;
  logic [LANES-1:0][WINDOW-1:0][11:0]       wh_queue;
  logic [LANES-1:0][WINDOW-1:0][3:0]        wh_bank;
  logic [LANES-1:0][WINDOW-1:0][3:0]        wh_late;
  logic [LANES-1:0][WINDOW-1:0][WINDOW-1:0] wh_older;
  logic [LANES-1:0][WINDOW-1:0]             wh_grant;

  // ==========================================================================
  // Intake lanes
  // ==========================================================================
  logic [INTAKE_LANES-1:0][WINDOW-1:0]             win_valid;
  logic [INTAKE_LANES-1:0][WINDOW-1:0]             win_new;
  logic [INTAKE_LANES-1:0][11:0]                   win_new_queue;
  forward_t [INTAKE_LANES-1:0][FORWARD_DEPTH-1:0]  history;
  logic [INTAKE_LANES-1:0]                         act_valid;
  logic [INTAKE_LANES-1:0][11:0]                   act_queue;
  logic [INTAKE_LANES-1:0]                         act_ready;

  for (genvar i = 0; i < INTAKE_LANES; i++) begin : g_intake_lane
    localparam int OTHER = 1 - i;

    ccu_intake_lane #(
      .LANE (i)
    ) u_lane (
      .clk             (clk),
      .rst_n           (core_rst_n),
      .ready           (ready),
      .op_valid        (op_valid[i]),
      .op              (op[i]),
      .op_ready        (op_ready[i]),
      .win_valid       (win_valid[i]),
      .win_new         (win_new[i]),
      .win_new_queue   (win_new_queue[i]),
      .other_valid     (win_valid[OTHER]),
      .other_queue     (in_queue[OTHER]),
      .other_grant     (in_grant[OTHER]),
      .other_new       (win_new[OTHER]),
      .other_new_queue (win_new_queue[OTHER]),
      .alloc_req       (in_req[i]),
      .alloc_queue     (in_queue[i]),
      .alloc_bank      (in_bank[i]),
      .alloc_older     (in_older[i]),
      .alloc_grant     (in_grant[i]),
      .alloc_forward   (in_forward[i]),
      .rd_valid        (rd_valid[i]),
      .rd_bank         (rd_bank[i]),
      .rd_word         (rd_word[i]),
      .sel_valid       (sel_valid[i]),
      .sel_bank        (sel_bank[i]),
      .rd_record       (rd_record[i]),
      .rd_bad          (rd_bad[i]),
      .wr_valid        (wr_valid[i]),
      .wr_bank         (wr_bank[i]),
      .wr_word         (wr_word[i]),
      .wr_data         (wr_data[i]),
      .history         (history[i]),
      .forward_data    (history),
      .cfg             (cfg),
      .slot_now        (slot_now),
      .act_valid       (act_valid[i]),
      .act_queue       (act_queue[i]),
      .act_ready       (act_ready[i])
    );
  end

  // ==========================================================================
  // Rate wheel and wheel lanes
  // ==========================================================================
  logic [LANES-1:0]        rel_valid;
  release_t [LANES-1:0]    rel_entry;
  logic [LANES-1:0]        rel_ready;
  logic [LANES-1:0][2:0]   rel_load;
  logic [LANES-1:0]        ins_valid;
  insert_t [LANES-1:0]     ins_entry;
  logic [LANES-1:0]        ins_ready;
  logic [LANES-1:0]        push_valid;
  logic [LANES-1:0][31:0]  push_data;
  logic [LANES-1:0]        entry_free;
  logic [LANES-1:0]        defer_event;
  logic [LANES-1:0][3:0]   defer_bank;
  logic [1:0]              offer_valid;
  logic [1:0]              offer_urgent;
  logic [1:0][11:0]        offer_queue;
  logic [1:0][SLOT_W-1:0]  offer_target;
  logic [1:0][3:0]         offer_late;
  logic [1:0]              offer_take;

  ccu_wheel #(
    .LANES (LANES)
  ) u_wheel (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .slot_cycles (cfg.slot_cycles),
    .run         (ready),
    .slot_now    (slot_now),
    .rel_valid   (rel_valid),
    .rel_entry   (rel_entry),
    .rel_ready   (rel_ready),
    .rel_load    (rel_load),
    .ins_valid   (ins_valid),
    .ins_entry   (ins_entry),
    .ins_ready   (ins_ready),
    .act_valid   (act_valid),
    .act_queue   (act_queue),
    .act_ready   (act_ready),
    .wake_valid  (offer_valid),
    .wake_urgent (offer_urgent),
    .wake_queue  (offer_queue),
    .wake_target (offer_target),
    .wake_late   (offer_late),
    .wake_take   (offer_take)
  );

  for (genvar l = 0; l < LANES; l++) begin : g_wheel_lane
    localparam int R = INTAKE_LANES + l;

    ccu_wheel_lane u_lane (
      .clk         (clk),
      .rst_n       (core_rst_n),
      .ready       (ready),
      .slot_now    (slot_now),
      .cfg         (cfg),
      .rel_valid   (rel_valid[l]),
      .rel_entry   (rel_entry[l]),
      .rel_ready   (rel_ready[l]),
      .rel_load    (rel_load[l]),
      .ins_valid   (ins_valid[l]),
      .ins_entry   (ins_entry[l]),
      .ins_ready   (ins_ready[l]),
      .alloc_req   (wh_req[l]),
      .alloc_queue (wh_queue[l]),
      .alloc_bank  (wh_bank[l]),
      .alloc_late  (wh_late[l]),
      .alloc_older (wh_older[l]),
      .alloc_grant (wh_grant[l]),
      .rd_valid    (rd_valid[R]),
      .rd_bank     (rd_bank[R]),
      .rd_word     (rd_word[R]),
      .sel_valid   (sel_valid[R]),
      .sel_bank    (sel_bank[R]),
      .rd_record   (rd_record[R]),
      .wr_valid    (wr_valid[R]),
      .wr_bank     (wr_bank[R]),
      .wr_word     (wr_word[R]),
      .wr_data     (wr_data[R]),
      .push_valid  (push_valid[l]),
      .push_data   (push_data[l]),
      .entry_free  (entry_free[l]),
      .defer_event (defer_event[l]),
      .defer_bank  (defer_bank[l])
    );
  end

  always_comb begin
    ev_defer = '0;
    for (int l = 0; l < LANES; l++)
      ev_defer = ev_defer + 2'(defer_event[l]);
  end

  // Each bank's sweep learns of the deferrals of its releases, a cycle
  // late, and of each new window of 256 slots, and runs once they have gone
  // on for a while (ccu_park_sweep).
  logic [BANKS-1:0] defer_banks;
  logic [BANKS-1:0] defer_seen;
  logic [5:0]       window_last;
  logic             window_end;

  always_comb begin
    defer_banks = '0;
    for (int l = 0; l < LANES; l++)
      if (defer_event[l])
        defer_banks[defer_bank[l]] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      window_last <= '0;
      window_end  <= 1'b0;
      defer_seen  <= '0;
    end else begin
      window_last <= slot_now[SLOT_W-1:8];
      window_end  <= slot_now[SLOT_W-1:8] != window_last;
      defer_seen  <= defer_banks;
    end
  end

  // ==========================================================================
  // Bank allocator, bank array and wakes
  // ==========================================================================
  logic [BANKS-1:0]             stage_valid;
  logic [BANKS-1:0][7:0]        stage_word;
  logic [BANKS-1:0][SLOT_W:0]   stage_target;
  logic [BANKS-1:0]             stage_taken;
  logic [BANKS-1:0]             sweep_want;

  ccu_bank_alloc #(
    .LANES (LANES)
  ) u_bank_alloc (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .in_req     (in_req),
    .in_queue   (in_queue),
    .in_bank    (in_bank),
    .in_older   (in_older),
    .in_grant   (in_grant),
    .in_forward (in_forward),
    .wh_req     (wh_req),
    .wh_queue   (wh_queue),
    .wh_bank    (wh_bank),
    .wh_late    (wh_late),
    .wh_older   (wh_older),
    .wh_grant   (wh_grant),
    .sweep_want (sweep_want)
  );

  ccu_bank_array #(
    .REQUESTORS (REQUESTORS)
  ) u_bank_array (
    .clk           (clk),
    .slot_now      (slot_now),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .sweep_valid   (sweep_valid),
    .sweep_word    (sweep_word),
    .rd_valid      (rd_valid),
    .rd_bank       (rd_bank),
    .rd_word       (rd_word),
    .wr_valid      (wr_valid),
    .wr_bank       (wr_bank),
    .wr_word       (wr_word),
    .wr_data       (wr_data),
    .sel_valid     (sel_valid),
    .sel_bank      (sel_bank),
    .rd_record     (rd_record),
    .rd_bad        (rd_bad),
    .parity_events (ev_parity),
    .stage_valid   (stage_valid),
    .stage_word    (stage_word),
    .stage_target  (stage_target),
    .stage_taken   (stage_taken),
    .defer_seen    (defer_seen),
    .window_end    (window_end),
    .sweep_want    (sweep_want)
  );

  ccu_wake_select u_wake_select (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .slot_now     (slot_now),
    .stage_valid  (stage_valid),
    .stage_word   (stage_word),
    .stage_target (stage_target),
    .stage_taken  (stage_taken),
    .offer_valid  (offer_valid),
    .offer_urgent (offer_urgent),
    .offer_queue  (offer_queue),
    .offer_target (offer_target),
    .offer_late   (offer_late),
    .offer_take   (offer_take)
  );

  // ==========================================================================
  // Request output
  // ==========================================================================
  ccu_req_out #(
    .LANES (LANES),
    .DEPTH (REQ_FIFO_DEPTH)
  ) u_req_out (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .push_valid (push_valid),
    .push_data  (push_data),
    .entry_free (entry_free),
    .resp_valid (resp_valid),
    .resp_data  (resp_data),
    .resp_ready (resp_ready),
    .ready      (ready),
    .req_valid  (req_valid),
    .req_ready  (req_ready),
    .req_data   (req_data)
  );

endmodule
