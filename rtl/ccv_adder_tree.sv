// Pipelined carry-save adder tree with a final carry-propagate adder.
// The rows are reduced three to two per level by full adders, with the
// registers placed after levels CUT1 and CUT2 (CUT2 only with three stages).
// The last stage adds the remaining two rows, so the sum leaves STAGES cycles
// after the rows arrive. Every sum is taken modulo 2^WIDTH.
module ccv_adder_tree #(
  parameter int ROWS   = 8,
  parameter int WIDTH  = 32,
  parameter int STAGES = 3,
  parameter int CUT1   = 3,
  parameter int CUT2   = 6
) (
  input  logic [STAGES-1:0]          stage_clk,
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum
);

  function automatic int rows_at(int level);
    int count;
    count = ROWS;
    for (int l = 0; l < level; l++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int count;
    int levels;
    count  = ROWS;
    levels = 0;
    while (count > 2) begin
      count  = count - count / 3;
      levels = levels + 1;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  for (genvar l = 0; l <= LEVELS; l++) begin : level
    localparam int COUNT = rows_at(l);
    logic [WIDTH-1:0] row [COUNT];

    if (l == 0) begin : inputs
      for (genvar r = 0; r < COUNT; r++) begin : copy
        assign row[r] = rows[r];
      end
    end else begin : reduce
      localparam int PREVIOUS = rows_at(l - 1);
      localparam int GROUPS   = PREVIOUS / 3;
      logic [WIDTH-1:0] next [COUNT];

      // full adders on groups of three rows
      for (genvar g = 0; g < GROUPS; g++) begin : compress
        logic [WIDTH-1:0] a;
        logic [WIDTH-1:0] b;
        logic [WIDTH-1:0] c;
        assign a = level[l-1].row[3*g];
        assign b = level[l-1].row[3*g+1];
        assign c = level[l-1].row[3*g+2];
        assign next[2*g]   = a ^ b ^ c;
        assign next[2*g+1] = ((a & b) | (a & c) | (b & c)) << 1;
      end

      // rows left over pass to the next level
      for (genvar r = 0; r < PREVIOUS - 3 * GROUPS; r++) begin : pass
        assign next[2*GROUPS+r] = level[l-1].row[3*GROUPS+r];
      end

      if (l == CUT1) begin : first_register
        always_ff @(posedge stage_clk[0]) begin
          row <= next;
        end
      end else if (STAGES == 3 && l == CUT2) begin : second_register
        always_ff @(posedge stage_clk[1]) begin
          row <= next;
        end
      end else begin : wire_level
        assign row = next;
      end
    end
  end

  // final carry-propagate add
  always_ff @(posedge stage_clk[STAGES-1]) begin
    sum <= level[LEVELS].row[0] + level[LEVELS].row[1];
  end

endmodule
