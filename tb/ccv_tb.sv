// Self-checking top-level testbench of ccv
`timescale 1ns / 1ps

// Case folder, relative to where the simulator runs
`ifndef CCV_CASES
`define CCV_CASES "tests/cases/"
`endif

module ccv_tb;

  // Specification figures
  localparam int CREDITS = 8;
  localparam int HIT_BOUND = 18;
  localparam int QUEUE_BOUND = 64;
  localparam int RESET_CYCLES = 4;
  localparam int RESET_ENTRY = 4;
  localparam int RESET_EXIT = 3;
  localparam int SCAN_RESET_EXIT = 1;
  localparam int CREDIT_RETURN = 4;
  localparam int HELD_SURVIVORS = 4;
  localparam int LANE_ENTRIES = 16;
  localparam int TRST_PS = 20000;
  localparam int TCK_PS = 20000;
  localparam logic [31:0] IDCODE = 32'h3C5C_0001;
  localparam logic [3:0] IR_IDCODE = 4'h1;
  localparam logic [3:0] IR_SCAN = 4'h8;
  localparam logic [3:0] IR_BIST = 4'h9;
  localparam logic [3:0] IR_BYPASS = 4'hF;
  localparam logic [4:0] NO_FAILING_MACRO = 5'd31;
`ifdef CCV_LANES
  localparam int LANES = `CCV_LANES;
`else
  localparam int LANES = 1;
`endif
  localparam logic [4:0] FIRST_CULL_RECORD = 5'd0;
  localparam logic [4:0] FIRST_QUEUE_MACRO = 5'(3 * LANES + 12);
  localparam logic [3:0] PACKET_CULL_MODE = 4'd2;
  localparam int DISCARD_BIT = 5;
  localparam int FIGURE_GOAL = 950;

  // Bench limits
  localparam int COMMANDS = 16384;
  localparam int TRIANGLES = 16384;
  localparam int TABLE_SIZE = 4096;
  localparam int FETCH_DEPTH = 128;
  localparam int QUIET_CYCLES = 64;
  localparam int MISSING_CYCLES = 1000;
  localparam int WATCHDOG_CYCLES = 60000;
  localparam int BIST_POLLS = 200;
  localparam int HOLD_CYCLES = 32;

  // Command record operations
  localparam logic [3:0] OP_SEND = 4'd0;
  localparam logic [3:0] OP_PAUSE = 4'd1;
  localparam logic [3:0] OP_SEGMENT = 4'd2;
  localparam logic [3:0] OP_END = 4'd3;
  localparam logic [3:0] OP_HOLD_TRIANGLES = 4'd4;
  localparam logic [3:0] OP_PROFILE = 4'd5;

  // Segment end actions
  localparam int DRAIN = 0;
  localparam int RESET_MID = 1;
  localparam int RESET_AFTER = 2;
  localparam int BOTH_AFTER = 3;
  localparam int BIST_AFTER = 4;
  localparam int TRST_MID = 5;
  localparam int BIST_OPEN = 6;
  localparam int BIST_FINISH = 7;
  localparam int BOTH_MID = 8;
  localparam int CROSSINGS = 9;
  localparam int BIST_RACE = 10;
  localparam int BIST_RESET = 11;
  localparam int RESET_AFTER_LAST = 12;

  // Stimulus profiles
  localparam int FULL_RATE = 0;
  localparam int RANDOM_STALLS = 1;
  localparam int HEAVY_STALLS = 2;
  localparam int OUT_OF_ORDER = 3;
  localparam int FETCH_ONE_A_CLOCK = 4;
  localparam int BURST_STALLS = 5;

  // Expected record kinds
  localparam logic [2:0] KIND_TRIANGLE = 3'd0;
  localparam logic [2:0] KIND_SEGMENT = 3'd1;
  localparam logic [2:0] KIND_END = 3'd2;

  // Ports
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

`ifdef CCV_LANES
  ccv #(
    .LANES(`CCV_LANES)
  ) dut (
`else
  ccv dut (
`endif
    .clk          (clk),
    .rst_n        (rst_n),
    .cmd_valid    (cmd_valid),
    .cmd_ready    (cmd_ready),
    .cmd_config   (cmd_config),
    .cmd_count    (cmd_count),
    .cmd_data     (cmd_data),
    .miss_valid   (miss_valid),
    .miss_ready   (miss_ready),
    .miss_index   (miss_index),
    .miss_slot    (miss_slot),
    .vtx_valid    (vtx_valid),
    .vtx_slot     (vtx_slot),
    .vtx_position (vtx_position),
    .vtx_handle   (vtx_handle),
    .vtx_credit   (vtx_credit),
    .tri_valid    (tri_valid),
    .tri_ready    (tri_ready),
    .tri_data     (tri_data),
    .tri_flags    (tri_flags),
    .jtag_tck     (jtag_tck),
    .jtag_tms     (jtag_tms),
    .jtag_tdi     (jtag_tdi),
    .jtag_tdo     (jtag_tdo),
    .jtag_trst_n  (jtag_trst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Run settings
  string test_name = "workload";
  real period_ns = 0.709;
  int clk_high_ps = 355;
  int clk_low_ps = 354;
  int seed = 1;
  longint cycle = 0;
  longint last_progress = 0;
  bit finished = 0;
  bit trace = 0;
  int round_trip = 28;
  int segment_number = 0;
  int command_pointer = 0;

  // Case files
  logic [159:0] command_memory [COMMANDS];
  logic [159:0] vertex_memory [TABLE_SIZE];
  logic [799:0] expected_memory [TRIANGLES];
  longint command_time [COMMANDS];
  int entries_before [COMMANDS];

  // Clocks
  int tck_stretch_ps = 0;
  realtime clk_rise_time = 0;
  bit clock_hold = 0;

  initial begin
    clk = 1'b0;
    #1;
    wait (!clock_hold);
    forever begin
      clk = 1'b1;
      #(clk_high_ps * 1ps);
      clk = 1'b0;
      #(clk_low_ps * 1ps);
    end
  end

  always @(posedge clk) begin
    clk_rise_time = $realtime;
  end

  initial begin
    jtag_tck = 1'b0;
    #3;
    forever begin
      #1ps;
      #(10ns - 1ps + tck_stretch_ps * 1ps);
      tck_stretch_ps = 0;
      jtag_tck = 1'b1;
      #10ns;
      jtag_tck = 1'b0;
    end
  end

  // Failure report
  task automatic fail(input string message);
    if (!finished) begin
      finished = 1;
      $display("BENCH FAIL %s: segment %0d, command %0d, cycle %0d: %s", test_name, segment_number,
               command_pointer, cycle, message);
      $error("%s", message);
      $finish;
    end
  endtask

  function automatic string corner_text(input logic [767:0] data, input int corner);
    logic [255:0] bits;
    bits = data[256 * corner +: 256];
    return $sformatf("rcp %h depth %h clip %h %h %h %h screen y %h x %h handle %h",
                     bits[63:32], bits[31:0], bits[95:64], bits[127:96], bits[159:128], bits[191:160],
                     bits[255:232], bits[231:208], bits[207:192]);
  endfunction

  // Stimulus state, shared by the partner models
  longint window_start_time = -1;
  longint window_end_time = -1;
  int window_first_command = -1;
  int window_last_command = -1;
  int profile = FULL_RATE;
  int hold_triangles = 0;
  bit driver_enable = 0;
  bit driver_at_segment = 0;
  bit driver_at_end = 0;
  bit first_access = 0;
  bit driver_hold = 0;
  int pause_cycles = 0;
  int gap_cycles = 0;
  int segment_transfers = 0;
  bit scramble = 0;
  bit driver_valid = 0;
  bit discard_set = 0;
  bit command_discard [COMMANDS];
  logic         driver_config = 0;
  logic [2:0]   driver_count = 0;
  logic [127:0] driver_data = 0;
  logic cmd_valid_q = 0;

  // Partners reset with the block: their outputs clear while rst_n is low.
  assign cmd_valid = cmd_valid_q & rst_n;

  function automatic int gap_for_profile();
    case (profile)
      RANDOM_STALLS: return ($urandom_range(99) < 30) ? $urandom_range(4, 1) : 0;
      HEAVY_STALLS: return ($urandom_range(99) < 50) ? $urandom_range(10, 1) : 0;
      OUT_OF_ORDER: return ($urandom_range(99) < 20) ? $urandom_range(3, 1) : 0;
      BURST_STALLS: return ($urandom_range(99) < 20) ? $urandom_range(4, 1) : 0;
      default: return 0;
    endcase
  endfunction

  // Command source: presents records in order, holding each until taken
  task automatic driver_next();
    logic [159:0] record;
    logic [3:0] operation;
    driver_valid = 0;
    while (!driver_valid && pause_cycles == 0 && !driver_at_segment && !driver_at_end) begin
      record = command_memory[command_pointer];
      operation = record[135:132];
      case (operation)
        OP_SEND: begin
          driver_valid = 1;
          driver_config = record[131];
          driver_count = record[130:128];
          driver_data = record[127:0];
        end
        OP_PAUSE: begin
          pause_cycles = int'(record[151:136]);
          command_pointer++;
        end
        OP_HOLD_TRIANGLES: begin
          hold_triangles = int'(record[151:136]);
          command_pointer++;
        end
        OP_PROFILE: begin
          profile = int'(record[151:136]);
          command_pointer++;
        end
        OP_SEGMENT: driver_at_segment = 1;
        default: driver_at_end = 1;
      endcase
    end
  endtask

  always @(posedge clk) begin
    logic [159:0] record;
    if (scramble) begin
      driver_valid = 1'($urandom);
    end else if (!rst_n) begin
      driver_valid = 0;
      pause_cycles = 0;
      gap_cycles = 0;
      discard_set = 0;
      if (driver_enable && first_access)
        driver_next();
    end else if (driver_enable) begin
      if (cmd_valid && cmd_ready) begin
        command_time[command_pointer] = cycle;
        if (cmd_config && cmd_data[127:124] == PACKET_CULL_MODE)
          discard_set = cmd_data[DISCARD_BIT];
        command_discard[command_pointer] = discard_set;
        record = command_memory[command_pointer];
        if (record[152]) begin
          window_start_time = cycle;
          window_first_command = command_pointer;
        end
        if (record[153]) begin
          window_end_time = cycle;
          window_last_command = command_pointer;
        end
        command_pointer++;
        segment_transfers++;
        last_progress = cycle;
        driver_valid = 0;
        gap_cycles = gap_for_profile();
      end
      first_access = 0;
      if (!driver_valid) begin
        if (pause_cycles > 0)
          pause_cycles--;
        else if (gap_cycles > 0)
          gap_cycles--;
        if (pause_cycles == 0 && gap_cycles == 0 && !driver_hold)
          driver_next();
      end
    end
    if (!driver_valid || scramble) begin
      driver_config = 1'($urandom);
      driver_count = 3'($urandom);
      driver_data = {$urandom, $urandom, $urandom, $urandom};
    end
    cmd_valid_q <= driver_valid;
    cmd_config <= driver_config;
    cmd_count <= driver_count;
    cmd_data <= driver_data;
  end

  // Command port rules
  bit cmd_waiting = 0;
  logic [131:0] cmd_held;

  always @(posedge clk) begin
    if (rst_n && !scramble && cmd_waiting && !(cmd_valid && {cmd_config, cmd_count, cmd_data} == cmd_held))
      fail("cmd_valid or its payload changed before the transfer");
    cmd_waiting = rst_n && !scramble && cmd_valid && !cmd_ready;
    cmd_held = {cmd_config, cmd_count, cmd_data};
  end

  // Vertex fetch: one credit per vertex, returns after the round trip, in any order
  bit          fetch_busy  [FETCH_DEPTH];
  logic [31:0] fetch_index [FETCH_DEPTH];
  logic [5:0]  fetch_slot  [FETCH_DEPTH];
  longint      fetch_due   [FETCH_DEPTH];
  int fetch_count = 0;
  int credits = 0;
  longint vertex_sent [CREDITS];
  int vertices_unpaid = 0;
  int initial_credits = 0;
  int credit_pulses = 0;
  int misses = 0;
  bit fetch_miss_ready = 0;
  bit fetch_vtx_valid = 0;
  logic [5:0]   fetch_vtx_slot = 0;
  logic [127:0] fetch_vtx_position = 0;
  logic [15:0]  fetch_vtx_handle = 0;
  logic miss_ready_q = 0;
  logic vtx_valid_q = 0;
  bit miss_waiting = 0;
  logic [37:0] miss_held;
  int window_misses = 0;

  assign miss_ready = miss_ready_q & rst_n;
  assign vtx_valid = vtx_valid_q & rst_n;

  function automatic int fetch_jitter();
    case (profile)
      RANDOM_STALLS: return $urandom_range(8);
      HEAVY_STALLS: return $urandom_range(30);
      OUT_OF_ORDER: return $urandom_range(60);
      default: return 0;
    endcase
  endfunction

  function automatic bit miss_ready_for_profile();
    case (profile)
      RANDOM_STALLS: return $urandom_range(99) < 75;
      HEAVY_STALLS: return $urandom_range(99) < 40;
      OUT_OF_ORDER: return $urandom_range(99) < 85;
      default: return 1;
    endcase
  endfunction

  always @(posedge clk) begin
    int chosen;
    int ready_count;
    logic [159:0] entry;
    // Vertex fetch holds no credit before the block has left reset, so it
    // sends nothing even in the random start.
    if (scramble) begin
      fetch_vtx_valid = 0;
      fetch_miss_ready = 1'($urandom);
    end else if (!rst_n) begin
      for (int k = 0; k < FETCH_DEPTH; k++)
        fetch_busy[k] = 0;
      fetch_count = 0;
      credits = 0;
      vertices_unpaid = 0;
      initial_credits = CREDITS;
      miss_waiting = 0;
      fetch_miss_ready = 0;
      fetch_vtx_valid = 0;
    end else begin
      if (vtx_valid) begin
        if (initial_credits == 0 && vertices_unpaid < CREDITS) begin
          vertex_sent[vertices_unpaid] = cycle;
          vertices_unpaid++;
        end
      end
      if (vtx_credit) begin
        credits++;
        credit_pulses++;
        last_progress = cycle;
        if (credits > CREDITS)
          fail($sformatf("vertex fetch holds %0d credits", credits));
        if (initial_credits > 0) begin
          initial_credits--;
        end else if (vertices_unpaid > 0) begin
          for (int k = 1; k < CREDITS; k++)
            vertex_sent[k - 1] = vertex_sent[k];
          vertices_unpaid--;
        end
      end
      if (vertices_unpaid > 0 && cycle - vertex_sent[0] >= CREDIT_RETURN)
        fail($sformatf("no credit for a vertex %0d edges after it transferred", cycle - vertex_sent[0]));

      if (miss_waiting && !(miss_valid && {miss_index, miss_slot} == miss_held))
        fail("miss_valid or its payload changed before the transfer");
      miss_waiting = miss_valid && !miss_ready;
      miss_held = {miss_index, miss_slot};

      if (miss_valid && miss_ready) begin
        misses++;
        last_progress = cycle;
        if (window_start_time >= 0 && window_end_time < 0)
          window_misses++;
        for (int k = 0; k < FETCH_DEPTH; k++)
          if (fetch_busy[k] && fetch_slot[k] == miss_slot)
            fail($sformatf("miss for index %h on slot %0d while the vertex of index %h is still out",
                           miss_index, miss_slot, fetch_index[k]));
        chosen = -1;
        for (int k = 0; k < FETCH_DEPTH; k++)
          if (!fetch_busy[k] && chosen < 0)
            chosen = k;
        if (chosen < 0)
          fail("more misses outstanding than the fetch model holds");
        entry = vertex_memory[miss_index[11:0]];
        fetch_busy[chosen] = 1;
        fetch_index[chosen] = miss_index;
        fetch_slot[chosen] = miss_slot;
        fetch_due[chosen] = cycle + round_trip - 1 + fetch_jitter() + longint'(entry[159:144]);
        fetch_count++;
      end

      fetch_vtx_valid = 0;
      if (credits > 0) begin
        chosen = -1;
        ready_count = 0;
        for (int k = 0; k < FETCH_DEPTH; k++) begin
          if (fetch_busy[k] && fetch_due[k] <= cycle) begin
            ready_count++;
            if (chosen < 0 || fetch_due[k] < fetch_due[chosen])
              chosen = k;
            else if (profile == OUT_OF_ORDER && $urandom_range(ready_count - 1) == 0)
              chosen = k;
          end
        end
        if (chosen >= 0) begin
          entry = vertex_memory[fetch_index[chosen][11:0]];
          fetch_vtx_valid = 1;
          fetch_vtx_slot = fetch_slot[chosen];
          fetch_vtx_position = entry[127:0];
          fetch_vtx_handle = entry[143:128] ^ fetch_index[chosen][27:12] ^ {12'b0, fetch_index[chosen][31:28]};
          fetch_busy[chosen] = 0;
          fetch_count--;
          credits--;
          last_progress = cycle;
        end
      end
      fetch_miss_ready = miss_ready_for_profile();
    end
    if (!fetch_vtx_valid || scramble) begin
      fetch_vtx_slot = 6'($urandom);
      fetch_vtx_position = {$urandom, $urandom, $urandom, $urandom};
      fetch_vtx_handle = 16'($urandom);
    end
    miss_ready_q <= fetch_miss_ready;
    vtx_valid_q <= fetch_vtx_valid;
    vtx_slot <= fetch_vtx_slot;
    vtx_position <= fetch_vtx_position;
    vtx_handle <= fetch_vtx_handle;
  end

  // Raster setup and scoreboard
  int expected_pointer = 0;
  int received = 0;
  bit raster_ready = 0;
  bit tri_waiting = 0;
  logic [771:0] tri_held;
  bit tri_offered = 0;
  longint tri_appear = 0;
  longint ready_low_time = -1;
  int hit_checked = 0;
  int hit_worst = 0;
  int hit_queued = 0;
  longint last_transfer = -2;
  longint busy_start = 0;
  longint first_window_transfer = -1;
  longint last_window_transfer = -1;
  int window_survivors = 0;

  logic tri_ready_q = 0;

  assign tri_ready = tri_ready_q & rst_n;

  // Burst stalls hold tri_ready at one level for runs of cycles, so that
  // many hit triangles see it high from their beat on.
  int ready_run = 0;
  bit ready_level = 1;

  function automatic bit tri_ready_for_profile();
    case (profile)
      RANDOM_STALLS: return $urandom_range(99) < 70;
      HEAVY_STALLS: return $urandom_range(99) < 35;
      OUT_OF_ORDER: return $urandom_range(99) < 80;
      BURST_STALLS: begin
        if (ready_run == 0) begin
          ready_level = !ready_level;
          ready_run = ready_level ? $urandom_range(60, 10) : $urandom_range(30, 1);
        end
        ready_run--;
        return ready_level;
      end
      default: return 1;
    endcase
  endfunction

  always @(posedge clk) begin
    logic [799:0] expected;
    int command;
    int latency;
    if (!tri_ready)
      ready_low_time = cycle;
    if (scramble) begin
      raster_ready = 1'($urandom);
    end else if (!rst_n) begin
      raster_ready = 0;
      tri_waiting = 0;
      tri_offered = 0;
      hold_triangles = 0;
    end else begin
      if (tri_waiting && !(tri_valid && {tri_flags, tri_data} == tri_held))
        fail("tri_valid or its payload changed before the transfer");
      if (tri_valid && !tri_offered) begin
        tri_offered = 1;
        tri_appear = cycle;

        // A triangle can only come from a command already taken. While discard
        // is set, one that no survivor accounts for is a discarded triangle.
        expected = expected_memory[expected_pointer];
        command = int'(expected[791:776]);
        if (expected[775:773] != KIND_TRIANGLE || command >= command_pointer)
          fail($sformatf("tri_valid with no survivor due (discard %0s, %0d commands taken, next survivor %s)",
                         discard_set ? "set" : "clear", command_pointer,
                         expected[775:773] == KIND_TRIANGLE ? $sformatf("from command %0d", command) : "none"));
      end

      if (tri_valid && tri_ready) begin
        last_progress = cycle;
        expected = expected_memory[expected_pointer];
        if (expected[775:773] != KIND_TRIANGLE)
          fail($sformatf("triangle %0d arrived beyond the end of segment %0d", received, expected[791:776]));
        if (tri_data != expected[767:0] || tri_flags != expected[771:768]) begin
          $display("mismatch on triangle %0d (expected entry %0d, from command %0d)",
                   received, expected_pointer, expected[791:776]);
          $display("  flags got %h expected %h", tri_flags, expected[771:768]);
          for (int k = 0; k < 3; k++) begin
            $display("  corner %0d got      %s", k, corner_text(tri_data, k));
            $display("  corner %0d expected %s", k, corner_text(expected[767:0], k));
          end
          fail($sformatf("triangle %0d differs from the model", received));
        end

        command = int'(expected[791:776]);
        if (command_discard[command])
          fail($sformatf("the expected file holds a survivor of command %0d, taken while discard was set", command));
        if (trace)
          $display("triangle %0d from command %0d sent at %0d, transferred at %0d (%0d edges), hit %b",
                   received, command, command_time[command], cycle, cycle - command_time[command], expected[772]);
        if (last_transfer != cycle - 1)
          busy_start = cycle;
        last_transfer = cycle;

        // The bound holds for a hit triangle whose beat found tri_ready high
        // from the second edge before its transfer on. It may leave later only
        // behind a run of earlier triangles that kept the port busy since its
        // bound passed. A beat taken at edge e was let in at edge e - 1, from
        // the port's state registered at edge e - 2, which may have been a
        // stall.
        if (expected[772] && ready_low_time < command_time[command] - 2) begin
          latency = int'(cycle - command_time[command]);
          hit_checked++;
          if (latency > hit_worst)
            hit_worst = latency;
          if (latency > HIT_BOUND) begin
            if (busy_start > command_time[command] + HIT_BOUND || latency > QUEUE_BOUND)
              fail($sformatf("hit triangle %0d transferred %0d edges after its last index", received, latency));
            hit_queued++;
          end
        end

        if (window_first_command >= 0 && command > window_first_command && command <= window_last_command) begin
          if (first_window_transfer < 0)
            first_window_transfer = cycle;
          last_window_transfer = cycle;
          window_survivors++;
        end

        received++;
        expected_pointer++;
        tri_offered = 0;
      end
      tri_waiting = tri_valid && !tri_ready;
      tri_held = {tri_flags, tri_data};

      if (hold_triangles > 0) begin
        hold_triangles--;
        raster_ready = 0;
      end else begin
        raster_ready = tri_ready_for_profile();
      end
    end
    tri_ready_q <= raster_ready;
  end

  // Back-pressure on cmd
  // Behind a stalled tri port the block holds the survivor at the port, three
  // more survivors and LANE_ENTRIES entries after them. Until the commands
  // taken form one entry more than that, a held command waits on something
  // that has room, which may last only while the pipeline settles. With fewer
  // survivors due before the segment ends the count runs from the last of
  // them, and with none (discard) every entry taken can leave. The interface
  // gives these capacities at one lane, and runs at more lanes hold the
  // block to the same ones.
  int hold_run = 0;
  int hold_worst = 0;
  int holds_checked = 0;
  int holds_unheld = 0;

  always @(posedge clk) begin
    int due;
    int held;
    bit known;
    logic [799:0] survivor;
    known = 0;
    held = 0;
    if (!scramble && rst_n && driver_enable && cmd_valid && !cmd_ready && !tri_ready &&
        command_memory[command_pointer][157]) begin
      known = 1;
      due = 0;
      while (due < HELD_SURVIVORS && expected_pointer + due < TRIANGLES &&
             expected_memory[expected_pointer + due][775:773] == KIND_TRIANGLE)
        due++;
      if (due == 0) begin
        held = entries_before[command_pointer];
      end else begin
        survivor = expected_memory[expected_pointer + due - 1];
        held = entries_before[int'(survivor[791:776])] + int'(survivor[793:792]) + 1 + LANE_ENTRIES;
      end
    end
    if (known && entries_before[command_pointer] <= held) begin
      hold_run++;
      if (hold_run == 1)
        holds_checked++;
      if (hold_run == 1 && due == 0)
        holds_unheld++;
      if (hold_run > hold_worst)
        hold_worst = hold_run;
      if (hold_run > HOLD_CYCLES)
        fail($sformatf("cmd held %0d cycles behind tri with %0d entries taken and room for %0d", hold_run,
                       entries_before[command_pointer], held));
    end else begin
      hold_run = 0;
    end
  end

  // Reset rules at the ports
  int reset_low = 0;
  int since_release = 1000;
  int credit_run = 0;
  bit credits_expected = 0;

  always @(posedge clk) begin
    if (scramble) begin
      reset_low = 0;
      if (since_release < 1000)
        since_release++;
    end else if (!rst_n) begin
      if (test_mode_expected && reset_low >= 2 && cmd_ready)
        fail("cmd_ready still high two edges into reset with SCAN selected");
      if (reset_low >= RESET_ENTRY && (cmd_ready || miss_valid || tri_valid || vtx_credit))
        fail($sformatf("a port is active %0d cycles into reset (cmd_ready %b miss_valid %b tri_valid %b vtx_credit %b)",
                       reset_low, cmd_ready, miss_valid, tri_valid, vtx_credit));
      reset_low++;
      since_release = 0;
      credit_run = 0;
      credits_expected = 0;
    end else begin
      if (reset_low >= RESET_CYCLES) begin
        credits_expected = 1;
        credit_run = 0;
      end
      reset_low = 0;
      if (!test_mode_expected && since_release < RESET_EXIT && (cmd_ready || miss_valid || tri_valid || vtx_credit))
        fail($sformatf("a port is active %0d cycles after rst_n rose (cmd_ready %b miss_valid %b tri_valid %b vtx_credit %b)",
                       since_release, cmd_ready, miss_valid, tri_valid, vtx_credit));
      if (credits_expected) begin
        if (vtx_credit)
          credit_run++;
        else if (test_mode_expected && credit_run == 0 && since_release > SCAN_RESET_EXIT)
          fail($sformatf("no vertex credit %0d edges after rst_n rose with SCAN selected", since_release + 1));
        else if (credit_run > 0 && credit_run < CREDITS)
          fail($sformatf("only %0d credits in a row after reset", credit_run));
        if (credit_run == CREDITS)
          credits_expected = 0;
        if (since_release > 40 && credit_run == 0)
          fail("no vertex credit within 40 cycles of reset");
      end
      if (since_release < 1000)
        since_release++;
    end
  end

  // Cycle count and watchdog
  // The count moves on the falling edge so that every rising-edge process reads one value.
  always @(negedge clk) begin
    cycle++;
    if (cycle - last_progress > WATCHDOG_CYCLES) begin
      $display("at the hang: command %0d, %0d misses, %0d vertices out, %0d credits, %0d triangles",
               command_pointer, misses, fetch_count, credits, received);
      $display("  cmd_valid %b cmd_ready %b miss_valid %b miss_ready %b tri_valid %b tri_ready %b",
               cmd_valid, cmd_ready, miss_valid, miss_ready, tri_valid, tri_ready);
      fail($sformatf("watchdog: nothing moved for %0d cycles", WATCHDOG_CYCLES));
    end
  end

  // JTAG driver, stepping on the falling edge and sampling on the rising edge
  event dr_update;
  event dr_update_state;
  int update_phase_ps = -1;

  task automatic tck_step(input logic tms, input logic tdi, input bit shifting, output logic tdo);
    @(negedge jtag_tck);
    jtag_tms = tms;
    jtag_tdi = tdi;
    @(posedge jtag_tck);
    tdo = jtag_tdo;
    if (!shifting && tdo !== 1'b0)
      fail("jtag_tdo is not low outside the shift states");
  endtask

  // Stretches the low phase so that the coming rising edge of TCK lands at
  // the given offset after a rising edge of clk.
  task automatic tck_step_at_phase(input logic tms, input int phase_ps);
    int period_ps;
    int offset_ps;
    @(negedge jtag_tck);
    jtag_tms = tms;
    jtag_tdi = 0;
    period_ps = clk_high_ps + clk_low_ps;
    offset_ps = int'(($realtime + 10ns - clk_rise_time) / 1ps) % period_ps;
    tck_stretch_ps = (phase_ps - offset_ps + 2 * period_ps) % period_ps;
    @(posedge jtag_tck);
  endtask

  task automatic tap_idle(input int steps);
    logic tdo;
    for (int k = 0; k < steps; k++)
      tck_step(0, 0, 0, tdo);
  endtask

  task automatic tap_logic_reset();
    logic tdo;
    for (int k = 0; k < 5; k++)
      tck_step(1, 0, 0, tdo);
    tck_step(0, 0, 0, tdo);
  endtask

  task automatic shift_ir(input logic [3:0] instruction, output logic [3:0] captured);
    logic tdo;
    tck_step(1, 0, 0, tdo);
    tck_step(1, 0, 0, tdo);
    tck_step(0, 0, 0, tdo);
    tck_step(0, 0, 0, tdo);
    for (int k = 0; k < 4; k++) begin
      tck_step(k == 3, instruction[k], 1, tdo);
      captured[k] = tdo;
    end
    tck_step(1, 0, 0, tdo);
    tck_step(0, 0, 0, tdo);
    if (captured != 4'b0001)
      fail($sformatf("IR captured %b, not 0001", captured));
  endtask

  task automatic shift_dr(input int length, input logic [63:0] data, output logic [63:0] captured);
    logic tdo;
    captured = 0;
    tck_step(1, 0, 0, tdo);
    tck_step(0, 0, 0, tdo);
    tck_step(0, 0, 0, tdo);
    for (int k = 0; k < length; k++) begin
      tck_step(k == length - 1, data[k], 1, tdo);
      captured[k] = tdo;
    end
    if (update_phase_ps >= 0)
      tck_step_at_phase(1, update_phase_ps);
    else
      tck_step(1, 0, 0, tdo);
    -> dr_update_state;

    // the update register loads on this falling edge
    @(negedge jtag_tck);
    -> dr_update;
    jtag_tms = 0;
    @(posedge jtag_tck);
  endtask

  // TDO may move only on a falling edge of TCK or with the TAP reset
  bit tap_live = 0;

  always @(jtag_tdo) begin
    if (tap_live && jtag_trst_n && jtag_tck)
      fail("jtag_tdo changed while TCK was high");
  end

  // jtag_trst_n low with TMS high at its release, then on to Run-Test/Idle
  task automatic tap_reset_pulse(input int length_ps);
    jtag_trst_n = 0;
    jtag_tms = 1;
    #(length_ps * 1ps);
    jtag_trst_n = 1;
    tap_idle(1);
  endtask

  task automatic check_idcode(input string when);
    logic [63:0] captured;
    logic [3:0] ir;
    shift_ir(IR_IDCODE, ir);
    shift_dr(32, 64'h0, captured);
    if (captured[31:0] != IDCODE)
      fail($sformatf("IDCODE %h %s", captured[31:0], when));
  endtask

  task automatic check_reset_idcode(input string when);
    logic [63:0] captured;
    tap_idle(1);
    shift_dr(32, 64'h0, captured);
    if (captured[31:0] != IDCODE)
      fail($sformatf("IDCODE after TAP reset %h %s", captured[31:0], when));
  endtask

  task automatic check_one_bit(input string register);
    logic [63:0] pattern;
    logic [63:0] captured;
    pattern = {$urandom, $urandom};
    shift_dr(33, pattern, captured);
    if (captured[0] != 1'b0 || captured[32:1] != pattern[31:0])
      fail($sformatf("%s register gave %h for %h", register, captured[32:0], pattern[31:0]));
  endtask

  task automatic check_bypass(input logic [3:0] instruction);
    logic [3:0] ir;
    shift_ir(instruction, ir);
    check_one_bit($sformatf("instruction %h", instruction));
  endtask

  task automatic bist_status(input logic request, output logic [7:0] status);
    logic [63:0] captured;
    shift_dr(8, {63'b0, request}, captured);
    status = captured[7:0];
    if (!status[1] && (status[2] || status[7:3] != NO_FAILING_MACRO))
      fail($sformatf("BIST status %b gives a result without done", status));
  endtask

  task automatic bist_request();
    logic [3:0] ir;
    logic [7:0] status;
    shift_ir(IR_BIST, ir);
    bist_status(1, status);
  endtask

  // Longest stretch of cmd_ready low outside reset, which a BIST run sets
  int ready_low_run = 0;
  int longest_low_run = 0;
  int resets_seen = 0;
  int bist_length = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      ready_low_run = 0;
    end else if (!cmd_ready) begin
      ready_low_run++;
      if (ready_low_run > longest_low_run)
        longest_low_run = ready_low_run;
    end else begin
      ready_low_run = 0;
    end
  end

  always @(negedge rst_n)
    resets_seen++;

  bit check_bist_length = 1;

  task automatic bist_wait(output bit held_port, input logic [4:0] expected_macro = NO_FAILING_MACRO);
    logic [7:0] status;
    int polls;
    longint start;
    int resets_before;
    resets_before = resets_seen;
    longest_low_run = 0;
    polls = 0;
    held_port = 0;
    status = 0;
    start = cycle;
    while (!status[1]) begin
      if (polls == BIST_POLLS)
        fail("BIST did not finish");
      repeat (200) begin
        @(posedge clk);
        if (rst_n && !cmd_ready)
          held_port = 1;
      end
      bist_status(1, status);
      if (!status[0])
        fail("BIST request reads low while it is set");
      last_progress = cycle;
      polls++;
    end
    if (status[2] != (expected_macro == NO_FAILING_MACRO) || status[7:3] != expected_macro)
      fail($sformatf("BIST status %b: pass %b, failing macro %0d, where macro %0d was expected", status,
                     status[2], status[7:3], expected_macro));
    $display("BIST pass %b, failing macro %0d", status[2], status[7:3]);
    bist_status(0, status);
    tap_idle(8);
    bist_status(0, status);
    if (status[2:0] != 3'b000)
      fail($sformatf("BIST status %b after the request fell", status));
    $display("BIST done, cmd_ready low for %0d cycles", longest_low_run);

    // Every whole run is the same March on the same macros.
    if (resets_seen == resets_before && check_bist_length) begin
      if (bist_length == 0)
        bist_length = longest_low_run;
      else if (longest_low_run != bist_length)
        fail($sformatf("a BIST run held cmd_ready low for %0d cycles, an earlier one for %0d",
                       longest_low_run, bist_length));
    end
  endtask

  task automatic bist_poll_done(output logic [7:0] status);
    int polls;
    polls = 0;
    status = 0;
    while (!status[1]) begin
      if (polls == BIST_POLLS)
        fail("BIST did not finish");
      repeat (200) @(posedge clk);
      bist_status(1, status);
      last_progress = cycle;
      polls++;
    end
  endtask

  // rst_n alone after a completed run, with the request still high. The BIST
  // register is captured at steps of 2 ns from 24 to 58 ns after rst_n falls,
  // while the core's done falls and the TAP's copy of it follows. Every
  // capture reads the completed run's result or the new run, not done.
  task automatic bist_reset_sweep();
    logic [63:0] captured;
    logic [7:0] status;
    logic [3:0] ir;
    int period_ps;
    period_ps = clk_high_ps + clk_low_ps;
    bist_request();
    for (int delay_ps = 24000; delay_ps <= 58000; delay_ps += 2000) begin
      bist_poll_done(status);
      if (status != 8'hFF)
        fail($sformatf("BIST status %h after a completed run, not ff", status));

      // The capture is at the third rising edge of TCK in shift_dr.
      @(posedge jtag_tck);
      fork
        shift_dr(8, 64'h1, captured);
        begin
          #((3 * TCK_PS - delay_ps) * 1ps);
          rst_n = 0;
          #(RESET_CYCLES * period_ps * 1ps);
          pulses_at_reset = credit_pulses;
          rst_n = 1;
        end
      join
      if (captured[7:0] != 8'hFF && captured[7:0] != 8'hF9)
        fail($sformatf("BIST status %h captured %0d ns after rst_n fell, not ff or f9", captured[7:0],
                       delay_ps / 1000));
      wait_credits();
    end

    bist_poll_done(status);
    if (status != 8'hFF)
      fail($sformatf("BIST status %h after the run that followed the last reset, not ff", status));
    bist_status(0, status);
    tap_idle(8);
    bist_status(0, status);
    if (status[2:0] != 3'b000)
      fail($sformatf("BIST status %b after the request fell", status));

    // jtag_trst_n over three TCK cycles while a completed run's done is high
    bist_request();
    bist_poll_done(status);
    tap_reset_pulse(3 * TCK_PS);
    shift_ir(IR_BIST, ir);
    bist_status(0, status);
    if (status != 8'hF8)
      fail($sformatf("BIST status %h after jtag_trst_n ended a completed run, not f8", status));
  endtask

  task automatic run_bist(input logic [4:0] expected_macro = NO_FAILING_MACRO);
    bit held_port;
    bist_request();
    bist_wait(held_port, expected_macro);
    if (!held_port)
      fail("cmd_ready stayed high while BIST ran");
  endtask

  // Resets
  bit test_mode_expected = 0;
  int pulses_at_reset = 0;

  // rst_n falls at a random point of a cycle and stays low for the given
  // number of clk periods, plus a random part of one when asked.
  task automatic core_reset_pulse(input int cycles, input bit with_tap, input bit longer = 0);
    int period_ps;
    period_ps = clk_high_ps + clk_low_ps;
    #($urandom_range(period_ps - 1, 1) * 1ps);
    rst_n = 0;
    if (with_tap) begin
      jtag_trst_n = 0;
      jtag_tms = 1;
    end
    #((cycles * period_ps + (longer ? $urandom_range(period_ps - 1) : 0)) * 1ps);
    pulses_at_reset = credit_pulses;
    rst_n = 1;
    if (with_tap) begin
      #((TRST_PS - cycles * period_ps) * 1ps);
      jtag_trst_n = 1;
      tap_idle(1);
    end
  endtask


  task automatic wait_credits();
    while (credit_pulses - pulses_at_reset < CREDITS)
      @(posedge clk);
  endtask

  // Segments

  function automatic int segment_end(input int from);
    int k;
    k = from;
    while (command_memory[k][135:132] != OP_SEGMENT && command_memory[k][135:132] != OP_END)
      k++;
    return k;
  endfunction

  function automatic int segment_records(input int from, input int to);
    int count;
    count = 0;
    for (int k = from; k < to; k++)
      if (command_memory[k][135:132] == OP_SEND)
        count++;
    return count;
  endfunction

  task automatic skip_segment(input int end_record);
    while (expected_memory[expected_pointer][775:773] == KIND_TRIANGLE)
      expected_pointer++;
    if (expected_memory[expected_pointer][775:773] == KIND_SEGMENT)
      expected_pointer++;
    command_pointer = end_record + 1;
    driver_at_segment = 0;
  endtask

  // A survivor still expected long after the segment's last command and
  // vertex, with nothing on tri, was culled or lost (discard left set, say).
  task automatic drain();
    int quiet;
    int missing;
    quiet = 0;
    missing = 0;
    while (quiet < QUIET_CYCLES) begin
      @(posedge clk);
      if (driver_at_segment && fetch_count == 0 && !tri_valid) begin
        if (expected_memory[expected_pointer][775:773] == KIND_SEGMENT) begin
          quiet++;
        end else begin
          quiet = 0;
          missing++;
          if (missing > MISSING_CYCLES)
            fail($sformatf("segment drained with survivors still expected, the next from command %0d",
                           int'(expected_memory[expected_pointer][791:776])));
        end
      end else begin
        quiet = 0;
        missing = 0;
      end
    end
    if (int'(expected_memory[expected_pointer][791:776]) != segment_number)
      fail($sformatf("expected file out of step at segment %0d", segment_number));
    expected_pointer++;
    command_pointer++;
  endtask

  task automatic mid_reset(input int end_record, input bit with_tap);
    int records;
    int trigger;
    records = segment_records(command_pointer, end_record);
    trigger = records / 5 + $urandom_range(records * 3 / 5);
    while (segment_transfers < trigger && !driver_at_segment)
      @(posedge clk);
    repeat ($urandom_range(30)) @(posedge clk);
    $display("reset in segment %0d after %0d of %0d commands, %0d triangles", segment_number,
             segment_transfers, records, received);
    fork
      core_reset_pulse(RESET_CYCLES, with_tap, 1);
      begin
        wait (!rst_n);
        @(posedge clk);
        driver_enable = 0;
        skip_segment(end_record);
        first_access = 1;
        driver_hold = 1;
        driver_enable = 1;
      end
    join
  endtask

  // rst_n falls in the cycle after the given edge, counted from the edge at
  // which the segment's last command transferred (edge 0)
  task automatic reset_after_last(input int end_record, input int edge_number);
    while (!driver_at_segment)
      @(posedge clk);
    while (cycle < command_time[end_record - 1] + edge_number)
      @(posedge clk);
    fork
      core_reset_pulse(RESET_CYCLES, 0);
      begin
        wait (!rst_n);
        @(posedge clk);
        driver_enable = 0;
        skip_segment(end_record);
        first_access = 1;
        driver_hold = 1;
        driver_enable = 1;
      end
    join
  endtask

  task automatic tap_reset_in_traffic(input int end_record);
    int records;
    records = segment_records(command_pointer, end_record);
    while (segment_transfers < records / 2 && !driver_at_segment)
      @(posedge clk);
    #($urandom_range(20000) * 1ps);
    tap_reset_pulse(TRST_PS);
    check_reset_idcode("after jtag_trst_n in traffic");
  endtask

  // The resets run keeps BYPASS loaded, which rst_n alone must not change.
  bit bypass_loaded = 0;

  task automatic check_tap_after(input int action);
    logic [3:0] ir;
    if (!bypass_loaded)
      return;
    if (action == BOTH_MID || action == BOTH_AFTER) begin
      check_reset_idcode("after both resets");
      shift_ir(IR_BYPASS, ir);
    end else if (action == RESET_MID || action == RESET_AFTER || action == RESET_AFTER_LAST) begin
      check_one_bit("BYPASS after rst_n alone");
    end
  endtask

  task automatic run_segments();
    int end_record;
    int action;
    bit held_port;
    logic [7:0] status;
    forever begin
      end_record = segment_end(command_pointer);
      if (command_memory[end_record][135:132] == OP_END)
        break;
      action = int'(command_memory[end_record][139:136]);
      segment_transfers = 0;
      driver_hold = 0;
      driver_enable = 1;
      case (action)
        RESET_MID, BOTH_MID: begin
          mid_reset(end_record, action == BOTH_MID);
          wait_credits();
        end
        TRST_MID: begin
          tap_reset_in_traffic(end_record);
          drain();
        end
        BIST_RACE: begin
          bist_race(int'(command_memory[end_record][151:140]));
          drain();
        end
        RESET_AFTER_LAST: begin
          reset_after_last(end_record, int'(command_memory[end_record][151:140]));
          wait_credits();
        end
        default: drain();
      endcase

      case (action)
        RESET_AFTER, BOTH_AFTER: begin
          first_access = 1;
          driver_hold = 1;
          fork
            core_reset_pulse(RESET_CYCLES, action == BOTH_AFTER);
            begin
              wait (!rst_n);
              driver_at_segment = 0;
            end
          join
          wait_credits();
        end
        BIST_AFTER, BIST_FINISH: begin
          if (action == BIST_AFTER) begin
            run_bist();
          end else begin
            check_bist_length = 0;
            bist_wait(held_port);
            check_bist_length = 1;
          end
        end
        BIST_OPEN: begin
          bist_request();
          repeat (6) begin
            repeat (500) @(posedge clk);
            if (!cmd_ready)
              fail("cmd_ready fell while BIST was pending with a primitive open");
            bist_status(1, status);
            if (status[1])
              fail("BIST ran while a primitive was open");
            last_progress = cycle;
          end
        end
        CROSSINGS: crossings();
        BIST_RESET: bist_reset_sweep();
        BIST_RACE: begin
          check_bist_length = 0;
          bist_wait(held_port);
          check_bist_length = 1;
        end
        default: ;
      endcase
      check_tap_after(action);
      driver_at_segment = 0;
      segment_number++;
    end
    driver_enable = 0;
  endtask

  // The segment's first command is released the given number of clk edges
  // after the TAP enters Update-DR, half a TCK period before the request
  // rises, so that over a sweep of delays it meets the request as the core
  // turns quiet.
  task automatic bist_race(input int delay);
    int received_before;
    int low_run;
    received_before = received;
    driver_hold = 1;
    update_phase_ps = $urandom_range(clk_high_ps + clk_low_ps - 1);
    fork
      bist_request();
      begin
        @(dr_update_state);
        repeat (delay) @(posedge clk);
        driver_hold = 0;
      end
    join
    update_phase_ps = -1;

    // A run starts only on a quiet core, so a command taken before it is
    // served first and cmd_ready never stays low for a run in between.
    while (segment_transfers == 0)
      @(posedge clk);
    low_run = 0;
    while (received == received_before) begin
      @(posedge clk);
      low_run = cmd_ready ? 0 : low_run + 1;
      if (low_run > QUIET_CYCLES)
        fail("a BIST run started before the command taken ahead of it was served");
    end
  endtask

  // TCK to clk transfers
  task automatic wait_bist_end();
    while (cmd_ready)
      @(posedge clk);
    while (!cmd_ready)
      @(posedge clk);
  endtask

  task automatic crossings();
    int period_ps;
    bit held_port;
    period_ps = clk_high_ps + clk_low_ps;

    // request in each eighth of the clk period
    for (int phase = 0; phase < 8; phase++) begin
      update_phase_ps = phase * period_ps / 8;
      bist_request();
      update_phase_ps = -1;
      bist_wait(held_port);
    end

    // rst_n in each cycle of the request's synchronizer, where a run may
    // follow the reset with no cycle of cmd_ready high between them
    check_bist_length = 0;
    for (int delay = 0; delay < 4; delay++) begin
      update_phase_ps = $urandom_range(period_ps - 1);
      fork
        bist_request();
        begin
          @(dr_update);
          repeat (delay) @(posedge clk);
          core_reset_pulse(RESET_CYCLES, 0);
        end
      join
      update_phase_ps = -1;
      wait_credits();
      bist_wait(held_port);
    end

    // rst_n while done crosses to TCK, one step a half TCK period
    for (int delay = 0; delay < 6; delay++) begin
      bist_request();
      wait_bist_end();
      repeat (delay * 14) @(posedge clk);
      core_reset_pulse(RESET_CYCLES, 0);
      wait_credits();
      bist_wait(held_port);
    end
    check_bist_length = 1;

    // jtag_trst_n in each cycle of the request's synchronizer
    for (int delay = 0; delay < 4; delay++) begin
      fork
        bist_request();
        begin
          @(dr_update);
          repeat (delay) @(posedge clk);
          #($urandom_range(period_ps - 1, 1) * 1ps);
          tap_reset_pulse(TRST_PS);
        end
      join
      check_reset_idcode("after jtag_trst_n during a BIST request");
      repeat (4000) @(posedge clk);
      if (!cmd_ready)
        fail("cmd_ready still low long after jtag_trst_n ended a BIST request");
      bist_request();
      bist_wait(held_port);
    end

    // a run ended early by the request falling, by jtag_trst_n and by rst_n
    for (int kind = 0; kind < 3; kind++) begin
      logic [7:0] status;
      int cycles;
      bist_request();
      while (cmd_ready)
        @(posedge clk);
      repeat ($urandom_range(2000, 100)) @(posedge clk);
      case (kind)
        0: bist_status(0, status);
        1: tap_reset_pulse(TRST_PS);
        default: begin
          core_reset_pulse(RESET_CYCLES, 0);
          wait_credits();
        end
      endcase
      if (kind < 2) begin
        cycles = 0;
        while (!cmd_ready) begin
          @(posedge clk);
          cycles++;
          if (cycles > 100)
            fail("a BIST run went on after its request fell");
        end
        tap_idle(8);
        if (kind == 1)
          check_reset_idcode("after jtag_trst_n during a BIST run");
        bist_request();
        bist_status(1, status);
        if (status[1])
          fail("an ended BIST run reported done");
      end else begin
        check_bist_length = 0;
      end
      bist_wait(held_port);
      check_bist_length = 1;
    end

    core_reset_pulse(RESET_CYCLES, 1);
    wait_credits();
  endtask

  // TAP instructions
  task automatic tap_checks();
    logic [3:0] ir;
    tap_logic_reset();
    check_reset_idcode("after five TMS-high cycles");
    check_idcode("by instruction");
    check_bypass(IR_BYPASS);
    check_bypass(4'h0);
    check_bypass(4'h5);
    check_bypass(4'hA);
    check_bypass(4'hE);

    // SCAN: one-bit register, and the core reset bypasses its synchronizer
    shift_ir(IR_SCAN, ir);
    check_one_bit("SCAN");
    test_mode_expected = 1;
    core_reset_pulse(RESET_CYCLES, 0);
    wait_credits();
    repeat (10) @(posedge clk);
    tap_logic_reset();
    test_mode_expected = 0;
    check_reset_idcode("after leaving SCAN");
  endtask

  // Background TAP traffic, which must not disturb the core
  bit segments_done = 0;
  bit background_stopped = 1;

  task automatic tap_background();
    background_stopped = 0;
    while (!segments_done) begin
      check_idcode("during traffic");
      check_bypass(IR_BYPASS);
      tap_idle($urandom_range(20));
    end
    background_stopped = 1;
  endtask

  // Planted macro fault
  // The macro models stick one read bit in every instance of the model that
  // +macro_fault names. All of those instances fail in the same cycle, so the
  // lowest BIST number among them must be reported, before and after a core reset.
  task automatic bist_fault();
    string model;
    logic [4:0] expected_macro;
    void'($value$plusargs("macro_fault=%s", model));
    if (model == "rf")
      expected_macro = FIRST_CULL_RECORD;
    else if (model == "sram")
      expected_macro = FIRST_QUEUE_MACRO;
    else
      fail($sformatf("macro_fault is '%s', not rf or sram", model));
    run_bist(expected_macro);
    core_reset_pulse(RESET_CYCLES, 0);
    wait_credits();
    run_bist(expected_macro);
  endtask

  // Random start state
  task automatic random_start();
    rst_n = 1;
    jtag_trst_n = 1;
    scramble = 1;
    repeat ($urandom_range(80, 20)) begin
      @(negedge clk);
      jtag_tms = 1'($urandom);
      jtag_tdi = 1'($urandom);
    end
    scramble = 0;
    driver_valid = 0;
  endtask

  // Power-up from whatever state the simulator gives. clk starts only once
  // SCAN is the instruction, which takes the core reset from rst_n without
  // its synchronizer, so that no clk edge finds the core out of reset before
  // rst_n has acted. Leaving SCAN hands the reset back to the synchronizer,
  // which rst_n has held low all along, and rst_n is released after four
  // more cycles. jtag_trst_n falls after time 0, because a level that is low
  // from the start gives the TAP's asynchronous clear no edge.
  task automatic power_up();
    logic [3:0] ir;
    clock_hold = 1;
    rst_n = 0;
    jtag_tms = 1;
    jtag_trst_n = 1;
    #1ns;
    jtag_trst_n = 0;
    #(TRST_PS * 1ps);
    jtag_trst_n = 1;
    tap_idle(1);
    shift_ir(IR_SCAN, ir);
    test_mode_expected = 1;
    clock_hold = 0;
    repeat (RESET_CYCLES) @(posedge clk);
    tap_logic_reset();
    test_mode_expected = 0;
    repeat (RESET_CYCLES) @(posedge clk);
    #($urandom_range(clk_high_ps + clk_low_ps - 1, 1) * 1ps);
    pulses_at_reset = credit_pulses;
    rst_n = 1;
  endtask

  // Figures, each held to its goal
  task automatic report_figure(input string name, input longint value, input longint goal = FIGURE_GOAL);
    $display("FIGURE %s %0d", name, value);
    if (value < goal)
      fail($sformatf("%s is %0d, under the goal of %0d", name, value, goal));
  endtask

  task automatic report_figures();
    longint cycles;
    longint triangles;
    if (window_start_time < 0 || window_end_time <= window_start_time)
      return;
    cycles = window_end_time - window_start_time;
    triangles = 0;
    for (int k = window_first_command + 1; k <= window_last_command; k++)
      triangles += longint'(command_memory[k][151:136]);
    if (test_name == "workload") begin
      report_figure("strip_triangles_per_kcycle", triangles * 1000 / cycles);
      $display("FIGURE cycles %0d", cycle);
    end

    // A third of the polygon's strip triangles survive, so the bus never
    // limits it and every lane must decide one triangle a clock.
    if (test_name == "polygon_strip")
      report_figure("strip_triangles_per_kcycle", triangles * 1000 / cycles, FIGURE_GOAL * LANES);
    if (test_name == "unique")
      report_figure("new_vertices_per_kcycle", longint'(window_misses) * 1000 / cycles);
    if (test_name == "survivors" && last_window_transfer > first_window_transfer)
      report_figure("survivors_per_kcycle",
                    longint'(window_survivors - 1) * 1000 / (last_window_transfer - first_window_transfer));
  endtask

  // Main sequence
  initial begin
    string base;
    logic [3:0] ir;
    rst_n = 0;
    jtag_trst_n = 0;
    jtag_tms = 1;
    jtag_tdi = 0;
    scan_en = 0;
    scan_in = 0;
    for (int k = 0; k < COMMANDS; k++)
      command_memory[k] = {24'b0, OP_END, 132'b0};
    for (int k = 0; k < TABLE_SIZE; k++)
      vertex_memory[k] = 0;
    for (int k = 0; k < TRIANGLES; k++)
      expected_memory[k] = {24'b0, KIND_END, 773'b0};
    for (int k = 0; k < FETCH_DEPTH; k++)
      fetch_busy[k] = 0;
    for (int k = 0; k < COMMANDS; k++)
      command_discard[k] = 0;

    void'($value$plusargs("test=%s", test_name));
    trace = $test$plusargs("trace");
    void'($value$plusargs("round_trip=%d", round_trip));
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      clk_high_ps = int'(period_ns * 500.0);
      clk_low_ps = int'(period_ns * 1000.0) - clk_high_ps;
    end
    base = {`CCV_CASES, test_name};
    if (test_name != "bist_fault") begin
      $readmemh({base, ".cmd"}, command_memory);
      $readmemh({base, ".vtx"}, vertex_memory);
      $readmemh({base, ".exp"}, expected_memory);
      if (command_memory[0][135:132] == OP_END)
        fail($sformatf("no commands read for test %s", test_name));
    end
    entries_before[0] = 0;
    for (int k = 1; k < COMMANDS; k++)
      entries_before[k] = entries_before[k - 1] + int'(command_memory[k - 1][156:154]);
    $display("test %s, clk %0d ps, TCK 20 ns", test_name, clk_high_ps + clk_low_ps);

    // both resets at their minimum length, from a random state in the resets run
    if ($test$plusargs("power_up"))
      power_up();
    if (test_name == "resets") begin
      random_start();
      core_reset_pulse(RESET_CYCLES, 1);
    end else if (!$test$plusargs("power_up")) begin
      #(TRST_PS * 1ps);
      #($urandom_range(clk_high_ps + clk_low_ps - 1, 1) * 1ps);
      pulses_at_reset = credit_pulses;
      rst_n = 1;
      jtag_trst_n = 1;
      tap_idle(1);
    end
    wait_credits();
    tap_live = 1;

    if (test_name == "tap_bist")
      tap_checks();
    else
      check_reset_idcode("after the first reset");
    if (test_name == "resets") begin
      shift_ir(IR_BYPASS, ir);
      bypass_loaded = 1;
    end
    if (test_name == "topologies" || test_name == "configs")
      fork
        tap_background();
      join_none

    if (test_name == "bist_fault")
      bist_fault();
    else
      run_segments();
    segments_done = 1;
    wait (background_stopped);

    if (expected_memory[expected_pointer][775:773] != KIND_END)
      fail($sformatf("stopped at expected entry %0d before the end", expected_pointer));
    if (hit_checked > 0)
      $display("hit triangles checked %0d, worst %0d edges, %0d behind a busy port", hit_checked, hit_worst,
               hit_queued);
    if (holds_checked > 0)
      $display("cmd held behind tri with room %0d times (%0d with no survivor due), at most %0d cycles", holds_checked,
               holds_unheld, hold_worst);
    $display("triangles %0d, misses %0d, cycles %0d", received, misses, cycle);
    report_figures();
    finished = 1;
    $display("BENCH PASS");
    $finish;
  end

endmodule
