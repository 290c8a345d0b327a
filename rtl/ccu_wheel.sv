// ============================================================================
// ccu_wheel.sv : rate wheel, occupancy map and insert search
// ============================================================================
module ccu_wheel
  import ccu_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic [3:0]              slot_cycles,
  input  logic                    run,
  output logic [SLOT_W-1:0]       slot_now,

  output logic [LANES-1:0]        rel_valid,
  output release_t [LANES-1:0]    rel_entry,
  input  logic [LANES-1:0]        rel_ready,
  input  logic [LANES-1:0][2:0]   rel_load,

  input  logic [LANES-1:0]        ins_valid,
  input  insert_t [LANES-1:0]     ins_entry,
  output logic [LANES-1:0]        ins_ready,

  input  logic [1:0]              act_valid,
  input  logic [1:0][11:0]        act_queue,
  output logic [1:0]              act_ready,

  input  logic [1:0]              wake_valid,
  input  logic [1:0]              wake_urgent,
  input  logic [1:0][11:0]        wake_queue,
  input  logic [1:0][SLOT_W-1:0]  wake_target,
  input  logic [1:0][3:0]         wake_late,
  output logic [1:0]              wake_take
);

  localparam int POS_W        = $clog2(SLOTS);
  localparam int WORD_W       = $clog2(WHEEL_WORDS);
  localparam int MACRO_W      = $clog2(WHEEL_MACROS);
  localparam int GROUP_SLOTS  = 16;
  localparam int GROUPS       = SLOTS / GROUP_SLOTS;
  localparam int GROUP_W      = $clog2(GROUPS);
  localparam int ENTRIES      = 4;
  localparam int LEAD_CYCLES  = 3;
  localparam int FLOOR_REACH  = 5;
  localparam int ACT_PATIENCE = 8;
  localparam int LANE_W       = (LANES > 1) ? $clog2(LANES) : 1;
  localparam int ON_TIME_LOAD = 2;

  localparam logic signed [7:0] TRAIL_LIMIT = 8'(TRAIL_SLOTS);

  localparam logic [1:0] MODE_WHOLE = 2'd0;
  localparam logic [1:0] MODE_UPPER = 2'd1;
  localparam logic [1:0] MODE_LOWER = 2'd2;

  // --------------------------------------------------------------------------
  // Helpers
  // --------------------------------------------------------------------------
  function automatic logic [1:0] lowest4(input logic [3:0] bits);
    lowest4 = '0;
    for (int index = 3; index >= 0; index--)
      if (bits[index])
        lowest4 = 2'(index);
  endfunction

  function automatic logic [2:0] lowest8(input logic [7:0] bits);
    lowest8 = '0;
    for (int index = 7; index >= 0; index--)
      if (bits[index])
        lowest8 = 3'(index);
  endfunction

  function automatic logic [3:0] lowest16(input logic [15:0] bits);
    logic [3:0]      part_any;
    logic [3:0][1:0] part_index;
    logic [1:0]      part;
    for (int index = 0; index < 4; index++) begin
      part_any[index]   = |bits[4*index +: 4];
      part_index[index] = lowest4(bits[4*index +: 4]);
    end
    part = lowest4(part_any);
    return {part, part_index[part]};
  endfunction

  function automatic logic [5:0] lowest64(input logic [63:0] bits);
    logic [7:0]      part_any;
    logic [7:0][2:0] part_index;
    logic [2:0]      part;
    for (int index = 0; index < 8; index++) begin
      part_any[index]   = |bits[8*index +: 8];
      part_index[index] = lowest8(bits[8*index +: 8]);
    end
    part = lowest8(part_any);
    return {part, part_index[part]};
  endfunction

  // Slots of one group that fall in the window of base and width
  function automatic logic [GROUP_SLOTS-1:0] window_bits(
    input logic [GROUP_W-1:0] group,
    input logic [POS_W-1:0]   base,
    input logic [3:0]         width
  );
    logic [2*GROUP_SLOTS-1:0] span;
    logic [GROUP_W-1:0]       base_group;
    span       = ((2*GROUP_SLOTS)'(1) << width) - 1'b1;
    span       = span << base[3:0];
    base_group = base[POS_W-1:4];
    window_bits = '0;
    if (group == base_group)
      window_bits = span[GROUP_SLOTS-1:0];
    if (group == base_group + 1'b1)
      window_bits = window_bits | span[2*GROUP_SLOTS-1:GROUP_SLOTS];
  endfunction

  // --------------------------------------------------------------------------
  // Slot counter
  // --------------------------------------------------------------------------
  // A lead counter runs LEAD_CYCLES ahead of slot_now so that a slot is read
  // before it comes due. Only its distance to the release pointer is kept.
  logic [3:0]             period;
  logic [3:0]             phase;
  logic signed [7:0]      lead_gap;
  logic                   lead_step;
  logic [LEAD_CYCLES-1:0] step_delay;
  logic                   read_go;

  assign period    = (slot_cycles == '0) ? 4'd1 : slot_cycles;
  assign lead_step = run && phase >= period - 4'd1 && lead_gap < TRAIL_LIMIT;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase      <= '0;
      lead_gap   <= '0;
      step_delay <= '0;
      slot_now   <= '0;
    end else begin
      if (lead_step)
        phase <= '0;
      else if (run && phase < period - 4'd1)
        phase <= phase + 4'd1;

      lead_gap   <= lead_gap + 8'(lead_step) - 8'(read_go) - 8'(second_go);
      step_delay <= {step_delay[LEAD_CYCLES-2:0], lead_step};

      if (step_delay[LEAD_CYCLES-1])
        slot_now <= slot_now + 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Occupancy map
  // --------------------------------------------------------------------------
  logic [SLOTS-1:0][2:0]               count;
  logic [SLOTS-1:0]                    free;
  logic [GROUPS-1:0]                   group_any;
  logic [GROUPS-1:0]                   clear_group;
  logic [GROUP_SLOTS-1:0]              clear_offset;
  logic [WHEEL_MACROS-1:0]             map_write;
  logic [WHEEL_MACROS-1:0][WORD_W-1:0] map_word;
  logic [WHEEL_MACROS-1:0][2:0]        map_count;
  logic [SLOT_W-1:0]                   pointer;

  // Writes reach the map by macro. A macro takes one write per cycle, so a
  // slot chooses from one write whatever the number of lanes.
  //
  // Reset is folded into the release clear, which already reaches every
  // slot, to avoid a reset gate on each of the 3,072 flops.
  always_comb begin
    for (int group = 0; group < GROUPS; group++)
      clear_group[group] = !rst_n || (read_go && pointer[POS_W-1:4] == GROUP_W'(group));
    for (int offset = 0; offset < GROUP_SLOTS; offset++)
      clear_offset[offset] = !rst_n || pointer[3:0] == 4'(offset)
                             || (second_go && pointer[3:0] + 4'd1 == 4'(offset));
  end

  for (genvar group = 0; group < GROUPS; group++) begin : g_map
    logic                          gclk;
    logic                          enable;
    logic [GROUP_SLOTS-1:0][2:0]   group_count;
    logic [GROUP_SLOTS-1:0][2:0]   group_next;

    always_comb begin
      enable = clear_group[group];
      for (int macro = 0; macro < WHEEL_MACROS; macro++)
        enable = enable || (map_write[macro] && map_word[macro][WORD_W-1:1] == GROUP_W'(group));
    end

    ccu_clock_gate u_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gclk        (gclk)
    );

    always_comb begin
      for (int offset = 0; offset < GROUP_SLOTS; offset++) begin
        logic [MACRO_W-1:0] macro;
        macro = offset[MACRO_W-1:0];
        group_next[offset] = group_count[offset];
        if (map_write[macro] && map_word[macro] == {GROUP_W'(group), offset[3]})
          group_next[offset] = map_count[macro];
        if (clear_group[group] && clear_offset[offset])
          group_next[offset] = '0;
      end
    end

    always_ff @(posedge gclk)
      group_count <= group_next;

    assign count[GROUP_SLOTS*group +: GROUP_SLOTS] = group_count;
  end

  // A count of 4 is the only full value, so its top bit is the full flag
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++)
      free[slot] = !count[slot][2];
    for (int group = 0; group < GROUPS; group++)
      group_any[group] = |free[GROUP_SLOTS*group +: GROUP_SLOTS];
  end

  // --------------------------------------------------------------------------
  // Release pointer and prefetch
  // --------------------------------------------------------------------------
  logic [GROUP_SLOTS-1:0][2:0]   pointer_group;
  logic [2:0]                    pointer_count;
  logic [2:0]                    second_count;
  logic                          read_hold;
  logic                          second_hold;
  logic                          room_one;
  logic                          room_two;
  logic                          read_word;
  logic                          second_go;
  logic                          second_word;
  logic [WHEEL_MACROS-1:0]       bank_read_enable;
  logic [WHEEL_MACROS-1:0][WORD_W-1:0] bank_read_address;
  logic [WHEEL_MACROS-1:0][63:0] bank_read_data;

  // A slot is read once the lead counter has reached it, and the read clears
  // its count. An empty slot needs no macro read and passes even while the
  // buffer is full. The next slot of the same group is taken in the same
  // cycle when the lead counter has reached it too, so that a pointer that
  // has fallen behind catches up. Two slots in a row lie in different
  // macros, and their counts come from one group of the map.
  assign pointer_group = count[GROUP_SLOTS*pointer[POS_W-1:4] +: GROUP_SLOTS];
  assign pointer_count = pointer_group[pointer[3:0]];
  assign second_count  = pointer_group[pointer[3:0] + 4'd1];
  assign read_go       = !lead_gap[7] && !read_hold && (room_one || pointer_count == '0);
  assign read_word     = read_go && pointer_count != '0;
  assign second_go     = read_go && pointer[3:0] != 4'hF && lead_gap > 8'sd0 && !second_hold
                         && (second_count == '0 || (read_word ? room_two : room_one));
  assign second_word   = second_go && second_count != '0;

  always_comb begin
    for (int macro = 0; macro < WHEEL_MACROS; macro++) begin
      bank_read_enable[macro]  = (read_word && pointer[MACRO_W-1:0] == MACRO_W'(macro))
                                 || (second_word && pointer[MACRO_W-1:0] + 1'b1 == MACRO_W'(macro));
      bank_read_address[macro] = pointer[POS_W-1:MACRO_W] + WORD_W'(MACRO_W'(macro) < pointer[MACRO_W-1:0]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      pointer <= '0;
    else if (read_go)
      pointer <= pointer + SLOT_W'(1) + SLOT_W'(second_go);
  end

  // Landing cycle, for up to two words in slot order
  logic [1:0]                          land_valid;
  logic [1:0][SLOT_W-1:0]              land_slot;
  logic [1:0][2:0]                     land_count;
  logic [1:0][ENTRIES-1:0][15:0]       land_word;
  logic [1:0][ENTRIES-1:0]             land_mask;

  always_ff @(posedge clk) begin
    if (!rst_n)
      land_valid <= '0;
    else
      land_valid <= {second_word && read_word, read_word || second_word};
  end

  always_ff @(posedge clk) begin
    land_slot[0]  <= read_word ? pointer : pointer + 1'b1;
    land_count[0] <= read_word ? pointer_count : second_count;
    land_slot[1]  <= pointer + 1'b1;
    land_count[1] <= second_count;
  end

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      land_word[k] = bank_read_data[land_slot[k][MACRO_W-1:0]];
      case (land_count[k])
        3'd1:    land_mask[k] = 4'b0001;
        3'd2:    land_mask[k] = 4'b0011;
        3'd3:    land_mask[k] = 4'b0111;
        default: land_mask[k] = 4'b1111;
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Release buffer
  // --------------------------------------------------------------------------
  // Slot words wait in order in a buffer of BUFFER_WORDS. The head is word 0.
  localparam int BUFFER_WORDS = 4;

  logic [BUFFER_WORDS-1:0][ENTRIES-1:0]       buffer_mask;
  logic [BUFFER_WORDS-1:0][ENTRIES-1:0][15:0] buffer_entry;
  logic [BUFFER_WORDS-1:0][SLOT_W-1:0]        buffer_slot;
  logic [SLOT_W-1:0]                          head_slot;
  logic [LANES-1:0][2:0]                      offer_index;
  logic [1:0][ENTRIES-1:0]                    taken;
  logic [1:0][ENTRIES-1:0]                    left;

  assign head_slot = buffer_slot[0];

  // Lanes take the entries left in the head in turn, starting from the lane
  // with the fewest entries. While the head slot is not yet late, a lane
  // holding ON_TIME_LOAD entries takes no more, so an entry that is on time
  // is granted within a cycle of coming due and the rest wait here for
  // whichever lane frees first. Once the head is late, lanes fill their
  // windows and spares to keep the grant rate up.
  logic [SLOT_W-1:0] head_age;
  logic              head_late;
  logic [LANES-1:0]  lane_takes;
  logic [LANE_W-1:0] start_lane;

  assign head_age  = slot_now - head_slot;
  assign head_late = head_age != '0 && !head_age[SLOT_W-1];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++)
      lane_takes[lane] = rel_ready[lane] && (rel_load[lane] < 3'(ON_TIME_LOAD) || head_late);

    start_lane = '0;
    for (int lane = 1; lane < LANES; lane++)
      if (lane_takes[lane] && (!lane_takes[start_lane] || rel_load[lane] < rel_load[start_lane]))
        start_lane = LANE_W'(lane);
  end

  // Once the head is late and the next word has come due too, the entries
  // of the next word follow those of the head, so that a head with one
  // entry left leaves no lane idle. Entries not yet due are never offered
  // ahead of the head, which would keep the lanes full when it comes due.
  logic [SLOT_W-1:0]    next_age;
  logic [2*ENTRIES-1:0] offered;

  assign next_age = slot_now - buffer_slot[1];
  assign offered  = {(head_late && !next_age[SLOT_W-1] && lead_gap >= 8'sd4) ? buffer_mask[1] : '0,
                     buffer_mask[0]};

  always_comb begin
    int lane;
    int rank;
    int seen;
    rank        = 0;
    rel_valid   = '0;
    offer_index = '0;
    for (int step = 0; step < LANES; step++) begin
      lane = int'(start_lane) + step;
      if (lane >= LANES)
        lane = lane - LANES;
      seen = 0;
      if (lane_takes[lane]) begin
        for (int index = 0; index < 2 * ENTRIES; index++) begin
          if (offered[index]) begin
            if (seen == rank) begin
              rel_valid[lane]   = 1'b1;
              offer_index[lane] = 3'(index);
            end
            seen = seen + 1;
          end
        end
        rank = rank + 1;
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [15:0] entry;
      entry = buffer_entry[offer_index[lane][2]][offer_index[lane][1:0]];
      rel_entry[lane].queue    = entry[11:0];
      rel_entry[lane].late     = entry[15:12];
      rel_entry[lane].due_slot = buffer_slot[offer_index[lane][2]];
    end
  end

  always_comb begin
    taken = '0;
    for (int lane = 0; lane < LANES; lane++)
      if (rel_valid[lane] && rel_ready[lane])
        taken[offer_index[lane][2]][offer_index[lane][1:0]] = 1'b1;
    for (int k = 0; k < 2; k++)
      left[k] = buffer_mask[k] & ~taken[k];
  end

  // The words left after the takes close up, and the landing words follow.
  // A word of the second place is only taken in a cycle that empties the
  // head, so the head moves up by one or two places.
  logic [2:0] kept;
  logic [2:0] drop;

  always_comb begin
    drop = (left[0] != '0) ? 3'd0 : (left[1] != '0) ? 3'd1 : 3'd2;
    kept = '0;
    for (int k = 0; k < BUFFER_WORDS; k++)
      if (k >= int'(drop) && (k >= 2 ? buffer_mask[k] : left[k]) != '0)
        kept = kept + 3'd1;
  end

  // A read issued now lands next cycle, after this cycle's landing words
  assign room_one = kept + 3'(land_valid[0]) + 3'(land_valid[1]) <= 3'(BUFFER_WORDS - 1);
  assign room_two = kept + 3'(land_valid[0]) + 3'(land_valid[1]) <= 3'(BUFFER_WORDS - 2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_mask <= '0;
    end else begin
      logic [BUFFER_WORDS-1:0][ENTRIES-1:0] masks;
      int place;
      masks = '0;
      place = 0;
      for (int k = 0; k < BUFFER_WORDS; k++)
        if (k >= int'(drop) && (k >= 2 ? buffer_mask[k] : left[k]) != '0) begin
          masks[place] = (k >= 2) ? buffer_mask[k] : left[k];
          place = place + 1;
        end
      for (int k = 0; k < 2; k++)
        if (land_valid[k] && place < BUFFER_WORDS) begin
          masks[place] = land_mask[k];
          place = place + 1;
        end
      buffer_mask <= masks;
    end
  end

  always_ff @(posedge clk) begin
    int place;
    place = 0;
    for (int k = 0; k < BUFFER_WORDS; k++)
      if (k >= int'(drop) && (k >= 2 ? buffer_mask[k] : left[k]) != '0) begin
        buffer_entry[place] <= buffer_entry[k];
        buffer_slot[place]  <= buffer_slot[k];
        place = place + 1;
      end
    for (int k = 0; k < 2; k++)
      if (land_valid[k] && place < BUFFER_WORDS) begin
        buffer_entry[place] <= land_word[k];
        buffer_slot[place]  <= land_slot[k];
        place = place + 1;
      end
  end

  // --------------------------------------------------------------------------
  // First insertable slot
  // --------------------------------------------------------------------------
  // Slots that may be read before an insert taken next cycle is written are
  // closed to it. That covers the reads of this cycle and the next four, two
  // slots each at most and never past the lead counter.
  logic [3:0]        wait_cycles;
  logic [2:0]        lead_steps;
  logic [3:0]        reach;
  logic [3:0]        floor_width_next;
  logic [SLOT_W-1:0] floor_slot;
  logic [POS_W-1:0]  floor_base;
  logic [3:0]        floor_width;

  assign wait_cycles = (phase >= period - 4'd1) ? 4'd0 : period - 4'd1 - phase;

  always_comb begin
    case (period)
      4'd1:    lead_steps = 3'd4;
      4'd2:    lead_steps = 3'd2;
      4'd3:    lead_steps = (wait_cycles == '0) ? 3'd2 : 3'd1;
      default: lead_steps = (wait_cycles <= 4'd3) ? 3'd1 : 3'd0;
    endcase

    if (lead_gap[7])
      reach = 4'(lead_steps);
    else if (lead_gap >= 8'sd6)
      reach = 4'(2 * FLOOR_REACH);
    else
      reach = 4'(lead_gap[2:0]) + 4'd1 + 4'(lead_steps);

    floor_width_next = (reach >= 4'(2 * FLOOR_REACH)) ? 4'(2 * FLOOR_REACH) : reach;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      floor_slot  <= '0;
      floor_base  <= '0;
      floor_width <= '0;
    end else begin
      floor_slot  <= pointer + SLOT_W'(floor_width_next);
      floor_base  <= pointer[POS_W-1:0];
      floor_width <= floor_width_next;
    end
  end

  // --------------------------------------------------------------------------
  // Insert intake
  // --------------------------------------------------------------------------
  localparam int WAIT_W = $clog2(ACT_PATIENCE + 1);

  logic [LANES-1:0]             retry_valid;
  logic [LANES-1:0][11:0]       retry_queue;
  logic [LANES-1:0][3:0]        retry_late;
  logic [LANES-1:0][SLOT_W-1:0] retry_start;
  logic [WAIT_W-1:0]            act_wait;
  logic                         act_urgent;
  logic [LANES-1:0]             lane_open;
  logic [LANES-1:0]             take_act;
  logic [LANES-1:0]             act_pick;
  logic [LANES-1:0]             take_wake;
  logic [LANES-1:0]             wake_pick;
  logic [LANES-1:0]             new_valid;
  logic [LANES-1:0][11:0]       new_queue;
  logic [LANES-1:0][3:0]        new_late;
  logic [LANES-1:0][SLOT_W-1:0] new_target;
  logic [LANES-1:0][SLOT_W-1:0] new_base;
  logic [LANES-1:0][SLOT_W-1:0] new_start;

  // Retries come first. An activation takes a search that no lane insert
  // needs, and after ACT_PATIENCE cycles of waiting it takes the last one
  // ahead of that lane's insert. A wake offer takes a search that neither
  // needs, its own lane's first, and an urgent one holds back its own
  // lane's insert.
  assign act_urgent = act_wait == WAIT_W'(ACT_PATIENCE);

  always_comb begin
    logic [1:0] pending;
    logic [1:0] waking;
    pending   = act_valid;
    waking    = wake_valid;
    act_ready = '0;
    wake_take = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      ins_ready[lane] = !retry_valid[lane] && !(act_urgent && lane == LANES - 1)
                        && !(wake_urgent[lane % 2] && wake_valid[lane % 2]);
      lane_open[lane] = !retry_valid[lane] && (!ins_valid[lane] || !ins_ready[lane]);
      take_act[lane]  = 1'b0;
      act_pick[lane]  = 1'b0;
      take_wake[lane] = 1'b0;
      wake_pick[lane] = 1'b0;
      if (lane_open[lane] && pending != '0) begin
        take_act[lane] = 1'b1;
        act_pick[lane] = !pending[0];
        act_ready[act_pick[lane]] = 1'b1;
        pending[act_pick[lane]]   = 1'b0;
      end else if (lane_open[lane] && waking != '0) begin
        take_wake[lane] = 1'b1;
        wake_pick[lane] = waking[lane % 2] ? 1'(lane % 2) : !waking[0];
        wake_take[wake_pick[lane]] = 1'b1;
        waking[wake_pick[lane]]    = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      act_wait <= '0;
    else if ((act_valid & ~act_ready) == '0)
      act_wait <= '0;
    else if (!act_urgent)
      act_wait <= act_wait + 1'b1;
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      new_valid[lane] = retry_valid[lane] || (ins_valid[lane] && ins_ready[lane]) || take_act[lane]
                        || take_wake[lane];
      if (retry_valid[lane]) begin
        new_queue[lane]  = retry_queue[lane];
        new_late[lane]   = retry_late[lane];
        new_target[lane] = retry_start[lane];
      end else if (take_act[lane]) begin
        new_queue[lane]  = act_queue[act_pick[lane]];
        new_late[lane]   = '0;
        new_target[lane] = floor_slot;
      end else if (take_wake[lane]) begin
        new_queue[lane]  = wake_queue[wake_pick[lane]];
        new_late[lane]   = wake_late[wake_pick[lane]];
        new_target[lane] = wake_target[wake_pick[lane]];
      end else begin
        new_queue[lane]  = ins_entry[lane].queue;
        new_late[lane]   = ins_entry[lane].late;
        new_target[lane] = ins_entry[lane].target;
      end
    end
  end

  // Targets at or before the first insertable slot start there. When two
  // searches start on one slot, the later lane starts one slot further.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic signed [SLOT_W-1:0] ahead;
      ahead = signed'(new_target[lane] - floor_slot);
      new_base[lane] = (ahead <= 0) ? floor_slot : new_target[lane];
    end
    for (int lane = 0; lane < LANES; lane++) begin
      new_start[lane] = new_base[lane];
      for (int other = 0; other < lane; other++)
        if (new_valid[other] && new_base[other] == new_base[lane])
          new_start[lane] = new_start[lane] + 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Group search
  // --------------------------------------------------------------------------
  logic [LANES-1:0]             s1_valid;
  logic [LANES-1:0][11:0]       s1_queue;
  logic [LANES-1:0][3:0]        s1_late;
  logic [LANES-1:0][SLOT_W-1:0] s1_start;
  logic [POS_W-1:0]             s1_base;
  logic [3:0]                   s1_width;

  always_ff @(posedge clk) begin
    if (!rst_n)
      s1_valid <= '0;
    else
      s1_valid <= new_valid;
  end

  always_ff @(posedge clk) begin
    s1_queue <= new_queue;
    s1_late  <= new_late;
    s1_start <= new_start;
    s1_base  <= floor_base;
    s1_width <= floor_width;
  end

  // The start group is searched from the start offset, then the first later
  // group with a free slot, wrapping round to the low part of the start
  // group. Only the start group is checked against the closed window here,
  // so a later group whose free slots all lie in it ends in a retry.
  logic [LANES-1:0]              s1_candidate;
  logic [LANES-1:0][GROUP_W-1:0] s1_group;
  logic [LANES-1:0][1:0]         s1_mode;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [GROUP_W-1:0]     start_group;
      logic [3:0]             start_offset;
      logic [GROUP_SLOTS-1:0] start_open;
      logic [GROUP_SLOTS-1:0] upper_open;
      logic [GROUPS-1:0]      later_any;
      logic [GROUP_W-1:0]     next_group;

      start_group  = s1_start[lane][POS_W-1:4];
      start_offset = s1_start[lane][3:0];
      start_open   = free[GROUP_SLOTS*start_group +: GROUP_SLOTS]
                   & ~window_bits(start_group, s1_base, s1_width);
      upper_open   = start_open & ({GROUP_SLOTS{1'b1}} << start_offset);
      later_any    = group_any & ({{(GROUPS-1){1'b1}}, 1'b0} << start_group);
      next_group   = (later_any != '0) ? lowest64(later_any) : lowest64(group_any);

      s1_candidate[lane] = upper_open != '0 || group_any != '0;
      if (upper_open != '0) begin
        s1_group[lane] = start_group;
        s1_mode[lane]  = MODE_UPPER;
      end else begin
        s1_group[lane] = next_group;
        s1_mode[lane]  = (next_group == start_group) ? MODE_LOWER : MODE_WHOLE;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Slot search
  // --------------------------------------------------------------------------
  logic [LANES-1:0]              s2_valid;
  logic [LANES-1:0][11:0]        s2_queue;
  logic [LANES-1:0][3:0]         s2_late;
  logic [LANES-1:0][SLOT_W-1:0]  s2_start;
  logic [LANES-1:0]              s2_candidate;
  logic [LANES-1:0][GROUP_W-1:0] s2_group;
  logic [LANES-1:0][1:0]         s2_mode;
  logic [POS_W-1:0]              s2_base;
  logic [3:0]                    s2_width;

  always_ff @(posedge clk) begin
    if (!rst_n)
      s2_valid <= '0;
    else
      s2_valid <= s1_valid;
  end

  always_ff @(posedge clk) begin
    s2_queue     <= s1_queue;
    s2_late      <= s1_late;
    s2_start     <= s1_start;
    s2_candidate <= s1_candidate;
    s2_group     <= s1_group;
    s2_mode      <= s1_mode;
    s2_base      <= s1_base;
    s2_width     <= s1_width;
  end

  logic [LANES-1:0]             s2_found;
  logic [LANES-1:0][POS_W-1:0]  s2_slot;
  logic [LANES-1:0][2:0]        s2_count;

  // Writes of the write stage are not yet in the map. A slot that one of
  // them fills is left out of the slot search, which avoids most retries
  // when inserts crowd onto one slot.
  logic [LANES-1:0]             w_valid;
  logic [LANES-1:0][11:0]       w_queue;
  logic [LANES-1:0][3:0]        w_late;
  logic [LANES-1:0][SLOT_W-1:0] w_start;
  logic [LANES-1:0]             w_found;
  logic [LANES-1:0][POS_W-1:0]  w_slot;
  logic [LANES-1:0][2:0]        w_count;
  logic [POS_W-1:0]             w_base;
  logic [LANES-1:0][2:0]        live_count;
  logic [LANES-1:0]             w_fills;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [2:0] ahead;
      ahead = live_count[lane];
      for (int other = 0; other < lane; other++)
        if (w_valid[other] && w_found[other] && w_slot[other] == w_slot[lane])
          ahead = ahead + 1'b1;
      w_fills[lane] = w_valid[lane] && w_found[lane] && ahead == 3'(ENTRIES - 1);
    end
  end

  always_comb begin
    logic [LANES-1:0]            found;
    logic [LANES-1:0][POS_W-1:0] picked;
    found  = '0;
    picked = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      logic [GROUP_SLOTS-1:0][2:0] group_counts;
      logic [GROUP_SLOTS-1:0]      mode_bits;
      logic [GROUP_SLOTS-1:0]      open;
      logic [3:0]                  offset;

      group_counts = count[GROUP_SLOTS*s2_group[lane] +: GROUP_SLOTS];
      case (s2_mode[lane])
        MODE_UPPER: mode_bits = {GROUP_SLOTS{1'b1}} << s2_start[lane][3:0];
        MODE_LOWER: mode_bits = ~({GROUP_SLOTS{1'b1}} << s2_start[lane][3:0]);
        default:    mode_bits = '1;
      endcase

      for (int index = 0; index < GROUP_SLOTS; index++) begin
        open[index] = !group_counts[index][2];
        for (int other = 0; other < LANES; other++)
          if (w_fills[other] && w_slot[other] == {s2_group[lane], 4'(index)})
            open[index] = 1'b0;
      end
      open = open & mode_bits & ~window_bits(s2_group[lane], s2_base, s2_width);

      // A slot in the macro that a lower lane writes in the same cycle is
      // passed over, unless it is that lane's slot, whose write it shares.
      // Left in, such an insert lost the macro and searched again, which
      // took one search in 13 under full load. Only a valid search counts
      // as found, so that an idle lower lane, whose search registers hold
      // no reset value, never moves a higher lane's pick.
      for (int other = 0; other < lane; other++)
        for (int index = 0; index < GROUP_SLOTS; index++)
          if (found[other] && picked[other][MACRO_W-1:0] == MACRO_W'(index)
              && picked[other] != {s2_group[lane], 4'(index)})
            open[index] = 1'b0;

      offset         = lowest16(open);
      found[lane]    = s2_valid[lane] && s2_candidate[lane] && open != '0;
      picked[lane]   = {s2_group[lane], offset};
      s2_count[lane] = group_counts[offset];
    end
    s2_found = found;
    s2_slot  = picked;
  end

  // --------------------------------------------------------------------------
  // Wheel write
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n)
      w_valid <= '0;
    else
      w_valid <= s2_valid;
  end

  always_ff @(posedge clk) begin
    w_queue <= s2_queue;
    w_late  <= s2_late;
    w_start <= s2_start;
    w_found <= s2_found;
    w_slot  <= s2_slot;
    w_count <= s2_count;
    w_base  <= s2_base;
  end

  // The count from the slot search misses the writes of the last cycle
  logic [LANES-1:0]            last_valid;
  logic [LANES-1:0][POS_W-1:0] last_slot;
  logic [LANES-1:0][2:0]       last_count;
  logic [LANES-1:0]            passed;
  logic [LANES-1:0][2:0]       entry_index;
  logic [LANES-1:0]            granted;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      live_count[lane] = w_count[lane];
      for (int other = 0; other < LANES; other++)
        if (last_valid[other] && last_slot[other] == w_slot[lane])
          live_count[lane] = last_count[other];
    end
  end

  // A slot that the pointer has read since the search began now belongs to
  // the next turn. Writing it would delay the queue by a whole turn, so the
  // insert is retried instead. This only happens when SLOT_CYCLES changes
  // under a search.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++)
      passed[lane] = POS_W'(w_slot[lane] - w_base) < POS_W'(pointer[POS_W-1:0] - w_base);
  end

  // One write per macro. Inserts that meet in one slot share the masked
  // write in lane order while entries are free.
  always_comb begin
    logic [LANES-1:0] grant;
    grant = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      logic macro_taken;
      entry_index[lane] = live_count[lane];
      macro_taken       = 1'b0;
      for (int other = 0; other < lane; other++) begin
        if (grant[other] && w_slot[other] == w_slot[lane])
          entry_index[lane] = entry_index[lane] + 1'b1;
        if (grant[other] && w_slot[other][MACRO_W-1:0] == w_slot[lane][MACRO_W-1:0]
            && w_slot[other] != w_slot[lane])
          macro_taken = 1'b1;
      end
      grant[lane] = w_valid[lane] && w_found[lane] && !passed[lane] && !macro_taken
                  && entry_index[lane] < 3'(ENTRIES);
    end
    granted = grant;
  end

  // A read of the slot being written waits a cycle
  always_comb begin
    read_hold   = 1'b0;
    second_hold = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (w_valid[lane] && w_found[lane] && w_slot[lane] == pointer[POS_W-1:0])
        read_hold = 1'b1;
      if (w_valid[lane] && w_found[lane] && w_slot[lane] == pointer[POS_W-1:0] + 1'b1)
        second_hold = 1'b1;
    end
  end

  logic [LANES-1:0][2:0] write_count;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++)
      write_count[lane] = entry_index[lane] + 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      last_valid <= '0;
    else
      last_valid <= granted;
  end

  always_ff @(posedge clk) begin
    last_slot  <= w_slot;
    last_count <= write_count;
  end

  // Inserts not written go round again
  always_ff @(posedge clk) begin
    if (!rst_n)
      retry_valid <= '0;
    else
      retry_valid <= w_valid & ~granted;
  end

  always_ff @(posedge clk) begin
    retry_queue <= w_queue;
    retry_late  <= w_late;
    retry_start <= w_start;
  end

  // Macro write ports
  logic [WHEEL_MACROS-1:0]             bank_write_enable;
  logic [WHEEL_MACROS-1:0][WORD_W-1:0] bank_write_address;
  logic [WHEEL_MACROS-1:0][63:0]       bank_write_data;
  logic [WHEEL_MACROS-1:0][63:0]       bank_write_mask;

  always_comb begin
    for (int macro = 0; macro < WHEEL_MACROS; macro++) begin
      bank_write_enable[macro]  = 1'b0;
      bank_write_address[macro] = w_slot[0][POS_W-1:MACRO_W];
      bank_write_data[macro]    = {ENTRIES{w_late[0], w_queue[0]}};
      bank_write_mask[macro]    = '0;
      map_count[macro]          = write_count[0];
      for (int lane = 0; lane < LANES; lane++) begin
        if (granted[lane] && w_slot[lane][MACRO_W-1:0] == MACRO_W'(macro)) begin
          bank_write_enable[macro]  = 1'b1;
          bank_write_address[macro] = w_slot[lane][POS_W-1:MACRO_W];
          map_count[macro]          = write_count[lane];
        end
      end
      for (int lane = 0; lane < LANES; lane++) begin
        for (int index = 0; index < ENTRIES; index++) begin
          if (granted[lane] && w_slot[lane][MACRO_W-1:0] == MACRO_W'(macro)
              && entry_index[lane] == 3'(index)) begin
            bank_write_data[macro][16*index +: 16] = {w_late[lane], w_queue[lane]};
            bank_write_mask[macro][16*index +: 16] = '1;
          end
        end
      end
    end
  end

  assign map_write = bank_write_enable;
  assign map_word  = bank_write_address;

  // --------------------------------------------------------------------------
  // Wheel macros
  // --------------------------------------------------------------------------
  for (genvar macro = 0; macro < WHEEL_MACROS; macro++) begin : g_bank
    ccu_wheel_bank u_bank (
      .clk           (clk),
      .read_enable   (bank_read_enable[macro]),
      .read_address  (bank_read_address[macro]),
      .read_data     (bank_read_data[macro]),
      .write_enable  (bank_write_enable[macro]),
      .write_address (bank_write_address[macro]),
      .write_data    (bank_write_data[macro]),
      .write_mask    (bank_write_mask[macro])
    );
  end

endmodule
