// Pipelined unsigned multiplier with an added row, product = a * b + addend.
// ADDEND_LIVE marks the addend bits that are not tied to zero.
module ccv_multiplier #(
  parameter int A_WIDTH = 24,
  parameter int B_WIDTH = 24,
  parameter int WIDTH   = A_WIDTH + B_WIDTH,
  parameter int STAGES  = 3,
  parameter int CUT1    = 4,
  parameter int CUT2    = 7,
  parameter logic [WIDTH-1:0] ADDEND_LIVE = '1
) (
  input  logic [STAGES-1:0]  stage_clk,
  input  logic [A_WIDTH-1:0] a,
  input  logic [B_WIDTH-1:0] b,
  input  logic [WIDTH-1:0]   addend,
  output logic [WIDTH-1:0]   product
);

  typedef logic [B_WIDTH:0][WIDTH-1:0] plane_t;

  function automatic plane_t live_rows();
    plane_t live;
    for (int j = 0; j < B_WIDTH; j++) begin
      live[j] = WIDTH'({A_WIDTH{1'b1}}) << j;
    end
    live[B_WIDTH] = ADDEND_LIVE;
    return live;
  endfunction

  logic [B_WIDTH:0][WIDTH-1:0] rows;

  // one partial product per bit of b
  for (genvar j = 0; j < B_WIDTH; j++) begin : partial
    assign rows[j] = b[j] ? (WIDTH'(a) << j) : '0;
  end
  assign rows[B_WIDTH] = addend;

  ccv_adder_tree #(
    .ROWS   (B_WIDTH + 1),
    .WIDTH  (WIDTH),
    .STAGES (STAGES),
    .CUT1   (CUT1),
    .CUT2   (CUT2),
    .LIVE   (live_rows())
  ) u_tree (
    .stage_clk (stage_clk),
    .rows      (rows),
    .sum       (product)
  );

endmodule
