// Command input: a skid buffer on the cmd_* pins and the restart compare.
// The command register, which the lookup compares, loads straight from the
// pins, and the skid register follows the pins while it is empty and keeps
// the one beat still in flight when the lookup stalls. Beats of count 0 and packets of unused types are dropped at
// the pins. A restart index packet updates the compare as it leaves, so it
// applies to every beat behind it. cmd_ready also holds the stream while
// enough work is queued for the assembler, unless it waits for a vertex or
// misses are still out, and while a BIST request waits for the quiet core, so
// that no command transfers at the edge at which the run starts.
module ccv_cmd_in #(
  parameter int WORK_LIMIT = 8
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

  // Ready is the skid register being empty in the next cycle
  logic skid_next;

  assign skid_next = skid_valid ? !main_load : skid_load;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      cmd_ready <= 1'b0;
    end else begin
      cmd_ready <= !skid_next && !bist_active && !bist_hold && (assembler_waiting || fetching || (work_small && work_bound <= 6'(WORK_LIMIT)));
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
