// 64x64 1R1W register file with its BIST port
module ccv_rf_64x64 (
  input  logic        clk,
  input  logic        test_enable,

  input  logic        rd_en,
  input  logic [5:0]  rd_addr,
  output logic [63:0] rd_data,
  input  logic        wr_en,
  input  logic [5:0]  wr_addr,
  input  logic [63:0] wr_data,

  input  logic        bist_en,
  input  logic        bist_rd_en,
  input  logic [5:0]  bist_rd_addr,
  input  logic        bist_wr_en,
  input  logic [5:0]  bist_wr_addr,
  input  logic        bist_data,
  input  logic        bist_check,
  input  logic        bist_expect,
  output logic        bist_fail
);

  logic        macro_ren;
  logic        macro_wen;
  logic [5:0]  macro_raddr;
  logic [5:0]  macro_waddr;
  logic [63:0] macro_wdata;

  // BIST port select
  assign macro_ren   = bist_en ? bist_rd_en : rd_en;
  assign macro_wen   = bist_en ? bist_wr_en : wr_en;
  assign macro_raddr = bist_en ? bist_rd_addr : rd_addr;
  assign macro_waddr = bist_en ? bist_wr_addr : wr_addr;
  assign macro_wdata = bist_en ? {64{bist_data}} : wr_data;

  // The macro's clock pins draw their full internal power on every edge, so each port's clock
  // runs only in cycles that use the port.
  logic read_clk;
  logic write_clk;

  ccv_clock_gate u_read_gate (
    .clk        (clk),
    .enable     (macro_ren),
    .test_enable(test_enable),
    .gated_clk  (read_clk)
  );

  ccv_clock_gate u_write_gate (
    .clk        (clk),
    .enable     (macro_wen),
    .test_enable(test_enable),
    .gated_clk  (write_clk)
  );

  fakeregfile_64x64 u_macro (
    .rclk      (read_clk),
    .ren_in    (macro_ren),
    .raddr_in  (macro_raddr),
    .rdata_out (rd_data),
    .wclk      (write_clk),
    .wen_in    (macro_wen),
    .waddr_in  (macro_waddr),
    .wdata_in  (macro_wdata),
    .wmask_in  ({64{1'b1}})
  );

  // Compare at the macro and register the result, so that only one bit per
  // macro travels to the BIST controller.
  always_ff @(posedge clk) begin
    bist_fail <= bist_check && (rd_data != {64{bist_expect}});
  end

endmodule
