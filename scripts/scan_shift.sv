// Scan shift through every chain of the final netlist
`timescale 1ns / 1ps

module scan_shift;

  localparam int CHAINS = 16;
  localparam int MARGIN = 100;
  localparam realtime SHIFT_PERIOD = 4.0;
  localparam realtime TCK_PERIOD = 20.0;
  localparam logic [31:0] IDCODE = 32'h1C5C_0001;
  localparam logic [3:0] SCAN = 4'h8;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic jtag_tck = 1'b0;
  logic jtag_tms = 1'b1;
  logic jtag_tdi = 1'b0;
  logic jtag_trst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire jtag_tdo;
  wire [CHAINS-1:0] scan_out;

  ccv dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .jtag_tck   (jtag_tck),
    .jtag_tms   (jtag_tms),
    .jtag_tdi   (jtag_tdi),
    .jtag_tdo   (jtag_tdo),
    .jtag_trst_n(jtag_trst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  int length [CHAINS];
  bit inverted [CHAINS];
  int failures = 0;

  // Chain order view: one line a cell, scan input first. Every scan flop
  // holds the complement on QN, so a chain inverts once per flop; lockup
  // latches do not.
  task automatic read_chains();
    string folder;
    if (!$value$plusargs("chains=%s", folder))
      $fatal(1, "scan_shift: no +chains=FOLDER");
    for (int chain = 0; chain < CHAINS; chain++) begin
      string path;
      string line;
      string name;
      string master;
      int file;
      path = $sformatf("%s/chain_%02d.txt", folder, chain);
      file = $fopen(path, "r");
      if (file == 0)
        $fatal(1, "scan_shift: cannot read %s", path);
      length[chain] = 0;
      while ($fgets(line, file) > 0) begin
        if (line.len() == 0 || line[0] == "#")
          continue;
        if ($sscanf(line, "%s %s", name, master) == 2 && master.substr(0, 2) == "SDF")
          length[chain]++;
      end
      $fclose(file);
      if (length[chain] == 0)
        $fatal(1, "scan_shift: %s lists no flip-flop", path);
      inverted[chain] = length[chain] % 2;
    end
  endtask

  // one TCK cycle: TMS and TDI are taken on the rising edge, TDO is read there
  task automatic tck_cycle(input bit tms, input bit tdi, output logic tdo);
    jtag_tms = tms;
    jtag_tdi = tdi;
    #(TCK_PERIOD / 2);
    tdo = jtag_tdo;
    jtag_tck = 1'b1;
    #(TCK_PERIOD / 2);
    jtag_tck = 1'b0;
  endtask

  task automatic tck_move(input bit tms);
    logic ignored;
    tck_cycle(tms, 1'b0, ignored);
  endtask

  // Run-Test/Idle to Shift-DR or Shift-IR, shift, and back to Run-Test/Idle
  task automatic tap_shift(input bit instruction, input int bits, input logic [31:0] data, output logic [31:0] captured);
    logic tdo;
    captured = '0;
    tck_move(1'b1);
    if (instruction)
      tck_move(1'b1);
    tck_move(1'b0);
    tck_move(1'b0);
    for (int i = 0; i < bits; i++) begin
      tck_cycle(i == bits - 1, data[i], tdo);
      captured[i] = tdo;
    end
    tck_move(1'b1);
    tck_move(1'b0);
  endtask

  initial begin
    logic [31:0] captured;
    logic [CHAINS-1:0] pattern [];
    logic [CHAINS-1:0] observed [];
    int cycles;
    int longest;

    read_chains();
    longest = 0;
    foreach (length[chain])
      longest = (length[chain] > longest) ? length[chain] : longest;
    cycles = longest + MARGIN;

    // TAP reset, then IDCODE and the SCAN instruction
    #(5 * TCK_PERIOD);
    jtag_trst_n = 1'b1;
    rst_n = 1'b1;
    for (int i = 0; i < 5; i++)
      tck_move(1'b1);
    tck_move(1'b0);
    tap_shift(1'b0, 32, '0, captured);
    if (captured !== IDCODE) begin
      $error("scan_shift: IDCODE reads %h, expected %h", captured, IDCODE);
      failures++;
    end
    tap_shift(1'b1, 4, 32'(SCAN), captured);
    if (captured[1:0] !== 2'b01) begin
      $error("scan_shift: instruction register captured %b, expected xx01", captured[3:0]);
      failures++;
    end

    // shift a random pattern through every chain
    scan_en = 1'b1;
    #(SHIFT_PERIOD);
    pattern = new[cycles];
    observed = new[cycles];
    for (int t = 0; t < cycles; t++) begin
      pattern[t] = CHAINS'($urandom());
      scan_in = pattern[t];
      #(SHIFT_PERIOD / 2);
      clk = 1'b1;
      #(SHIFT_PERIOD / 4);
      observed[t] = scan_out;
      #(SHIFT_PERIOD / 4);
      clk = 1'b0;
    end

    // Bit t of the output is the input bit of cycle t - length + 1
    for (int chain = 0; chain < CHAINS; chain++) begin
      int mismatches;
      int checked;
      mismatches = 0;
      checked = 0;
      for (int t = length[chain] - 1; t < cycles; t++) begin
        logic expected;
        expected = pattern[t - length[chain] + 1][chain] ^ inverted[chain];
        checked++;
        if (observed[t][chain] !== expected)
          mismatches++;
      end
      $display("scan_shift: chain %2d  %5d flip-flops  %s  %4d bits checked  %4d wrong",
               chain, length[chain], inverted[chain] ? "inverting" : "true     ", checked, mismatches);
      if (mismatches > 0) begin
        $error("scan_shift: chain %0d returned %0d of %0d bits wrong", chain, mismatches, checked);
        failures++;
      end
    end

    if (failures == 0)
      $display("scan_shift: PASS");
    else
      $error("scan_shift: FAIL (%0d faults)", failures);
    $finish;
  end

endmodule
