// Four-state reset check: no control output, and no payload under its valid, is X or Z once reset has acted
`timescale 1ns / 1ps

module xcheck_tb;

  // One TCK period of 20 ns is about 28 clk cycles
  localparam int RESET_CYCLES  = 96;
  localparam int SETTLE_CYCLES = 8;
  localparam int IDLE_CYCLES   = 300;
  localparam int RUN_CYCLES    = 600;
  localparam int FETCH_DELAY   = 12;
  localparam int CREDITS       = 8;
  localparam int WAIT_CYCLES   = 200;

  // Signals start as X, registers of the design too
  logic         clk;
  logic         rst_n;
  logic         cmd_valid;
  logic         cmd_ready;
  logic         cmd_config;
  logic [2:0]   cmd_count;
  logic [127:0] cmd_data;
  logic         miss_valid;
  logic         miss_ready;
  logic [31:0]  miss_index;
  logic [5:0]   miss_slot;
  logic         vtx_valid;
  logic [5:0]   vtx_slot;
  logic [127:0] vtx_position;
  logic [15:0]  vtx_handle;
  logic         vtx_credit;
  logic         tri_valid;
  logic         tri_ready;
  logic [767:0] tri_data;
  logic [3:0]   tri_flags;
  logic         jtag_tck;
  logic         jtag_tms;
  logic         jtag_tdi;
  logic         jtag_tdo;
  logic         jtag_trst_n;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  ccv dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .cmd_valid   (cmd_valid),
    .cmd_ready   (cmd_ready),
    .cmd_config  (cmd_config),
    .cmd_count   (cmd_count),
    .cmd_data    (cmd_data),
    .miss_valid  (miss_valid),
    .miss_ready  (miss_ready),
    .miss_index  (miss_index),
    .miss_slot   (miss_slot),
    .vtx_valid   (vtx_valid),
    .vtx_slot    (vtx_slot),
    .vtx_position(vtx_position),
    .vtx_handle  (vtx_handle),
    .vtx_credit  (vtx_credit),
    .tri_valid   (tri_valid),
    .tri_ready   (tri_ready),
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

  // Clocks
  initial begin
    #1;
    forever begin
      clk = 1'b0;
      #0.355;
      clk = 1'b1;
      #0.354;
    end
  end

  initial begin
    #1.2;
    forever begin
      jtag_tck = 1'b0;
      #10;
      jtag_tck = 1'b1;
      #10;
    end
  end

  // Checks
  int errors = 0;
  int core_checked = 0;
  int tap_checked = 0;
  bit core_armed = 0;
  bit tap_armed = 0;

  task automatic unknown(input string name, input logic [767:0] value, input int width);
    logic [767:0] mask;
    mask = (width == 768) ? '1 : ((768'(1) << width) - 1);
    if ($isunknown(value & mask)) begin
      errors++;
      if (errors <= 20)
        $display("xcheck: %s is unknown at %0.3f ns: %0h", name, $realtime, value & mask);
    end
  endtask

  always @(negedge clk) begin
    if (core_armed) begin
      core_checked++;
      unknown("cmd_ready", cmd_ready, 1);
      unknown("miss_valid", miss_valid, 1);
      unknown("vtx_credit", vtx_credit, 1);
      unknown("tri_valid", tri_valid, 1);
      if (miss_valid === 1'b1) begin
        unknown("miss_index", miss_index, 32);
        unknown("miss_slot", miss_slot, 6);
      end
      if (tri_valid === 1'b1) begin
        unknown("tri_data", tri_data, 768);
        unknown("tri_flags", tri_flags, 4);
      end
    end
  end

  // TDO changes on the falling edge, so it is read on the rising one
  always @(posedge jtag_tck) begin
    if (tap_armed) begin
      tap_checked++;
      unknown("jtag_tdo", jtag_tdo, 1);
    end
  end

  // Vertex fetch: takes every miss, answers it FETCH_DELAY cycles later while it holds a credit.
  // Outputs are read and inputs driven at the falling edge, clear of the design's own edge.
  int credits = 0;
  int misses = 0;
  int vertices = 0;
  int triangles = 0;
  int credit_pulses = 0;
  logic [5:0]  pending_slot [$];
  logic [31:0] pending_index [$];
  longint      pending_cycle [$];
  longint      cycle = 0;
  bit          traffic = 0;

  function automatic logic [127:0] position(input logic [31:0] index);
    logic [31:0] x;
    logic [31:0] y;
    x = index[0] ? 32'h4100_0000 : 32'h0000_0000;
    y = index[1] ? 32'h4100_0000 : 32'h0000_0000;
    return {32'h4180_0000, 32'h3F00_0000, y, x};
  endfunction

  always @(negedge clk) begin
    cycle++;
    if (traffic) begin
      if (miss_valid === 1'b1 && miss_ready === 1'b1) begin
        misses++;
        pending_slot.push_back(miss_slot);
        pending_index.push_back(miss_index);
        pending_cycle.push_back(cycle + FETCH_DELAY);
      end
      if (vtx_credit === 1'b1) begin
        credits++;
        credit_pulses++;
      end
      if (tri_valid === 1'b1 && tri_ready === 1'b1)
        triangles++;

      vtx_valid    = 1'b0;
      vtx_slot     = 'x;
      vtx_position = 'x;
      vtx_handle   = 'x;
      if (pending_slot.size() > 0 && pending_cycle[0] <= cycle && credits > 0) begin
        credits--;
        vertices++;
        vtx_valid    = 1'b1;
        vtx_slot     = pending_slot.pop_front();
        vtx_position = position(pending_index.pop_front());
        vtx_handle   = 16'h0100 + 16'(vertices);
        void'(pending_cycle.pop_front());
      end
    end
  end

  // Commands: offered at a falling edge, taken at the rising edge after a falling edge with cmd_ready high
  task automatic send(input logic packet, input logic [2:0] count, input logic [127:0] data);
    logic ready_seen;
    @(negedge clk);
    cmd_valid  = 1'b1;
    cmd_config = packet;
    cmd_count  = count;
    cmd_data   = data;
    for (int wait_cycle = 0; wait_cycle <= WAIT_CYCLES; wait_cycle++) begin
      ready_seen = cmd_ready;
      @(negedge clk);
      if (ready_seen === 1'b1)
        break;
      if (wait_cycle == WAIT_CYCLES) begin
        errors++;
        $display("xcheck: cmd_ready stayed low for %0d cycles", WAIT_CYCLES);
      end
    end
    cmd_valid  = 1'b0;
    cmd_config = 'x;
    cmd_count  = 'x;
    cmd_data   = 'x;
  endtask

  // TAP: one TMS step, then IDCODE out of Shift-DR
  task automatic tap_step(input logic tms, input logic tdi);
    @(negedge jtag_tck);
    jtag_tms = tms;
    jtag_tdi = tdi;
  endtask

  logic [31:0] idcode;
  logic [31:0] expected_idcode;

  task automatic read_idcode();
    tap_step(1'b0, 1'b0);
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b0, 1'b0);
    @(posedge jtag_tck);
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      tap_step(bit_index == 31, 1'b0);
      @(posedge jtag_tck);
      idcode[bit_index] = jtag_tdo;
    end
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
  endtask

  // Sequence
  initial begin
    #1;
    rst_n       = 1'b0;
    jtag_trst_n = 1'b0;
    jtag_tms    = 1'b1;
    scan_en     = 1'b0;

    repeat (SETTLE_CYCLES) @(posedge clk);
    #0.1;
    core_armed = 1;
    tap_armed  = 1;

    repeat (RESET_CYCLES - SETTLE_CYCLES) @(posedge clk);
    #0.2;
    jtag_trst_n = 1'b1;
    @(negedge jtag_tck);
    jtag_tdi = 1'b0;

    // Handshake inputs are ignored in reset and sampled from the first cycle after it
    @(posedge clk);
    #0.13;
    cmd_valid  = 1'b0;
    miss_ready = 1'b1;
    vtx_valid  = 1'b0;
    tri_ready  = 1'b1;
    rst_n      = 1'b1;
    traffic    = 1;

    repeat (IDLE_CYCLES) @(posedge clk);
    // The release's IDCODE unless the netlist's revision cells give another version
    if (!$value$plusargs("idcode=%h", expected_idcode))
      expected_idcode = 32'h3C5C_0001;
    read_idcode();
    if (idcode !== expected_idcode) begin
      errors++;
      $display("xcheck: IDCODE reads %h, expected %h", idcode, expected_idcode);
    end
    else
      $display("xcheck: IDCODE reads %h", idcode);

    // Cull mode with zero-area cull, list topology, then two triangles sharing an edge
    send(1'b1, 3'd0, {4'd2, 119'd0, 5'b01000});
    send(1'b1, 3'd0, {4'd5, 122'd0, 2'd0});
    send(1'b0, 3'd3, {32'd0, 32'd2, 32'd1, 32'd0});
    send(1'b0, 3'd3, {32'd0, 32'd3, 32'd1, 32'd2});

    // A short burst with tri_ready low part of the time
    fork
      begin
        for (int beat = 0; beat < 4; beat++)
          send(1'b0, 3'd3, {32'd0, 32'(beat + 4), 32'd3, 32'd2});
      end
      begin
        repeat (40) begin
          @(negedge clk);
          tri_ready = ($urandom_range(0, 3) != 0);
        end
        tri_ready = 1'b1;
      end
    join
    repeat (RUN_CYCLES) @(posedge clk);

    $display("xcheck: %0d clk and %0d TCK checks, %0d credits, %0d misses, %0d vertices, %0d triangles",
             core_checked, tap_checked, credit_pulses, misses, vertices, triangles);
    if (credit_pulses < CREDITS || misses == 0 || vertices != misses || triangles == 0) begin
      errors++;
      $display("xcheck: the run saw too little traffic to cover the outputs");
    end
    if (errors > 0)
      $error("xcheck: FAIL, %0d unknown or missing values", errors);
    else
      $display("xcheck: pass");
    $finish;
  end

endmodule
