// Single-port SRAM model with one cell that the testbench can make stuck
module fakeram_256x128 (
  input  wire         clk,
  input  wire         ce_in,
  input  wire         we_in,
  input  wire [7:0]   addr_in,
  input  wire [127:0] wd_in,
  output reg  [127:0] rd_out
);

  reg [127:0] mem [0:255];
  reg [127:0] word;

  // Stuck cell, off unless the testbench sets it
  reg        stuck = 1'b0;
  reg [7:0]  stuck_address = 8'd0;
  reg [6:0]  stuck_bit = 7'd0;
  reg        stuck_value = 1'b0;

  always @(posedge clk) begin
    if (ce_in && we_in)
      mem[addr_in] <= wd_in;
    if (ce_in && !we_in) begin
      word = mem[addr_in];
      if (stuck && addr_in == stuck_address)
        word[stuck_bit] = stuck_value;
      rd_out <= word;
    end
  end

endmodule
