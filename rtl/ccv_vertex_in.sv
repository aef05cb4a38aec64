// Vertex return: the vtx_* pin registers, the credit counter and the viewport
// registers of the vertex units. Each vertex goes from the pin register to the
// next lane in turn, which never stalls, so the input buffer is the pin
// register and a credit goes back for every vertex the cycle after it arrives.
// The counter starts at eight, so the first eight cycles after reset hand out
// every credit.
module ccv_vertex_in #(
  parameter int LANES = 2
) (
  input  logic             clk,
  input  logic             core_reset,
  input  logic             test_enable,

  input  logic             vtx_valid,
  input  logic [5:0]       vtx_slot,
  input  logic [127:0]     vtx_position,
  input  logic [15:0]      vtx_handle,
  output logic             vtx_credit,

  input  logic             viewport_load,
  input  logic [95:0]      viewport_data,

  output logic [LANES-1:0] vin_valid,
  output logic [5:0]       vin_slot,
  output logic [127:0]     vin_position,
  output logic [15:0]      vin_handle,

  output logic [23:0]      vp_scale_x,
  output logic [23:0]      vp_scale_y,
  output logic [23:0]      vp_offset_x,
  output logic [23:0]      vp_offset_y
);

  localparam logic [23:0] ONE = 24'h000100;

  // Pin registers
  logic pin_valid;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= vtx_valid;
    end
  end

  // vtx_valid opens a clock gate rather than 150 load enables, because it
  // arrives late at the pin
  logic pin_clk;

  ccv_clock_gate u_pin_gate (
    .clk        (clk),
    .enable     (vtx_valid),
    .test_enable(test_enable),
    .gated_clk  (pin_clk)
  );

  always_ff @(posedge pin_clk) begin
    vin_slot     <= vtx_slot;
    vin_position <= vtx_position;
    vin_handle   <= vtx_handle;
  end

  // Deal to the lanes in turn
  logic [1:0] turn;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      turn <= '0;
    end else if (pin_valid) begin
      turn <= (turn == 2'(LANES - 1)) ? 2'd0 : turn + 2'd1;
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      vin_valid[l] = pin_valid && (turn == 2'(l));
    end
  end

  // Credits
  logic [3:0] owed;
  logic       give;

  assign give = owed != '0;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      owed       <= 4'd8;
      vtx_credit <= 1'b0;
    end else begin
      owed       <= owed - 4'(give) + 4'(pin_valid);
      vtx_credit <= give;
    end
  end

  // Viewport
  always_ff @(posedge clk) begin
    if (core_reset) begin
      vp_scale_x  <= ONE;
      vp_scale_y  <= ONE;
      vp_offset_x <= '0;
      vp_offset_y <= '0;
    end else if (viewport_load) begin
      vp_scale_x  <= viewport_data[23:0];
      vp_scale_y  <= viewport_data[47:24];
      vp_offset_x <= viewport_data[71:48];
      vp_offset_y <= viewport_data[95:72];
    end
  end

  always_ff @(posedge clk) begin
    if (!core_reset) begin
      assert (owed <= 4'd8);
    end
  end

endmodule
