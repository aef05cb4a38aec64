// Significand of the reciprocal of a normal W, by a seed table and two
// Newton-Raphson steps. The seed is round(2^18 / (257 + 2i)) for the top seven
// fraction bits i. The first step refines it to 20 bits from below, and the
// second adds the product of that estimate with its 14-bit residual. A zero
// fraction gives exactly 2^23. The result leaves ten cycles after the fraction.
module ccv_reciprocal (
  input  logic [9:0]  stage_clk,
  input  logic [22:0] fraction,
  output logic [23:0] significand
);

  function automatic logic [9:0] seed_value(int index);
    return 10'(((1 << 19) + 257 + 2 * index) / (2 * (257 + 2 * index)));
  endfunction

  logic [9:0]  seed_table [128];
  logic [23:0] m1;
  logic [23:0] m2;
  logic [23:0] m3;
  logic [23:0] m4;
  logic [23:0] m5;
  logic [9:0]  t1;
  logic [9:0]  t2;
  logic [9:0]  t3;
  logic [33:0] p1;
  logic [18:0] e1;
  logic [28:0] t_e1;
  logic [19:0] y1;
  logic [19:0] y1_6;
  logic [19:0] y1_7;
  logic [19:0] y1_8;
  logic [27:0] p2;
  logic [13:0] residual;
  logic [48:0] z;
  logic [9:0]  exact;

  for (genvar i = 0; i < 128; i++) begin : seed
    assign seed_table[i] = seed_value(i);
  end

  // seed lookup
  always_ff @(posedge stage_clk[0]) begin
    m1       <= {1'b1, fraction};
    t1       <= seed_table[fraction[22:16]];
    exact[0] <= fraction == '0;
  end

  // first step, P1 = M * T
  ccv_multiplier #(
    .A_WIDTH (24),
    .B_WIDTH (10),
    .STAGES  (2),
    .CUT1    (4),
    .ADDEND_LIVE ('0)
  ) u_step1_product (
    .stage_clk (stage_clk[2:1]),
    .a         (m1),
    .b         (t1),
    .addend    ('0),
    .product   (p1)
  );

  // first step, Y1 = T * (2 - P1)
  assign e1 = ~p1[33:15];

  ccv_multiplier #(
    .A_WIDTH (19),
    .B_WIDTH (10),
    .STAGES  (2),
    .CUT1    (4),
    .ADDEND_LIVE ('0)
  ) u_step1_estimate (
    .stage_clk (stage_clk[4:3]),
    .a         (e1),
    .b         (t3),
    .addend    ('0),
    .product   (t_e1)
  );

  assign y1 = t_e1[27:8];

  // second step, P2 = M * Y1, of which only bits 27:14 are used
  ccv_multiplier #(
    .A_WIDTH (24),
    .B_WIDTH (20),
    .WIDTH   (28),
    .STAGES  (3),
    .CUT1    (3),
    .CUT2    (7),
    .ADDEND_LIVE ('0)
  ) u_step2_product (
    .stage_clk (stage_clk[7:5]),
    .a         (m5),
    .b         (y1),
    .addend    ('0),
    .product   (p2)
  );

  // second step, S = Y1 * (1 + residual)
  assign residual = ~p2[27:14];

  ccv_multiplier #(
    .A_WIDTH (20),
    .B_WIDTH (14),
    .WIDTH   (49),
    .STAGES  (2),
    .CUT1    (4),
    .ADDEND_LIVE ({{20{1'b1}}, 29'd0})
  ) u_step2_estimate (
    .stage_clk (stage_clk[9:8]),
    .a         (y1_8),
    .b         (residual),
    .addend    ({y1_8, 29'd0}),
    .product   (z)
  );

  assign significand = exact[9] ? 24'h800000 : z[48:25];

  // operand delays
  always_ff @(posedge stage_clk[1]) begin
    m2       <= m1;
    t2       <= t1;
    exact[1] <= exact[0];
  end

  always_ff @(posedge stage_clk[2]) begin
    m3       <= m2;
    t3       <= t2;
    exact[2] <= exact[1];
  end

  always_ff @(posedge stage_clk[3]) begin
    m4       <= m3;
    exact[3] <= exact[2];
  end

  always_ff @(posedge stage_clk[4]) begin
    m5       <= m4;
    exact[4] <= exact[3];
  end

  always_ff @(posedge stage_clk[5]) begin
    y1_6     <= y1;
    exact[5] <= exact[4];
  end

  always_ff @(posedge stage_clk[6]) begin
    y1_7     <= y1_6;
    exact[6] <= exact[5];
  end

  always_ff @(posedge stage_clk[7]) begin
    y1_8     <= y1_7;
    exact[7] <= exact[6];
  end

  always_ff @(posedge stage_clk[8]) begin
    exact[8] <= exact[7];
  end

  always_ff @(posedge stage_clk[9]) begin
    exact[9] <= exact[8];
  end

endmodule
