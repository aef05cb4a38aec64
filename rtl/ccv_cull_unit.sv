// Decides whether a triangle survives from its three cull records, in five
// stages that never stall. Stage 1 forms the outcode tests and the edges,
// stage 2 the bounding box with the scissor and sample tests, stages 2 to 4
// the signed area, and stage 5 the decision and flags. Configuration entries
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
  // bounding box, and their magnitudes give the small flag.
  always_ff @(posedge stage_clk[1]) begin
    nan_1        <= record[0][60] || record[1][60] || record[2][60];
    reject_1     <= |(outcode[0][5:0] & outcode[1][5:0] & outcode[2][5:0]);
    needs_clip_1 <= !(record[0][61] && record[1][61] && record[2][61])
                    || (|outcode[0][5:4]) || (|outcode[1][5:4]) || (|outcode[2][5:4]);
    x_1          <= x;
    y_1          <= y;
    edge_x_1[0]  <= 25'(x[1]) - 25'(x[0]);
    edge_x_1[1]  <= 25'(x[2]) - 25'(x[0]);
    edge_x_1[2]  <= 25'(x[2]) - 25'(x[1]);
    edge_y_1[0]  <= 25'(y[1]) - 25'(y[0]);
    edge_y_1[1]  <= 25'(y[2]) - 25'(y[0]);
    edge_y_1[2]  <= 25'(y[2]) - 25'(y[1]);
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

  // bounding box from the edge signs
  logic signed [23:0] box_x_min;
  logic signed [23:0] box_x_max;
  logic signed [23:0] box_y_min;
  logic signed [23:0] box_y_max;

  function automatic logic [23:0] minimum(logic [23:0] v0, logic [23:0] v1, logic [23:0] v2,
                                          logic v1_below_v0, logic v2_below_v0,
                                          logic v2_below_v1);
    if (!v1_below_v0 && !v2_below_v0) begin
      return v0;
    end else if (v1_below_v0 && !v2_below_v1) begin
      return v1;
    end else begin
      return v2;
    end
  endfunction

  function automatic logic [23:0] maximum(logic [23:0] v0, logic [23:0] v1, logic [23:0] v2,
                                          logic v1_below_v0, logic v2_below_v0,
                                          logic v2_below_v1);
    if (v1_below_v0 && v2_below_v0) begin
      return v0;
    end else if (!v1_below_v0 && v2_below_v1) begin
      return v1;
    end else begin
      return v2;
    end
  endfunction

  assign box_x_min = minimum(x_1[0], x_1[1], x_1[2], edge_x_1[0][24], edge_x_1[1][24], edge_x_1[2][24]);
  assign box_x_max = maximum(x_1[0], x_1[1], x_1[2], edge_x_1[0][24], edge_x_1[1][24], edge_x_1[2][24]);
  assign box_y_min = minimum(y_1[0], y_1[1], y_1[2], edge_y_1[0][24], edge_y_1[1][24], edge_y_1[2][24]);
  assign box_y_max = maximum(y_1[0], y_1[1], y_1[2], edge_y_1[0][24], edge_y_1[1][24], edge_y_1[2][24]);

  // scissor on whole pixels, since its bounds have no fraction
  logic signed [15:0] pixel_x_min;
  logic signed [15:0] pixel_x_max;
  logic signed [15:0] pixel_y_min;
  logic signed [15:0] pixel_y_max;
  logic               scissor_outside;
  logic               scissor_inside;

  assign pixel_x_min = box_x_min[23:8];
  assign pixel_x_max = box_x_max[23:8];
  assign pixel_y_min = box_y_min[23:8];
  assign pixel_y_max = box_y_max[23:8];

  assign scissor_outside = pixel_x_max < scissor_x_min || pixel_x_min >= scissor_x_max
                           || pixel_y_max < scissor_y_min || pixel_y_min >= scissor_y_max;
  assign scissor_inside  = pixel_x_min >= scissor_x_min && pixel_x_max < scissor_x_max
                           && pixel_y_min >= scissor_y_min && pixel_y_max < scissor_y_max;

  // A box edge spans a sample column unless the fractions leave it short
  function automatic logic small_edge(logic [24:0] difference);
    return difference[24:8] == '0 || (difference[24:8] == '1 && difference[7:0] != '0);
  endfunction

  logic               nan_2;
  logic               reject_2;
  logic               needs_clip_2;
  logic               scissor_cull_2;
  logic               scissor_partial_2;
  logic               small_2;
  logic [15:0]        span_x_2;
  logic [15:0]        span_y_2;
  logic [3:0]         sample_active_2;
  logic [3:0]         sample_x_low_2;
  logic [3:0]         sample_x_high_2;
  logic [3:0]         sample_y_low_2;
  logic [3:0]         sample_y_high_2;

  always_ff @(posedge stage_clk[2]) begin
    nan_2             <= nan_1;
    reject_2          <= reject_1;
    needs_clip_2      <= needs_clip_1;
    scissor_cull_2    <= scissor_enable && scissor_outside;
    scissor_partial_2 <= scissor_enable && !scissor_inside;
    small_2           <= small_edge(edge_x_1[0]) && small_edge(edge_x_1[1]) && small_edge(edge_x_1[2])
                         && small_edge(edge_y_1[0]) && small_edge(edge_y_1[1]) && small_edge(edge_y_1[2]);
    span_x_2          <= pixel_x_max - pixel_x_min;
    span_y_2          <= pixel_y_max - pixel_y_min;
    for (int s = 0; s < 4; s++) begin
      sample_active_2[s] <= s <= int'(sample_last);
      sample_x_low_2[s]  <= box_x_min[7:0] > sample_offsets[16*s+:8];
      sample_x_high_2[s] <= box_x_max[7:0] < sample_offsets[16*s+:8];
      sample_y_low_2[s]  <= box_y_min[7:0] > sample_offsets[16*s+8+:8];
      sample_y_high_2[s] <= box_y_max[7:0] < sample_offsets[16*s+8+:8];
    end
  end

  // signed area in stages 2 to 4
  logic [49:0] area_4;

  ccv_signed_area u_area (
    .stage_clk (stage_clk[4:2]),
    .a         (edge_x_1[0]),
    .b         (edge_y_1[1]),
    .c         (edge_x_1[1]),
    .d         (edge_y_1[0]),
    .area      (area_4)
  );

  logic [4:0] cull_mode_1;
  logic [4:0] cull_mode_4;
  logic       cull_load_1;
  logic       cull_load_4;

  assign cull_mode_1 = config_data_1[4:0];
  assign cull_load_1 = config_1 && config_type_1 == TYPE_CULL;

  ccv_delay_line #(.WIDTH(6), .STAGES(3)) u_cull_mode_delay (
    .stage_clk (stage_clk[4:2]),
    .d         ({cull_load_1, cull_mode_1}),
    .q         ({cull_load_4, cull_mode_4})
  );

  // stage 3
  // With the box spanning s pixel columns, the sample column at offset o is
  // reached unless s = 1 and both fractions miss it, or s = 0 and either does.
  function automatic logic sample_reached(logic [15:0] span, logic low, logic high);
    if (span == 16'd0) begin
      return !low && !high;
    end else if (span == 16'd1) begin
      return !(low && high);
    end else begin
      return 1'b1;
    end
  endfunction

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
    scissor_cull_3    <= scissor_cull_2;
    scissor_partial_3 <= scissor_partial_2;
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
    end else begin
      {small_cull, zero_area_cull, clockwise_front, cull_front, cull_back} <= cull_mode_4;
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
  assign survive      = carry[4].kind == KIND_TRIANGLE && !nan_4 && !reject_4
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

endmodule
