// Scan shift through every chain of the final netlist
`timescale 1ns / 1ps

module scan_shift;

  localparam int CHAINS = 16;
  localparam realtime SHIFT_PERIOD = 4.0;
  localparam realtime TCK_PERIOD = 20.0;
  localparam logic [31:0] IDCODE = 32'h3C5C_0001;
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
  wire cmd_ready;
  wire miss_valid;
  wire [31:0] miss_index;
  wire [5:0] miss_slot;
  wire vtx_credit;
  wire tri_valid;
  wire [767:0] tri_data;
  wire [3:0] tri_flags;

  // Function inputs are held at 0 through the shift
  ccv dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .cmd_valid   (1'b0),
    .cmd_ready   (cmd_ready),
    .cmd_config  (1'b0),
    .cmd_count   (3'd0),
    .cmd_data    (128'd0),
    .miss_valid  (miss_valid),
    .miss_ready  (1'b0),
    .miss_index  (miss_index),
    .miss_slot   (miss_slot),
    .vtx_valid   (1'b0),
    .vtx_slot    (6'd0),
    .vtx_position(128'd0),
    .vtx_handle  (16'd0),
    .vtx_credit  (vtx_credit),
    .tri_valid   (tri_valid),
    .tri_ready   (1'b0),
    .tri_data    (tri_data),
    .tri_flags   (tri_flags),
    .jtag_tck    (jtag_tck),
    .jtag_tms    (jtag_tms),
    .jtag_tdi    (jtag_tdi),
    .jtag_tdo    (jtag_tdo),
    .jtag_trst_n (jtag_trst_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  int length [CHAINS];
  bit inverted [CHAINS];
  int failures = 0;

  // Expected chains, one line each: chain, flip-flops, 1 if the chain inverts
  task automatic read_chains();
    string path;
    string line;
    int file;
    int chain;
    int flops;
    int inverts;
    if (!$value$plusargs("chains=%s", path))
      $fatal(1, "scan_shift: no +chains=FILE");
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "scan_shift: cannot read %s", path);
    foreach (length[index])
      length[index] = 0;
    while ($fgets(line, file) > 0) begin
      if (line.len() == 0 || line[0] == "#")
        continue;
      if ($sscanf(line, "%d %d %d", chain, flops, inverts) == 3 && chain >= 0 && chain < CHAINS) begin
        length[chain] = flops;
        inverted[chain] = inverts[0];
      end
    end
    $fclose(file);
    foreach (length[index])
      if (length[index] == 0)
        $fatal(1, "scan_shift: %s gives no length for chain %0d", path, index);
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
    logic [31:0] expected_idcode;
    logic [CHAINS-1:0] pattern [];
    logic [CHAINS-1:0] observed [];
    int cycles;
    int longest;

    read_chains();
    longest = 0;
    foreach (length[chain])
      longest = (length[chain] > longest) ? length[chain] : longest;
    cycles = 2 * longest;

    // TAP reset, then IDCODE and the SCAN instruction
    #(5 * TCK_PERIOD);
    jtag_trst_n = 1'b1;
    rst_n = 1'b1;
    for (int i = 0; i < 5; i++)
      tck_move(1'b1);
    tck_move(1'b0);
    if (!$value$plusargs("idcode=%h", expected_idcode))
      expected_idcode = IDCODE;
    tap_shift(1'b0, 32, '0, captured);
    if (captured !== expected_idcode) begin
      $error("scan_shift: IDCODE reads %h, expected %h", captured, expected_idcode);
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

    $display("scan_shift: %0d chains, longest %0d flip-flops, %0d shift cycles at %0.1f ns",
             CHAINS, longest, cycles, SHIFT_PERIOD);
    if (failures == 0)
      $display("scan_shift: PASS");
    else
      $error("scan_shift: FAIL (%0d faults)", failures);
    $finish;
  end

  // Watchdog
  initial begin
    #1ms;
    $fatal(1, "scan_shift: FAIL, watchdog");
  end

endmodule
