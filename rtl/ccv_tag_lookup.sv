// Vertex-cache lookup over 62 ring slots, tagged by index in flops, and two
// fan anchor slots. The compare stage matches a beat's four indices against
// the ring tags and against the beat in the allocation stage, whose writes it
// cannot see yet. The allocation stage resolves every index to a slot, takes a
// hit inside the eight slots ahead of the pointer as a miss, allocates misses
// from the pointer and fetches each fan's first index into the next anchor.
// A ring slot frees once the release mark from retire has passed its latest
// occurrence and its vertex is valid, and an anchor once its fan has retired.
module ccv_tag_lookup (
  input  logic         clk,
  input  logic         core_reset,

  input  logic         in_valid,
  input  logic         in_config,
  input  logic [127:0] in_data,
  input  logic [3:0]   in_present,
  input  logic [3:0]   in_restart,
  output logic         in_ready,

  output logic         out_valid,
  output logic [127:0] out_entry,
  input  logic         queue_room,

  output logic [3:0]   miss_valid,
  output logic [127:0] miss_index,
  output logic [23:0]  miss_slot,
  input  logic         miss_room,

  output logic [63:0]  slot_valid,
  input  logic         write_done,
  input  logic [5:0]   write_slot,

  input  logic         release_valid,
  input  logic [12:0]  release_mark,
  input  logic [1:0]   release_anchor,

  output logic         viewport_load,
  output logic [95:0]  viewport_data,

  input  logic         bist_active,
  input  logic         bist_clear,
  output logic         fetching,
  output logic         idle
);

  localparam int RING   = 62;
  localparam int WINDOW = 8;

  localparam logic [3:0] TYPE_VIEWPORT = 4'd0;
  localparam logic [3:0] TYPE_RESTART  = 4'd4;
  localparam logic [3:0] TYPE_TOPOLOGY = 4'd5;

  localparam logic [1:0] TOPOLOGY_LIST = 2'd0;
  localparam logic [1:0] TOPOLOGY_FAN  = 2'd2;

  // Slot state
  logic [31:0]     tag [RING];
  logic [RING-1:0] tag_valid;
  logic [12:0]     occurrence [RING];
  logic [RING-1:0] held;
  logic [RING-1:0] released;
  logic [63:0]     valid;
  logic [1:0]      anchor_busy;
  logic [1:0]      anchor_released;
  logic            anchor_next;

  logic [5:0]      pointer;
  logic [RING-1:0] pointer_onehot;
  logic [12:0]     occurrence_base;
  logic [1:0]      topology;
  logic            first_pending;
  logic [6:0]      outstanding;

  logic [12:0]     mark;
  logic [1:0]      anchor_release;

  // Allocation stage register
  logic            entry_valid;
  logic            entry_config;
  logic [127:0]    entry_data;
  logic [3:0]      entry_pending;
  logic [3:0]      entry_restart;
  logic            entry_stale;
  logic            is_beat;
  logic [3:0]      entry_live;
  logic [RING-1:0] entry_match [4];
  logic [3:0]      entry_previous [4];
  logic [3:0]      entry_self [4];

  // Previous beat, as allocated
  logic [3:0]      previous_ok;
  logic [5:0]      previous_slot [4];
  logic [RING-1:0] previous_vector [4];
  logic [3:0]      previous_window;
  logic [RING-1:0] previous_alloc;

  // Compare stage. After a split the rest of the beat is compared again with
  // the tags, from its own copy of the beat and with a copy of the stale flag
  // for each index, so that no register fans out to the whole tag array. The
  // merge and previous-beat compares read the command register alone,
  // because neither changes for the rest of a split beat.
  logic [127:0]    entry_copy;
  logic [3:0]      stale_copy;
  logic [31:0]     compare_index [4];
  logic [31:0]     input_index [4];
  logic [RING-1:0] compare_match [4];
  logic [3:0]      compare_previous [4];
  logic [3:0]      compare_self [4];

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      input_index[j]   = in_data[32*j +: 32];
      compare_index[j] = stale_copy[j] ? entry_copy[32*j +: 32] : input_index[j];
    end
    for (int j = 0; j < 4; j++) begin
      for (int s = 0; s < RING; s++) begin
        compare_match[j][s] = tag_valid[s] && (tag[s] == compare_index[j]);
      end
      for (int k = 0; k < 4; k++) begin
        compare_previous[j][k] = (input_index[j] == entry_data[32*k +: 32]);
        compare_self[j][k]     = (k < j) && (input_index[j] == input_index[k]);
      end
    end
  end

  // Pointer, window and free slots ahead. The pointer is kept both binary
  // and one-hot, so every slot vector below is a rotation of a register.
  logic [RING-1:0] offset_onehot [12];
  logic [RING-1:0] window_mask;
  logic [5:0]      pointer_plus [8];
  logic [3:0]      free_ahead;
  logic [RING-1:0] stays_free;
  logic [7:0]      free_near;
  logic [3:0]      free_moved;

  always_comb begin
    for (int o = 0; o < 12; o++) begin
      for (int s = 0; s < RING; s++) begin
        offset_onehot[o][s] = pointer_onehot[(s - o + RING) % RING];
      end
    end
    for (int o = 0; o < 8; o++) begin
      pointer_plus[o] = (7'(pointer) + 7'(o) >= 7'(RING)) ? 6'(7'(pointer) + 7'(o) - 7'(RING)) : pointer + 6'(o);
    end
  end

  // Free slots ahead of the pointer, a register. The slots from the pointer
  // to seven past it change in a cycle only by release or by this beat's own
  // allocation, which lies behind the pointer it leaves, because a hit there
  // is taken as a miss. So the bits for the next cycle are those that stay
  // or become free, read from where the pointer will stand.
  always_comb begin
    for (int s = 0; s < RING; s++) begin
      stays_free[s] = !held[s] || ((released[s] || mark_passed[s]) && valid[s]);
    end
    for (int k = 0; k < 8; k++) begin
      free_near[k] = |(offset_onehot[k] & stays_free);
    end
    for (int o = 0; o < 4; o++) begin
      free_moved[o] = 1'b0;
      for (int c = 0; c < 5; c++) begin
        free_moved[o] = free_moved[o] | (count_hot[c] && free_near[c+o]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      free_ahead <= '1;
    end else if (go && !entry_config) begin
      free_ahead <= free_moved;
    end else begin
      free_ahead <= free_near[3:0];
    end
  end

  // Fan starts and the split at a busy anchor. Which indices start a fan,
  // and into which anchor, follows from the stream state alone, so it is
  // planned as the beat enters the stage (and again for the rest of a split)
  // and only the busy bits are looked at here.
  function automatic logic [7:0] fan_plan(input logic pending_first, input logic is_fan, input logic next_anchor, input logic [3:0] present, input logic [3:0] restart);
    logic [3:0] pending_before;
    logic [3:0] starts;
    logic [3:0] anchors;
    logic       second;

    pending_before[0] = pending_first;
    for (int j = 1; j < 4; j++) begin
      pending_before[j] = present[j-1] ? restart[j-1] : pending_before[j-1];
    end
    second = 1'b0;
    for (int j = 0; j < 4; j++) begin
      starts[j]  = present[j] && !restart[j] && pending_before[j] && is_fan;
      anchors[j] = second ? !next_anchor : next_anchor;
      second     = second || starts[j];
    end
    return {anchors, starts};
  endfunction

  logic [3:0]      live;
  logic [3:0]      fan_start;
  logic [3:0]      fan_anchor;
  logic [3:0]      entry_fan_start;
  logic [3:0]      entry_fan_anchor;
  logic [3:0]      fan_blocked;
  logic [3:0]      entry_processed;
  logic [3:0]      processed;
  logic            any_processed;

  assign live       = entry_live;
  assign fan_start  = entry_fan_start;
  assign fan_anchor = entry_fan_anchor;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      fan_blocked[j] = fan_start[j] && anchor_busy[fan_anchor[j]];
    end
    processed     = entry_processed;
    any_processed = |processed;
  end

  // In-beat merge, planned with the indices that go (see the fan plan)
  logic [3:0]  ring_lookup;
  logic [3:0]  follower;
  logic [3:0]  leader;
  logic [11:0] entry_merge;
  logic [1:0]  last_position [4];

  function automatic logic [11:0] merge_plan(input logic [3:0] going, input logic [3:0] restart, input logic [3:0] starts, input logic [15:0] same);
    logic [3:0] lookups;
    logic [3:0] followers;
    logic [3:0] leaders;

    for (int j = 0; j < 4; j++) begin
      lookups[j] = going[j] && !restart[j] && !starts[j];
    end
    for (int j = 0; j < 4; j++) begin
      followers[j] = 1'b0;
      for (int k = 0; k < j; k++) begin
        followers[j] = followers[j] || (same[4*j+k] && lookups[k]);
      end
      followers[j] = followers[j] && lookups[j];
      leaders[j]   = lookups[j] && !followers[j];
    end
    return {leaders, followers, lookups};
  endfunction

  assign ring_lookup = entry_merge[3:0];
  assign follower    = entry_merge[7:4];
  assign leader      = entry_merge[11:8];

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      last_position[j] = 2'(j);
      for (int k = j + 1; k < 4; k++) begin
        if (ring_lookup[k] && entry_self[k][j]) begin
          last_position[j] = 2'(k);
        end
      end
    end
  end

  // Hit resolution: a match on the previous beat wins over a tag match. The
  // previous beat's slots come as one-hot vectors, with their window test
  // already made against the pointer that beat left.
  logic [3:0]      previous_hit [4];
  logic [3:0]      by_previous;
  logic [RING-1:0] tag_hit_vector [4];
  logic [RING-1:0] hit_vector [4];
  logic [3:0]      outside;
  logic [3:0]      final_hit;
  logic [3:0]      ring_miss;
  logic [5:0]      hit_slot [4];

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      previous_hit[j]   = entry_previous[j] & previous_ok;
      by_previous[j]    = |previous_hit[j];
      tag_hit_vector[j] = entry_match[j] & ~previous_alloc & tag_valid;
      if (by_previous[j]) begin
        hit_vector[j] = '0;
        outside[j]    = 1'b0;
        hit_slot[j]   = '0;
        for (int k = 0; k < 4; k++) begin
          if (previous_hit[j][k]) begin
            hit_vector[j] = hit_vector[j] | previous_vector[k];
            outside[j]    = outside[j] | !previous_window[k];
            hit_slot[j]   = hit_slot[j] | previous_slot[k];
          end
        end
      end else begin
        hit_vector[j] = tag_hit_vector[j];
        outside[j]    = |(tag_hit_vector[j] & ~window_mask);
        hit_slot[j]   = '0;
        for (int s = 0; s < RING; s++) begin
          if (tag_hit_vector[j][s]) begin
            hit_slot[j] = hit_slot[j] | 6'(s);
          end
        end
      end
      final_hit[j] = leader[j] && outside[j];
      ring_miss[j] = leader[j] && !outside[j];
    end
  end

  // Allocation from the pointer. The exact miss count arrives too late to
  // stall the stage, so a beat goes at once when as many slots ahead of the
  // pointer are free as it has ring lookups. Otherwise the check on the exact
  // count is kept for a cycle and lets the beat go in the next one, which is
  // safe because slots ahead of the pointer only become free while the beat
  // waits, and its miss count stays as it was unless an anchor frees.
  logic [2:0]      miss_count;
  logic [3:0]      rank_hot [4];
  logic [4:0]      count_hot;
  logic [2:0]      lookup_count;
  logic            slots_free;
  logic            slots_exact;
  logic            exact_ready;
  logic [3:0]      exact_processed;
  logic            slots_ok;
  logic [RING-1:0] alloc_vector [4];
  logic [5:0]      slot_of [4];
  logic [3:0]      slot_miss;

  always_comb begin
    miss_count = '0;
    for (int j = 0; j < 4; j++) begin
      miss_count = miss_count + 3'(ring_miss[j]);
    end

    // The same counts one-hot, straight from the miss bits
    for (int j = 0; j < 4; j++) begin
      for (int o = 0; o < 4; o++) begin
        rank_hot[j][o] = 1'b0;
      end
    end
    rank_hot[0][0] = 1'b1;
    rank_hot[1][0] = !ring_miss[0];
    rank_hot[1][1] = ring_miss[0];
    rank_hot[2][0] = !ring_miss[0] && !ring_miss[1];
    rank_hot[2][1] = ring_miss[0] ^ ring_miss[1];
    rank_hot[2][2] = ring_miss[0] && ring_miss[1];
    rank_hot[3][0] = rank_hot[2][0] && !ring_miss[2];
    rank_hot[3][1] = (rank_hot[2][1] && !ring_miss[2]) || (rank_hot[2][0] && ring_miss[2]);
    rank_hot[3][2] = (rank_hot[2][2] && !ring_miss[2]) || (rank_hot[2][1] && ring_miss[2]);
    rank_hot[3][3] = rank_hot[2][2] && ring_miss[2];
    count_hot[0] = rank_hot[3][0] && !ring_miss[3];
    count_hot[1] = (rank_hot[3][1] && !ring_miss[3]) || (rank_hot[3][0] && ring_miss[3]);
    count_hot[2] = (rank_hot[3][2] && !ring_miss[3]) || (rank_hot[3][1] && ring_miss[3]);
    count_hot[3] = (rank_hot[3][3] && !ring_miss[3]) || (rank_hot[3][2] && ring_miss[3]);
    count_hot[4] = rank_hot[3][3] && ring_miss[3];
    lookup_count = '0;
    for (int j = 0; j < 4; j++) begin
      lookup_count = lookup_count + 3'(ring_lookup[j]);
    end
    case (lookup_count)
      3'd0:    slots_free = 1'b1;
      3'd1:    slots_free = free_ahead[0];
      3'd2:    slots_free = &free_ahead[1:0];
      3'd3:    slots_free = &free_ahead[2:0];
      default: slots_free = &free_ahead;
    endcase
    slots_exact = count_hot[0] || (count_hot[1] && free_ahead[0]) || (count_hot[2] && &free_ahead[1:0]) || (count_hot[3] && &free_ahead[2:0]) || (count_hot[4] && &free_ahead);
    slots_ok    = slots_free || (exact_ready && processed == exact_processed);
    for (int j = 0; j < 4; j++) begin
      alloc_vector[j] = '0;
      for (int o = 0; o < 4; o++) begin
        alloc_vector[j] = alloc_vector[j] | ((ring_miss[j] && rank_hot[j][o]) ? offset_onehot[o] : '0);
      end
    end
    for (int j = 0; j < 4; j++) begin
      slot_of[j] = '0;
      if (fan_start[j]) begin
        slot_of[j] = {5'b11111, fan_anchor[j]};
      end else if (ring_miss[j]) begin
        for (int o = 0; o < 4; o++) begin
          slot_of[j] = slot_of[j] | (rank_hot[j][o] ? pointer_plus[o] : 6'd0);
        end
      end else if (final_hit[j]) begin
        slot_of[j] = hit_slot[j];
      end
      slot_miss[j] = ring_miss[j] || (fan_start[j] && processed[j]);
    end

    // A follower takes its leader's slot. Only leaders have a slot of their
    // own, so the matching earlier indices are simply ORed.
    for (int j = 0; j < 4; j++) begin
      for (int k = 0; k < j; k++) begin
        if (follower[j] && entry_self[j][k] && ring_lookup[k]) begin
          slot_of[j] = slot_of[j] | slot_of[k];
        end
      end
    end
  end

  // Stage control
  logic [3:0] entry_type;
  logic       entry_viewport;
  logic       go;
  logic       finish;
  logic       advance;
  logic       take_input;
  logic       recompare;

  assign entry_type     = entry_data[127:124];
  assign entry_viewport = entry_valid && entry_config && (entry_type == TYPE_VIEWPORT);

  always_comb begin
    go = 1'b0;
    if (entry_valid && !entry_stale && queue_room && !bist_active) begin
      if (entry_config) begin
        go = !entry_viewport || (outstanding == '0);
      end else begin
        go = any_processed && slots_ok && miss_room;
      end
    end
  end

  assign finish     = entry_config || ((entry_pending & ~processed) == 4'b0000);
  assign advance    = go && finish;
  assign recompare  = go && !finish;
  assign in_ready   = (!entry_valid || advance) && !entry_viewport && !bist_active && !bist_clear;
  assign take_input = in_ready && in_valid;

  // Allocation stage register
  always_ff @(posedge clk) begin
    if (core_reset) begin
      entry_valid <= 1'b0;
      entry_stale <= 1'b0;
      stale_copy  <= '0;
    end else if (take_input) begin
      entry_valid <= 1'b1;
      entry_stale <= 1'b0;
      stale_copy  <= '0;
    end else if (advance) begin
      entry_valid <= 1'b0;
      entry_stale <= 1'b0;
      stale_copy  <= '0;
    end else if (recompare) begin
      entry_stale <= 1'b1;
      stale_copy  <= '1;
    end else if (entry_stale) begin
      entry_stale <= 1'b0;
      stale_copy  <= '0;
    end
  end

  // Beat flags for the next cycle, kept as registers of their own so that the
  // allocation logic starts from flops
  always_ff @(posedge clk) begin
    if (core_reset) begin
      is_beat    <= 1'b0;
      entry_live <= '0;
    end else if (take_input) begin
      is_beat    <= !in_config;
      entry_live <= in_config ? 4'b0000 : in_present;
    end else if (advance || recompare) begin
      is_beat    <= 1'b0;
      entry_live <= '0;
    end else if (entry_stale) begin
      is_beat    <= entry_valid && !entry_config;
      entry_live <= (entry_valid && !entry_config) ? entry_pending : 4'b0000;
    end
  end

  always_ff @(posedge clk) begin
    if (take_input) begin
      entry_config  <= in_config;
      entry_data    <= in_data;
      entry_copy    <= in_data;
      entry_pending <= in_present;
      entry_restart <= in_restart;
    end else if (recompare) begin
      entry_pending <= entry_pending & ~processed;
    end
    if (take_input || entry_stale) begin
      for (int j = 0; j < 4; j++) begin
        entry_match[j] <= compare_match[j];
      end
    end
    if (take_input) begin
      for (int j = 0; j < 4; j++) begin
        entry_previous[j] <= compare_previous[j];
        entry_self[j]     <= compare_self[j];
      end
    end
  end

  logic [RING-1:0] beat_alloc;

  always_comb begin
    beat_alloc = '0;
    for (int j = 0; j < 4; j++) begin
      beat_alloc = beat_alloc | alloc_vector[j];
    end
  end
  // The next beat sees this beat's writes only through these registers
  always_ff @(posedge clk) begin
    if (core_reset) begin
      previous_ok    <= '0;
      previous_alloc <= '0;
    end else if (take_input || entry_stale) begin
      previous_ok    <= (take_input && advance && is_beat) ? ring_lookup : 4'b0000;
      previous_alloc <= (take_input && advance && is_beat) ? beat_alloc : '0;
    end
  end


  // Resolved slot vectors and their test against the window that this beat
  // leaves: a hit outside the old window falls inside the new one only if it
  // lies within the miss count past the old window's end.
  logic [RING-1:0] resolved_vector [4];
  logic [3:0]      resolved_window;
  logic [3:0]      near [4];

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      for (int o = 0; o < 4; o++) begin
        near[j][o] = |(hit_vector[j] & offset_onehot[WINDOW+o]);
      end
      resolved_vector[j] = alloc_vector[j] | (final_hit[j] ? hit_vector[j] : '0);
      resolved_window[j] = 1'b0;
      for (int o = 0; o < 4; o++) begin
        resolved_window[j] = resolved_window[j] | (final_hit[j] && near[j][o] && |(count_hot >> (o + 1)));
      end
    end
    for (int j = 0; j < 4; j++) begin
      for (int k = 0; k < j; k++) begin
        if (follower[j] && entry_self[j][k] && ring_lookup[k]) begin
          resolved_vector[j] = resolved_vector[j] | resolved_vector[k];
          resolved_window[j] = resolved_window[j] | resolved_window[k];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_input) begin
      for (int j = 0; j < 4; j++) begin
        previous_slot[j]   <= slot_of[j];
        previous_vector[j] <= resolved_vector[j];
        previous_window[j] <= resolved_window[j];
      end
    end
  end

  // Output to the index queue and the miss queue
  logic [127:0] entry_out;

  always_comb begin
    entry_out = '0;
    if (entry_config) begin
      entry_out[127]    = 1'b1;
      entry_out[100]    = entry_type == 4'd1 || entry_type == 4'd2 || entry_type == 4'd3;
      entry_out[99:96]  = entry_type;
      entry_out[95:0]   = entry_data[95:0];
    end else begin
      entry_out[12:0]  = occurrence_base;
      entry_out[55:45] = occurrence_base[12:2] - 11'd1;
      for (int j = 0; j < 4; j++) begin
        entry_out[13+8*j +: 6] = slot_of[j];
        entry_out[19+8*j]      = entry_restart[j];
        entry_out[20+8*j]      = processed[j];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      out_valid     <= 1'b0;
      miss_valid    <= '0;
      viewport_load <= 1'b0;
    end else begin
      out_valid     <= go;
      miss_valid    <= go ? slot_miss : 4'b0000;
      viewport_load <= go && entry_viewport;
    end
  end

  always_ff @(posedge clk) begin
    if (go) begin
      out_entry     <= entry_out;
      miss_index    <= entry_data;
      viewport_data <= entry_data[95:0];
      for (int j = 0; j < 4; j++) begin
        miss_slot[6*j +: 6] <= slot_of[j];
      end
    end
  end

  // Pointer and window after this beat; the window is a register of its own
  // and moves with the pointer
  logic [5:0]      pointer_next;
  logic [RING-1:0] pointer_onehot_next;
  logic [RING-1:0] window_next;

  always_comb begin
    pointer_next        = '0;
    pointer_onehot_next = '0;
    window_next         = '0;
    for (int o = 0; o < 5; o++) begin
      pointer_next        = pointer_next | (count_hot[o] ? pointer_plus[o] : 6'd0);
      pointer_onehot_next = pointer_onehot_next | (count_hot[o] ? offset_onehot[o] : '0);
      for (int s = 0; s < RING; s++) begin
        window_next[s] = window_next[s] | (count_hot[o] && window_mask[(s - o + RING) % RING]);
      end
    end
  end

  // Stream state
  logic       pending_final;
  logic [2:0] new_misses;
  logic       anchor_toggle;

  always_comb begin
    pending_final = first_pending;
    new_misses    = '0;
    anchor_toggle = 1'b0;
    for (int j = 0; j < 4; j++) begin
      if (processed[j]) begin
        pending_final = entry_restart[j];
      end
      new_misses    = new_misses + 3'(slot_miss[j]);
      anchor_toggle = anchor_toggle ^ (fan_start[j] && processed[j]);
    end
  end

  // The stream state after the entry in the stage goes. A beat enters only
  // when that entry goes or the stage is empty, so the entering beat meets
  // this state whatever the late go says.
  logic       first_pending_met;
  logic [1:0] topology_met;
  logic       anchor_next_met;
  logic       first_pending_next;
  logic [1:0] topology_next;
  logic       anchor_next_next;

  always_comb begin
    first_pending_met = first_pending;
    topology_met      = topology;
    anchor_next_met   = anchor_next;
    if (entry_valid) begin
      if (entry_config) begin
        if (entry_type == TYPE_VIEWPORT || entry_type == TYPE_RESTART || entry_type == TYPE_TOPOLOGY) begin
          first_pending_met = 1'b1;
        end
        if (entry_type == TYPE_TOPOLOGY) begin
          topology_met = (entry_data[1:0] == 2'd3) ? TOPOLOGY_LIST : entry_data[1:0];
        end
      end else begin
        first_pending_met = pending_final;
        anchor_next_met   = anchor_next ^ anchor_toggle;
      end
    end
    first_pending_next = go ? first_pending_met : first_pending;
    topology_next      = go ? topology_met : topology;
    anchor_next_next   = go ? anchor_next_met : anchor_next;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      topology      <= TOPOLOGY_LIST;
      first_pending <= 1'b1;
      anchor_next   <= 1'b0;
    end else begin
      topology      <= topology_next;
      first_pending <= first_pending_next;
      anchor_next   <= anchor_next_next;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      pointer         <= '0;
      pointer_onehot  <= {{(RING-1){1'b0}}, 1'b1};
      window_mask     <= {{(RING-WINDOW){1'b0}}, {WINDOW{1'b1}}};
      occurrence_base <= '0;
    end else if (go && !entry_config) begin
      pointer        <= pointer_next;
      pointer_onehot <= pointer_onehot_next;
      window_mask    <= window_next;
      if (finish) begin
        occurrence_base <= occurrence_base + 13'd4;
      end
    end
  end

  // Fan plan of the beat that enters, from the state it will meet, or of
  // the rest of a split beat in its compare cycle, when nothing else moves.
  // The indices that go this time are planned too, against the anchors'
  // busy bits as they will be: a fan start on a busy anchor stops the beat
  // there. The entering beat sees the anchors that the entry ahead takes.
  logic [7:0] plan_entering;
  logic [7:0] plan_kept;
  logic [3:0] live_entering;
  logic [3:0] live_kept;
  logic [1:0] anchor_freed;
  logic [1:0] anchor_claimed;
  logic [1:0] busy_entering;

  function automatic logic [3:0] plan_processed(input logic [3:0] present, input logic [7:0] plan, input logic [1:0] busy);
    logic [3:0] result;
    logic       blocked;

    blocked = 1'b0;
    for (int j = 0; j < 4; j++) begin
      blocked   = blocked || (plan[j] && busy[plan[4+j]]);
      result[j] = present[j] && !blocked;
    end
    return result;
  endfunction

  always_comb begin
    live_entering = in_config ? 4'b0000 : in_present;
    plan_entering = fan_plan(first_pending_met, topology_met == TOPOLOGY_FAN, anchor_next_met, live_entering, in_restart);
    live_kept     = entry_stale ? entry_pending : live;
    plan_kept     = entry_stale ? fan_plan(first_pending, topology == TOPOLOGY_FAN, anchor_next, entry_pending, entry_restart) : {entry_fan_anchor, entry_fan_start};
    for (int a = 0; a < 2; a++) begin
      anchor_freed[a]   = anchor_busy[a] && !((anchor_released[a] || anchor_release[a]) && valid[RING+a]);
      anchor_claimed[a] = 1'b0;
      for (int j = 0; j < 4; j++) begin
        anchor_claimed[a] = anchor_claimed[a] || (fan_start[j] && processed[j] && fan_anchor[j] == 1'(a));
      end
    end
    busy_entering = anchor_freed | anchor_claimed;
  end

  logic [3:0]  processed_entering;
  logic [3:0]  processed_kept;
  logic [15:0] same_entering;
  logic [15:0] same_kept;

  always_comb begin
    processed_entering = plan_processed(live_entering, plan_entering, busy_entering);
    processed_kept     = plan_processed(live_kept, plan_kept, anchor_freed);
    for (int j = 0; j < 4; j++) begin
      same_entering[4*j +: 4] = compare_self[j];
      same_kept[4*j +: 4]     = entry_self[j];
    end
  end

  // The plan is cleared as the entry goes, so that it reads as no index
  // while the stage is empty or compares again
  always_ff @(posedge clk) begin
    if (core_reset) begin
      entry_fan_start <= '0;
      entry_processed <= '0;
      entry_merge     <= '0;
    end else if (take_input) begin
      entry_fan_start <= plan_entering[3:0];
      entry_processed <= processed_entering;
      entry_merge     <= merge_plan(processed_entering, in_restart, plan_entering[3:0], same_entering);
    end else if (go) begin
      entry_fan_start <= '0;
      entry_processed <= '0;
      entry_merge     <= '0;
    end else begin
      entry_fan_start <= plan_kept[3:0];
      entry_processed <= processed_kept;
      entry_merge     <= merge_plan(processed_kept, entry_restart, plan_kept[3:0], same_kept);
    end
  end

  always_ff @(posedge clk) begin
    entry_fan_anchor <= take_input ? plan_entering[7:4] : plan_kept[7:4];
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      exact_ready <= 1'b0;
    end else begin
      exact_ready <= is_beat && !go && slots_exact && !bist_active && !bist_clear;
    end
    exact_processed <= processed;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + 7'(go ? new_misses : 3'd0) - 7'(write_done);
    end
  end

  // Release mark from retire, registered here first
  logic        release_seen;
  logic [12:0] release_value;
  logic [1:0]  release_anchors;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      release_seen    <= 1'b0;
      release_anchors <= '0;
      mark            <= '1;
      anchor_release  <= '0;
    end else begin
      release_seen    <= release_valid;
      release_anchors <= release_anchor;
      if (release_seen) begin
        mark <= release_value;
      end
      anchor_release <= release_anchors;
    end
  end

  always_ff @(posedge clk) begin
    if (release_valid) begin
      release_value <= release_mark;
    end
  end

  // Ring slot updates. A leader's hit on a slot inside the window is the
  // window miss, so the per-slot terms use the window mask directly and need
  // not wait for the per-index result.
  logic [RING-1:0] slot_alloc;
  logic [RING-1:0] slot_hit;
  logic [RING-1:0] slot_clear;
  logic [31:0]     slot_tag [RING];
  logic [12:0]     slot_occurrence [RING];
  logic [RING-1:0] mark_passed;
  logic [12:0]     mark_next;
  logic [RING-1:0] mark_reached;
  logic [RING-1:0] renewed;

  // The misses take the slots from the pointer on, as many as the count
  logic [3:0] count_above;

  always_comb begin
    for (int o = 0; o < 4; o++) begin
      count_above[o] = |(count_hot >> (o + 1));
    end
    for (int s = 0; s < RING; s++) begin
      slot_alloc[s]      = 1'b0;
      slot_hit[s]        = 1'b0;
      slot_clear[s]      = 1'b0;
      slot_tag[s]        = '0;
      slot_occurrence[s] = '0;
      for (int j = 0; j < 4; j++) begin
        if (alloc_vector[j][s]) begin
          slot_tag[s] = slot_tag[s] | entry_data[32*j +: 32];
        end
        if (leader[j] && hit_vector[j][s] && !window_mask[s]) begin
          slot_hit[s] = 1'b1;
        end
        if (leader[j] && hit_vector[j][s] && window_mask[s]) begin
          slot_clear[s] = 1'b1;
        end
        if (alloc_vector[j][s] || (leader[j] && hit_vector[j][s] && !window_mask[s])) begin
          slot_occurrence[s] = slot_occurrence[s] | {occurrence_base[12:2], last_position[j]};
        end
      end
      for (int o = 0; o < 4; o++) begin
        slot_alloc[s] = slot_alloc[s] | (count_above[o] && offset_onehot[o][s]);
      end
      mark_passed[s] = mark_reached[s] && !renewed[s];
    end
  end

  // The mark compare is made a cycle ahead, against the mark the register
  // will hold. A slot whose occurrence was replaced at that edge has a newer
  // one that no mark can have reached yet, so its result is ignored.
  assign mark_next = release_seen ? release_value : mark;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      renewed <= '0;
    end else begin
      renewed <= go ? (slot_alloc | slot_hit) : '0;
    end
    for (int s = 0; s < RING; s++) begin
      mark_reached[s] <= !(13'(mark_next - occurrence[s]) >= 13'd4096);
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < RING; s++) begin
      if (go && slot_alloc[s]) begin
        tag[s] <= slot_tag[s];
      end
      if (go && (slot_alloc[s] || slot_hit[s])) begin
        occurrence[s] <= slot_occurrence[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      tag_valid <= '0;
      held      <= '0;
      released  <= '0;
    end else begin
      for (int s = 0; s < RING; s++) begin
        if (bist_clear || (go && entry_viewport)) begin
          tag_valid[s] <= 1'b0;
        end else if (go && slot_alloc[s]) begin
          tag_valid[s] <= 1'b1;
        end else if (go && slot_clear[s]) begin
          tag_valid[s] <= 1'b0;
        end
        if (go && (slot_alloc[s] || slot_hit[s])) begin
          held[s]     <= 1'b1;
          released[s] <= 1'b0;
        end else if (held[s]) begin
          if (mark_passed[s]) begin
            released[s] <= 1'b1;
          end
          if ((released[s] || mark_passed[s]) && valid[s]) begin
            held[s] <= 1'b0;
          end
        end
      end
    end
  end

  // Anchor updates
  logic [1:0] anchor_taken;

  always_comb begin
    anchor_taken = 2'b00;
    for (int j = 0; j < 4; j++) begin
      if (go && fan_start[j] && processed[j]) begin
        anchor_taken[fan_anchor[j]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      anchor_busy     <= '0;
      anchor_released <= '0;
    end else begin
      for (int a = 0; a < 2; a++) begin
        if (anchor_taken[a]) begin
          anchor_busy[a]     <= 1'b1;
          anchor_released[a] <= 1'b0;
        end else if (anchor_busy[a]) begin
          if (anchor_release[a]) begin
            anchor_released[a] <= 1'b1;
          end
          if ((anchor_released[a] || anchor_release[a]) && valid[RING+a]) begin
            anchor_busy[a] <= 1'b0;
          end
        end
      end
    end
  end

  // Vertex valid bits
  always_ff @(posedge clk) begin
    if (core_reset) begin
      valid <= '0;
    end else begin
      for (int s = 0; s < RING; s++) begin
        if (bist_clear) begin
          valid[s] <= 1'b0;
        end else if (go && slot_alloc[s]) begin
          valid[s] <= 1'b0;
        end else if (write_done && write_slot == 6'(s)) begin
          valid[s] <= 1'b1;
        end
      end
      for (int a = 0; a < 2; a++) begin
        if (bist_clear) begin
          valid[RING+a] <= 1'b0;
        end else if (anchor_taken[a]) begin
          valid[RING+a] <= 1'b0;
        end else if (write_done && write_slot == 6'(RING + a)) begin
          valid[RING+a] <= 1'b1;
        end
      end
    end
  end

  assign slot_valid = valid;
  assign fetching   = outstanding != '0;
  assign idle       = !entry_valid && !out_valid && (outstanding == '0) && (held == '0) && (anchor_busy == 2'b00);

  // Checks
  always_ff @(posedge clk) begin
    if (!core_reset) begin
      plan_idle: assert (live != 4'b0000 || (entry_processed == '0 && entry_fan_start == '0 && entry_merge == '0));
      plan_live: assert ((entry_processed & ~live) == '0 && (entry_fan_start & ~live) == '0);
      beat_flags: assert (is_beat == (entry_valid && !entry_config && !entry_stale));
      live_flags: assert (entry_live == (is_beat ? entry_pending : 4'b0000));
      count_flags: assert (count_hot[miss_count]);
      alloc_kept: assert (slot_alloc == (alloc_vector[0] | alloc_vector[1] | alloc_vector[2] | alloc_vector[3]));
      window_moved: assert (window_mask == (offset_onehot[0] | offset_onehot[1] | offset_onehot[2] | offset_onehot[3] | offset_onehot[4] | offset_onehot[5] | offset_onehot[6] | offset_onehot[7]));
      for (int o = 0; o < 4; o++) begin
        free_kept: assert (free_ahead[o] == |(offset_onehot[o] & ~held));
      end
      for (int s = 0; s < RING; s++) begin
        mark_kept: assert (!held[s] || mark_passed[s] == !(13'(mark - occurrence[s]) >= 13'd4096));
      end
      base_aligned: assert (occurrence_base[1:0] == 2'b00);
      exact_kept: assert (!(go && !entry_config && !slots_free) || slots_exact);
      merge_kept: assert (!is_beat || ring_lookup == (processed & ~entry_restart & ~fan_start));
      leader_kept: assert (!is_beat || leader == (ring_lookup & ~follower));
      processed_first: assert (!is_beat || processed[0] == (live[0] && !fan_blocked[0]));
      processed_second: assert (!is_beat || processed[1] == (live[1] && !(|fan_blocked[1:0])));
      processed_third: assert (!is_beat || processed[2] == (live[2] && !(|fan_blocked[2:0])));
      processed_fourth: assert (!is_beat || processed[3] == (live[3] && !(|fan_blocked[3:0])));
      fan_starts: assert (!is_beat || fan_start == (live & fan_plan(first_pending, topology == TOPOLOGY_FAN, anchor_next, live, entry_restart)[3:0]));
      fan_anchors: assert (!is_beat || (fan_anchor & fan_start) == (fan_start & fan_plan(first_pending, topology == TOPOLOGY_FAN, anchor_next, live, entry_restart)[7:4]));
      stale_flags: assert (stale_copy == {4{entry_stale}});
      copy_kept: assert (!entry_valid || entry_copy == entry_data);
      // A beat that passed the exact check goes in the next cycle. Without that
      // path it waits for slots that it does not need, which costs only time.
      exact_taken: assert (!(is_beat && any_processed && queue_room && miss_room && !bist_active && exact_ready
                             && processed == exact_processed) || go);
    end
    if (!core_reset && go) begin
      for (int j = 0; j < 4; j++) begin
        one_hot_match: assert ((hit_vector[j] & (hit_vector[j] - 1'b1)) == '0);
        one_hot_tag: assert ((tag_hit_vector[j] & (tag_hit_vector[j] - 1'b1)) == '0);
        window_kept: assert (!by_previous[j] || outside[j] == |(hit_vector[j] & ~window_mask));
        slot_kept: assert (!by_previous[j] || hit_vector[j] == '0 || hit_vector[j][hit_slot[j]]);
      end
      for (int s = 0; s < RING; s++) begin
        alloc_or_hit: assert (!(slot_alloc[s] && slot_hit[s]));
        alloc_free: assert (!(slot_alloc[s] && held[s]));
      end
    end
    if (!core_reset && write_done) begin
      write_not_alloc: assert (!(go && write_slot < 6'(RING) && slot_alloc[write_slot]));
      write_outstanding: assert (outstanding != '0);
    end
  end

endmodule
