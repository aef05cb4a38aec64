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

  logic ordered;

  always_comb begin
    if (a_sign != b_sign) begin
      ordered = b_sign;
    end else if (a_sign) begin
      ordered = a_magnitude <= b_magnitude;
    end else begin
      ordered = a_magnitude >= b_magnitude;
    end
  end

  assign greater_equal = !a_nan && !b_nan && ((a_zero && b_zero) || ordered);

endmodule
