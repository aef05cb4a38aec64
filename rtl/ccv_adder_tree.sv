// Pipelined carry-save adder tree with a final carry-propagate adder.
// The rows are reduced three to two per level by full adders, with the
// registers placed after levels CUT1 and CUT2 (CUT2 only with three stages).
// The last stage adds the remaining two rows, so the sum leaves STAGES cycles
// after the rows arrive. Every sum is taken modulo 2^WIDTH.
//
// LIVE marks the input bits that can change, and CONSTANT gives the value of
// every other bit. Bits that stay constant through the tree get no register,
// since a constant register would only load its own value.
module ccv_adder_tree #(
  parameter int ROWS   = 8,
  parameter int WIDTH  = 32,
  parameter int STAGES = 3,
  parameter int CUT1   = 3,
  parameter int CUT2   = 6,
  parameter logic [ROWS-1:0][WIDTH-1:0] LIVE     = '1,
  parameter logic [ROWS-1:0][WIDTH-1:0] CONSTANT = '0
) (
  input  logic [STAGES-1:0]          stage_clk,
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum
);

  typedef logic [ROWS-1:0][WIDTH-1:0] plane_t;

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

  // Which bits of each level can change (want_live) or else their constant
  // value, following the full adders from the input rows down.
  function automatic plane_t bit_state(int level, bit want_live);
    plane_t live;
    plane_t value;
    plane_t next_live;
    plane_t next_value;
    int     count;
    int     groups;
    live  = LIVE;
    value = CONSTANT & ~LIVE;
    count = ROWS;
    for (int l = 0; l < level; l++) begin
      groups     = count / 3;
      next_live  = '0;
      next_value = '0;
      for (int g = 0; g < groups; g++) begin
        for (int i = 0; i < WIDTH; i++) begin
          int  live_count;
          int  one_count;
          live_count = int'(live[3*g][i]) + int'(live[3*g+1][i]) + int'(live[3*g+2][i]);
          one_count  = int'(value[3*g][i]) + int'(value[3*g+1][i]) + int'(value[3*g+2][i]);
          if (live_count != 0) begin
            next_live[2*g][i] = 1'b1;
          end else begin
            next_value[2*g][i] = one_count[0];
          end
          if (i + 1 < WIDTH) begin
            if (live_count >= 2 || (live_count == 1 && one_count == 1)) begin
              next_live[2*g+1][i+1] = 1'b1;
            end else begin
              next_value[2*g+1][i+1] = one_count >= 2;
            end
          end
        end
      end
      for (int r = 3 * groups; r < count; r++) begin
        next_live[2*groups+r-3*groups]  = live[r];
        next_value[2*groups+r-3*groups] = value[r];
      end
      live  = next_live;
      value = next_value;
      count = count - groups;
    end
    return want_live ? live : value;
  endfunction

  localparam int LEVELS = level_count();

  for (genvar l = 0; l <= LEVELS; l++) begin : level
    localparam int     COUNT       = rows_at(l);
    localparam plane_t LEVEL_LIVE  = bit_state(l, 1'b1);
    localparam plane_t LEVEL_VALUE = bit_state(l, 1'b0);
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

      if (l == CUT1 || (STAGES == 3 && l == CUT2)) begin : registered
        for (genvar r = 0; r < COUNT; r++) begin : row_bits
          for (genvar i = 0; i < WIDTH; i++) begin : bit_register
            if (LEVEL_LIVE[r][i]) begin : live
              logic held;
              if (l == CUT1) begin : first
                always_ff @(posedge stage_clk[0]) begin
                  held <= next[r][i];
                end
              end else begin : second
                always_ff @(posedge stage_clk[1]) begin
                  held <= next[r][i];
                end
              end
              assign row[r][i] = held;
            end else begin : fixed
              assign row[r][i] = LEVEL_VALUE[r][i];
            end
          end
        end
      end else begin : wire_level
        assign row = next;
      end
    end
  end

  // final carry-propagate add
  logic [WIDTH-1:0] total;

  ccv_prefix_adder #(
    .WIDTH (WIDTH)
  ) u_final (
    .a        (level[LEVELS].row[0]),
    .b        (level[LEVELS].row[1]),
    .carry_in (1'b0),
    .sum      (total)
  );

  always_ff @(posedge stage_clk[STAGES-1]) begin
    sum <= total;
  end

endmodule
