// Memory BIST of the whole block through its TAP, for the RTL or a netlist
`timescale 1ns/100fs

// Reads and writes of every macro while the BIST request is high, by instance
package bist_activity;
  int  reads [string];
  int  writes [string];
  int  words [string];
  bit  counting;
endpackage

module bist_macro_activity #(
  parameter int WORDS = 64
) (
  input wire read_clock,
  input wire read_enable,
  input wire write_clock,
  input wire write_enable
);

  string name;

  initial begin
    name = $sformatf("%m");
    bist_activity::reads[name] = 0;
    bist_activity::writes[name] = 0;
    bist_activity::words[name] = WORDS;
  end

  always @(posedge read_clock)
    if (bist_activity::counting && read_enable === 1'b1)
      bist_activity::reads[name]++;

  always @(posedge write_clock)
    if (bist_activity::counting && write_enable === 1'b1)
      bist_activity::writes[name]++;

endmodule

bind fakeregfile_64x64 bist_macro_activity #(.WORDS(64)) activity (
  .read_clock  (rclk),
  .read_enable (ren_in),
  .write_clock (wclk),
  .write_enable(wen_in)
);

bind fakeram_256x128 bist_macro_activity #(.WORDS(256)) activity (
  .read_clock  (clk),
  .read_enable (ce_in && !we_in),
  .write_clock (clk),
  .write_enable(ce_in && we_in)
);

module bist_netlist_tb;

  localparam logic [3:0]  IR_BIST   = 4'h9;
  localparam logic [31:0] IDCODE    = 32'h3C5C_0001;
  localparam int          MAX_POLLS = 100;

  // Clocks
  logic clk = 1'b0;
  logic tck = 1'b0;

  always #0.3545 clk = !clk;

  // Ports
  logic         rst_n = 1'b1;
  logic         jtag_trst_n = 1'b1;
  logic         jtag_tms = 1'b1;
  logic         jtag_tdi = 1'b0;
  wire          jtag_tdo;
  wire          cmd_ready;
  wire          miss_valid;
  wire  [31:0]  miss_index;
  wire  [5:0]   miss_slot;
  wire          vtx_credit;
  wire          tri_valid;
  wire  [767:0] tri_data;
  wire  [3:0]   tri_flags;
  wire  [15:0]  scan_out;

  ccv dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .cmd_valid   (1'b0),
    .cmd_ready   (cmd_ready),
    .cmd_config  (1'b0),
    .cmd_count   (3'd0),
    .cmd_data    (128'd0),
    .miss_valid  (miss_valid),
    .miss_ready  (1'b1),
    .miss_index  (miss_index),
    .miss_slot   (miss_slot),
    .vtx_valid   (1'b0),
    .vtx_slot    (6'd0),
    .vtx_position(128'd0),
    .vtx_handle  (16'd0),
    .vtx_credit  (vtx_credit),
    .tri_valid   (tri_valid),
    .tri_ready   (1'b1),
    .tri_data    (tri_data),
    .tri_flags   (tri_flags),
    .jtag_tck    (tck),
    .jtag_tms    (jtag_tms),
    .jtag_tdi    (jtag_tdi),
    .jtag_tdo    (jtag_tdo),
    .jtag_trst_n (jtag_trst_n),
    .scan_en     (1'b0),
    .scan_in     (16'd0),
    .scan_out    (scan_out)
  );

  // JTAG access, TMS and TDI change while TCK is low
  task automatic tap_clock(input logic tms_value, input logic tdi_value, output logic tdo_value);
    jtag_tms = tms_value;
    jtag_tdi = tdi_value;
    #10;
    tdo_value = jtag_tdo;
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

  task automatic tap_data(input int length, input logic [31:0] value, output logic [31:0] captured);
    captured = '0;
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int i = 0; i < length; i++)
      tap_clock(i == length - 1, value[i], captured[i]);
    tap_move(1'b1);
    tap_move(1'b0);
  endtask

  // BIST number of a macro from its instance name, as the plan's Memories table gives it
  function automatic int after(string name, string key);
    for (int i = 0; i + key.len() < name.len(); i++)
      if (name.substr(i, i + key.len() - 1) == key)
        return name.substr(i + key.len(), name.len() - 1).atoi();
    return -1;
  endfunction

  function automatic int macro_number(string name, int lanes);
    if (after(name, "u_record") >= 0 || after(name, "g_lane[") >= 0)
      return 3 * after(name, "g_lane[") + after(name, "corner[");
    if (after(name, "g_word[") >= 0)
      return 3 * lanes + 4 * after(name, "g_corner[") + after(name, "g_word[");
    return 3 * lanes + 12 + after(name, "g_sram[");
  endfunction

  // Test sequence
  logic [31:0] captured;
  logic [31:0] expected_idcode;
  int          polls;
  realtime     requested;
  realtime     finished;

  initial begin
    int    lanes;
    int    idle;
    string names [int];

    // Both resets together, then the core's synchronizer and credit return
    #5;
    rst_n = 1'b0;
    jtag_trst_n = 1'b0;
    repeat (40) @(posedge clk);
    #1;
    jtag_trst_n = 1'b1;
    rst_n = 1'b1;
    repeat (100) @(posedge clk);
    tap_move(1'b0);

    // IDCODE is the instruction after reset
    if (!$value$plusargs("idcode=%h", expected_idcode))
      expected_idcode = IDCODE;
    tap_data(32, 32'd0, captured);
    if (captured !== expected_idcode)
      $fatal(1, "bist_netlist: FAIL, IDCODE %h, expected %h", captured, expected_idcode);
    $display("bist_netlist: IDCODE reads %h", captured);

    // Request and poll until done
    tap_instruction(IR_BIST);
    bist_activity::counting = 1'b1;
    requested = $realtime;
    tap_data(8, 32'h01, captured);
    polls = 0;
    do begin
      tap_data(8, 32'h01, captured);
      polls++;
    end while (captured[1] !== 1'b1 && polls < MAX_POLLS);
    finished = $realtime;
    bist_activity::counting = 1'b0;

    // Every macro must have seen the whole March on its ports
    lanes = (bist_activity::words.num() - 2 - 12) / 3;
    idle = 0;
    foreach (bist_activity::words[name]) begin
      int number;
      number = macro_number(name, lanes);
      names[number] = name;
      if (bist_activity::reads[name] < 5 * bist_activity::words[name] ||
          bist_activity::writes[name] < 5 * bist_activity::words[name])
        idle++;
    end
    foreach (names[number])
      $display("bist_netlist: macro %2d  %4d reads  %4d writes  %s", number,
               bist_activity::reads[names[number]], bist_activity::writes[names[number]], names[number]);
    $display("bist_netlist: %0d macros at %0d lanes, done after %0d polls, %0d clk cycles from request to done seen",
             bist_activity::words.num(), lanes, polls, int'((finished - requested) / 0.709));
    $display("bist_netlist: status %h, done %b pass %b first failing macro %0d",
             captured[7:0], captured[1], captured[2], captured[7:3]);
    if (names.num() != bist_activity::words.num() || bist_activity::words.num() != 3 * lanes + 14)
      $fatal(1, "bist_netlist: FAIL, %0d macros do not map to the BIST numbers", bist_activity::words.num());
    if (idle > 0)
      $fatal(1, "bist_netlist: FAIL, %0d macros saw fewer than five reads and five writes a word", idle);
    if (captured[1] !== 1'b1)
      $fatal(1, "bist_netlist: FAIL, done not seen");
    if (captured[2] !== 1'b1 || captured[7:3] !== 5'd31)
      $fatal(1, "bist_netlist: FAIL, macro %0d failed (%s)", captured[7:3],
             names.exists(int'(captured[7:3])) ? names[int'(captured[7:3])] : "no such macro");

    // Done falls with the request
    tap_data(8, 32'h00, captured);
    repeat (10) tap_move(1'b0);
    tap_data(8, 32'h00, captured);
    if (captured[7:0] !== 8'hF8)
      $fatal(1, "bist_netlist: FAIL, status %h after the request fell", captured[7:0]);

    $display("bist_netlist: PASS");
    $finish;
  end

  // Watchdog
  initial begin
    #200000;
    $fatal(1, "bist_netlist: FAIL, watchdog");
  end

endmodule
