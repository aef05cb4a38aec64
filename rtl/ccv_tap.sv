// IEEE 1149.1 test access port with IDCODE, BYPASS, SCAN and BIST.
// The controller and the shift registers run on the rising edge of TCK, and
// the instruction, test mode, BIST request and TDO change on the falling edge.
// BIST status comes from the core clock, so done passes a synchronizer, and
// pass and the failing macro are loaded only while the synchronized done is
// high.
module ccv_tap (
  input  logic       jtag_tck,
  input  logic       jtag_tms,
  input  logic       jtag_tdi,
  output logic       jtag_tdo,
  input  logic       jtag_trst_n,

  output logic       test_mode,
  output logic       bist_request,
  input  logic       bist_done,
  input  logic       bist_pass,
  input  logic [4:0] bist_fail_macro
);

  localparam logic [3:0]  IR_CAPTURE = 4'b0001;
  localparam logic [3:0]  IR_IDCODE  = 4'h1;
  localparam logic [3:0]  IR_SCAN    = 4'h8;
  localparam logic [3:0]  IR_BIST    = 4'h9;
  localparam logic [31:0] IDCODE     = 32'h3C5C_0001;
  localparam logic [4:0]  NO_FAIL    = 5'd31;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET = 4'hF,
    RUN_TEST_IDLE    = 4'hC,
    SELECT_DR_SCAN   = 4'h7,
    CAPTURE_DR       = 4'h6,
    SHIFT_DR         = 4'h2,
    EXIT1_DR         = 4'h1,
    PAUSE_DR         = 4'h3,
    EXIT2_DR         = 4'h0,
    UPDATE_DR        = 4'h5,
    SELECT_IR_SCAN   = 4'h4,
    CAPTURE_IR       = 4'hE,
    SHIFT_IR         = 4'hA,
    EXIT1_IR         = 4'h9,
    PAUSE_IR         = 4'hB,
    EXIT2_IR         = 4'h8,
    UPDATE_IR        = 4'hD
  } tap_state_t;

  tap_state_t  state;
  tap_state_t  state_next;
  logic [3:0]  ir_shift;
  logic [3:0]  instruction;
  logic [31:0] dr_shift;
  logic        done_synced;
  logic        status_valid;
  logic        status_pass;
  logic [4:0]  status_macro;
  logic [7:0]  bist_capture;
  logic [3:0]  version;

  // Version field, one revision cell a bit
  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_version
    ccv_revision_bit #(.VALUE(IDCODE[28 + bit_index])) u_revision (
      .value(version[bit_index])
    );
  end

  // State transitions
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = jtag_tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = jtag_tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   state_next = jtag_tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR:       state_next = jtag_tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = jtag_tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = jtag_tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = jtag_tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = jtag_tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = jtag_tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   state_next = jtag_tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = jtag_tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = jtag_tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = jtag_tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = jtag_tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = jtag_tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = jtag_tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n)
      state <= TEST_LOGIC_RESET;
    else
      state <= state_next;
  end

  // Instruction shift register
  always_ff @(posedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n)
      ir_shift <= IR_CAPTURE;
    else if (state == CAPTURE_IR)
      ir_shift <= IR_CAPTURE;
    else if (state == SHIFT_IR)
      ir_shift <= {jtag_tdi, ir_shift[3:1]};
  end

  // Instruction and test mode
  always_ff @(negedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      instruction <= IR_IDCODE;
      test_mode   <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= IR_IDCODE;
      test_mode   <= 1'b0;
    end else if (state == UPDATE_IR) begin
      instruction <= ir_shift;
      test_mode   <= (ir_shift == IR_SCAN);
    end
  end

  // BIST status from the core clock
  ccv_sync #(
    .WIDTH(1)
  ) u_done_sync (
    .clk(jtag_tck),
    .d  (bist_done),
    .q  (done_synced)
  );

  // Pass and the macro number are loaded once, at the first TCK edge at which
  // the synchronized done is high, when they have been steady for two TCK
  // edges. A core reset clears them while done_synced still reads high, so
  // they must not be loaded again while it stays high.
  always_ff @(posedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      status_valid <= 1'b0;
      status_pass  <= 1'b0;
      status_macro <= NO_FAIL;
    end else begin
      status_valid <= done_synced;
      if (done_synced && !status_valid) begin
        status_pass  <= bist_pass;
        status_macro <= bist_fail_macro;
      end
    end
  end

  assign bist_capture[0]   = bist_request;
  assign bist_capture[1]   = status_valid;
  assign bist_capture[2]   = status_valid & status_pass;
  assign bist_capture[7:3] = status_valid ? status_macro : NO_FAIL;

  // Data registers share one shift register, each with its own length
  always_ff @(posedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      dr_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      case (instruction)
        IR_IDCODE: dr_shift <= {version, IDCODE[27:0]};
        IR_BIST:   dr_shift <= {24'd0, bist_capture};
        default:   dr_shift <= '0;
      endcase
    end else if (state == SHIFT_DR) begin
      case (instruction)
        IR_IDCODE: dr_shift       <= {jtag_tdi, dr_shift[31:1]};
        IR_BIST:   dr_shift[7:0]  <= {jtag_tdi, dr_shift[7:1]};
        default:   dr_shift[0]    <= jtag_tdi;
      endcase
    end
  end

  // BIST request
  always_ff @(negedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n)
      bist_request <= 1'b0;
    else if (state == TEST_LOGIC_RESET)
      bist_request <= 1'b0;
    else if (state == UPDATE_DR && instruction == IR_BIST)
      bist_request <= dr_shift[0];
  end

  // Test data out
  always_ff @(negedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n)
      jtag_tdo <= 1'b0;
    else if (state == SHIFT_IR)
      jtag_tdo <= ir_shift[0];
    else if (state == SHIFT_DR)
      jtag_tdo <= dr_shift[0];
    else
      jtag_tdo <= 1'b0;
  end

  // Checks
  // The BIST status is never 1 while jtag_trst_n is low. No capture comes
  // soon enough after the reset to show a missing reset, so this check does.
  // It looks on the falling edge, after a rising one has applied a reset that
  // was already low at power-up, and lets an unknown value at power-up pass.
  always_ff @(negedge jtag_tck) begin
    if (!jtag_trst_n) begin
      assert (status_valid !== 1'b1 && status_pass !== 1'b1);
    end
  end

endmodule
