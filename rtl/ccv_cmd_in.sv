// Command input: a skid buffer on the cmd_* pins and the restart compare.
// The command register, which the lookup compares, loads straight from the
// pins, and the skid register follows the pins while it is empty and keeps
// the one beat still in flight when the lookup stalls. Beats of count 0 and packets of unused types are dropped at
// the pins. A restart index packet updates the compare as it leaves, so it
// applies to every beat behind it. cmd_ready also holds the stream while a
// beat taken now could not have its hit triangles on tri within the latency
// bound, unless the assembler waits for a vertex or misses are still out. On a
// stalled tri port it holds the stream only once enough work is queued for the
// assembler, and it holds it while a BIST request waits for the quiet core, so
// that no command transfers at the edge at which the run starts.
module ccv_cmd_in #(
  parameter int LANES      = 1,
  parameter int WORK_LIMIT = 8,
  parameter int AHEAD_LIMIT = 3,
  parameter int FLIGHT_LIMIT = 10
) (
  input  logic         clk,
  input  logic         core_reset,

  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic         cmd_config,
  input  logic [2:0]   cmd_count,
  input  logic [127:0] cmd_data,

  output logic         out_valid,
  output logic         out_config,
  output logic [127:0] out_data,
  output logic [3:0]   out_present,
  output logic [3:0]   out_restart,
  input  logic         out_ready,

  input  logic         assembler_waiting,
  input  logic         fetching,
  input  logic [2:0]   assembler_consumed,
  input  logic [5:0]   in_flight,
  input  logic         tri_stalled,
  input  logic [5:0]   retire_backlog,
  input  logic         bist_active,
  input  logic         bist_hold,
  output logic         idle
);

  localparam logic [3:0] TYPE_RESTART = 4'd4;

  // Transfers that go further
  logic       arrive;
  logic [3:0] arrive_present;
  logic [2:0] arrive_units;

  always_comb begin
    case (cmd_count)
      3'd0:    arrive_present = 4'b0000;
      3'd1:    arrive_present = 4'b0001;
      3'd2:    arrive_present = 4'b0011;
      3'd3:    arrive_present = 4'b0111;
      default: arrive_present = 4'b1111;
    endcase
    if (cmd_config) begin
      arrive       = cmd_valid && cmd_ready && (cmd_data[127:124] < 4'd6);
      arrive_units = 3'd1;
    end else begin
      arrive       = cmd_valid && cmd_ready && (cmd_count != 3'd0);
      arrive_units = (cmd_count > 3'd4) ? 3'd4 : cmd_count;
    end
  end

  // Command and skid registers
  logic         skid_valid;
  logic [3:0]   skid_copy;
  logic         skid_config;
  logic [127:0] skid_data;
  logic [3:0]   skid_present;
  logic         main_load;
  logic         skid_load;

  assign main_load = !out_valid || out_ready;
  assign skid_load = arrive && !main_load;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
      skid_copy  <= '0;
    end else begin
      if (main_load) begin
        out_valid <= skid_valid || arrive;
      end
      if (main_load) begin
        skid_valid <= 1'b0;
        skid_copy  <= '0;
      end else if (skid_load) begin
        skid_valid <= 1'b1;
        skid_copy  <= '1;
      end
    end
  end

  always_ff @(posedge clk) begin
    // Copies of the skid flag select a quarter of the data each
    if (main_load) begin
      if (skid_valid) begin
        out_config  <= skid_config;
        out_present <= skid_present;
      end else begin
        out_config  <= cmd_config;
        out_present <= arrive_present;
      end
      for (int q = 0; q < 4; q++) begin
        out_data[32*q +: 32] <= skid_copy[q] ? skid_data[32*q +: 32] : cmd_data[32*q +: 32];
      end
    end
    if (!skid_valid) begin
      skid_config  <= cmd_config;
      skid_present <= arrive_present;
    end
    for (int q = 0; q < 4; q++) begin
      if (!skid_copy[q]) begin
        skid_data[32*q +: 32] <= cmd_data[32*q +: 32];
      end
    end
  end

  // Restart compare
  logic [31:0] restart_value;
  logic        restart_enable;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      out_restart[j] = !out_config && restart_enable && (out_data[32*j +: 32] == restart_value);
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      restart_value  <= '0;
      restart_enable <= 1'b0;
    end else if (out_valid && out_ready && out_config && out_data[127:124] == TYPE_RESTART) begin
      restart_value  <= out_data[31:0];
      restart_enable <= out_data[32];
    end
  end

  // Work queued ahead of the assembler, in index positions. The count is
  // kept as five low bits and a high part that takes their carry a cycle
  // later, so no wide adder sits in one cycle. The limit is a few beats, so
  // the bound is summed on the low bits alone while the work is small.
  logic [2:0]  arrived_units;
  logic [4:0]  work_low;
  logic [5:0]  work_high;
  logic        carry_up;
  logic        carry_down;
  logic        high_zero;
  logic [6:0]  low_sum;
  logic        work_small;
  logic [5:0]  work_bound;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      arrived_units <= '0;
    end else begin
      arrived_units <= arrive ? arrive_units : 3'd0;
    end
  end

  assign low_sum    = 7'(work_low) + 7'(arrived_units) - 7'(assembler_consumed);
  assign high_zero  = (work_high == '0 && !carry_up && !carry_down) || (work_high == 6'd1 && carry_down);
  assign work_bound = 6'(work_low[3:0]) + 6'(arrived_units) + (cmd_ready ? 6'd4 : 6'd0) - 6'(assembler_consumed);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      work_low   <= '0;
      work_high  <= '0;
      carry_up   <= 1'b0;
      carry_down <= 1'b0;
      work_small <= 1'b1;
    end else begin
      work_low   <= low_sum[4:0];
      carry_up   <= !low_sum[6] && low_sum[5];
      carry_down <= low_sum[6];
      if (carry_up) begin
        work_high <= work_high + 6'd1;
      end else if (carry_down) begin
        work_high <= work_high - 6'd1;
      end
      work_small <= high_zero && !low_sum[6] && (low_sum[5:0] < 6'd16);
    end
  end

  // Walk ahead of the assembler, in index positions at LANES a clock: how
  // long it takes to walk all the work taken so far. A beat reaches the
  // assembler two clocks after the edge that takes it, so a new beat starts
  // no earlier than that, and the count never falls below the work queued.
  logic [5:0] ahead;
  logic [5:0] ahead_less;
  logic [5:0] ahead_next;
  logic [5:0] ahead_floor;

  assign ahead_less  = (ahead > 6'(LANES)) ? ahead - 6'(LANES) : 6'd0;
  assign ahead_floor = !high_zero || low_sum[6] || low_sum[5] ? 6'd63 : 6'(low_sum[4:0]);

  always_comb begin
    ahead_next = ahead_less;
    if (arrived_units != 3'd0) begin
      ahead_next = ((ahead_less > 6'(LANES)) ? ahead_less : 6'(LANES)) + 6'(arrived_units);
    end
    if (ahead_floor > ahead_next) begin
      ahead_next = ahead_floor;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      ahead <= '0;
    end else begin
      ahead <= ahead_next;
    end
  end

  // The walk ahead of a beat taken at the next edge, with and without a
  // command at this one (counted as a whole beat), and with the entries that
  // wait at the merge, each a clock. These come from registers alone, with
  // the queued work less one clock's walk as the floor, and the late transfer
  // only picks one. A second beat in a row needs a start of
  // 2 * LANES positions or more, so it is never on time at one lane.
  localparam int BEAT_ROOM = AHEAD_LIMIT - LANES - 4;

  logic [5:0] ahead_early;
  logic [5:0] queued_early;
  logic [5:0] ahead_start;
  logic [6:0] backlog_positions;
  logic [6:0] ahead_total;
  logic       on_time_idle;
  logic       on_time_beat;

  always_comb begin
    ahead_early = ahead_less;
    if (arrived_units != 3'd0) begin
      ahead_early = ((ahead_less > 6'(LANES)) ? ahead_less : 6'(LANES)) + 6'(arrived_units);
    end
    queued_early      = work_small ? 6'(work_low[3:0]) + 6'(arrived_units) : 6'd63;
    queued_early      = (queued_early > 6'(LANES)) ? queued_early - 6'(LANES) : 6'd0;
    ahead_start       = (queued_early > ahead_early) ? queued_early : ahead_early;
    backlog_positions = 7'(LANES) * 7'(retire_backlog);
    ahead_total       = 7'(ahead_start) + backlog_positions;
    on_time_idle      = ahead_total <= 7'(AHEAD_LIMIT + LANES) && backlog_positions <= 7'(AHEAD_LIMIT);
    on_time_beat      = BEAT_ROOM >= 0 && ahead_total <= 7'(AHEAD_LIMIT + LANES - 4)
                        && backlog_positions <= 7'(BEAT_ROOM);
  end

  // The walk ahead with more than one lane, in steps at LANES a clock. The
  // assembler takes a step for each of a beat's four positions, present or
  // not, and a packet takes a clock of its own and can end the clock of the
  // beat before it, so a beat costs four and a packet 2 * LANES - 1 whatever
  // their counts. Survivors that wait at the merge are left out, since a hit
  // triangle behind them leaves behind a busy tri port.
  logic walk_on_time;

  if (LANES > 1) begin : g_walk
    localparam int PACKET_COST = 2 * LANES - 1;
    localparam int WALK_LIMIT  = 8 * LANES - 4;

    logic [2:0] arrive_cost;
    logic [2:0] arrived_cost;
    logic [6:0] walk;
    logic [6:0] walk_less;
    logic [6:0] walk_early;
    logic [6:0] walk_next;
    logic [6:0] walk_start;

    always_comb begin
      arrive_cost = '0;
      if (arrive) begin
        arrive_cost = cmd_config ? 3'(PACKET_COST) : 3'd4;
      end
      walk_less  = (walk > 7'(LANES)) ? walk - 7'(LANES) : 7'd0;
      walk_early = walk_less;
      if (arrived_cost != 3'd0) begin
        walk_early = ((walk_less > 7'(LANES)) ? walk_less : 7'(LANES)) + 7'(arrived_cost);
      end
      walk_next  = (7'(ahead_floor) > walk_early) ? 7'(ahead_floor) : walk_early;
      walk_start = (7'(queued_early) > walk_early) ? 7'(queued_early) : walk_early;
    end

    always_ff @(posedge clk) begin
      if (core_reset) begin
        arrived_cost <= '0;
        walk         <= '0;
      end else begin
        arrived_cost <= arrive_cost;
        walk         <= (walk_next > 7'd63) ? 7'd63 : walk_next;
      end
    end

    assign walk_on_time = !arrive ? walk_start <= 7'(WALK_LIMIT)
                        : cmd_config ? walk_start <= 7'(WALK_LIMIT - PACKET_COST)
                        : walk_start <= 7'(WALK_LIMIT - 4);
  end else begin : g_one_walk
    assign walk_on_time = 1'b0;
  end

  // Ready is the skid register being empty in the next cycle
  logic skid_next;
  logic on_time;
  logic room;

  assign skid_next = skid_valid ? !main_load : skid_load;
  assign on_time   = LANES == 1 ? (arrive ? on_time_beat : on_time_idle) : room && in_flight <= 6'(FLIGHT_LIMIT) && walk_on_time;
  assign room      = work_small && work_bound <= 6'(WORK_LIMIT);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      cmd_ready <= 1'b0;
    end else begin
      cmd_ready <= !skid_next && !bist_active && !bist_hold && (assembler_waiting || fetching || (tri_stalled ? room : on_time));
    end
  end

  assign idle = !out_valid && !skid_valid;

  // Checks
  always_ff @(posedge clk) begin
    if (!core_reset) begin
      assert (!(skid_valid && arrive));
      assert (skid_copy == {4{skid_valid}});
      assert (work_small == (high_zero && work_low < 5'd16));
    end
  end

endmodule
