// Command input: a skid buffer on the cmd_* pins and the restart compare.
// The command register, which the lookup compares, loads straight from the
// pins, and the skid register takes the one beat still in flight when the
// lookup stalls. Beats of count 0 and packets of unused types are dropped at
// the pins. A restart index packet updates the compare as it leaves, so it
// applies to every beat behind it. cmd_ready also holds the stream while
// enough work is queued for the assembler, unless it waits for a vertex, and
// while a BIST request waits for the quiet core, so that no command transfers
// at the edge at which the run starts.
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
    end else begin
      if (main_load) begin
        out_valid <= skid_valid || arrive;
      end
      if (main_load) begin
        skid_valid <= 1'b0;
      end else if (skid_load) begin
        skid_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (main_load) begin
      if (skid_valid) begin
        out_config  <= skid_config;
        out_data    <= skid_data;
        out_present <= skid_present;
      end else begin
        out_config  <= cmd_config;
        out_data    <= cmd_data;
        out_present <= arrive_present;
      end
    end
    if (skid_load) begin
      skid_config  <= cmd_config;
      skid_data    <= cmd_data;
      skid_present <= arrive_present;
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

  // Work queued ahead of the assembler, in index positions
  logic [2:0]  arrived_units;
  logic [10:0] work;
  logic [10:0] work_next;
  logic [10:0] work_bound;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      arrived_units <= '0;
    end else begin
      arrived_units <= arrive ? arrive_units : 3'd0;
    end
  end

  assign work_next  = work + 11'(arrived_units) - 11'(assembler_consumed);
  assign work_bound = work_next + (cmd_ready ? 11'd4 : 11'd0);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      work <= '0;
    end else begin
      work <= work_next;
    end
  end

  // Ready is the skid register being empty in the next cycle
  logic skid_next;

  assign skid_next = skid_valid ? !main_load : skid_load;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      cmd_ready <= 1'b0;
    end else begin
      cmd_ready <= !skid_next && !bist_active && !bist_hold && (assembler_waiting || work_bound <= 11'(WORK_LIMIT));
    end
  end

  assign idle = !out_valid && !skid_valid && !arrive;

  // Checks
  always_ff @(posedge clk) begin
    if (!core_reset) begin
      assert (!(skid_valid && arrive));
    end
  end

endmodule
