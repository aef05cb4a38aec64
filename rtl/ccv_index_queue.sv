// Index queue of looked-up beats and configuration packets, 512 entries of
// 128 bits in the two single-port SRAMs. The macros act as one memory of 256
// entry pairs, so an entry pair is written or read each clock, and writes and
// reads alternate when both are wanted. Entries pass in order through an
// input pair register, the SRAMs and a four-entry output buffer. While the
// SRAMs hold nothing, entries skip them, and while the whole queue is empty
// the lookup's register is the head.
module ccv_index_queue (
  input  logic         clk,
  input  logic         core_reset,

  input  logic         in_valid,
  input  logic [127:0] in_entry,
  output logic         room,

  output logic         head_valid,
  output logic [127:0] head_entry,
  input  logic         head_done,

  output logic         empty,

  input  logic         bist_en,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic         bist_data,
  input  logic         bist_check,
  input  logic         bist_expect,
  output logic [1:0]   bist_fail
);

  // Output buffer
  logic [127:0] output_entry [4];
  logic [1:0]   output_read;
  logic [1:0]   output_write;
  logic [2:0]   output_count;

  // Input pair register
  logic [127:0] input_entry [3];
  logic [1:0]   input_count;

  // SRAM pairs
  logic [7:0]   write_address;
  logic [7:0]   read_address;
  logic [8:0]   pairs;
  logic         read_pending;
  logic         last_was_read;

  logic [9:0]   total;

  assign total = 10'(output_count) + {pairs, 1'b0} + {8'd0, read_pending, 1'b0} + 10'(input_count);
  assign empty = (total == '0);
  assign room  = total <= 10'd500;

  // Head, from the lookup's register while the queue is empty
  logic bypass;
  logic pop;
  logic arrive;

  assign bypass     = empty;
  assign head_valid = (output_count != '0) || (bypass && in_valid);
  assign head_entry = (output_count != '0) ? output_entry[output_read] : in_entry;
  assign pop        = head_done && (output_count != '0);
  assign arrive     = in_valid && !(bypass && head_done);

  // Where an arriving entry goes
  logic skip;
  logic shift_in;
  logic to_output;
  logic to_input;

  assign skip      = (pairs == '0) && !read_pending;
  assign shift_in  = skip && (input_count != '0) && (output_count < 3'd4);
  assign to_output = arrive && skip && (input_count == '0) && (output_count < 3'd4);
  assign to_input  = arrive && !to_output;

  // SRAM access
  logic         want_write;
  logic         want_read;
  logic         do_write;
  logic         do_read;
  logic [127:0] read_data [2];
  logic [1:0]   fail_bits;

  assign want_write = (input_count >= 2'd2) && !shift_in;
  assign want_read  = (pairs != '0) && (4'(output_count) + {2'b00, read_pending, 1'b0} <= 4'd2);
  assign do_write   = want_write && !(want_read && !last_was_read);
  assign do_read    = want_read && !do_write;

  for (genvar q = 0; q < 2; q++) begin : g_sram
    ccv_sram_256x128 u_sram (
      .clk        (clk),
      .en         (do_write || do_read),
      .we         (do_write),
      .addr       (do_write ? write_address : read_address),
      .wr_data    (input_entry[q]),
      .rd_data    (read_data[q]),
      .bist_en    (bist_en),
      .bist_ce    (bist_ce),
      .bist_we    (bist_we),
      .bist_addr  (bist_addr),
      .bist_data  (bist_data),
      .bist_check (bist_check),
      .bist_expect(bist_expect),
      .bist_fail  (fail_bits[q])
    );
  end

  assign bist_fail = fail_bits;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      write_address <= '0;
      read_address  <= '0;
      pairs         <= '0;
      read_pending  <= 1'b0;
      last_was_read <= 1'b0;
    end else begin
      if (do_write) begin
        write_address <= write_address + 8'd1;
      end
      if (do_read) begin
        read_address <= read_address + 8'd1;
      end
      pairs         <= pairs + 9'(do_write) - 9'(do_read);
      read_pending  <= do_read;
      if (do_write || do_read) begin
        last_was_read <= do_read;
      end
    end
  end

  // Input pair register, oldest first
  logic [1:0] input_remove;
  logic [1:0] input_kept;

  assign input_remove = do_write ? 2'd2 : (shift_in ? 2'd1 : 2'd0);
  assign input_kept   = input_count - input_remove;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      input_count <= '0;
    end else begin
      input_count <= input_kept + 2'(to_input);
    end
  end

  always_ff @(posedge clk) begin
    if (input_remove == 2'd2) begin
      input_entry[0] <= input_entry[2];
    end else if (input_remove == 2'd1) begin
      input_entry[0] <= input_entry[1];
      input_entry[1] <= input_entry[2];
    end
    if (to_input) begin
      input_entry[input_kept] <= in_entry;
    end
  end

  // Output buffer
  logic [2:0] output_added;

  assign output_added = read_pending ? 3'd2 : 3'(to_output || shift_in);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      output_read  <= '0;
      output_write <= '0;
      output_count <= '0;
    end else begin
      output_read  <= output_read + 2'(pop);
      output_write <= output_write + output_added[1:0];
      output_count <= output_count + output_added - 3'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      output_entry[output_write]        <= read_data[0];
      output_entry[output_write + 2'd1] <= read_data[1];
    end else if (shift_in) begin
      output_entry[output_write] <= input_entry[0];
    end else if (to_output) begin
      output_entry[output_write] <= in_entry;
    end
  end

  // Checks
  always_ff @(posedge clk) begin
    if (!core_reset) begin
      assert (4'(output_count) + 4'(output_added) <= 4'd4 + 4'(pop));
      assert (!(to_input && input_kept == 2'd3));
      assert (!(do_write && pairs == 9'd256));
      assert (!(read_pending && (to_output || shift_in)));
    end
  end

endmodule
