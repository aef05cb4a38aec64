// One culling lane: vertex unit, cull unit and the three cull-record files.
// Vertices and triangles flow through it independently. A vertex dealt on vin
// leaves on vout a fixed number of cycles later for the vertex write stage,
// which writes its cull record back through cr_* into every lane. An entry
// dealt on tin reads its three corners' records and leaves on rout, again at
// a fixed latency, because the lane never stalls.
module ccv_lane #(
  parameter int LANE      = 0,
  parameter int TAG_WIDTH = 8
) (
  input  logic                 clk,
  input  logic                 core_reset,
  input  logic                 test_enable,

  input  logic                 vin_valid,
  input  logic [5:0]           vin_slot,
  input  logic [127:0]         vin_position,
  input  logic [15:0]          vin_handle,

  input  logic [23:0]          vp_scale_x,
  input  logic [23:0]          vp_scale_y,
  input  logic [23:0]          vp_offset_x,
  input  logic [23:0]          vp_offset_y,

  output logic                 vout_valid,
  output logic [5:0]           vout_slot,
  output logic [63:0]          vout_record,
  output logic [255:0]         vout_attr,

  input  logic                 cr_wen,
  input  logic [5:0]           cr_waddr,
  input  logic [63:0]          cr_wdata,

  input  logic                 tin_valid,
  input  logic [1:0]           tin_kind,
  input  logic [17:0]          tin_slots,
  input  logic [3:0]           tin_cfg_type,
  input  logic [127:0]         tin_cfg_data,
  input  logic [TAG_WIDTH-1:0] tin_tag,

  output logic                 rout_valid,
  output logic [1:0]           rout_kind,
  output logic                 rout_survive,
  output logic [3:0]           rout_flags,
  output logic [17:0]          rout_slots,
  output logic [TAG_WIDTH-1:0] rout_tag,

  input  logic                 bist_en,
  input  logic                 bist_rd_en,
  input  logic [5:0]           bist_rd_addr,
  input  logic                 bist_wr_en,
  input  logic [5:0]           bist_wr_addr,
  input  logic                 bist_data,
  input  logic                 bist_check,
  input  logic                 bist_expect,
  output logic [2:0]           bist_fail
);

  // vin to vout takes 15 cycles and tin to rout 7 cycles
  localparam int VERTEX_LATENCY   = 15;
  localparam int TRIANGLE_LATENCY = 7;

  localparam logic [1:0] KIND_TRIANGLE = 2'd0;
  localparam logic [1:0] KIND_CONFIG   = 2'd1;

  // vertex path
  ccv_vertex_unit u_vertex (
    .clk          (clk),
    .core_reset   (core_reset),
    .test_enable  (test_enable),
    .vin_valid    (vin_valid),
    .vin_slot     (vin_slot),
    .vin_position (vin_position),
    .vin_handle   (vin_handle),
    .vp_scale_x   (vp_scale_x),
    .vp_scale_y   (vp_scale_y),
    .vp_offset_x  (vp_offset_x),
    .vp_offset_y  (vp_offset_y),
    .vout_valid   (vout_valid),
    .vout_slot    (vout_slot),
    .vout_record  (vout_record),
    .vout_attr    (vout_attr)
  );

  // address register
  logic                 address_valid;
  logic                 read_valid;
  logic                 address_clk;
  logic                 read_clk;
  logic                 address_config_clk;
  logic                 read_config_clk;
  logic                 address_config;
  logic [1:0]           address_kind;
  logic [17:0]          address_slots;
  logic [TAG_WIDTH-1:0] address_tag;
  logic [3:0]           address_config_type;
  logic [65:0]          address_config_data;
  logic [1:0]           read_kind;
  logic [17:0]          read_slots;
  logic [TAG_WIDTH-1:0] read_tag;
  logic [3:0]           read_config_type;
  logic [65:0]          read_config_data;
  logic                 read_enable;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      address_valid <= 1'b0;
      read_valid    <= 1'b0;
    end else begin
      address_valid <= tin_valid;
      read_valid    <= address_valid;
    end
  end

  assign address_config = address_valid && address_kind == KIND_CONFIG;

  ccv_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (tin_valid),
    .test_enable (test_enable),
    .gated_clk   (address_clk)
  );

  ccv_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (address_valid),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  ccv_clock_gate u_address_config_gate (
    .clk         (clk),
    .enable      (tin_valid && tin_kind == KIND_CONFIG),
    .test_enable (test_enable),
    .gated_clk   (address_config_clk)
  );

  ccv_clock_gate u_read_config_gate (
    .clk         (clk),
    .enable      (address_config),
    .test_enable (test_enable),
    .gated_clk   (read_config_clk)
  );

  always_ff @(posedge address_clk) begin
    address_kind  <= tin_kind;
    address_slots <= tin_slots;
    address_tag   <= tin_tag;
  end

  always_ff @(posedge address_config_clk) begin
    address_config_type <= tin_cfg_type;
    address_config_data <= tin_cfg_data[65:0];
  end

  // cull-record read, data registered in the macro
  always_ff @(posedge read_clk) begin
    read_kind  <= address_kind;
    read_slots <= address_slots;
    read_tag   <= address_tag;
  end

  always_ff @(posedge read_config_clk) begin
    read_config_type <= address_config_type;
    read_config_data <= address_config_data;
  end

  assign read_enable = address_valid && address_kind == KIND_TRIANGLE;

  logic [63:0] record [3];

  for (genvar c = 0; c < 3; c++) begin : corner
    ccv_rf_64x64 u_record (
      .clk          (clk),
      .test_enable  (test_enable),
      .rd_en        (read_enable),
      .rd_addr      (address_slots[6*c+5 -: 6]),
      .rd_data      (record[c]),
      .wr_en        (cr_wen),
      .wr_addr      (cr_waddr),
      .wr_data      (cr_wdata),
      .bist_en      (bist_en),
      .bist_rd_en   (bist_rd_en),
      .bist_rd_addr (bist_rd_addr),
      .bist_wr_en   (bist_wr_en),
      .bist_wr_addr (bist_wr_addr),
      .bist_data    (bist_data),
      .bist_check   (bist_check),
      .bist_expect  (bist_expect),
      .bist_fail    (bist_fail[c])
    );
  end

  // triangle path
  ccv_cull_unit #(
    .TAG_WIDTH (TAG_WIDTH)
  ) u_cull (
    .clk               (clk),
    .core_reset        (core_reset),
    .test_enable       (test_enable),
    .entry_valid       (read_valid),
    .entry_kind        (read_kind),
    .entry_slots       (read_slots),
    .entry_tag         (read_tag),
    .entry_config_type (read_config_type),
    .entry_config_data (read_config_data),
    .record0           (record[0]),
    .record1           (record[1]),
    .record2           (record[2]),
    .rout_valid        (rout_valid),
    .rout_kind         (rout_kind),
    .rout_survive      (rout_survive),
    .rout_flags        (rout_flags),
    .rout_slots        (rout_slots),
    .rout_tag          (rout_tag)
  );

endmodule
