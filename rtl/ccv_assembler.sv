// Primitive assembler. It takes the head of the index queue and walks up to
// LANES index positions a clock through the open list, strip or fan, keeping
// the last two vertices and the fan's anchor. Each position that completes a
// triangle, and each end of a primitive whose vertices are not all released,
// gives an entry for the next lane in turn. A triangle goes only when its
// three slots are valid and its lane has credit for a retire FIFO place, and
// the walk stops at the first that cannot. With more than one lane, a walk
// that finishes the head goes on into the beat queued behind it, so a lane
// is dealt one triangle a clock along a strip. Scissor, cull-mode and sample
// packets go down every lane at once, and the walk never goes on into one.
//
// Each entry carries the release mark, the highest occurrence that no later
// triangle uses: the third vertex of a list triangle, everything before the
// second vertex of a strip triangle and everything before the newest vertex
// of a fan triangle. An end of primitive sends a mark-only entry, which also
// frees the fan's anchor.
module ccv_assembler #(
  parameter int LANES     = 2,
  parameter int TAG_WIDTH = 15,
  parameter int CREDITS   = 16
) (
  input  logic                       clk,
  input  logic                       core_reset,

  input  logic                       head_valid,
  input  logic [3:0]                 head_bypass,
  input  logic [127:0]               head_input,
  input  logic [127:0]               head_queued,
  output logic                       head_done,

  input  logic                       next_valid,
  input  logic                       next_bypass,
  input  logic [127:0]               next_queued,

  input  logic [63:0]                slot_valid,

  output logic [LANES-1:0]           tin_valid,
  output logic [2*LANES-1:0]         tin_kind,
  output logic [18*LANES-1:0]        tin_slots,
  output logic [4*LANES-1:0]         tin_cfg_type,
  output logic [128*LANES-1:0]       tin_cfg_data,
  output logic [TAG_WIDTH*LANES-1:0] tin_tag,

  input  logic [LANES-1:0]           returned,
  input  logic [LANES-1:0]           dropped,

  output logic                       waiting,
  output logic [2:0]                 consumed,
  output logic [5:0]                 in_flight,
  output logic                       idle
);

  localparam logic [1:0] KIND_TRIANGLE = 2'd0;
  localparam logic [1:0] KIND_CONFIG   = 2'd1;
  localparam logic [1:0] KIND_MARK     = 2'd2;

  localparam logic [1:0] TOPOLOGY_LIST  = 2'd0;
  localparam logic [1:0] TOPOLOGY_STRIP = 2'd1;
  localparam logic [1:0] TOPOLOGY_FAN   = 2'd2;

  localparam int CW = 5;

  // Primitive state
  logic [1:0]  topology;
  logic [1:0]  vertex_count;
  logic        parity;
  logic        open;
  logic        fan_held;
  logic [5:0]  anchor_slot;
  logic [5:0]  older_slot;
  logic [5:0]  newer_slot;
  logic [12:0] newer_release;
  logic [12:0] last_occurrence;
  logic [1:0]  offset;
  logic [1:0]  turn;
  logic [CW-1:0] credit [LANES];

  // Head fields. The head is the lookup's register while the queue is empty,
  // else the queue's output. Slot valid bits are looked up for both before
  // the choice, because that lookup is the long part of the walk.
  logic [127:0] head_entry;
  logic        is_config;
  logic [3:0]  config_type;
  logic        config_lanes;
  logic [12:0] base;
  logic [10:0] base_before;
  logic [5:0]  position_slot [4];
  logic        position_restart [4];
  logic        position_valid [4];
  logic        position_ready [4];

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      head_entry[32*q +: 32] = head_bypass[q] ? head_input[32*q +: 32] : head_queued[32*q +: 32];
    end
  end

  always_comb begin
    is_config   = head_entry[127];
    config_type  = head_entry[99:96];
    config_lanes = head_entry[100];
    base        = head_entry[12:0];
    base_before = head_entry[55:45];
    for (int j = 0; j < 4; j++) begin
      position_slot[j]    = head_entry[13+8*j +: 6];
      position_restart[j] = head_entry[19+8*j];
      position_valid[j]   = head_valid && !is_config && head_entry[20+8*j];
      position_ready[j]   = head_bypass[j] ? slot_valid[head_input[13+8*j +: 6]] : slot_valid[head_queued[13+8*j +: 6]];
    end
  end

  // Fields of the beat behind the head, which is the lookup's register with
  // next_bypass, else the queue's second entry
  logic [127:0] next_entry;
  logic        next_open;
  logic [12:0] next_base;
  logic [10:0] next_base_before;
  logic [5:0]  next_position_slot [4];
  logic        next_position_restart [4];
  logic        next_position_valid [4];
  logic        next_position_ready [4];

  always_comb begin
    next_entry       = next_bypass ? head_input : next_queued;
    next_open        = (LANES > 1) && next_valid && !next_entry[127];
    next_base        = next_entry[12:0];
    next_base_before = next_entry[55:45];
    for (int j = 0; j < 4; j++) begin
      next_position_slot[j]    = next_entry[13+8*j +: 6];
      next_position_restart[j] = next_entry[19+8*j];
      next_position_valid[j]   = next_open && next_entry[20+8*j];
      next_position_ready[j]   = next_bypass ? slot_valid[head_input[13+8*j +: 6]] : slot_valid[next_queued[13+8*j +: 6]];
    end
  end

  // Credit per lane in dealing order from the turn
  logic [LANES-1:0] credit_ok;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      credit_ok[l] = credit[l] != '0;
    end
  end

  // Walk of the window
  logic [1:0]  walk_count;
  logic        walk_parity;
  logic        walk_open;
  logic        walk_fan_held;
  logic [5:0]  walk_anchor_slot;
  logic        walk_anchor_ready;
  logic [5:0]  walk_older_slot;
  logic        walk_older_ready;
  logic [5:0]  walk_newer_slot;
  logic [12:0] walk_newer_release;
  logic        walk_newer_ready;
  logic [12:0] walk_last_occurrence;
  logic        walk_stopped;
  logic        walk_head_stopped;
  logic        walk_blocked_vertex;
  logic [1:0]  walk_steps;
  logic [1:0]  walk_next_steps;
  logic [1:0]  walk_entries;
  logic [2:0]  walk_consumed;

  logic [LANES-1:0]     entry_valid;
  logic [1:0]           entry_kind [LANES];
  logic [17:0]          entry_slots [LANES];
  logic [TAG_WIDTH-1:0] entry_tag [LANES];

  logic        step_next;
  logic [1:0]  step_position;
  logic [12:0] step_base;
  logic [10:0] step_base_before;
  logic        step_restart;
  logic        step_present;
  logic [5:0]  step_slot;
  logic [12:0] step_occurrence;
  logic [12:0] step_before;
  logic        step_ready;
  logic        step_triangle;
  logic        step_mark;
  logic [17:0] step_slots;
  logic [12:0] step_mark_value;
  logic        step_release;
  logic        step_corners_ready;
  logic [1:0]  step_lane;
  logic        step_block;
  logic        step_in_range;

  always_comb begin
    walk_count            = vertex_count;
    walk_parity           = parity;
    walk_open             = open;
    walk_fan_held         = fan_held;
    walk_anchor_slot      = anchor_slot;
    walk_anchor_ready     = slot_valid[anchor_slot];
    walk_older_slot       = older_slot;
    walk_older_ready      = slot_valid[older_slot];
    walk_newer_slot       = newer_slot;
    walk_newer_release    = newer_release;
    walk_newer_ready      = slot_valid[newer_slot];
    walk_last_occurrence  = last_occurrence;
    walk_stopped          = 1'b0;
    walk_head_stopped     = 1'b0;
    walk_blocked_vertex   = 1'b0;
    walk_steps            = offset;
    walk_next_steps       = '0;
    walk_entries          = '0;
    walk_consumed         = '0;
    entry_valid           = '0;
    for (int l = 0; l < LANES; l++) begin
      entry_kind[l]  = KIND_TRIANGLE;
      entry_slots[l] = '0;
      entry_tag[l]   = '0;
    end

    for (int w = 0; w < LANES; w++) begin
      // Positions past the head's fourth are those of the beat behind it
      step_next        = (LANES > 1) && (int'(offset) + w >= 4);
      step_in_range    = step_next ? next_open : (int'(offset) + w) < 4;
      step_position    = 2'(int'(offset) + w);
      step_present     = step_in_range && (step_next ? next_position_valid[step_position] : position_valid[step_position]) && !walk_stopped;
      step_slot        = step_next ? next_position_slot[step_position] : position_slot[step_position];
      step_restart     = step_next ? next_position_restart[step_position] : position_restart[step_position];
      step_base        = step_next ? next_base : base;
      step_base_before = step_next ? next_base_before : base_before;
      // A beat's base is a multiple of four and comes with the base of the
      // beat before, so occurrences and their predecessors need no adder
      step_occurrence  = {step_base[12:2], step_position};
      step_before      = (step_position == 2'd0) ? {step_base_before, 2'b11} : {step_base[12:2], step_position - 2'd1};
      step_ready       = step_next ? next_position_ready[step_position] : position_ready[step_position];

      // What this position makes
      step_triangle      = 1'b0;
      step_mark          = 1'b0;
      step_release       = 1'b0;
      step_slots         = '0;
      step_mark_value    = step_occurrence;
      step_corners_ready = 1'b1;
      if (step_restart) begin
        step_mark    = walk_open || walk_fan_held;
        step_release = walk_fan_held;
      end else begin
        step_triangle = (walk_count == 2'd2);
        case (topology)
          TOPOLOGY_STRIP: begin
            if (walk_parity) begin
              step_slots = {step_slot, walk_older_slot, walk_newer_slot};
            end else begin
              step_slots = {step_slot, walk_newer_slot, walk_older_slot};
            end
            step_mark_value    = walk_newer_release;
            step_corners_ready = step_ready && walk_older_ready && walk_newer_ready;
          end
          TOPOLOGY_FAN: begin
            step_slots         = {step_slot, walk_newer_slot, walk_anchor_slot};
            step_mark_value    = step_before;
            step_corners_ready = step_ready && walk_newer_ready && walk_anchor_ready;
          end
          default: begin
            step_slots         = {step_slot, walk_newer_slot, walk_older_slot};
            step_corners_ready = step_ready && walk_older_ready && walk_newer_ready;
          end
        endcase
      end

      // The k-th entry of the cycle goes to the k-th lane from the turn
      step_lane  = (int'(turn) + int'(walk_entries) >= LANES) ? 2'(int'(turn) + int'(walk_entries) - LANES) : 2'(int'(turn) + int'(walk_entries));
      step_block = step_present && (((step_triangle || step_mark) && !credit_ok[step_lane]) || (step_triangle && !step_corners_ready));

      if (step_present && step_block) begin
        walk_stopped        = 1'b1;
        walk_blocked_vertex = step_triangle && !step_corners_ready;
        if (!step_next) begin
          walk_head_stopped = 1'b1;
        end
      end

      // The entry's fields are set before it is known to go, and only its
      // valid bit waits for that, so the deal registers do not hang on the
      // slot valid lookup
      if (step_present && (step_triangle || step_mark)) begin
        entry_kind[step_lane]  = step_triangle ? KIND_TRIANGLE : KIND_MARK;
        entry_slots[step_lane] = step_slots;
        entry_tag[step_lane]   = {step_release, walk_anchor_slot[0], step_mark_value};
      end

      if (step_present && !step_block) begin
        if (step_triangle || step_mark) begin
          entry_valid[step_lane] = 1'b1;
          walk_entries           = walk_entries + 2'd1;
        end
        walk_consumed        = walk_consumed + 3'd1;
        walk_last_occurrence = step_occurrence;

        // Primitive state after this position
        if (step_restart) begin
          walk_count    = 2'd0;
          walk_parity   = 1'b0;
          walk_open     = 1'b0;
          walk_fan_held = 1'b0;
        end else begin
          if (topology == TOPOLOGY_FAN && walk_count == 2'd0) begin
            walk_anchor_slot  = step_slot;
            walk_anchor_ready = step_ready;
            walk_fan_held     = 1'b1;
          end
          if (topology == TOPOLOGY_STRIP && step_triangle) begin
            walk_parity = !walk_parity;
          end
          if (topology == TOPOLOGY_FAN || topology == TOPOLOGY_STRIP) begin
            walk_count = (walk_count == 2'd2) ? 2'd2 : walk_count + 2'd1;
            walk_open  = 1'b1;
          end else begin
            walk_count = (walk_count == 2'd2) ? 2'd0 : walk_count + 2'd1;
            walk_open  = (walk_count != 2'd0);
          end
          walk_older_slot       = walk_newer_slot;
          walk_older_ready      = walk_newer_ready;
          walk_newer_slot       = step_slot;
          walk_newer_release    = step_before;
          walk_newer_ready      = step_ready;
        end
      end

      if (step_in_range && !walk_stopped) begin
        if (step_next) begin
          walk_next_steps = walk_next_steps + 2'd1;
        end else begin
          walk_steps = walk_steps + 2'd1;
        end
      end
    end
  end

  // Whether the head beat is finished
  logic beat_rest;
  logic beat_done;

  always_comb begin
    beat_rest = 1'b0;
    for (int j = 0; j < 4; j++) begin
      if (j >= int'(offset) + LANES && position_valid[j]) begin
        beat_rest = 1'b1;
      end
    end
    beat_done = head_valid && !is_config && !walk_head_stopped && !beat_rest;
  end

  // Packets
  logic config_broadcast;
  logic config_ends;
  logic config_mark;
  logic config_done;

  always_comb begin
    config_broadcast = head_valid && is_config && config_lanes;
    config_ends      = head_valid && is_config && !config_broadcast;
    config_mark      = config_ends && (open || fan_held);
    config_done      = config_broadcast || (config_ends && (!config_mark || credit_ok[turn]));
  end

  assign head_done = beat_done || config_done;

  // Deal registers at the lanes
  always_ff @(posedge clk) begin
    if (core_reset) begin
      tin_valid <= '0;
    end else if (config_broadcast) begin
      tin_valid <= '1;
    end else if (config_mark && config_done) begin
      for (int l = 0; l < LANES; l++) begin
        tin_valid[l] <= (2'(l) == turn);
      end
    end else begin
      tin_valid <= entry_valid;
    end
  end

  // The lanes read the packet fields only with a configuration entry, so
  // they load with every packet at the head, before its kind is decoded
  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (head_valid && is_config) begin
        tin_cfg_type[4*l +: 4]     <= config_type;
        tin_cfg_data[128*l +: 128] <= {32'd0, head_entry[95:0]};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (config_broadcast) begin
        tin_kind[2*l +: 2] <= KIND_CONFIG;
      end else if (config_ends) begin
        tin_kind[2*l +: 2]                <= KIND_MARK;
        tin_tag[TAG_WIDTH*l +: TAG_WIDTH] <= {fan_held, anchor_slot[0], last_occurrence};
      end else begin
        tin_kind[2*l +: 2]                <= entry_kind[l];
        tin_slots[18*l +: 18]             <= entry_slots[l];
        tin_tag[TAG_WIDTH*l +: TAG_WIDTH] <= entry_tag[l];
      end
    end
  end

  // State
  logic [1:0] dealt_count;

  always_comb begin
    dealt_count = walk_entries;
    if (config_ends) begin
      dealt_count = 2'(config_mark && config_done);
    end else if (config_broadcast) begin
      dealt_count = 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      topology     <= TOPOLOGY_LIST;
      vertex_count <= '0;
      parity       <= 1'b0;
      open         <= 1'b0;
      fan_held     <= 1'b0;
      offset       <= '0;
      turn         <= '0;
    end else begin
      if (config_ends && config_done) begin
        vertex_count <= '0;
        parity       <= 1'b0;
        open         <= 1'b0;
        fan_held     <= 1'b0;
        if (config_type == 4'd5) begin
          topology <= (head_entry[1:0] == 2'd3) ? TOPOLOGY_LIST : head_entry[1:0];
        end
      end else if (head_valid && !is_config) begin
        vertex_count <= walk_count;
        parity       <= walk_parity;
        open         <= walk_open;
        fan_held     <= walk_fan_held;
        offset       <= beat_done ? walk_next_steps : walk_steps;
      end
      turn <= (int'(turn) + int'(dealt_count) >= LANES) ? 2'(int'(turn) + int'(dealt_count) - LANES) : turn + dealt_count;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      last_occurrence <= '1;
    end else if (head_valid && !is_config) begin
      anchor_slot      <= walk_anchor_slot;
      older_slot       <= walk_older_slot;
      newer_slot       <= walk_newer_slot;
      newer_release    <= walk_newer_release;
      last_occurrence  <= walk_last_occurrence;
    end
  end

  // Credits for each lane's place in the retire FIFO
  logic [LANES-1:0] dealt;

  always_comb begin
    dealt = entry_valid;
    if (config_ends) begin
      for (int l = 0; l < LANES; l++) begin
        dealt[l] = config_mark && config_done && (2'(l) == turn);
      end
    end else if (config_broadcast) begin
      dealt = '0;
    end
  end

  // The late deal only selects between counts made ready from the registers.
  // With more lanes a dropped entry gives its place back on arrival, in the
  // same clock as a survivor of its lane can leave the FIFOs.
  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (core_reset) begin
        credit[l] <= CW'(CREDITS);
      end else if (LANES > 1) begin
        credit[l] <= credit[l] - CW'(dealt[l]) + CW'(returned[l]) + CW'(dropped[l]);
      end else if (dealt[l] && !returned[l]) begin
        credit[l] <= credit[l] - CW'(1);
      end else if (!dealt[l] && returned[l]) begin
        credit[l] <= credit[l] + CW'(1);
      end
    end
  end

  // Flow control for the command input
  always_ff @(posedge clk) begin
    if (core_reset) begin
      waiting  <= 1'b0;
      consumed <= '0;
    end else begin
      waiting  <= head_valid && !is_config && walk_blocked_vertex;
      consumed <= is_config ? 3'(config_done) : walk_consumed;
    end
  end

  logic credits_full;

  always_comb begin
    credits_full = 1'b1;
    for (int l = 0; l < LANES; l++) begin
      credits_full = credits_full && (credit[l] == CW'(CREDITS));
    end
  end

  assign idle = !open && !fan_held && (offset == '0) && credits_full;

  // Entries dealt and not yet merged, over all lanes
  logic [5:0] in_flight_next;

  always_comb begin
    in_flight_next = '0;
    for (int l = 0; l < LANES; l++) begin
      in_flight_next = in_flight_next + 6'(CW'(CREDITS) - credit[l]);
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      in_flight <= '0;
    end else begin
      in_flight <= in_flight_next;
    end
  end

  // Checks
  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (!core_reset) begin
        assert (credit[l] <= CW'(CREDITS));
        assert (!(dealt[l] && credit[l] == '0));
      end
    end
  end

  // offset keeps its value only between beats, where it is always zero. A mutant of its hold
  // path changes nothing else, so this check is what shows that the path is never taken mid-beat.
  always_ff @(posedge clk) begin
    if (!core_reset && !(head_valid && !is_config)) begin
      assert (offset == '0);
    end
  end

endmodule
