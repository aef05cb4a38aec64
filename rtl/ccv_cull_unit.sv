// Decides whether a triangle survives from its three cull records, in five
// stages that never stall. Stage 1 forms the outcode tests and the edges,
// stages 2 and 3 the bounding-box tests against the scissor and samples,
// stages 2 to 4 the signed area, and stage 5 the decision and flags. Configuration entries
// travel down the same pipeline, and each stage that reads the scissor,
// sample pattern or cull mode keeps its own copy, loaded as the entry passes.
module ccv_cull_unit #(
  parameter int TAG_WIDTH = 8
) (
  input  logic                 clk,
  input  logic                 core_reset,
  input  logic                 test_enable,

  input  logic                 entry_valid,
  input  logic [1:0]           entry_kind,
  input  logic [17:0]          entry_slots,
  input  logic [TAG_WIDTH-1:0] entry_tag,
  input  logic [3:0]           entry_config_type,
  input  logic [65:0]          entry_config_data,
  input  logic [63:0]          record0,
  input  logic [63:0]          record1,
  input  logic [63:0]          record2,

  output logic                 rout_valid,
  output logic [1:0]           rout_kind,
  output logic                 rout_survive,
  output logic [3:0]           rout_flags,
  output logic [17:0]          rout_slots,
  output logic [TAG_WIDTH-1:0] rout_tag
);

  localparam int STAGES = 5;

  localparam logic [1:0] KIND_TRIANGLE = 2'd0;
  localparam logic [1:0] KIND_CONFIG   = 2'd1;
  localparam logic [1:0] KIND_MARK     = 2'd2;

  localparam logic [3:0] TYPE_SCISSOR = 4'd1;
  localparam logic [3:0] TYPE_CULL    = 4'd2;
  localparam logic [3:0] TYPE_SAMPLE  = 4'd3;

  logic [STAGES:0] stage_valid;
  logic [STAGES:1] stage_clk;

  // stage valid bits and clock gates
  assign stage_valid[0] = entry_valid;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      stage_valid[STAGES:1] <= '0;
    end else begin
      stage_valid[STAGES:1] <= stage_valid[STAGES-1:0];
    end
  end

  for (genvar k = 1; k <= STAGES; k++) begin : gate
    ccv_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_valid[k-1]),
      .test_enable (test_enable),
      .gated_clk   (stage_clk[k])
    );
  end

  // kind, slots and tag travel with the entry
  for (genvar k = 1; k <= STAGES; k++) begin : carry
    logic [1:0]           kind;
    logic [17:0]          slots;
    logic [TAG_WIDTH-1:0] tag;
    if (k == 1) begin : first
      always_ff @(posedge stage_clk[k]) begin
        kind  <= entry_kind;
        slots <= entry_slots;
        tag   <= entry_tag;
      end
    end else begin : later
      always_ff @(posedge stage_clk[k]) begin
        kind  <= carry[k-1].kind;
        slots <= carry[k-1].slots;
        tag   <= carry[k-1].tag;
      end
    end
  end

  // stage 1
  logic [63:0]        record [3];
  logic signed [23:0] x [3];
  logic signed [23:0] y [3];
  logic [9:0]         outcode [3];

  assign record[0] = record0;
  assign record[1] = record1;
  assign record[2] = record2;

  for (genvar c = 0; c < 3; c++) begin : corner
    assign x[c]       = record[c][23:0];
    assign y[c]       = record[c][47:24];
    assign outcode[c] = record[c][57:48];
  end

  logic               nan_1;
  logic               reject_1;
  logic               needs_clip_1;
  logic signed [23:0] x_1 [3];
  logic signed [23:0] y_1 [3];
  logic signed [24:0] edge_x_1 [3];
  logic signed [24:0] edge_y_1 [3];

  // Edges 1 - 0, 2 - 0 and 2 - 1. Their signs order the corners for the
  // bounding box, and their magnitudes give the small flag. The record read
  // data arrives late from the macro, so the subtractors are prefix adders.
  localparam int FROM [3] = '{1, 2, 2};
  localparam int TO   [3] = '{0, 0, 1};

  logic signed [24:0] edge_x [3];
  logic signed [24:0] edge_y [3];

  for (genvar e = 0; e < 3; e++) begin : edges
    ccv_prefix_adder #(.WIDTH(25)) u_x (
      .a        (25'(x[FROM[e]])),
      .b        (~25'(x[TO[e]])),
      .carry_in (1'b1),
      .sum      (edge_x[e])
    );
    ccv_prefix_adder #(.WIDTH(25)) u_y (
      .a        (25'(y[FROM[e]])),
      .b        (~25'(y[TO[e]])),
      .carry_in (1'b1),
      .sum      (edge_y[e])
    );
  end

  // The area multiplier (two copies) and the corner order take their own
  // copies of the edges, to split the fan-out of every edge bit.
  logic [1:0][24:0]   area_edge_x_1 [2];
  logic [1:0][24:0]   area_edge_y_1 [2];
  logic [2:0]         order_x_1;
  logic [2:0]         order_y_1;

  always_ff @(posedge stage_clk[1]) begin
    nan_1        <= record[0][60] || record[1][60] || record[2][60];
    reject_1     <= |(outcode[0][5:0] & outcode[1][5:0] & outcode[2][5:0]);
    needs_clip_1 <= !(record[0][61] && record[1][61] && record[2][61])
                    || (|outcode[0][5:4]) || (|outcode[1][5:4]) || (|outcode[2][5:4]);
    x_1          <= x;
    y_1          <= y;
    edge_x_1     <= edge_x;
    edge_y_1     <= edge_y;
    for (int e = 0; e < 3; e++) begin
      order_x_1[e] <= edge_x[e][24];
      order_y_1[e] <= edge_y[e][24];
    end
    for (int e = 0; e < 2; e++) begin
      area_edge_x_1[e] <= {2{edge_x[e]}};
      area_edge_y_1[e] <= {2{edge_y[e]}};
    end
  end

  // configuration payload, loaded only by configuration entries
  logic        config_gate_enable;
  logic        config_clk;
  logic [3:0]  config_type_1;
  logic [65:0] config_data_1;

  assign config_gate_enable = entry_valid && entry_kind == KIND_CONFIG;

  ccv_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (config_gate_enable),
    .test_enable (test_enable),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    config_type_1 <= entry_config_type;
    config_data_1 <= entry_config_data;
  end

  logic config_1;

  assign config_1 = stage_valid[1] && carry[1].kind == KIND_CONFIG;

  // stage 2
  // scissor and sample pattern copies of stage 2
  logic               scissor_load;
  logic               sample_load;
  logic               scissor_clk;
  logic               sample_clk;
  logic               scissor_enable;
  logic signed [15:0] scissor_x_min;
  logic signed [15:0] scissor_y_min;
  logic signed [15:0] scissor_x_max;
  logic signed [15:0] scissor_y_max;
  logic [63:0]        sample_offsets;
  logic [1:0]         sample_last;

  assign scissor_load = config_1 && config_type_1 == TYPE_SCISSOR;
  assign sample_load  = config_1 && config_type_1 == TYPE_SAMPLE;

  ccv_clock_gate u_scissor_gate (
    .clk         (clk),
    .enable      (scissor_load || core_reset),
    .test_enable (test_enable),
    .gated_clk   (scissor_clk)
  );

  ccv_clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (sample_load || core_reset),
    .test_enable (test_enable),
    .gated_clk   (sample_clk)
  );

  always_ff @(posedge scissor_clk) begin
    if (core_reset) begin
      scissor_enable <= 1'b0;
      scissor_x_min  <= '0;
      scissor_y_min  <= '0;
      scissor_x_max  <= '0;
      scissor_y_max  <= '0;
    end else begin
      scissor_enable <= config_data_1[64];
      scissor_x_min  <= config_data_1[15:0];
      scissor_y_min  <= config_data_1[31:16];
      scissor_x_max  <= config_data_1[47:32];
      scissor_y_max  <= config_data_1[63:48];
    end
  end

  // one sample at the pixel centre after reset
  always_ff @(posedge sample_clk) begin
    if (core_reset) begin
      sample_offsets <= {4{16'h8080}};
      sample_last    <= 2'd0;
    end else begin
      sample_offsets <= config_data_1[63:0];
      sample_last    <= config_data_1[65:64];
    end
  end

  // Box tests per corner. The box maximum is below a bound exactly when every
  // corner is, so only the sample fractions need the corner order.
  function automatic logic minimum_bit(logic [2:0] value, logic v1_below_v0, logic v2_below_v0,
                                       logic v2_below_v1);
    if (!v1_below_v0 && !v2_below_v0) begin
      return value[0];
    end else if (v1_below_v0 && !v2_below_v1) begin
      return value[1];
    end else begin
      return value[2];
    end
  endfunction

  function automatic logic maximum_bit(logic [2:0] value, logic v1_below_v0, logic v2_below_v0,
                                       logic v2_below_v1);
    if (v1_below_v0 && v2_below_v0) begin
      return value[0];
    end else if (!v1_below_v0 && v2_below_v1) begin
      return value[1];
    end else begin
      return value[2];
    end
  endfunction

  // a = b + 1 in 16 bits without overflow, from a + ~b = 0 carry by carry
  function automatic logic successor(logic [15:0] a, logic [15:0] b);
    logic [15:0] inverse;
    inverse = ~b;
    return ((a ^ inverse) == {a[14:0] | inverse[14:0], 1'b0}) && b != 16'h7fff;
  endfunction

  // pixel span of three corners is 0 when all are equal and 1 when they take
  // two neighbouring values
  function automatic logic [1:0] span_flags(logic [15:0] p0, logic [15:0] p1, logic [15:0] p2);
    logic equal01;
    logic equal02;
    logic equal12;
    logic one;
    equal01 = p0 == p1;
    equal02 = p0 == p2;
    equal12 = p1 == p2;
    one     = (successor(p1, p0) && (equal02 || equal12)) || (successor(p0, p1) && (equal02 || equal12))
              || (successor(p2, p0) && (equal01 || equal12)) || (successor(p0, p2) && (equal01 || equal12))
              || (successor(p2, p1) && (equal01 || equal02)) || (successor(p1, p2) && (equal01 || equal02));
    return {one, equal01 && equal12};
  endfunction

  logic signed [15:0] pixel_x [3];
  logic signed [15:0] pixel_y [3];
  logic [2:0]         below_x_min;
  logic [2:0]         below_y_min;
  logic [2:0]         below_x_max;
  logic [2:0]         below_y_max;
  logic [3:0][2:0]    fraction_x_above;
  logic [3:0][2:0]    fraction_x_below;
  logic [3:0][2:0]    fraction_y_above;
  logic [3:0][2:0]    fraction_y_below;

  for (genvar c = 0; c < 3; c++) begin : box_corner
    assign pixel_x[c]     = x_1[c][23:8];
    assign pixel_y[c]     = y_1[c][23:8];
    assign below_x_min[c] = pixel_x[c] < scissor_x_min;
    assign below_y_min[c] = pixel_y[c] < scissor_y_min;
    assign below_x_max[c] = pixel_x[c] < scissor_x_max;
    assign below_y_max[c] = pixel_y[c] < scissor_y_max;
    for (genvar s = 0; s < 4; s++) begin : fraction
      assign fraction_x_above[s][c] = x_1[c][7:0] > sample_offsets[16*s+:8];
      assign fraction_x_below[s][c] = x_1[c][7:0] < sample_offsets[16*s+:8];
      assign fraction_y_above[s][c] = y_1[c][7:0] > sample_offsets[16*s+8+:8];
      assign fraction_y_below[s][c] = y_1[c][7:0] < sample_offsets[16*s+8+:8];
    end
  end


  // A box edge spans a sample column unless the fractions leave it short
  function automatic logic small_edge(logic [24:0] difference);
    return difference[24:8] == '0 || (difference[24:8] == '1 && difference[7:0] != '0);
  endfunction

  logic               nan_2;
  logic               reject_2;
  logic               needs_clip_2;
  logic               scissor_enable_2;
  logic [3:0][2:0]    scissor_below_2;
  logic               small_2;
  logic [1:0]         span_x_2;
  logic [1:0]         span_y_2;
  logic [3:0]         sample_active_2;
  logic [3:0]         sample_x_low_2;
  logic [3:0]         sample_x_high_2;
  logic [3:0]         sample_y_low_2;
  logic [3:0]         sample_y_high_2;

  always_ff @(posedge stage_clk[2]) begin
    nan_2             <= nan_1;
    reject_2          <= reject_1;
    needs_clip_2      <= needs_clip_1;
    scissor_enable_2  <= scissor_enable;
    scissor_below_2   <= {below_y_max, below_y_min, below_x_max, below_x_min};
    small_2           <= small_edge(edge_x_1[0]) && small_edge(edge_x_1[1]) && small_edge(edge_x_1[2])
                         && small_edge(edge_y_1[0]) && small_edge(edge_y_1[1]) && small_edge(edge_y_1[2]);
    span_x_2          <= span_flags(pixel_x[0], pixel_x[1], pixel_x[2]);
    span_y_2          <= span_flags(pixel_y[0], pixel_y[1], pixel_y[2]);
    for (int s = 0; s < 4; s++) begin
      sample_active_2[s] <= s <= int'(sample_last);
      sample_x_low_2[s]  <= minimum_bit(fraction_x_above[s], order_x_1[0], order_x_1[1], order_x_1[2]);
      sample_x_high_2[s] <= maximum_bit(fraction_x_below[s], order_x_1[0], order_x_1[1], order_x_1[2]);
      sample_y_low_2[s]  <= minimum_bit(fraction_y_above[s], order_y_1[0], order_y_1[1], order_y_1[2]);
      sample_y_high_2[s] <= maximum_bit(fraction_y_below[s], order_y_1[0], order_y_1[1], order_y_1[2]);
    end
  end

  // signed area in stages 2 to 4
  logic [49:0] area_4;

  ccv_signed_area u_area (
    .stage_clk (stage_clk[4:2]),
    .a         (area_edge_x_1[0]),
    .b         (area_edge_y_1[1]),
    .c         (area_edge_x_1[1]),
    .d         (area_edge_y_1[0]),
    .area      (area_4)
  );

  logic [4:0] cull_mode_1;
  logic [4:0] cull_mode_4;
  logic       cull_load_1;
  logic       cull_load_4;
  logic       discard_1;
  logic       discard_4;

  assign cull_mode_1 = config_data_1[4:0];
  assign discard_1   = config_data_1[5];
  assign cull_load_1 = config_1 && config_type_1 == TYPE_CULL;

  // Discard rides above the release 1.0 fields, so that their registers keep their bits.
  ccv_delay_line #(.WIDTH(7), .STAGES(3)) u_cull_mode_delay (
    .stage_clk (stage_clk[4:2]),
    .d         ({discard_1, cull_load_1, cull_mode_1}),
    .q         ({discard_4, cull_load_4, cull_mode_4})
  );

  // stage 3
  // With the box spanning s pixel columns, the sample column at offset o is
  // reached unless s = 1 and both fractions miss it, or s = 0 and either does.
  // Span bit 0 stands for s = 0 and bit 1 for s = 1.
  function automatic logic sample_reached(logic [1:0] span, logic low, logic high);
    if (span[0]) begin
      return !low && !high;
    end else if (span[1]) begin
      return !(low && high);
    end else begin
      return 1'b1;
    end
  endfunction

  // The scissor compares of every corner are registered in stage 2 and
  // reduced here, each with the scissor that the entry saw in stage 2.
  logic       scissor_outside;
  logic       scissor_inside;

  assign scissor_outside = (&scissor_below_2[0]) || !(|scissor_below_2[1])
                           || (&scissor_below_2[2]) || !(|scissor_below_2[3]);
  assign scissor_inside  = !(|scissor_below_2[0]) && (&scissor_below_2[1])
                           && !(|scissor_below_2[2]) && (&scissor_below_2[3]);

  logic [3:0] sample_inside;
  logic       nan_3;
  logic       reject_3;
  logic       needs_clip_3;
  logic       scissor_cull_3;
  logic       scissor_partial_3;
  logic       small_3;
  logic       sample_miss_3;

  for (genvar s = 0; s < 4; s++) begin : sample
    assign sample_inside[s] = sample_active_2[s]
                              && sample_reached(span_x_2, sample_x_low_2[s], sample_x_high_2[s])
                              && sample_reached(span_y_2, sample_y_low_2[s], sample_y_high_2[s]);
  end

  always_ff @(posedge stage_clk[3]) begin
    nan_3             <= nan_2;
    reject_3          <= reject_2;
    needs_clip_3      <= needs_clip_2;
    scissor_cull_3    <= scissor_enable_2 && scissor_outside;
    scissor_partial_3 <= scissor_enable_2 && !scissor_inside;
    small_3           <= small_2;
    sample_miss_3     <= !(|sample_inside);
  end

  // stage 4
  logic nan_4;
  logic reject_4;
  logic needs_clip_4;
  logic scissor_cull_4;
  logic scissor_partial_4;
  logic small_4;
  logic sample_miss_4;

  always_ff @(posedge stage_clk[4]) begin
    nan_4             <= nan_3;
    reject_4          <= reject_3;
    needs_clip_4      <= needs_clip_3;
    scissor_cull_4    <= scissor_cull_3;
    scissor_partial_4 <= scissor_partial_3;
    small_4           <= small_3;
    sample_miss_4     <= sample_miss_3;
  end

  // stage 5
  // cull mode copy of stage 5
  logic cull_load;
  logic cull_clk;
  logic cull_back;
  logic cull_front;
  logic clockwise_front;
  logic zero_area_cull;
  logic small_cull;
  logic discard;

  assign cull_load = stage_valid[4] && cull_load_4;

  ccv_clock_gate u_cull_gate (
    .clk         (clk),
    .enable      (cull_load || core_reset),
    .test_enable (test_enable),
    .gated_clk   (cull_clk)
  );

  // zero-area cull on after reset
  always_ff @(posedge cull_clk) begin
    if (core_reset) begin
      {small_cull, zero_area_cull, clockwise_front, cull_front, cull_back} <= 5'b01000;
      discard <= 1'b0;
    end else begin
      {small_cull, zero_area_cull, clockwise_front, cull_front, cull_back} <= cull_mode_4;
      discard <= discard_4;
    end
  end

  logic area_zero;
  logic front_facing;
  logic late_cull;
  logic survive;

  assign area_zero    = area_4 == '0;
  assign front_facing = (!area_4[49] && !area_zero) != clockwise_front;
  assign late_cull    = (zero_area_cull && area_zero)
                        || (cull_back && !front_facing)
                        || (cull_front && front_facing)
                        || scissor_cull_4
                        || (small_cull && sample_miss_4);
  // Discard comes ahead of every other rule, needs-clip included.
  assign survive      = carry[4].kind == KIND_TRIANGLE && !discard && !nan_4 && !reject_4
                        && (needs_clip_4 || !late_cull);

  logic [3:0] flags_5;
  logic       survive_5;

  always_ff @(posedge stage_clk[5]) begin
    survive_5 <= survive;
    if (!survive) begin
      flags_5 <= 4'b0000;
    end else if (needs_clip_4) begin
      flags_5 <= 4'b0001;
    end else begin
      flags_5 <= {small_4, scissor_partial_4, front_facing, 1'b0};
    end
  end

  // outputs
  assign rout_valid   = stage_valid[STAGES]
                        && (carry[STAGES].kind == KIND_TRIANGLE || carry[STAGES].kind == KIND_MARK);
  assign rout_kind    = carry[STAGES].kind;
  assign rout_survive = survive_5;
  assign rout_flags   = flags_5;
  assign rout_slots   = carry[STAGES].slots;
  assign rout_tag     = carry[STAGES].tag;

  // Checks
  // Once a packet has been taken since reset, the lane holds the kind and
  // payload of its last entry. While that was a packet and nothing new is
  // valid, the payload equals what the registers already hold, so a load
  // without the valid term would change nothing. Neither side is reset, and a
  // reset can load the lane's copy without a valid entry, so the check waits
  // for the first packet after reset.
  logic config_taken;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      config_taken <= 1'b0;
    end else if (config_gate_enable) begin
      config_taken <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_reset && config_taken && entry_kind == KIND_CONFIG && !entry_valid) begin
      assert (entry_config_type == config_type_1 && entry_config_data == config_data_1);
    end
  end

endmodule
