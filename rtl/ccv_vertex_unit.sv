// Maps one clip-space vertex to its cull record and attribute words in a
// fifteen-stage pipeline that never stalls. Stages 1 and 2 classify the
// components and form the outcodes, stages 1 to 10 compute the reciprocal of W
// while x and y are multiplied by the viewport scale and normalised, and
// stages 11 to 15 multiply by the reciprocal, round, offset and saturate.
// Every stage has its own clock gate, opened by the valid bit of the entry
// that it is about to capture.
module ccv_vertex_unit (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         test_enable,

  input  logic         vin_valid,
  input  logic [5:0]   vin_slot,
  input  logic [127:0] vin_position,
  input  logic [15:0]  vin_handle,

  input  logic [23:0]  vp_scale_x,
  input  logic [23:0]  vp_scale_y,
  input  logic [23:0]  vp_offset_x,
  input  logic [23:0]  vp_offset_y,

  output logic         vout_valid,
  output logic [5:0]   vout_slot,
  output logic [63:0]  vout_record,
  output logic [255:0] vout_attr
);

  localparam int STAGES = 15;
  localparam int X = 0;
  localparam int Y = 1;
  localparam int Z = 2;
  localparam int W = 3;

  logic [STAGES:0]   stage_valid;
  logic [STAGES:1]   stage_clk;

  // stage valid bits and clock gates
  assign stage_valid[0] = vin_valid;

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

  assign vout_valid = stage_valid[STAGES];

  // slot, handle and clip position travel with the entry
  for (genvar k = 1; k <= STAGES; k++) begin : carry
    logic [5:0]   slot;
    logic [15:0]  handle;
    logic [127:0] position;
    if (k == 1) begin : first
      always_ff @(posedge stage_clk[k]) begin
        slot     <= vin_slot;
        handle   <= vin_handle;
        position <= vin_position;
      end
    end else begin : later
      always_ff @(posedge stage_clk[k]) begin
        slot     <= carry[k-1].slot;
        handle   <= carry[k-1].handle;
        position <= carry[k-1].position;
      end
    end
  end

  // viewport scale magnitudes and offsets
  // These load every cycle, one cycle behind the viewport inputs. That is
  // safe because a viewport change waits for every vertex in flight, and the
  // next vertex needs a fetch round trip to arrive.
  logic [23:0] scale_magnitude [2];

  logic [23:0] offset [2];

  always_ff @(posedge clk) begin
    scale_magnitude[X] <= vp_scale_x[23] ? 24'(-vp_scale_x) : vp_scale_x;
    scale_magnitude[Y] <= vp_scale_y[23] ? 24'(-vp_scale_y) : vp_scale_y;
    offset[X]          <= vp_offset_x;
    offset[Y]          <= vp_offset_y;
  end

  // stage 1
  logic [3:0]  zero_1;
  logic [3:0]  nan_1;
  logic [3:0]  infinite_1;
  logic [30:0] magnitude_w4_1;
  logic [7:0]  exponent_w;

  assign exponent_w = vin_position[126:119];

  // 4w overflows to infinity from an exponent of 253 up
  always_ff @(posedge stage_clk[1]) begin
    if (exponent_w == 8'd0) begin
      magnitude_w4_1 <= 31'd0;
    end else if (exponent_w >= 8'd253) begin
      magnitude_w4_1 <= {8'hff, 23'd0};
    end else begin
      magnitude_w4_1 <= {exponent_w + 8'd2, vin_position[118:96]};
    end
  end

  always_ff @(posedge stage_clk[1]) begin
    for (int c = 0; c < 4; c++) begin
      zero_1[c]     <= vin_position[32*c+30 -: 8] == 8'd0;
      nan_1[c]      <= vin_position[32*c+30 -: 8] == 8'hff && vin_position[32*c+22 -: 23] != '0;
      infinite_1[c] <= vin_position[32*c+30 -: 8] == 8'hff && vin_position[32*c+22 -: 23] == '0;
    end
  end

  logic [23:0] reciprocal_10;

  ccv_reciprocal u_reciprocal (
    .stage_clk   (stage_clk[10:1]),
    .fraction    (vin_position[118:96]),
    .significand (reciprocal_10)
  );

  // stage 2
  logic [127:0] position_1;
  logic [3:0]   sign_1;
  logic [7:0]   exponent_1 [4];
  logic [22:0]  fraction_1 [4];
  logic [30:0]  magnitude_1 [4];

  assign position_1 = carry[1].position;

  for (genvar c = 0; c < 4; c++) begin : field
    assign sign_1[c]      = position_1[32*c+31];
    assign exponent_1[c]  = position_1[32*c+30 -: 8];
    assign fraction_1[c]  = position_1[32*c+22 -: 23];
    assign magnitude_1[c] = position_1[32*c+30 -: 31];
  end

  logic [9:0] inside_2;

  ccv_fp_compare u_x_left (
    .a_sign (sign_1[X]), .a_magnitude (magnitude_1[X]), .a_zero (zero_1[X]), .a_nan (nan_1[X]),
    .b_sign (!sign_1[W]), .b_magnitude (magnitude_1[W]), .b_zero (zero_1[W]), .b_nan (nan_1[W]),
    .greater_equal (inside_2[0])
  );

  ccv_fp_compare u_x_right (
    .a_sign (sign_1[W]), .a_magnitude (magnitude_1[W]), .a_zero (zero_1[W]), .a_nan (nan_1[W]),
    .b_sign (sign_1[X]), .b_magnitude (magnitude_1[X]), .b_zero (zero_1[X]), .b_nan (nan_1[X]),
    .greater_equal (inside_2[1])
  );

  ccv_fp_compare u_y_bottom (
    .a_sign (sign_1[Y]), .a_magnitude (magnitude_1[Y]), .a_zero (zero_1[Y]), .a_nan (nan_1[Y]),
    .b_sign (!sign_1[W]), .b_magnitude (magnitude_1[W]), .b_zero (zero_1[W]), .b_nan (nan_1[W]),
    .greater_equal (inside_2[2])
  );

  ccv_fp_compare u_y_top (
    .a_sign (sign_1[W]), .a_magnitude (magnitude_1[W]), .a_zero (zero_1[W]), .a_nan (nan_1[W]),
    .b_sign (sign_1[Y]), .b_magnitude (magnitude_1[Y]), .b_zero (zero_1[Y]), .b_nan (nan_1[Y]),
    .greater_equal (inside_2[3])
  );

  ccv_fp_compare u_near (
    .a_sign (sign_1[Z]), .a_magnitude (magnitude_1[Z]), .a_zero (zero_1[Z]), .a_nan (nan_1[Z]),
    .b_sign (1'b0), .b_magnitude (31'd0), .b_zero (1'b1), .b_nan (1'b0),
    .greater_equal (inside_2[4])
  );

  ccv_fp_compare u_far (
    .a_sign (sign_1[W]), .a_magnitude (magnitude_1[W]), .a_zero (zero_1[W]), .a_nan (nan_1[W]),
    .b_sign (sign_1[Z]), .b_magnitude (magnitude_1[Z]), .b_zero (zero_1[Z]), .b_nan (nan_1[Z]),
    .greater_equal (inside_2[5])
  );

  ccv_fp_compare u_guard_left (
    .a_sign (sign_1[X]), .a_magnitude (magnitude_1[X]), .a_zero (zero_1[X]), .a_nan (nan_1[X]),
    .b_sign (!sign_1[W]), .b_magnitude (magnitude_w4_1), .b_zero (zero_1[W]), .b_nan (nan_1[W]),
    .greater_equal (inside_2[6])
  );

  ccv_fp_compare u_guard_right (
    .a_sign (sign_1[W]), .a_magnitude (magnitude_w4_1), .a_zero (zero_1[W]), .a_nan (nan_1[W]),
    .b_sign (sign_1[X]), .b_magnitude (magnitude_1[X]), .b_zero (zero_1[X]), .b_nan (nan_1[X]),
    .greater_equal (inside_2[7])
  );

  ccv_fp_compare u_guard_bottom (
    .a_sign (sign_1[Y]), .a_magnitude (magnitude_1[Y]), .a_zero (zero_1[Y]), .a_nan (nan_1[Y]),
    .b_sign (!sign_1[W]), .b_magnitude (magnitude_w4_1), .b_zero (zero_1[W]), .b_nan (nan_1[W]),
    .greater_equal (inside_2[8])
  );

  ccv_fp_compare u_guard_top (
    .a_sign (sign_1[W]), .a_magnitude (magnitude_w4_1), .a_zero (zero_1[W]), .a_nan (nan_1[W]),
    .b_sign (sign_1[Y]), .b_magnitude (magnitude_1[Y]), .b_zero (zero_1[Y]), .b_nan (nan_1[Y]),
    .greater_equal (inside_2[9])
  );

  logic [9:0] outcode_2;
  logic       nan_2;
  logic       not_finite_2;
  logic       w_not_positive_2;
  logic       mapped_2;
  logic [9:0] reciprocal_exponent_2;
  logic [3:0] zero_2;

  always_ff @(posedge stage_clk[2]) begin
    outcode_2             <= ~inside_2;
    nan_2                 <= |nan_1;
    not_finite_2          <= |(nan_1 | infinite_1);
    w_not_positive_2      <= nan_1[W] || zero_1[W] || sign_1[W];
    mapped_2              <= !(|(nan_1 | infinite_1)) && !(nan_1[W] || zero_1[W] || sign_1[W])
                             && (&inside_2[9:6]);
    reciprocal_exponent_2 <= 10'd253 - 10'(exponent_1[W]) + 10'(fraction_1[W] == '0);
    zero_2                <= zero_1;
  end

  // x and y times the scale magnitude, in stages 2 to 4
  for (genvar c = 0; c < 2; c++) begin : scaled
    logic [23:0] significand;
    logic [47:0] product_4;
    assign significand = zero_1[c] ? 24'd0 : {1'b1, fraction_1[c]};
    ccv_multiplier #(
      .A_WIDTH (24),
      .B_WIDTH (24),
      .STAGES  (3),
      .CUT1    (3),
      .CUT2    (7),
      .ADDEND_LIVE ('0)
    ) u_product (
      .stage_clk (stage_clk[4:2]),
      .a         (significand),
      .b         (scale_magnitude[c]),
      .addend    ('0),
      .product   (product_4)
    );
  end

  // stage 3
  logic [127:0] position_2;
  logic [9:0]   depth_exponent_3;
  logic [9:0]   shift_base_3 [2];

  assign position_2 = carry[2].position;

  always_ff @(posedge stage_clk[3]) begin
    depth_exponent_3 <= 10'(position_2[94:87]) + reciprocal_exponent_2 - 10'd127;
    shift_base_3[X]  <= 10'd256 - 10'(position_2[30:23]) - reciprocal_exponent_2;
    shift_base_3[Y]  <= 10'd256 - 10'(position_2[62:55]) - reciprocal_exponent_2;
  end

  // stage 4
  logic [7:0] depth_exponent_plus_4;
  logic [7:0] depth_exponent_4;
  logic [3:0] depth_range_4;

  // depth range flags: underflow and overflow without and with the carry-out
  always_ff @(posedge stage_clk[4]) begin
    depth_exponent_4      <= depth_exponent_3[7:0];
    depth_exponent_plus_4 <= depth_exponent_3[7:0] + 8'd1;
    depth_range_4[0]      <= $signed(depth_exponent_3) <= 10'sd0;
    depth_range_4[1]      <= $signed(depth_exponent_3) >= 10'sd255;
    depth_range_4[2]      <= $signed(depth_exponent_3) <= -10'sd1;
    depth_range_4[3]      <= $signed(depth_exponent_3) >= 10'sd254;
  end

  // stage 5
  function automatic logic [5:0] leading_zeros(logic [46:0] value);
    logic [5:0] count;
    count = 6'd47;
    for (int i = 0; i < 47; i++) begin
      if (value[i]) begin
        count = 6'(46 - i);
      end
    end
    return count;
  endfunction

  // The leading-zero count drives the normalizing shifter and the shift sum.
  // It is held in three equal registers, one for each half of the shifter and
  // one for the sum, to split its fan-out.
  logic [46:0] product_5 [2];
  logic [5:0]  leading_zeros_5 [2];
  logic [5:0]  shift_low_5 [2];
  logic [5:0]  shift_high_5 [2];
  logic [1:0]  product_zero_5;
  logic [9:0]  shift_base_4 [2];

  always_ff @(posedge stage_clk[4]) begin
    shift_base_4 <= shift_base_3;
  end

  for (genvar c = 0; c < 2; c++) begin : count
    logic [5:0] zeros;
    assign zeros = leading_zeros(scaled[c].product_4[46:0]);
    always_ff @(posedge stage_clk[5]) begin
      product_5[c]       <= scaled[c].product_4[46:0];
      leading_zeros_5[c] <= zeros;
      shift_low_5[c]     <= zeros;
      shift_high_5[c]    <= zeros;
      product_zero_5[c]  <= scaled[c].product_4 == '0;
    end
  end

  // stage 6
  logic [9:0]  shift_base_5 [2];
  logic [46:0] normalized [2];
  logic [9:0]  shift_sum [2];
  logic [25:0] scaled_6 [2];
  logic [4:0]  shift_6 [2];
  logic [1:0]  shift_zero_6;
  logic [1:0]  product_zero_6;

  always_ff @(posedge stage_clk[5]) begin
    shift_base_5 <= shift_base_4;
  end

  for (genvar c = 0; c < 2; c++) begin : normalize
    logic [46:0] shifted_low;
    logic [46:0] shifted_high;
    assign shifted_low   = product_5[c] << shift_low_5[c];
    assign shifted_high  = product_5[c] << shift_high_5[c];
    assign normalized[c] = {shifted_high[46:34], shifted_low[33:0]};
    ccv_prefix_adder #(.WIDTH(10)) u_shift_sum (
      .a        (shift_base_5[c]),
      .b        (10'(leading_zeros_5[c])),
      .carry_in (1'b0),
      .sum      (shift_sum[c])
    );
  end

  // A right shift of 28 or more leaves nothing of the 28 bits kept
  always_ff @(posedge stage_clk[6]) begin
    for (int c = 0; c < 2; c++) begin
      scaled_6[c]     <= normalized[c][46:21];
      shift_6[c]      <= shift_sum[c][4:0];
      shift_zero_6[c] <= $signed(shift_sum[c]) >= 10'sd28;
    end
    product_zero_6 <= product_zero_5;
  end

  // stages 7 to 10
  logic [25:0] scaled_10 [2];
  logic [4:0]  shift_13 [2];
  logic [1:0]  shift_zero_10;
  logic [1:0]  product_zero_10;
  logic [7:0]  depth_exponent_13;
  logic [7:0]  depth_exponent_plus_13;
  logic [3:0]  depth_range_13;

  ccv_delay_line #(.WIDTH(56), .STAGES(4)) u_scaled_delay (
    .stage_clk (stage_clk[10:7]),
    .d         ({scaled_6[X], scaled_6[Y], shift_zero_6, product_zero_6}),
    .q         ({scaled_10[X], scaled_10[Y], shift_zero_10, product_zero_10})
  );

  ccv_delay_line #(.WIDTH(10), .STAGES(7)) u_shift_delay (
    .stage_clk (stage_clk[13:7]),
    .d         ({shift_6[X], shift_6[Y]}),
    .q         ({shift_13[X], shift_13[Y]})
  );

  ccv_delay_line #(.WIDTH(20), .STAGES(9)) u_depth_delay (
    .stage_clk (stage_clk[13:5]),
    .d         ({depth_exponent_4, depth_exponent_plus_4, depth_range_4}),
    .q         ({depth_exponent_13, depth_exponent_plus_13, depth_range_13})
  );

  logic [9:0] outcode_10;
  logic       nan_10;
  logic       not_finite_10;
  logic       w_not_positive_10;
  logic       mapped_10;
  logic [9:0] reciprocal_exponent_10;
  logic       depth_zero_10;

  ccv_delay_line #(.WIDTH(25), .STAGES(8)) u_flag_delay (
    .stage_clk (stage_clk[10:3]),
    .d         ({outcode_2, nan_2, not_finite_2, w_not_positive_2, mapped_2,
                 reciprocal_exponent_2, zero_2[Z]}),
    .q         ({outcode_10, nan_10, not_finite_10, w_not_positive_10, mapped_10,
                 reciprocal_exponent_10, depth_zero_10})
  );

  // stage 11
  // The products are not masked for a zero z or a flushed reciprocal. The
  // zero flags force depth and screen position in stages 14 and 15 instead.
  logic        reciprocal_positive;
  logic [23:0] reciprocal_significand;
  logic [31:0] reciprocal_11;
  logic [1:0]  screen_zero_11;
  logic        depth_zero_11;
  logic [23:0] depth_significand;
  logic [127:0] position_10;

  assign position_10            = carry[10].position;
  assign reciprocal_positive    = $signed(reciprocal_exponent_10) > 10'sd0;
  assign reciprocal_significand = reciprocal_10;
  assign depth_significand      = {1'b1, position_10[86:64]};

  always_ff @(posedge stage_clk[11]) begin
    reciprocal_11  <= reciprocal_positive ? {1'b0, reciprocal_exponent_10[7:0], reciprocal_10[22:0]} : 32'd0;
    screen_zero_11 <= product_zero_10 | shift_zero_10 | {2{!reciprocal_positive}};
    depth_zero_11  <= depth_zero_10 || !reciprocal_positive;
  end

  logic [47:0] depth_product_13;

  ccv_multiplier #(
    .A_WIDTH (24),
    .B_WIDTH (24),
    .STAGES  (3),
    .CUT1    (3),
    .CUT2    (7),
    .ADDEND_LIVE ('0)
  ) u_depth_product (
    .stage_clk (stage_clk[13:11]),
    .a         (depth_significand),
    .b         (reciprocal_significand),
    .addend    ('0),
    .product   (depth_product_13)
  );

  for (genvar c = 0; c < 2; c++) begin : screen
    logic [49:0] product_13;
    ccv_multiplier #(
      .A_WIDTH (26),
      .B_WIDTH (24),
      .STAGES  (3),
      .CUT1    (3),
      .CUT2    (7),
      .ADDEND_LIVE ('0)
    ) u_product (
      .stage_clk (stage_clk[13:11]),
      .a         (scaled_10[c]),
      .b         (reciprocal_significand),
      .addend    ('0),
      .product   (product_13)
    );
  end

  logic [9:0]  outcode_13;
  logic [3:0]  flags_13;
  logic [31:0] reciprocal_13;
  logic [1:0]  screen_zero_13;
  logic        depth_zero_13;

  ccv_delay_line #(.WIDTH(14), .STAGES(3)) u_outcode_delay (
    .stage_clk (stage_clk[13:11]),
    .d         ({outcode_10, mapped_10, nan_10, w_not_positive_10, not_finite_10}),
    .q         ({outcode_13, flags_13})
  );

  ccv_delay_line #(.WIDTH(35), .STAGES(2)) u_reciprocal_delay (
    .stage_clk (stage_clk[13:12]),
    .d         ({reciprocal_11, screen_zero_11, depth_zero_11}),
    .q         ({reciprocal_13, screen_zero_13, depth_zero_13})
  );

  // stage 14
  logic [127:0] position_13;
  logic         depth_high;
  logic [7:0]   depth_exponent;
  logic         depth_underflow;
  logic         depth_overflow;
  logic [31:0]  depth_14;
  logic [28:0]  screen_term_14 [2];
  logic [1:0]   screen_carry_14;
  logic [9:0]   outcode_14;
  logic [3:0]   flags_14;
  logic [31:0]  reciprocal_14;

  assign position_13     = carry[13].position;
  assign depth_high      = depth_product_13[47];
  assign depth_exponent  = depth_high ? depth_exponent_plus_13 : depth_exponent_13;
  assign depth_underflow = depth_high ? depth_range_13[2] : depth_range_13[0];
  assign depth_overflow  = depth_high ? depth_range_13[3] : depth_range_13[1];

  always_ff @(posedge stage_clk[14]) begin
    if (depth_zero_13 || depth_underflow) begin
      depth_14 <= {position_13[95], 31'd0};
    end else if (depth_overflow) begin
      depth_14 <= {position_13[95], 8'hff, 23'd0};
    end else if (depth_high) begin
      depth_14 <= {position_13[95], depth_exponent, depth_product_13[46:24]};
    end else begin
      depth_14 <= {position_13[95], depth_exponent, depth_product_13[45:23]};
    end
    outcode_14    <= outcode_13;
    flags_14      <= flags_13;
    reciprocal_14 <= reciprocal_13;
  end

  // Rounding half up is split as R = H + b with H = T >> 1 and b = T[0]. A
  // negative coordinate is added as ~H with a carry-in of 1 - b, which gives
  // -R in the stage 15 adder without a separate negation.
  logic [1:0] screen_sign;

  assign screen_sign[X] = position_13[31] ^ vp_scale_x[23];
  assign screen_sign[Y] = position_13[63] ^ vp_scale_y[23];

  for (genvar c = 0; c < 2; c++) begin : round
    logic [27:0] truncated;
    logic [28:0] half;
    assign truncated = screen_zero_13[c] ? 28'd0 : screen[c].product_13[49:22] >> shift_13[c];
    assign half      = {2'b00, truncated[27:1]};
    always_ff @(posedge stage_clk[14]) begin
      screen_term_14[c]  <= screen_sign[c] ? ~half : half;
      screen_carry_14[c] <= screen_sign[c] ^ truncated[0];
    end
  end

  // stage 15
  // The sum fits the 24-bit coordinate when its top six bits agree
  function automatic logic [23:0] saturate(logic [28:0] value);
    if (value[28:23] == '0 || value[28:23] == '1) begin
      return value[23:0];
    end else if (value[28]) begin
      return 24'h800000;
    end else begin
      return 24'h7fffff;
    end
  endfunction

  logic [28:0] screen_sum [2];
  logic [23:0] screen_15 [2];
  logic [9:0]  outcode_15;
  logic [3:0]  flags_15;
  logic [31:0] reciprocal_15;
  logic [31:0] depth_15;
  logic        mapped_14;

  assign mapped_14 = flags_14[3];

  for (genvar c = 0; c < 2; c++) begin : offset_add
    ccv_prefix_adder #(.WIDTH(29)) u_sum (
      .a        (29'($signed(offset[c]))),
      .b        (screen_term_14[c]),
      .carry_in (screen_carry_14[c]),
      .sum      (screen_sum[c])
    );
  end

  always_ff @(posedge stage_clk[15]) begin
    screen_15[X]  <= mapped_14 ? saturate(screen_sum[X]) : 24'd0;
    screen_15[Y]  <= mapped_14 ? saturate(screen_sum[Y]) : 24'd0;
    depth_15      <= mapped_14 ? depth_14 : 32'd0;
    reciprocal_15 <= mapped_14 ? reciprocal_14 : 32'd0;
    outcode_15    <= outcode_14;
    flags_15      <= flags_14;
  end

  // outputs
  assign vout_slot   = carry[STAGES].slot;
  assign vout_record = {2'b00, flags_15, outcode_15, screen_15[Y], screen_15[X]};
  assign vout_attr   = {screen_15[Y], screen_15[X], carry[STAGES].handle,
                        carry[STAGES].position,
                        reciprocal_15, depth_15};

  // Checks
  // The cull unit reads only the six plane bits of the outcode, so a wrong
  // guard-band bit in the record shows only here: a mapped vertex lies inside the guard band.
  always_ff @(posedge clk) begin
    if (!core_reset && vout_valid) begin
      assert (!flags_15[3] || outcode_15[9:6] == '0);
    end
  end

endmodule
