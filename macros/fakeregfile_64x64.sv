// Behavioural model of the kit's 64x64 1R1W register file, on the pins of its
// LEF and Liberty views. Read data is registered on rclk and holds while
// ren_in is low. A read of the address being written in the same cycle
// returns X, so that simulation shows the collision.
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
  reg [63:0] read_word;

  // A stuck read bit in every instance gives the BIST a failing macro to
  // report. It is off unless the run names this model in +macro_fault=rf.
  reg        stuck;
  reg [5:0]  stuck_address;
  reg [5:0]  stuck_bit;
  reg        stuck_value;
  string     fault_model;
  int        fault_setting;

  initial begin
    stuck         = 1'b0;
    stuck_address = 6'd37;
    stuck_bit     = 6'd13;
    stuck_value   = 1'b1;
    if ($value$plusargs("macro_fault=%s", fault_model))
      stuck = (fault_model == "rf");
    if ($value$plusargs("fault_address=%d", fault_setting))
      stuck_address = fault_setting[5:0];
    if ($value$plusargs("fault_bit=%d", fault_setting))
      stuck_bit = fault_setting[5:0];
    if ($value$plusargs("fault_value=%d", fault_setting))
      stuck_value = fault_setting[0];
  end

  always @(posedge wclk) begin
    if (wen_in)
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

  always @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && waddr_in == raddr_in)
        rdata_out <= {64{1'bx}};
      else begin
        read_word = mem[raddr_in];
        if (stuck && raddr_in == stuck_address)
          read_word[stuck_bit] = stuck_value;
        rdata_out <= read_word;
      end
    end
  end

endmodule
