// Register-file model with one cell that the testbench can make stuck
module fakeregfile_64x64 (
  input  wire        rclk,
  input  wire        ren_in,
  input  wire [5:0]  raddr_in,
  output reg  [63:0] rdata_out,
  input  wire        wclk,
  input  wire        wen_in,
  input  wire [5:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in
);

  reg [63:0] mem [0:63];
  reg [63:0] word;

  // Stuck cell, off unless the testbench sets it
  reg        stuck = 1'b0;
  reg [5:0]  stuck_address = 6'd0;
  reg [5:0]  stuck_bit = 6'd0;
  reg        stuck_value = 1'b0;

  always @(posedge wclk) begin
    if (wen_in)
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

  always @(posedge rclk) begin
    if (ren_in) begin
      word = mem[raddr_in];
      if (stuck && raddr_in == stuck_address)
        word[stuck_bit] = stuck_value;
      if (wen_in && waddr_in == raddr_in)
        rdata_out <= {64{1'bx}};
      else
        rdata_out <= word;
    end
  end

endmodule
