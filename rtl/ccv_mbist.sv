// March C- memory BIST over every register file and both index-queue SRAMs.
// A request from the TAP starts a run once the core is idle, and two
// sequencers then test the 1R1W files and the single-port SRAMs side by side.
// Each wrapper compares its own read data and returns a fail bit, and the
// lowest-numbered macro among the first to fail is recorded. At the end
// control gets a one-cycle clear and done holds until the request falls,
// while a request that falls during the run ends it with the clear alone.
module ccv_mbist #(
  parameter int LANES = 2
) (
  input  logic                 clk,
  input  logic                 core_reset,

  input  logic                 bist_request,
  input  logic                 core_idle,
  output logic                 bist_active,
  output logic                 bist_clear,

  output logic                 rf_bist_rd_en,
  output logic [5:0]           rf_bist_rd_addr,
  output logic                 rf_bist_wr_en,
  output logic [5:0]           rf_bist_wr_addr,
  output logic                 rf_bist_data,
  output logic                 rf_bist_check,
  output logic                 rf_bist_expect,

  output logic                 sram_bist_ce,
  output logic                 sram_bist_we,
  output logic [7:0]           sram_bist_addr,
  output logic                 sram_bist_data,
  output logic                 sram_bist_check,
  output logic                 sram_bist_expect,

  input  logic [3*LANES+13:0]  bist_fail,
  output logic                 bist_done,
  output logic                 bist_pass,
  output logic [4:0]           bist_fail_macro
);

  localparam int         MACROS  = 3 * LANES + 14;
  localparam logic [4:0] NO_FAIL = 5'd31;

  // The fail bit of the last read is recorded in the third drain cycle,
  // after the bus register, the macro read, the wrapper compare and the fail
  // input register, so the drain lasts exactly three cycles.
  localparam logic [2:0] DRAIN_LAST = 3'd2;

  typedef enum logic [2:0] {
    IDLE,
    RUN,
    DRAIN,
    CLEAR,
    DONE
  } bist_state_t;

  bist_state_t        state;
  bist_state_t        state_next;
  logic               request_synced;
  logic               start;
  logic               completed;
  logic [2:0]         drain_count;
  logic               rf_running;
  logic               sram_running;
  logic [MACROS-1:0]  fail_registered;
  logic               recording;
  logic               failed;
  logic [4:0]         lowest_fail;

  // Request from the TCK domain
  ccv_sync #(
    .WIDTH(1)
  ) u_request_sync (
    .clk(clk),
    .d  (bist_request),
    .q  (request_synced)
  );

  // Run control
  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (request_synced && core_idle)
          state_next = RUN;
      end
      RUN: begin
        if (!request_synced)
          state_next = CLEAR;
        else if (!rf_running && !sram_running)
          state_next = DRAIN;
      end
      DRAIN: begin
        if (!request_synced || drain_count == DRAIN_LAST)
          state_next = CLEAR;
      end
      CLEAR: begin
        state_next = completed ? DONE : IDLE;
      end
      DONE: begin
        if (!request_synced)
          state_next = IDLE;
      end
    endcase
  end

  assign start = (state == IDLE) && (state_next == RUN);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      state       <= IDLE;
      bist_active <= 1'b0;
      bist_clear  <= 1'b0;
      bist_done   <= 1'b0;
      completed   <= 1'b0;
      drain_count <= '0;
    end else begin
      state       <= state_next;
      bist_active <= (state_next == RUN) || (state_next == DRAIN) || (state_next == CLEAR);
      bist_clear  <= (state_next == CLEAR);
      bist_done   <= (state_next == DONE);
      if (start)
        completed <= 1'b0;
      else if (state == DRAIN && state_next == CLEAR)
        completed <= request_synced;
      if (state == DRAIN)
        drain_count <= drain_count + 1'b1;
      else
        drain_count <= '0;
    end
  end

  // Register-file sequencer
  ccv_mbist_march #(
    .ADDR_WIDTH (6),
    .SINGLE_PORT(1'b0)
  ) u_rf_march (
    .clk         (clk),
    .core_reset  (core_reset),
    .start       (start),
    .abort       (!request_synced),
    .running     (rf_running),
    .access      (),
    .rd_en       (rf_bist_rd_en),
    .rd_addr     (rf_bist_rd_addr),
    .wr_en       (rf_bist_wr_en),
    .wr_addr     (rf_bist_wr_addr),
    .data        (rf_bist_data),
    .check       (rf_bist_check),
    .expect_value(rf_bist_expect)
  );

  // SRAM sequencer
  ccv_mbist_march #(
    .ADDR_WIDTH (8),
    .SINGLE_PORT(1'b1)
  ) u_sram_march (
    .clk         (clk),
    .core_reset  (core_reset),
    .start       (start),
    .abort       (!request_synced),
    .running     (sram_running),
    .access      (sram_bist_ce),
    .rd_en       (),
    .rd_addr     (sram_bist_addr),
    .wr_en       (sram_bist_we),
    .wr_addr     (),
    .data        (sram_bist_data),
    .check       (sram_bist_check),
    .expect_value(sram_bist_expect)
  );

  // Fail bits from the wrappers
  always_ff @(posedge clk) begin
    if (core_reset)
      fail_registered <= '0;
    else
      fail_registered <= bist_fail;
  end

  always_comb begin
    lowest_fail = NO_FAIL;
    for (int i = MACROS - 1; i >= 0; i--) begin
      if (fail_registered[i])
        lowest_fail = 5'(i);
    end
  end

  // First failing macro and result
  assign recording = (state == RUN) || (state == DRAIN);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      failed          <= 1'b0;
      bist_fail_macro <= NO_FAIL;
      bist_pass       <= 1'b0;
    end else if (start) begin
      failed          <= 1'b0;
      bist_fail_macro <= NO_FAIL;
      bist_pass       <= 1'b0;
    end else begin
      if (recording && !failed && fail_registered != '0) begin
        failed          <= 1'b1;
        bist_fail_macro <= lowest_fail;
      end
      if (state == CLEAR && completed)
        bist_pass <= !failed;
    end
  end

  // completed takes the request only as the drain ends, so it is low through
  // the drain. Set any earlier, it reaches no port unless the request falls in
  // the last two drain cycles.
  always_ff @(posedge clk) begin
    if (!core_reset && state == DRAIN) begin
      assert (!completed);
    end
  end

  // The compare of a read reaches fail_registered two cycles after its check
  // pulse, so the last reads of a run report in the drain and must be recorded
  // there. No stuck-at fault shows first in those reads, so the bench cannot.
  always_ff @(posedge clk) begin
    if (!core_reset && !$past(core_reset) && !$past(core_reset, 2) && request_synced
        && $past(rf_bist_check || sram_bist_check, 2)) begin
      assert (recording);
    end
  end

  // A 1R1W returns X when one address is read and written in one cycle
  always_ff @(posedge clk) begin
    if (!core_reset && rf_bist_rd_en && rf_bist_wr_en)
      assert (rf_bist_rd_addr != rf_bist_wr_addr);
  end

endmodule
