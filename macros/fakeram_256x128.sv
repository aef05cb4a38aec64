// Behavioural model of the kit's 256x128 single-port SRAM, on the pins of its
// LEF and Liberty views. A write replaces the word (the kit's own model ORs
// it in). Read data is registered and holds when ce_in is low or a write
// takes the cycle.
module fakeram_256x128 (
  input  wire         clk,
  input  wire         ce_in,
  input  wire         we_in,
  input  wire [7:0]   addr_in,
  input  wire [127:0] wd_in,
  output reg  [127:0] rd_out
);

  reg [127:0] mem [0:255];
  reg [127:0] read_word;

  // A stuck read bit in every instance gives the BIST a failing macro to
  // report. It is off unless the run names this model in +macro_fault=sram.
  reg         stuck;
  reg [7:0]   stuck_address;
  reg [6:0]   stuck_bit;
  reg         stuck_value;
  string      fault_model;
  int         fault_setting;

  initial begin
    stuck         = 1'b0;
    stuck_address = 8'd200;
    stuck_bit     = 7'd100;
    stuck_value   = 1'b0;
    if ($value$plusargs("macro_fault=%s", fault_model))
      stuck = (fault_model == "sram");
    if ($value$plusargs("fault_address=%d", fault_setting))
      stuck_address = fault_setting[7:0];
    if ($value$plusargs("fault_bit=%d", fault_setting))
      stuck_bit = fault_setting[6:0];
    if ($value$plusargs("fault_value=%d", fault_setting))
      stuck_value = fault_setting[0];
  end

  always @(posedge clk) begin
    if (ce_in && we_in)
      mem[addr_in] <= wd_in;
    if (ce_in && !we_in) begin
      read_word = mem[addr_in];
      if (stuck && addr_in == stuck_address)
        read_word[stuck_bit] = stuck_value;
      rd_out <= read_word;
    end
  end

endmodule
