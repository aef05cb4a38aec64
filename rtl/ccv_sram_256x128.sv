// 256x128 single-port SRAM with its BIST port
module ccv_sram_256x128 (
  input  logic         clk,
  input  logic         test_enable,

  input  logic         en,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wr_data,
  output logic [127:0] rd_data,

  input  logic         bist_en,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic         bist_data,
  input  logic         bist_check,
  input  logic         bist_expect,
  output logic         bist_fail
);

  logic         macro_ce;
  logic         macro_we;
  logic [7:0]   macro_addr;
  logic [127:0] macro_wdata;

  // BIST port select
  assign macro_ce    = bist_en ? bist_ce : en;
  assign macro_we    = bist_en ? bist_we : we;
  assign macro_addr  = bist_en ? bist_addr : addr;
  assign macro_wdata = bist_en ? {128{bist_data}} : wr_data;

  // The macro's clock pin draws its full internal power on every edge
  logic macro_clk;

  ccv_clock_gate u_gate (
    .clk        (clk),
    .enable     (macro_ce),
    .test_enable(test_enable),
    .gated_clk  (macro_clk)
  );

  fakeram_256x128 u_macro (
    .clk    (macro_clk),
    .ce_in  (macro_ce),
    .we_in  (macro_we),
    .addr_in(macro_addr),
    .wd_in  (macro_wdata),
    .rd_out (rd_data)
  );

  always_ff @(posedge clk) begin
    bist_fail <= bist_check && (rd_data != {128{bist_expect}});
  end

endmodule
