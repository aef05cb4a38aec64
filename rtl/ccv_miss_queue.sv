// Miss queue: takes up to four misses a clock from the lookup, in index order,
// and offers one a clock on the miss_* pins. Every miss is written into the
// queue, and the queue head, or the lookup's first miss while the queue is
// empty, moves on into a two-entry output stage: the pin register and a skid
// register. The head moves whenever the skid register is empty, so miss_ready
// reaches only the output stage's load enables, and for the pin register's
// payload that is a clock gate. room tells the lookup that a
// beat's misses and those still in its output register fit.
module ccv_miss_queue (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         test_enable,

  input  logic [3:0]   in_valid,
  input  logic [127:0] in_index,
  input  logic [23:0]  in_slot,
  output logic         room,

  output logic         miss_valid,
  input  logic         miss_ready,
  output logic [31:0]  miss_index,
  output logic [5:0]   miss_slot,

  output logic         idle
);

  localparam int DEPTH = 16;
  localparam int PW    = 4;

  logic [31:0]   entry_index [DEPTH];
  logic [5:0]    entry_slot [DEPTH];
  logic [DEPTH-1:0] write_onehot;
  logic [PW-1:0] read_pointer;
  logic [PW:0]   count;

  // Write every miss, packed, first index first, through a one-hot pointer
  logic [1:0]       rank [4];
  logic [2:0]       in_count;
  logic [DEPTH-1:0] write_at [4];
  logic [DEPTH-1:0] write_moved;

  function automatic logic [DEPTH-1:0] rotate(input logic [DEPTH-1:0] vector, input int step);
    return (vector << step) | (vector >> (DEPTH - step));
  endfunction

  always_comb begin
    in_count = '0;
    for (int j = 0; j < 4; j++) begin
      rank[j]  = in_count[1:0];
      in_count = in_count + 3'(in_valid[j]);
    end
    write_moved = '0;
    for (int c = 0; c < 5; c++) begin
      if (in_count == 3'(c)) begin
        write_moved = rotate(write_onehot, c);
      end
    end
    for (int j = 0; j < 4; j++) begin
      write_at[j] = '0;
      for (int r = 0; r <= j; r++) begin
        if (in_valid[j] && rank[j] == 2'(r)) begin
          write_at[j] = rotate(write_onehot, r);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      for (int j = 0; j < 4; j++) begin
        if (write_at[j][e]) begin
          entry_index[e] <= in_index[32*j +: 32];
          entry_slot[e]  <= in_slot[6*j +: 6];
        end
      end
    end
  end

  // Head of the queue, or the first arriving miss while it is empty
  logic         head_valid;
  logic [31:0]  head_index;
  logic [5:0]   head_slot;
  logic         skid_valid;
  logic         move;

  always_comb begin
    if (count != '0) begin
      head_valid = 1'b1;
      head_index = entry_index[read_pointer];
      head_slot  = entry_slot[read_pointer];
    end else begin
      head_valid = in_count != '0;
      head_index = '0;
      head_slot  = '0;
      for (int j = 3; j >= 0; j--) begin
        if (in_valid[j]) begin
          head_index = in_index[32*j +: 32];
          head_slot  = in_slot[6*j +: 6];
        end
      end
    end
  end

  assign move = head_valid && !skid_valid;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      write_onehot  <= DEPTH'(1);
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      write_onehot  <= write_moved;
      read_pointer  <= read_pointer + PW'(move);
      count         <= count + (PW+1)'(in_count) - (PW+1)'(move);
    end
  end

  // Output stage: the pin register and its skid register
  logic         output_free;
  logic [31:0]  skid_index;
  logic [5:0]   skid_slot;
  logic         output_clk;

  assign output_free = !miss_valid || miss_ready;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      miss_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (output_free) begin
        miss_valid <= skid_valid || move;
      end
      skid_valid <= !output_free && (skid_valid || move);
    end
  end

  ccv_clock_gate u_output_gate (
    .clk        (clk),
    .enable     (output_free),
    .test_enable(test_enable),
    .gated_clk  (output_clk)
  );

  always_ff @(posedge output_clk) begin
    miss_index <= skid_valid ? skid_index : head_index;
    miss_slot  <= skid_valid ? skid_slot : head_slot;
  end

  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_index <= head_index;
      skid_slot  <= head_slot;
    end
  end

  // One beat may sit in the lookup's output register while the next allocates
  assign room = count <= (PW+1)'(DEPTH - 8);
  assign idle = (count == '0) && !miss_valid && !skid_valid;

  // Checks
  always_ff @(posedge clk) begin
    if (!core_reset) begin
      assert (count + (PW+1)'(in_count) <= (PW+1)'(DEPTH));
    end
  end

endmodule
