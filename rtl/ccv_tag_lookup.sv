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
  logic [RING-1:0] entry_match [4];
  logic [3:0]      entry_previous [4];
  logic [3:0]      entry_self [4];

  // Previous beat, as allocated
  logic [3:0]      previous_ok;
  logic [5:0]      previous_slot [4];
  logic [RING-1:0] previous_alloc;

  // Compare stage
  logic [127:0]    compare_data;
  logic [31:0]     compare_index [4];
  logic [RING-1:0] compare_match [4];
  logic [3:0]      compare_previous [4];
  logic [3:0]      compare_self [4];

  assign compare_data = entry_stale ? entry_data : in_data;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      compare_index[j] = compare_data[32*j +: 32];
    end
    for (int j = 0; j < 4; j++) begin
      for (int s = 0; s < RING; s++) begin
        compare_match[j][s] = tag_valid[s] && (tag[s] == compare_index[j]);
      end
      for (int k = 0; k < 4; k++) begin
        compare_previous[j][k] = (compare_index[j] == entry_data[32*k +: 32]);
        compare_self[j][k]     = (k < j) && (compare_index[j] == compare_index[k]);
      end
    end
  end

  // Pointer, window and free slots ahead
  logic [RING-1:0] pointer_onehot;
  logic [RING-1:0] offset_onehot [5];
  logic [RING-1:0] window_mask;
  logic [5:0]      pointer_plus [8];
  logic [3:0]      free_ahead;

  always_comb begin
    for (int s = 0; s < RING; s++) begin
      pointer_onehot[s] = (pointer == 6'(s));
    end
    for (int o = 0; o < 5; o++) begin
      for (int s = 0; s < RING; s++) begin
        offset_onehot[o][s] = pointer_onehot[(s - o + RING) % RING];
      end
    end
    for (int o = 0; o < 8; o++) begin
      pointer_plus[o] = (7'(pointer) + 7'(o) >= 7'(RING)) ? 6'(7'(pointer) + 7'(o) - 7'(RING)) : pointer + 6'(o);
    end
    for (int s = 0; s < RING; s++) begin
      window_mask[s] = 1'b0;
      for (int d = 0; d < WINDOW; d++) begin
        window_mask[s] = window_mask[s] | pointer_onehot[(s - d + RING) % RING];
      end
    end
    for (int o = 0; o < 4; o++) begin
      free_ahead[o] = |(offset_onehot[o] & ~held);
    end
  end

  // Fan starts and the split at a busy anchor
  logic            is_beat;
  logic [3:0]      live;
  logic [3:0]      fan_start;
  logic [3:0]      pending_before;
  logic [3:0]      fan_second;
  logic [3:0]      fan_anchor;
  logic [3:0]      fan_blocked;
  logic [3:0]      processed;
  logic            any_processed;

  assign is_beat = entry_valid && !entry_config && !entry_stale;
  assign live    = is_beat ? entry_pending : 4'b0000;

  always_comb begin
    pending_before = {3'b000, first_pending};
    for (int j = 1; j < 4; j++) begin
      pending_before[j] = live[j-1] ? entry_restart[j-1] : pending_before[j-1];
    end
    for (int j = 0; j < 4; j++) begin
      fan_start[j] = live[j] && !entry_restart[j] && pending_before[j] && (topology == TOPOLOGY_FAN);
    end
    for (int j = 0; j < 4; j++) begin
      fan_second[j] = 1'b0;
      for (int k = 0; k < j; k++) begin
        fan_second[j] = fan_second[j] | fan_start[k];
      end
      fan_anchor[j]  = fan_second[j] ? !anchor_next : anchor_next;
      fan_blocked[j] = fan_start[j] && anchor_busy[fan_anchor[j]];
    end
    for (int j = 0; j < 4; j++) begin
      processed[j] = live[j];
      for (int k = 0; k <= j; k++) begin
        processed[j] = processed[j] && !fan_blocked[k];
      end
    end
    any_processed = |processed;
  end

  // In-beat merge
  logic [3:0] ring_lookup;
  logic [3:0] follower;
  logic [3:0] leader;
  logic [1:0] last_position [4];

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      ring_lookup[j] = processed[j] && !entry_restart[j] && !fan_start[j];
    end
    for (int j = 0; j < 4; j++) begin
      follower[j] = 1'b0;
      for (int k = 0; k < j; k++) begin
        follower[j] = follower[j] | (entry_self[j][k] && ring_lookup[k]);
      end
      follower[j] = follower[j] && ring_lookup[j];
      leader[j]   = ring_lookup[j] && !follower[j];
    end
    for (int j = 0; j < 4; j++) begin
      last_position[j] = 2'(j);
      for (int k = j + 1; k < 4; k++) begin
        if (ring_lookup[k] && entry_self[k][j]) begin
          last_position[j] = 2'(k);
        end
      end
    end
  end

  // Hit resolution: a match on the previous beat wins over a tag match
  logic [RING-1:0] previous_onehot [4];
  logic [3:0]      previous_in_window;
  logic [3:0]      previous_hit [4];
  logic [RING-1:0] tag_hit_vector [4];
  logic [RING-1:0] hit_vector [4];
  logic [3:0]      hit;
  logic [3:0]      in_window;
  logic [3:0]      final_hit;
  logic [3:0]      ring_miss;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      for (int s = 0; s < RING; s++) begin
        previous_onehot[k][s] = (previous_slot[k] == 6'(s));
      end
      previous_in_window[k] = |(previous_onehot[k] & window_mask);
    end
    for (int j = 0; j < 4; j++) begin
      previous_hit[j]   = entry_previous[j] & previous_ok;
      tag_hit_vector[j] = entry_match[j] & ~previous_alloc & tag_valid;
      if (|previous_hit[j]) begin
        hit_vector[j] = '0;
        in_window[j]  = 1'b0;
        for (int k = 0; k < 4; k++) begin
          if (previous_hit[j][k]) begin
            hit_vector[j] = hit_vector[j] | previous_onehot[k];
            in_window[j]  = in_window[j] | previous_in_window[k];
          end
        end
      end else begin
        hit_vector[j] = tag_hit_vector[j];
        in_window[j]  = |(tag_hit_vector[j] & window_mask);
      end
      hit[j]       = |hit_vector[j];
      final_hit[j] = leader[j] && hit[j] && !in_window[j];
      ring_miss[j] = leader[j] && !final_hit[j];
    end
  end

  // Allocation from the pointer. The beat waits until as many slots ahead of
  // the pointer are free as it has ring lookups, not only as it has misses,
  // because the exact miss count arrives too late to stall the stage.
  logic [1:0]      rank [4];
  logic [2:0]      miss_count;
  logic [2:0]      lookup_count;
  logic            slots_free;
  logic [RING-1:0] alloc_vector [4];
  logic [5:0]      slot_of [4];
  logic [3:0]      slot_miss;

  always_comb begin
    miss_count = '0;
    for (int j = 0; j < 4; j++) begin
      rank[j]    = miss_count[1:0];
      miss_count = miss_count + 3'(ring_miss[j]);
    end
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
    for (int j = 0; j < 4; j++) begin
      alloc_vector[j] = ring_miss[j] ? offset_onehot[{1'b0, rank[j]}] : '0;
    end
    for (int j = 0; j < 4; j++) begin
      slot_of[j] = '0;
      if (fan_start[j]) begin
        slot_of[j] = {5'b11111, fan_anchor[j]};
      end else if (ring_miss[j]) begin
        slot_of[j] = pointer_plus[{1'b0, rank[j]}];
      end else if (final_hit[j]) begin
        for (int s = 0; s < RING; s++) begin
          if (hit_vector[j][s]) begin
            slot_of[j] = slot_of[j] | 6'(s);
          end
        end
      end
      for (int k = 0; k < j; k++) begin
        if (follower[j] && entry_self[j][k] && ring_lookup[k]) begin
          slot_of[j] = slot_of[k];
        end
      end
      slot_miss[j] = ring_miss[j] || (fan_start[j] && processed[j]);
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
        go = any_processed && slots_free && miss_room;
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
    end else if (take_input) begin
      entry_valid <= 1'b1;
      entry_stale <= 1'b0;
    end else if (advance) begin
      entry_valid <= 1'b0;
      entry_stale <= 1'b0;
    end else if (recompare) begin
      entry_stale <= 1'b1;
    end else if (entry_stale) begin
      entry_stale <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take_input) begin
      entry_config  <= in_config;
      entry_data    <= in_data;
      entry_pending <= in_present;
      entry_restart <= in_restart;
    end else if (recompare) begin
      entry_pending <= entry_pending & ~processed;
    end
    if (take_input || entry_stale) begin
      for (int j = 0; j < 4; j++) begin
        entry_match[j]    <= compare_match[j];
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


  always_ff @(posedge clk) begin
    if (take_input) begin
      for (int j = 0; j < 4; j++) begin
        previous_slot[j] <= slot_of[j];
      end
    end
  end

  // Output to the index queue and the miss queue
  logic [127:0] entry_out;

  always_comb begin
    entry_out = '0;
    if (entry_config) begin
      entry_out[127]    = 1'b1;
      entry_out[99:96]  = entry_type;
      entry_out[95:0]   = entry_data[95:0];
    end else begin
      entry_out[12:0] = occurrence_base;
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

  always_ff @(posedge clk) begin
    if (core_reset) begin
      pointer         <= '0;
      occurrence_base <= '0;
      topology        <= TOPOLOGY_LIST;
      first_pending   <= 1'b1;
      anchor_next     <= 1'b0;
    end else if (go) begin
      if (entry_config) begin
        if (entry_type == TYPE_VIEWPORT || entry_type == TYPE_RESTART || entry_type == TYPE_TOPOLOGY) begin
          first_pending <= 1'b1;
        end
        if (entry_type == TYPE_TOPOLOGY) begin
          topology <= (entry_data[1:0] == 2'd3) ? TOPOLOGY_LIST : entry_data[1:0];
        end
      end else begin
        pointer       <= pointer_plus[miss_count];
        first_pending <= pending_final;
        anchor_next   <= anchor_next ^ anchor_toggle;
        if (finish) begin
          occurrence_base <= occurrence_base + 13'd4;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + 7'(go ? new_misses : 3'd0) - 7'(write_done);
    end
  end

  // Release mark from retire
  always_ff @(posedge clk) begin
    if (core_reset) begin
      mark           <= '1;
      anchor_release <= '0;
    end else begin
      if (release_valid) begin
        mark <= release_mark;
      end
      anchor_release <= release_valid ? release_anchor : 2'b00;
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

  always_comb begin
    for (int s = 0; s < RING; s++) begin
      slot_alloc[s]      = 1'b0;
      slot_hit[s]        = 1'b0;
      slot_clear[s]      = 1'b0;
      slot_tag[s]        = '0;
      slot_occurrence[s] = '0;
      for (int j = 0; j < 4; j++) begin
        if (alloc_vector[j][s]) begin
          slot_alloc[s] = 1'b1;
          slot_tag[s]   = slot_tag[s] | entry_data[32*j +: 32];
        end
        if (leader[j] && hit_vector[j][s] && !window_mask[s]) begin
          slot_hit[s] = 1'b1;
        end
        if (leader[j] && hit_vector[j][s] && window_mask[s]) begin
          slot_clear[s] = 1'b1;
        end
        if (alloc_vector[j][s] || (leader[j] && hit_vector[j][s] && !window_mask[s])) begin
          slot_occurrence[s] = slot_occurrence[s] | (occurrence_base + 13'(last_position[j]));
        end
      end
      mark_passed[s] = !(13'(mark - occurrence[s]) >= 13'd4096);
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
  assign idle       = !entry_valid && !out_valid && (outstanding == '0) && (held == '0) && (anchor_busy == 2'b00);

  // Checks
  always_ff @(posedge clk) begin
    if (!core_reset && go) begin
      for (int j = 0; j < 4; j++) begin
        one_hot_match: assert ((hit_vector[j] & (hit_vector[j] - 1'b1)) == '0);
        one_hot_tag: assert ((tag_hit_vector[j] & (tag_hit_vector[j] - 1'b1)) == '0);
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
