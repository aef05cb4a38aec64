// March C- sequencer for a group of memories of one depth.
// It steps through (up w0) (up r0 w1) (up r1 w0) (down r0 w1) (down r1 w0)
// (up r0) one address at a time, and idles for one cycle where the direction
// turns. On a 1R1W the write of an address follows its read by one cycle,
// beside the read of the next address, while a single-port memory takes two
// cycles for the pair. Each read is checked one cycle later, when the macro's
// registered data is valid.
module ccv_mbist_march #(
  parameter int ADDR_WIDTH  = 6,
  parameter bit SINGLE_PORT = 0
) (
  input  logic                  clk,
  input  logic                  core_reset,
  input  logic                  start,
  input  logic                  abort,
  output logic                  running,

  output logic                  access,
  output logic                  rd_en,
  output logic [ADDR_WIDTH-1:0] rd_addr,
  output logic                  wr_en,
  output logic [ADDR_WIDTH-1:0] wr_addr,
  output logic                  data,
  output logic                  check,
  output logic                  expect_value
);

  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  logic [2:0]            element;
  logic [ADDR_WIDTH-1:0] address;
  logic                  write_phase;
  logic                  turn_gap;

  logic                  descending;
  logic                  element_reads;
  logic                  element_writes;
  logic                  read_value;
  logic                  write_value;
  logic                  step;
  logic                  step_reads;
  logic                  step_writes;
  logic                  step_done;
  logic                  last_address;
  logic                  next_descending;

  logic                  read_expect;

  // Element decode
  assign descending      = (element == 3'd3) || (element == 3'd4);
  assign next_descending = (element == 3'd2) || (element == 3'd3);
  assign element_reads   = (element != 3'd0);
  assign element_writes  = (element != LAST_ELEMENT);
  assign read_value      = (element == 3'd2) || (element == 3'd4);
  assign write_value     = (element == 3'd1) || (element == 3'd3);
  assign last_address    = descending ? (address == '0) : (&address);

  // Step of this cycle
  assign step = running && !turn_gap;

  generate
    if (SINGLE_PORT) begin : g_single_port
      assign step_reads  = step && element_reads && !write_phase;
      assign step_writes = step && element_writes && (write_phase || !element_reads);
      assign step_done   = step && (write_phase || !element_reads || !element_writes);
    end else begin : g_dual_port
      assign step_reads  = step && element_reads;
      assign step_writes = step && element_writes;
      assign step_done   = step;
    end
  endgenerate

  // Element and address
  always_ff @(posedge clk) begin
    if (core_reset || abort) begin
      running     <= 1'b0;
      element     <= '0;
      address     <= '0;
      write_phase <= 1'b0;
      turn_gap    <= 1'b0;
    end else if (start) begin
      running     <= 1'b1;
      element     <= '0;
      address     <= '0;
      write_phase <= 1'b0;
      turn_gap    <= 1'b0;
    end else if (turn_gap) begin
      turn_gap <= 1'b0;
    end else if (step) begin
      write_phase <= SINGLE_PORT && step_reads && element_writes;
      if (step_done) begin
        if (!last_address) begin
          address <= descending ? address - 1'b1 : address + 1'b1;
        end else if (element == LAST_ELEMENT) begin
          running <= 1'b0;
        end else begin
          element  <= element + 1'b1;
          address  <= next_descending ? '1 : '0;
          turn_gap <= (next_descending != descending);
        end
      end
    end
  end

  // Memory port
  generate
    if (SINGLE_PORT) begin : g_single_port_bus
      always_ff @(posedge clk) begin
        if (core_reset) begin
          access <= 1'b0;
          rd_en  <= 1'b0;
          wr_en  <= 1'b0;
          data   <= 1'b0;
        end else begin
          access <= step_reads || step_writes;
          rd_en  <= step_reads;
          wr_en  <= step_writes;
          data   <= write_value;
        end
      end

      always_ff @(posedge clk) begin
        rd_addr <= address;
      end

      assign wr_addr = rd_addr;
    end else begin : g_dual_port_bus
      logic write_pending;
      logic write_pending_value;

      // The write trails its read by one cycle, so that a 1R1W never reads
      // and writes one address in the same cycle.
      always_ff @(posedge clk) begin
        if (core_reset) begin
          rd_en         <= 1'b0;
          write_pending <= 1'b0;
          wr_en         <= 1'b0;
          data          <= 1'b0;
        end else begin
          rd_en         <= step_reads;
          write_pending <= step_writes;
          wr_en         <= write_pending;
          data          <= write_pending_value;
        end
      end

      always_ff @(posedge clk) begin
        rd_addr             <= address;
        write_pending_value <= write_value;
        wr_addr             <= rd_addr;
      end

      assign access = rd_en || wr_en;
    end
  endgenerate

  // Read check, one cycle after each read
  always_ff @(posedge clk) begin
    if (core_reset) begin
      read_expect  <= 1'b0;
      check        <= 1'b0;
      expect_value <= 1'b0;
    end else begin
      read_expect  <= read_value;
      check        <= rd_en;
      expect_value <= read_expect;
    end
  end

  // Checks
  // The address rests at zero, or at the top after a whole run. Every start
  // reloads it, so a wrong rest value reaches no output and only this check shows it.
  always_ff @(posedge clk) begin
    if (!core_reset && !running) begin
      assert (address == '0 || &address);
    end
  end

endmodule
