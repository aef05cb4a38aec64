// Retire: the result FIFOs, the in-order merge, the attribute read and the
// output skid buffer on tri_*. The release mark and any anchor release go to
// the lookup as a group leaves the merge register, with its survivor's
// attribute read, so a slot is never freed before its last read. At one lane
// the FIFO holds every entry. With more lanes the FIFOs hold survivors alone,
// and a culled or mark-only entry releases with a survivor next to it, so tri
// is never idle while a decided survivor waits.
module ccv_retire #(
  parameter int LANES     = 2,
  parameter int TAG_WIDTH = 15
) (
  input  logic                       clk,
  input  logic                       core_reset,
  input  logic                       test_enable,

  input  logic [LANES-1:0]           rout_valid,
  input  logic [2*LANES-1:0]         rout_kind,
  input  logic [LANES-1:0]           rout_survive,
  input  logic [4*LANES-1:0]         rout_flags,
  input  logic [18*LANES-1:0]        rout_slots,
  input  logic [TAG_WIDTH*LANES-1:0] rout_tag,

  output logic [LANES-1:0]           returned,
  output logic [LANES-1:0]           dropped,

  output logic                       release_valid,
  output logic [12:0]                release_mark,
  output logic [1:0]                 release_anchor,

  output logic                       attr_ren,
  output logic [17:0]                attr_raddr,
  input  logic [767:0]               attr_rdata,

  output logic                       tri_valid,
  input  logic                       tri_ready,
  output logic [767:0]               tri_data,
  output logic [3:0]                 tri_flags,

  output logic                       stalled,
  output logic [5:0]                 backlog,
  output logic                       idle
);

  localparam int DEPTH = 16;
  localparam int PW    = 4;
  localparam int EW    = 1 + 4 + 18 + TAG_WIDTH;

  localparam logic [1:0] KIND_TRIANGLE = 2'd0;

  // Result FIFOs, bypassed while empty
  logic [EW-1:0] fifo_entry [LANES][DEPTH];
  logic [PW-1:0] fifo_read [LANES];
  logic [PW-1:0] fifo_write [LANES];
  logic [PW:0]   fifo_count [LANES];

  logic [EW-1:0]    arriving [LANES];
  logic [LANES-1:0] head_valid;
  logic [EW-1:0]    head [LANES];
  logic [LANES-1:0] fifo_arrival;

  // One lane only
  assign fifo_arrival = (LANES == 1) ? rout_valid : '0;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      arriving[l]   = {fifo_arrival[l] && rout_kind[2*l +: 2] == KIND_TRIANGLE && rout_survive[l], rout_flags[4*l +: 4], rout_slots[18*l +: 18], rout_tag[TAG_WIDTH*l +: TAG_WIDTH]};
      head_valid[l] = (fifo_count[l] != '0) || fifo_arrival[l];
      head[l]       = (fifo_count[l] != '0) ? fifo_entry[l][fifo_read[l]] : arriving[l];
    end
  end

  // Survivor FIFOs, more than one lane
  logic             compact_valid;
  logic             compact_survivor;
  logic [3:0]       compact_flags;
  logic [17:0]      compact_slots;
  logic [12:0]      compact_mark;
  logic [1:0]       compact_anchor;
  logic [LANES-1:0] compact_taken;
  logic             compact_empty;
  logic [6:0]       compact_stored;

  // Merge in dealing order, one survivor at most
  logic [1:0]       turn;
  logic             merge_load;
  logic [LANES-1:0] taken;
  logic [1:0]       taken_count;
  logic             group_valid;
  logic             group_survivor;
  logic [3:0]       group_flags;
  logic [17:0]      group_slots;
  logic [12:0]      group_mark;
  logic [1:0]       group_anchor;

  logic             merge_stop;
  logic [1:0]       merge_lane;
  logic             merge_survivor;

  always_comb begin
    taken          = '0;
    taken_count    = '0;
    group_valid    = 1'b0;
    group_survivor = 1'b0;
    group_flags    = '0;
    group_slots    = '0;
    group_mark     = '0;
    group_anchor   = '0;
    merge_stop     = !merge_load;
    for (int k = 0; k < LANES; k++) begin
      merge_lane     = (int'(turn) + k >= LANES) ? 2'(int'(turn) + k - LANES) : 2'(int'(turn) + k);
      merge_survivor = head[merge_lane][EW-1];
      if (!head_valid[merge_lane] || (merge_survivor && group_survivor)) begin
        merge_stop = 1'b1;
      end
      if (!merge_stop) begin
        taken[merge_lane] = 1'b1;
        taken_count       = taken_count + 2'd1;
        group_valid       = 1'b1;
        group_mark        = head[merge_lane][12:0];
        if (head[merge_lane][14]) begin
          group_anchor[head[merge_lane][13]] = 1'b1;
        end
        if (merge_survivor) begin
          group_survivor = 1'b1;
          group_flags    = head[merge_lane][EW-2 -: 4];
          group_slots    = head[merge_lane][TAG_WIDTH +: 18];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      turn     <= '0;
      returned <= '0;
    end else begin
      turn     <= (int'(turn) + int'(taken_count) >= LANES) ? 2'(int'(turn) + int'(taken_count) - LANES) : turn + taken_count;
      returned <= (LANES == 1) ? taken : compact_taken;
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_fifo
    logic push;
    logic pop;

    assign push = fifo_arrival[l] && !((fifo_count[l] == '0) && taken[l]);
    assign pop  = (fifo_count[l] != '0) && taken[l];

    always_ff @(posedge clk) begin
      if (core_reset) begin
        fifo_read[l]  <= '0;
        fifo_write[l] <= '0;
        fifo_count[l] <= '0;
      end else begin
        fifo_read[l]  <= fifo_read[l] + PW'(pop);
        fifo_write[l] <= fifo_write[l] + PW'(push);
        fifo_count[l] <= fifo_count[l] + (PW+1)'(push) - (PW+1)'(pop);
      end
    end

    always_ff @(posedge clk) begin
      if (push) begin
        fifo_entry[l][fifo_write[l]] <= arriving[l];
      end
    end

    always_ff @(posedge clk) begin
      if (!core_reset) begin
        assert (!(push && fifo_count[l] == (PW+1)'(DEPTH)));
      end
    end
  end

  // At one lane turn stays zero whatever the count, so this check is what
  // shows a wrong taken_count there.
  always_ff @(posedge clk) begin
    if (!core_reset) begin
      assert (int'(taken_count) == $countones(taken));
    end
  end

  // Entries arrive in dealing order from the lane after the last arrival.
  // A dropped entry releases with the survivor before it if that one arrives
  // in the same clock or is the last stored, else with the next survivor,
  // whose mark already covers it. The rest waits as the pending release,
  // which goes alone once no survivor is stored. Survivors are stored in turn
  // across the FIFOs, so the one at take_turn is the oldest.
  if (LANES > 1) begin : g_compact
    localparam int SW = 2 + 13 + 2 + 18 + 4;

    logic [SW-1:0] bank_entry [LANES][DEPTH];
    logic [PW-1:0] bank_read [LANES];
    logic [PW-1:0] bank_write [LANES];
    logic [PW:0]   bank_count [LANES];
    logic [1:0]    arrive_turn;
    logic [1:0]    store_turn;
    logic [1:0]    take_turn;
    logic          pend_valid;
    logic [12:0]   pend_mark;
    logic [1:0]    pend_anchor;
    logic [LANES-1:0] drop;
    logic [LANES-1:0] drop_q;

    // Oldest stored survivor
    logic          stored;
    logic          stored_alone;
    logic [SW-1:0] stored_entry;
    logic [1:0]    take_next;

    assign take_next    = (int'(take_turn) + 1 >= LANES) ? '0 : take_turn + 2'd1;
    assign stored       = bank_count[take_turn] != '0;
    assign stored_alone = bank_count[take_turn] == (PW+1)'(1) && store_turn == take_next;
    assign stored_entry = bank_entry[take_turn][bank_read[take_turn]];

    // Arrivals in dealing order
    logic [LANES-1:0] a_valid;
    logic [LANES-1:0] a_survivor;
    logic [1:0]       a_lane [LANES];
    logic [1:0]       a_anchor [LANES];
    logic [12:0]      a_mark [LANES];
    logic [1:0]       a_rank [LANES];
    logic             a_after_valid [LANES];
    logic [12:0]      a_after_mark [LANES];
    logic [1:0]       a_after_anchor [LANES];
    logic [SW-1:0]    a_entry [LANES];
    logic [1:0]       arrivals;
    logic [1:0]       survivors;
    logic [1:0]       first;
    logic [1:0]       before_anchor;
    logic             after_valid;
    logic [12:0]      after_mark;
    logic [1:0]       after_anchor;
    logic             tail_valid;
    logic [12:0]      tail_mark;
    logic [1:0]       tail_anchor;
    logic             pend_to_stored;

    // The pending release goes with the last stored survivor
    assign pend_to_stored = merge_load && stored && stored_alone;

    always_comb begin
      arrivals      = '0;
      survivors     = '0;
      first         = '0;
      before_anchor = '0;
      tail_valid    = 1'b0;
      tail_mark     = pend_mark;
      tail_anchor   = '0;
      drop          = '0;
      for (int k = 0; k < LANES; k++) begin
        a_lane[k]     = (int'(arrive_turn) + k >= LANES) ? 2'(int'(arrive_turn) + k - LANES) : 2'(int'(arrive_turn) + k);
        a_valid[k]    = rout_valid[a_lane[k]];
        a_survivor[k] = a_valid[k] && rout_kind[2*a_lane[k] +: 2] == KIND_TRIANGLE && rout_survive[a_lane[k]];
        a_mark[k]     = rout_tag[TAG_WIDTH*a_lane[k] +: 13];
        a_anchor[k]   = '0;
        if (a_valid[k] && rout_tag[TAG_WIDTH*a_lane[k] + 14]) begin
          a_anchor[k][rout_tag[TAG_WIDTH*a_lane[k] + 13]] = 1'b1;
        end
        a_rank[k] = survivors;
        if (a_valid[k]) begin
          arrivals = arrivals + 2'd1;
        end
        if (a_survivor[k]) begin
          if (survivors == '0) begin
            first = 2'(k);
          end
          survivors = survivors + 2'd1;
        end else if (a_valid[k]) begin
          drop[a_lane[k]] = 1'b1;
          tail_valid      = 1'b1;
          tail_mark       = a_mark[k];
          tail_anchor     = tail_anchor | a_anchor[k];
          if (survivors == '0) begin
            before_anchor = before_anchor | a_anchor[k];
          end
        end
      end

      // Dropped entries after each survivor
      after_valid  = 1'b0;
      after_mark   = '0;
      after_anchor = '0;
      for (int k = LANES - 1; k >= 0; k--) begin
        a_after_valid[k]  = after_valid;
        a_after_mark[k]   = after_mark;
        a_after_anchor[k] = after_anchor;
        if (a_survivor[k]) begin
          after_valid  = 1'b0;
          after_anchor = '0;
        end else if (a_valid[k]) begin
          if (!after_valid) begin
            after_mark = a_mark[k];
          end
          after_valid  = 1'b1;
          after_anchor = after_anchor | a_anchor[k];
        end
      end

      for (int k = 0; k < LANES; k++) begin
        a_entry[k] = {a_lane[k], a_after_valid[k] ? a_after_mark[k] : a_mark[k],
                      a_anchor[k] | a_after_anchor[k] | ((a_rank[k] == '0) ? before_anchor | (pend_to_stored ? 2'b00 : pend_anchor) : 2'b00),
                      rout_slots[18*a_lane[k] +: 18], rout_flags[4*a_lane[k] +: 4]};
      end
    end

    // Merge register source
    logic take_stored;
    logic take_bypass;
    logic take_release;

    assign take_stored  = merge_load && stored;
    assign take_bypass  = merge_load && !stored && survivors != '0;
    assign take_release = merge_load && !stored && survivors == '0 && (pend_valid || tail_valid);

    always_comb begin
      compact_valid    = stored || survivors != '0 || pend_valid || tail_valid;
      compact_survivor = stored || survivors != '0;
      if (stored) begin
        {compact_mark, compact_anchor, compact_slots, compact_flags} = stored_entry[SW-3:0];
        if (pend_to_stored) begin
          if (survivors == '0 && tail_valid) begin
            compact_mark = tail_mark;
          end else if (pend_valid) begin
            compact_mark = pend_mark;
          end
          compact_anchor = compact_anchor | pend_anchor | (survivors == '0 ? tail_anchor : 2'b00);
        end
      end else if (survivors != '0) begin
        {compact_mark, compact_anchor, compact_slots, compact_flags} = a_entry[first][SW-3:0];
      end else begin
        compact_mark   = tail_valid ? tail_mark : pend_mark;
        compact_anchor = pend_anchor | tail_anchor;
        compact_slots  = '0;
        compact_flags  = '0;
      end
      compact_taken = '0;
      if (take_stored) begin
        compact_taken[stored_entry[SW-1 -: 2]] = 1'b1;
      end else if (take_bypass) begin
        compact_taken[a_lane[first]] = 1'b1;
      end
    end

    // Stores
    logic [LANES-1:0] push;
    logic [SW-1:0]    push_entry [LANES];
    logic [1:0]       pushed;
    logic [1:0]       slot;

    always_comb begin
      push   = '0;
      pushed = '0;
      for (int b = 0; b < LANES; b++) begin
        push_entry[b] = a_entry[0];
      end
      for (int k = 0; k < LANES; k++) begin
        if (a_survivor[k] && !(take_bypass && a_rank[k] == '0)) begin
          slot = (int'(store_turn) + int'(a_rank[k]) - int'(take_bypass) >= LANES)
                 ? 2'(int'(store_turn) + int'(a_rank[k]) - int'(take_bypass) - LANES)
                 : 2'(int'(store_turn) + int'(a_rank[k]) - int'(take_bypass));
          push[slot]       = 1'b1;
          push_entry[slot] = a_entry[k];
          pushed           = pushed + 2'd1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (core_reset) begin
        arrive_turn <= '0;
        store_turn  <= '0;
        take_turn   <= '0;
        pend_valid  <= 1'b0;
        pend_anchor <= '0;
        drop_q      <= '0;
      end else begin
        arrive_turn <= (int'(arrive_turn) + int'(arrivals) >= LANES) ? 2'(int'(arrive_turn) + int'(arrivals) - LANES) : arrive_turn + arrivals;
        store_turn  <= (int'(store_turn) + int'(pushed) >= LANES) ? 2'(int'(store_turn) + int'(pushed) - LANES) : store_turn + pushed;
        if (take_stored) begin
          take_turn <= take_next;
        end
        if (survivors != '0 || take_release || (take_stored && stored_alone)) begin
          pend_valid  <= 1'b0;
          pend_anchor <= '0;
        end else begin
          pend_valid  <= pend_valid || tail_valid;
          pend_anchor <= pend_anchor | tail_anchor;
        end
        drop_q <= drop;
      end
    end

    always_ff @(posedge clk) begin
      pend_mark <= tail_mark;
    end

    for (genvar b = 0; b < LANES; b++) begin : g_bank
      logic pop;

      assign pop = take_stored && take_turn == 2'(b);

      always_ff @(posedge clk) begin
        if (core_reset) begin
          bank_read[b]  <= '0;
          bank_write[b] <= '0;
          bank_count[b] <= '0;
        end else begin
          bank_read[b]  <= bank_read[b] + PW'(pop);
          bank_write[b] <= bank_write[b] + PW'(push[b]);
          bank_count[b] <= bank_count[b] + (PW+1)'(push[b]) - (PW+1)'(pop);
        end
      end

      always_ff @(posedge clk) begin
        if (push[b]) begin
          bank_entry[b][bank_write[b]] <= push_entry[b];
        end
      end

      always_ff @(posedge clk) begin
        if (!core_reset) begin
          assert (!(push[b] && bank_count[b] == (PW+1)'(DEPTH)));
        end
      end
    end

    always_comb begin
      compact_stored = '0;
      for (int b = 0; b < LANES; b++) begin
        compact_stored = compact_stored + 7'(bank_count[b]);
      end
    end

    assign compact_empty = !stored && !pend_valid;
    assign dropped       = drop_q;

    // Checks
    always_ff @(posedge clk) begin
      if (!core_reset) begin
        for (int k = 1; k < LANES; k++) begin
          assert (!(a_valid[k] && !a_valid[k-1]));
        end
        assert ((tail_anchor & pend_anchor) == '0);
      end
    end
  end else begin : g_single
    assign compact_valid    = 1'b0;
    assign compact_survivor = 1'b0;
    assign compact_flags    = '0;
    assign compact_slots    = '0;
    assign compact_mark     = '0;
    assign compact_anchor   = '0;
    assign compact_taken    = '0;
    assign compact_empty    = 1'b1;
    assign compact_stored   = '0;
    assign dropped          = '0;
  end

  // Merge register
  logic        merge_valid;
  logic        merge_has_survivor;
  logic [3:0]  merge_flags;
  logic [17:0] merge_slots;
  logic [12:0] merge_mark;
  logic [1:0]  merge_anchor;
  logic        merge_issue;

  logic        read_valid;
  logic [3:0]  read_flags;
  logic        read_load;
  logic        output_ready;

  assign read_load   = !read_valid || output_ready;
  assign merge_issue = merge_valid && (!merge_has_survivor || read_load);
  assign merge_load  = !merge_valid || merge_issue;

  logic        load_valid;
  logic        load_survivor;
  logic [3:0]  load_flags;
  logic [17:0] load_slots;
  logic [12:0] load_mark;
  logic [1:0]  load_anchor;

  assign load_valid    = (LANES == 1) ? group_valid : compact_valid;
  assign load_survivor = (LANES == 1) ? group_survivor : compact_survivor;
  assign load_flags    = (LANES == 1) ? group_flags : compact_flags;
  assign load_slots    = (LANES == 1) ? group_slots : compact_slots;
  assign load_mark     = (LANES == 1) ? group_mark : compact_mark;
  assign load_anchor   = (LANES == 1) ? group_anchor : compact_anchor;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      merge_valid <= 1'b0;
    end else if (merge_load) begin
      merge_valid <= load_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (merge_load && load_valid) begin
      merge_has_survivor <= load_survivor;
      merge_flags        <= load_flags;
      merge_slots        <= load_slots;
      merge_mark         <= load_mark;
      merge_anchor       <= load_anchor;
    end
  end

  // Release as the group leaves. The lookup registers these beside its slot
  // state, at the west edge, so that its mark compare stays local.
  assign release_valid  = merge_issue;
  assign release_mark   = merge_mark;
  assign release_anchor = merge_issue ? merge_anchor : 2'b00;

  // Attribute read; the files hold their read data while not enabled
  assign attr_ren   = merge_issue && merge_has_survivor;
  assign attr_raddr = merge_slots;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      read_valid <= 1'b0;
    end else if (read_load) begin
      read_valid <= attr_ren;
    end
  end

  always_ff @(posedge clk) begin
    if (attr_ren) begin
      read_flags <= merge_flags;
    end
  end

  // Output skid buffer; tri_ready reaches only the pin registers' enables
  logic         skid_valid;
  logic [767:0] skid_data;
  logic [3:0]   skid_flags;
  logic         output_free;
  logic         output_enable;
  logic         skid_enable;
  logic         output_clk;
  logic         skid_clk;

  assign output_ready  = !skid_valid;
  assign output_free   = !tri_valid || tri_ready;
  assign output_enable = output_free && (skid_valid || read_valid);
  assign skid_enable   = !output_free && read_valid && !skid_valid;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      tri_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (output_free) begin
        tri_valid <= skid_valid || read_valid;
      end
      if (output_free) begin
        skid_valid <= 1'b0;
      end else if (skid_enable) begin
        skid_valid <= 1'b1;
      end
    end
  end

  ccv_clock_gate u_output_gate (
    .clk        (clk),
    .enable     (output_enable),
    .test_enable(test_enable),
    .gated_clk  (output_clk)
  );

  ccv_clock_gate u_skid_gate (
    .clk        (clk),
    .enable     (skid_enable),
    .test_enable(test_enable),
    .gated_clk  (skid_clk)
  );

  always_ff @(posedge output_clk) begin
    if (skid_valid) begin
      tri_data  <= skid_data;
      tri_flags <= skid_flags;
    end else begin
      tri_data  <= attr_rdata;
      tri_flags <= read_flags;
    end
  end

  always_ff @(posedge skid_clk) begin
    skid_data  <= attr_rdata;
    skid_flags <= read_flags;
  end

  logic fifos_empty;

  always_comb begin
    fifos_empty = 1'b1;
    for (int l = 0; l < LANES; l++) begin
      fifos_empty = fifos_empty && (fifo_count[l] == '0);
    end
    if (LANES > 1) begin
      fifos_empty = compact_empty;
    end
  end

  assign idle = fifos_empty && !merge_valid && !read_valid && !skid_valid && !tri_valid;

  // For the command input: the port stalled at the last edge, and the entries
  // that wait in the result FIFOs and the skid register
  logic [6:0] waiting;

  always_comb begin
    waiting = 7'(skid_valid);
    for (int l = 0; l < LANES; l++) begin
      waiting = waiting + 7'(fifo_count[l]);
    end
    if (LANES > 1) begin
      waiting = 7'(skid_valid) + compact_stored;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      stalled <= 1'b0;
      backlog <= '0;
    end else begin
      stalled <= !tri_ready;
      backlog <= (waiting > 7'd63) ? 6'd63 : 6'(waiting);
    end
  end

endmodule
