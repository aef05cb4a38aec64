// Vertex write: registers the one vertex result that the lanes give in a
// cycle and writes it into every copy of its slot, the cull-record files of
// all lanes and the twelve attribute files, in the same cycle. The slot is
// valid from the next cycle on, so no file is read at the address it is
// writing.
module ccv_vertex_write #(
  parameter int LANES = 2
) (
  input  logic                 clk,
  input  logic                 core_reset,
  input  logic                 test_enable,

  input  logic [LANES-1:0]     vout_valid,
  input  logic [6*LANES-1:0]   vout_slot,
  input  logic [64*LANES-1:0]  vout_record,
  input  logic [256*LANES-1:0] vout_attr,

  output logic                 cr_wen,
  output logic [5:0]           cr_waddr,
  output logic [63:0]          cr_wdata,

  output logic                 attr_wen,
  output logic [5:0]           attr_waddr,
  output logic [255:0]         attr_wdata,

  output logic                 done_valid,
  output logic [5:0]           done_slot
);

  // Merge the lanes
  logic         any_valid;
  logic [5:0]   merged_slot;
  logic [63:0]  merged_record;
  logic [255:0] merged_attr;

  always_comb begin
    any_valid     = |vout_valid;
    merged_slot   = '0;
    merged_record = '0;
    merged_attr   = '0;
    for (int l = 0; l < LANES; l++) begin
      if (vout_valid[l]) begin
        merged_slot   = merged_slot | vout_slot[6*l +: 6];
        merged_record = merged_record | vout_record[64*l +: 64];
        merged_attr   = merged_attr | vout_attr[256*l +: 256];
      end
    end
  end

  // Write register
  logic gated_clk;

  ccv_clock_gate u_write_gate (
    .clk        (clk),
    .enable     (any_valid),
    .test_enable(test_enable),
    .gated_clk  (gated_clk)
  );

  always_ff @(posedge clk) begin
    if (core_reset) begin
      cr_wen <= 1'b0;
    end else begin
      cr_wen <= any_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    cr_waddr   <= merged_slot;
    cr_wdata   <= merged_record;
    attr_wdata <= merged_attr;
  end

  assign attr_wen   = cr_wen;
  assign attr_waddr = cr_waddr;

  // The lookup sets the slot valid at the edge that ends the write, so the
  // first read of the slot comes in a later cycle
  assign done_valid = cr_wen;
  assign done_slot  = cr_waddr;

  // Checks
  always_ff @(posedge clk) begin
    if (!core_reset) begin
      assert ((vout_valid & (vout_valid - 1'b1)) == '0);
    end
  end

endmodule
