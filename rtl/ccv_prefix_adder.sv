// Parallel-prefix (Kogge-Stone) adder, sum = a + b + carry_in modulo 2^WIDTH.
// It is written out gate by gate because the synthesis tool builds a slower
// ripple-and-skip adder from a plain + on several of the lane's critical paths.
module ccv_prefix_adder #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH + 1);

  logic [LEVELS:0][WIDTH:0] generate_level;
  logic [LEVELS:0][WIDTH:0] propagate_level;

  // bit -1 holds the carry in
  assign generate_level[0]  = {a & b, carry_in};
  assign propagate_level[0] = {a ^ b, 1'b0};

  for (genvar l = 0; l < LEVELS; l++) begin : level
    localparam int SPAN = 1 << l;
    for (genvar i = 0; i <= WIDTH; i++) begin : node
      if (i >= SPAN) begin : combine
        assign generate_level[l+1][i]  = generate_level[l][i]
                                         | (propagate_level[l][i] & generate_level[l][i-SPAN]);
        assign propagate_level[l+1][i] = propagate_level[l][i] & propagate_level[l][i-SPAN];
      end else begin : pass
        assign generate_level[l+1][i]  = generate_level[l][i];
        assign propagate_level[l+1][i] = propagate_level[l][i];
      end
    end
  end

  assign sum = (a ^ b) ^ generate_level[LEVELS][WIDTH-1:0];

endmodule
