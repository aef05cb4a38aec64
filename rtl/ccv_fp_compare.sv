// IEEE greater-or-equal on sign-magnitude operands, false when either is NaN.
// Zeros of either sign compare equal. The magnitude of a zero operand may hold
// a flushed denormal, which orders below every normal value all the same.
module ccv_fp_compare #(
  parameter int WIDTH = 31
) (
  input  logic             a_sign,
  input  logic [WIDTH-1:0] a_magnitude,
  input  logic             a_zero,
  input  logic             a_nan,
  input  logic             b_sign,
  input  logic [WIDTH-1:0] b_magnitude,
  input  logic             b_zero,
  input  logic             b_nan,
  output logic             greater_equal
);

  logic [WIDTH:0] difference;
  logic           below;
  logic           equal;
  logic           ordered;

  // a below b from the sign of a - b, with a prefix carry
  ccv_prefix_adder #(
    .WIDTH (WIDTH + 1)
  ) u_difference (
    .a        ({1'b0, a_magnitude}),
    .b        (~{1'b0, b_magnitude}),
    .carry_in (1'b1),
    .sum      (difference)
  );

  assign below = difference[WIDTH];
  assign equal = a_magnitude == b_magnitude;

  always_comb begin
    if (a_sign != b_sign) begin
      ordered = b_sign;
    end else if (a_sign) begin
      ordered = below || equal;
    end else begin
      ordered = !below;
    end
  end

  assign greater_equal = !a_nan && !b_nan && ((a_zero && b_zero) || ordered);

endmodule
