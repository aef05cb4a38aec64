// Pipeline delay of a word, one register per stage clock
module ccv_delay_line #(
  parameter int WIDTH  = 8,
  parameter int STAGES = 2
) (
  input  logic [STAGES-1:0] stage_clk,
  input  logic [WIDTH-1:0]  d,
  output logic [WIDTH-1:0]  q
);

  for (genvar k = 0; k < STAGES; k++) begin : stage
    logic [WIDTH-1:0] value;
    if (k == 0) begin : first
      always_ff @(posedge stage_clk[k]) begin
        value <= d;
      end
    end else begin : later
      always_ff @(posedge stage_clk[k]) begin
        value <= stage[k-1].value;
      end
    end
  end

  assign q = stage[STAGES-1].value;

endmodule
