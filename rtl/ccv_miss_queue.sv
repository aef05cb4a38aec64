// Miss queue: takes up to four misses a clock from the lookup, in index order,
// and offers one a clock on the miss_* pins. The pin registers load from the
// queue head whenever they are empty or being taken, or straight from the
// lookup while the queue is empty, so miss_ready reaches only their enables. room tells the lookup that a beat's misses and those still in
// its output register fit.
module ccv_miss_queue (
  input  logic         clk,
  input  logic         core_reset,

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
  logic [PW-1:0] write_pointer;
  logic [PW-1:0] read_pointer;
  logic [PW:0]   count;

  // Write the misses packed, first index first
  logic [1:0]    rank [4];
  logic [2:0]    in_count;

  always_comb begin
    in_count = '0;
    for (int j = 0; j < 4; j++) begin
      rank[j]  = in_count[1:0];
      in_count = in_count + 3'(in_valid[j]);
    end
  end

  // Pin registers, loaded straight from the lookup while the queue is empty
  logic         output_free;
  logic         direct;
  logic         take;
  logic [2:0]   written;
  logic [31:0]  first_index;
  logic [5:0]   first_slot;

  assign output_free = !miss_valid || miss_ready;
  assign direct      = output_free && (count == '0) && (in_count != '0);
  assign take        = output_free && (count != '0);
  assign written     = in_count - 3'(direct);

  always_comb begin
    first_index = '0;
    first_slot  = '0;
    for (int j = 3; j >= 0; j--) begin
      if (in_valid[j]) begin
        first_index = in_index[32*j +: 32];
        first_slot  = in_slot[6*j +: 6];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      if (in_valid[j] && !(direct && rank[j] == 2'd0)) begin
        entry_index[write_pointer + PW'(rank[j]) - PW'(direct)] <= in_index[32*j +: 32];
        entry_slot[write_pointer + PW'(rank[j]) - PW'(direct)]  <= in_slot[6*j +: 6];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      miss_valid <= 1'b0;
    end else if (output_free) begin
      miss_valid <= (count != '0) || (in_count != '0);
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      miss_index <= entry_index[read_pointer];
      miss_slot  <= entry_slot[read_pointer];
    end else if (direct) begin
      miss_index <= first_index;
      miss_slot  <= first_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      write_pointer <= write_pointer + PW'(written);
      read_pointer  <= read_pointer + PW'(take);
      count         <= count + (PW+1)'(written) - (PW+1)'(take);
    end
  end

  // One beat may sit in the lookup's output register while the next allocates
  assign room = count <= (PW+1)'(DEPTH - 8);
  assign idle = (count == '0) && !miss_valid;

  // Checks
  always_ff @(posedge clk) begin
    if (!core_reset) begin
      assert (count + (PW+1)'(written) <= (PW+1)'(DEPTH));
    end
  end

endmodule
