// Signed area term a * b - c * d of 25-bit two's-complement edges, exact in
// 50 bits, in three pipeline stages. Both products go into one carry-save
// tree. Every partial-product bit of negative weight (the sign rows and
// columns of a * b, every other bit of c * d) enters inverted, and one
// constant row collects the -2^k that each inversion leaves. Every operand
// comes in two equal copies, the first for the lower half of the bit products
// and the second for the upper half, which halves the fan-out of each bit.
module ccv_signed_area (
  input  logic [2:0]       stage_clk,
  input  logic [1:0][24:0] a,
  input  logic [1:0][24:0] b,
  input  logic [1:0][24:0] c,
  input  logic [1:0][24:0] d,
  output logic [49:0]      area
);

  localparam int N = 25;
  localparam int WIDTH = 50;

  function automatic bit negative_weight(int i, int j, bit subtracted);
    return ((i == N - 1) != (j == N - 1)) != subtracted;
  endfunction

  function automatic logic [WIDTH-1:0] correction();
    logic [WIDTH-1:0] total;
    total = '0;
    for (int i = 0; i < N; i++) begin
      for (int j = 0; j < N; j++) begin
        if (negative_weight(i, j, 1'b0)) begin
          total = total - (WIDTH'(1) << (i + j));
        end
        if (negative_weight(i, j, 1'b1)) begin
          total = total - (WIDTH'(1) << (i + j));
        end
      end
    end
    return total;
  endfunction

  typedef logic [2*N:0][WIDTH-1:0] plane_t;

  function automatic plane_t live_rows();
    plane_t live;
    for (int j = 0; j < 2 * N; j++) begin
      live[j] = WIDTH'({N{1'b1}}) << (j % N);
    end
    live[2*N] = '0;
    return live;
  endfunction

  function automatic plane_t constant_rows();
    plane_t value;
    value      = '0;
    value[2*N] = correction();
    return value;
  endfunction

  logic [2*N:0][WIDTH-1:0] rows;

  // rows of a * b, then of c * d
  for (genvar j = 0; j < N; j++) begin : row
    logic [N-1:0] first;
    logic [N-1:0] second;
    for (genvar i = 0; i < N; i++) begin : bit_product
      localparam int ROW_COPY = j >= N / 2;
      localparam int BIT_COPY = i >= N / 2;
      if (negative_weight(i, j, 1'b0)) begin : first_inverted
        assign first[i] = !(a[ROW_COPY][i] && b[BIT_COPY][j]);
      end else begin : first_plain
        assign first[i] = a[ROW_COPY][i] && b[BIT_COPY][j];
      end
      if (negative_weight(i, j, 1'b1)) begin : second_inverted
        assign second[i] = !(c[ROW_COPY][i] && d[BIT_COPY][j]);
      end else begin : second_plain
        assign second[i] = c[ROW_COPY][i] && d[BIT_COPY][j];
      end
    end
    assign rows[j]     = WIDTH'(first) << j;
    assign rows[N + j] = WIDTH'(second) << j;
  end

  assign rows[2*N] = correction();

  ccv_adder_tree #(
    .ROWS   (2 * N + 1),
    .WIDTH  (WIDTH),
    .STAGES (3),
    .CUT1   (4),
    .CUT2   (8),
    .LIVE     (live_rows()),
    .CONSTANT (constant_rows())
  ) u_tree (
    .stage_clk (stage_clk),
    .rows      (rows),
    .sum       (area)
  );

endmodule
