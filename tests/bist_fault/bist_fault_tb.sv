// Memory BIST through the TAP with a stuck cell planted in chosen macros
`timescale 1ns/100fs
module bist_fault_tb;

  localparam int         LANES     = 2;
  localparam int         RF_COUNT  = 3 * LANES + 12;
  localparam int         MACROS    = RF_COUNT + 2;
  localparam logic [3:0] IR_BIST   = 4'h9;
  localparam int         MAX_POLLS = 40;

  // Clocks and resets
  logic clk = 1'b0;
  logic core_reset = 1'b1;
  logic tck = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic trst_n = 1'b1;
  logic core_idle = 1'b0;

  always #0.3545 clk = !clk;

  // Design under test
  logic                tdo;
  logic                test_mode;
  logic                bist_request;
  logic                bist_done;
  logic                bist_pass;
  logic [4:0]          bist_fail_macro;
  logic                bist_active;
  logic                bist_clear;
  logic                rf_bist_rd_en;
  logic [5:0]          rf_bist_rd_addr;
  logic                rf_bist_wr_en;
  logic [5:0]          rf_bist_wr_addr;
  logic                rf_bist_data;
  logic                rf_bist_check;
  logic                rf_bist_expect;
  logic                sram_bist_ce;
  logic                sram_bist_we;
  logic [7:0]          sram_bist_addr;
  logic                sram_bist_data;
  logic                sram_bist_check;
  logic                sram_bist_expect;
  logic [MACROS-1:0]   bist_fail;

  ccv_tap u_tap (
    .jtag_tck       (tck),
    .jtag_tms       (tms),
    .jtag_tdi       (tdi),
    .jtag_tdo       (tdo),
    .jtag_trst_n    (trst_n),
    .test_mode      (test_mode),
    .bist_request   (bist_request),
    .bist_done      (bist_done),
    .bist_pass      (bist_pass),
    .bist_fail_macro(bist_fail_macro)
  );

  ccv_mbist #(
    .LANES(LANES)
  ) u_mbist (
    .clk             (clk),
    .core_reset      (core_reset),
    .bist_request    (bist_request),
    .core_idle       (core_idle),
    .bist_active     (bist_active),
    .bist_clear      (bist_clear),
    .rf_bist_rd_en   (rf_bist_rd_en),
    .rf_bist_rd_addr (rf_bist_rd_addr),
    .rf_bist_wr_en   (rf_bist_wr_en),
    .rf_bist_wr_addr (rf_bist_wr_addr),
    .rf_bist_data    (rf_bist_data),
    .rf_bist_check   (rf_bist_check),
    .rf_bist_expect  (rf_bist_expect),
    .sram_bist_ce    (sram_bist_ce),
    .sram_bist_we    (sram_bist_we),
    .sram_bist_addr  (sram_bist_addr),
    .sram_bist_data  (sram_bist_data),
    .sram_bist_check (sram_bist_check),
    .sram_bist_expect(sram_bist_expect),
    .bist_fail       (bist_fail),
    .bist_done       (bist_done),
    .bist_pass       (bist_pass),
    .bist_fail_macro (bist_fail_macro)
  );

  // Faults from the plusargs: +fault=none, rf7, sram19 or several
  string fault;
  int    expect_macro;

  initial begin
    if (!$value$plusargs("fault=%s", fault))
      fault = "none";
  end

  // Register files, numbered as the BIST numbers them
  for (genvar i = 0; i < RF_COUNT; i++) begin : g_rf
    logic [63:0] rd_data;

    ccv_rf_64x64 u_rf (
      .test_enable (1'b0),
      .clk         (clk),
      .rd_en       (1'b0),
      .rd_addr     (6'd0),
      .rd_data     (rd_data),
      .wr_en       (1'b0),
      .wr_addr     (6'd0),
      .wr_data     (64'd0),
      .bist_en     (bist_active),
      .bist_rd_en  (rf_bist_rd_en),
      .bist_rd_addr(rf_bist_rd_addr),
      .bist_wr_en  (rf_bist_wr_en),
      .bist_wr_addr(rf_bist_wr_addr),
      .bist_data   (rf_bist_data),
      .bist_check  (rf_bist_check),
      .bist_expect (rf_bist_expect),
      .bist_fail   (bist_fail[i])
    );

    initial begin
      #1;
      // Cell 37 bit 13 stuck at 1 in macro 7
      if ((fault == "rf7" || fault == "several") && i == 7) begin
        u_rf.u_macro.stuck_address = 6'd37;
        u_rf.u_macro.stuck_bit     = 6'd13;
        u_rf.u_macro.stuck_value   = 1'b1;
        u_rf.u_macro.stuck         = 1'b1;
      end
      // Cell 3 bit 60 stuck at 1 in macros 12 and 15, which fail together
      // and before macro 7
      if (fault == "several" && (i == 12 || i == 15)) begin
        u_rf.u_macro.stuck_address = 6'd3;
        u_rf.u_macro.stuck_bit     = 6'd60;
        u_rf.u_macro.stuck_value   = 1'b1;
        u_rf.u_macro.stuck         = 1'b1;
      end
    end
  end

  // Index-queue SRAMs
  for (genvar q = 0; q < 2; q++) begin : g_sram
    logic [127:0] rd_data;

    ccv_sram_256x128 u_sram (
      .test_enable (1'b0),
      .clk        (clk),
      .en         (1'b0),
      .we         (1'b0),
      .addr       (8'd0),
      .wr_data    (128'd0),
      .rd_data    (rd_data),
      .bist_en    (bist_active),
      .bist_ce    (sram_bist_ce),
      .bist_we    (sram_bist_we),
      .bist_addr  (sram_bist_addr),
      .bist_data  (sram_bist_data),
      .bist_check (sram_bist_check),
      .bist_expect(sram_bist_expect),
      .bist_fail  (bist_fail[RF_COUNT+q])
    );

    initial begin
      #1;
      // Cell 200 bit 100 stuck at 0 in macro 19
      if (fault == "sram19" && q == 1) begin
        u_sram.u_macro.stuck_address = 8'd200;
        u_sram.u_macro.stuck_bit     = 7'd100;
        u_sram.u_macro.stuck_value   = 1'b0;
        u_sram.u_macro.stuck         = 1'b1;
      end
    end
  end

  // Checks on the memory bus
  int errors = 0;
  int clear_pulses = 0;
  int active_cycles = 0;

  always @(posedge clk) begin
    if (!core_reset) begin
      if (rf_bist_rd_en && rf_bist_wr_en && rf_bist_rd_addr == rf_bist_wr_addr) begin
        $display("ERROR: register file read and write of address %0d in one cycle", rf_bist_rd_addr);
        errors++;
      end
      if (bist_clear)
        clear_pulses++;
      if (bist_clear && !bist_active) begin
        $display("ERROR: clear outside the run");
        errors++;
      end
      if (bist_active)
        active_cycles++;
    end
  end

  // JTAG access, TMS and TDI change while TCK is low
  task automatic tap_clock(input logic tms_value, input logic tdi_value, output logic tdo_value);
    tms = tms_value;
    tdi = tdi_value;
    #10;
    tdo_value = tdo;
    tck = 1'b1;
    #10;
    tck = 1'b0;
  endtask

  task automatic tap_move(input logic tms_value);
    logic ignored;
    tap_clock(tms_value, 1'b0, ignored);
  endtask

  task automatic tap_instruction(input logic [3:0] value);
    logic ignored;
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int i = 0; i < 4; i++)
      tap_clock(i == 3, value[i], ignored);
    tap_move(1'b1);
    tap_move(1'b0);
  endtask

  task automatic tap_bist_register(input logic [7:0] value, output logic [7:0] captured);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int i = 0; i < 8; i++)
      tap_clock(i == 7, value[i], captured[i]);
    tap_move(1'b1);
    tap_move(1'b0);
  endtask

  // Test sequence
  logic [7:0] status;
  realtime    run_start;
  realtime    run_end;
  int         polls;

  initial begin
    #2;
    if (fault == "none")
      expect_macro = 31;
    else if (fault == "rf7")
      expect_macro = 7;
    else if (fault == "sram19")
      expect_macro = 19;
    else if (fault == "several")
      expect_macro = 12;
    else
      $fatal(1, "unknown fault %s", fault);

    // Resets
    trst_n = 1'b0;
    #30;
    trst_n = 1'b1;
    repeat (10) @(posedge clk);
    core_reset <= 1'b0;
    tap_move(1'b0);

    // Request while the core is busy, then let it go idle
    tap_instruction(IR_BIST);
    tap_bist_register(8'h01, status);
    if (status !== 8'hF8) begin
      $display("ERROR: status before the request %h, expected f8", status);
      errors++;
    end
    repeat (200) @(posedge clk);
    if (bist_active || clear_pulses != 0) begin
      $display("ERROR: BIST started while the core was busy");
      errors++;
    end
    @(posedge clk);
    core_idle <= 1'b1;
    @(posedge bist_active);
    run_start = $realtime;
    @(posedge bist_done);
    run_end = $realtime;
    core_idle <= 1'b0;

    // Poll the status register until done shows
    polls = 0;
    do begin
      tap_bist_register(8'h01, status);
      polls++;
    end while (!status[1] && polls < MAX_POLLS);

    $display("fault %s: status %h, done %0d pass %0d first fail %0d, %0d cycles active",
             fault, status, status[1], status[2], status[7:3], active_cycles);
    $display("active from start to done: %.1f ns", run_end - run_start);
    if (status[0] !== 1'b1 || status[1] !== 1'b1) begin
      $display("ERROR: request or done not seen");
      errors++;
    end
    if (status[2] !== (expect_macro == 31)) begin
      $display("ERROR: pass %b, expected %b", status[2], expect_macro == 31);
      errors++;
    end
    if (status[7:3] !== 5'(expect_macro)) begin
      $display("ERROR: failing macro %0d, expected %0d", status[7:3], expect_macro);
      errors++;
    end
    if (clear_pulses != 1 || bist_active) begin
      $display("ERROR: %0d clear pulses, active %b at the end", clear_pulses, bist_active);
      errors++;
    end

    // Dropping the request takes done away
    tap_bist_register(8'h00, status);
    repeat (10) tap_move(1'b0);
    tap_bist_register(8'h00, status);
    if (status !== 8'hF8 || bist_done) begin
      $display("ERROR: status after the request fell %h, expected f8", status);
      errors++;
    end

    // A request that falls during a run aborts it, with one more clear
    core_idle <= 1'b1;
    tap_bist_register(8'h01, status);
    wait (bist_active);
    repeat (500) @(posedge clk);
    tap_bist_register(8'h00, status);
    repeat (200) @(posedge clk);
    if (bist_active || bist_done || clear_pulses != 2) begin
      $display("ERROR: abort left active %b done %b after %0d clear pulses", bist_active, bist_done, clear_pulses);
      errors++;
    end

    if (errors != 0)
      $fatal(1, "BIST FAULT FAIL (%s): %0d errors", fault, errors);
    $display("BIST FAULT PASS (%s)", fault);
    $finish;
  end

  // Watchdog
  initial begin
    #100000;
    $fatal(1, "BIST FAULT FAIL (%s): watchdog", fault);
  end

endmodule
