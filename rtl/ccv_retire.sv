// Retire: per-lane result FIFOs, the in-order merge, the attribute read and
// the output skid buffer on tri_*. Entries were dealt to the lanes in turn,
// so the merge takes them back in the same turn, as many a clock as there are
// lanes but at most one survivor. A group leaves the merge register when its
// survivor, if any, can read the attribute files, and the release mark and
// any anchor release go to the lookup at that moment, so a slot is never
// freed before its last attribute read. Culled triangles and mark-only
// entries release and go no further.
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

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      arriving[l]   = {rout_valid[l] && rout_kind[2*l +: 2] == KIND_TRIANGLE && rout_survive[l], rout_flags[4*l +: 4], rout_slots[18*l +: 18], rout_tag[TAG_WIDTH*l +: TAG_WIDTH]};
      head_valid[l] = (fifo_count[l] != '0) || rout_valid[l];
      head[l]       = (fifo_count[l] != '0) ? fifo_entry[l][fifo_read[l]] : arriving[l];
    end
  end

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
      returned <= taken;
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_fifo
    logic push;
    logic pop;

    assign push = rout_valid[l] && !((fifo_count[l] == '0) && taken[l]);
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

  always_ff @(posedge clk) begin
    if (core_reset) begin
      merge_valid <= 1'b0;
    end else if (merge_load) begin
      merge_valid <= group_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (merge_load && group_valid) begin
      merge_has_survivor <= group_survivor;
      merge_flags        <= group_flags;
      merge_slots        <= group_slots;
      merge_mark         <= group_mark;
      merge_anchor       <= group_anchor;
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
