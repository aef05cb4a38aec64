// Index queue of looked-up beats and configuration packets, 512 entries of
// 128 bits in the two single-port SRAMs. The macros act as one memory of 256
// entry pairs, so an entry pair is written or read each clock, and writes and
// reads alternate when both are wanted. Entries pass in order through an
// input pair register, the SRAMs and a four-entry output buffer. While the
// SRAMs hold nothing, entries skip them, and while the whole queue is empty
// the lookup's register is the head. With more than one lane the entry
// behind the head is shown too, so that the assembler can walk on into it.
module ccv_index_queue #(
  parameter int LANES = 1
) (
  input  logic         clk,
  input  logic         test_enable,
  input  logic         core_reset,

  input  logic         in_valid,
  input  logic [127:0] in_entry,
  output logic         room,

  output logic         head_valid,
  output logic [3:0]   head_bypass,
  output logic [127:0] head_queued,
  input  logic         head_done,

  output logic         next_valid,
  output logic         next_bypass,
  output logic [127:0] next_queued,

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

  // Output buffer with one-hot read and write pointers, the read pointer in
  // a copy for each quarter of the head
  logic [127:0] output_entry [4];
  logic [3:0]   read_copy [4];
  logic [3:0]   output_write;
  logic [2:0]   output_count;

  // Input pair register
  logic [127:0] input_entry [3];
  logic [1:0]   input_count;

  // SRAM pairs
  logic [7:0]   write_address;
  logic [7:0]   read_address;
  logic [8:0]   pairs;
  logic         pairs_zero;
  logic         read_pending;
  logic         last_was_read;

  // Entries held anywhere in the queue, and its empty and room flags
  logic [9:0]   total;
  logic [9:0]   total_arrived;
  logic         empty_flag;
  logic [3:0]   empty_copy;
  logic         room_flag;

  assign empty = empty_flag;
  assign room  = room_flag;

  // Head, from the lookup's register while the queue is empty. The assembler
  // makes that choice itself, late, after it has looked up both candidates'
  // slots. Every arriving entry is written, and head_done only moves the read
  // pointer on, so the late head_done reaches a few registers alone.
  logic pop;

  always_comb begin
    head_queued = '0;
    for (int i = 0; i < 4; i++) begin
      for (int q = 0; q < 4; q++) begin
        head_queued[32*q +: 32] = head_queued[32*q +: 32] | (read_copy[q][i] ? output_entry[i][32*q +: 32] : '0);
      end
    end
  end

  // Copies of the empty flag select a quarter of the head each
  assign head_bypass = empty_copy;
  assign head_valid  = empty_flag ? in_valid : (output_count != '0);
  assign pop        = head_done && head_valid;

  // Both outcomes of head_done are made ready, and it only selects between
  logic [9:0]   total_popped;

  assign total_arrived = total + 10'(in_valid);
  assign total_popped  = total_arrived - 10'd1;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      total      <= '0;
      empty_flag <= 1'b1;
      empty_copy <= '1;
      room_flag  <= 1'b0;
    end else begin
      total      <= pop ? total_popped : total_arrived;
      empty_flag <= pop ? (total_popped == 10'd0) : (total_arrived == 10'd0);
      empty_copy <= {4{pop ? (total_popped == 10'd0) : (total_arrived == 10'd0)}};
      room_flag  <= total_arrived <= 10'd500;
    end
  end

  // Where an arriving entry goes
  logic skip;
  logic shift_in;
  logic to_output;
  logic to_input;

  assign skip      = pairs_zero && !read_pending;
  assign shift_in  = skip && (input_count != '0) && (output_count < 3'd4);
  assign to_output = in_valid && skip && (input_count == '0) && (output_count < 3'd4);
  assign to_input  = in_valid && !to_output;

  // SRAM access
  logic         want_write;
  logic         want_read;
  logic         do_write;
  logic         do_read;
  logic [127:0] read_data [2];
  logic [1:0]   fail_bits;

  assign want_write = (input_count >= 2'd2) && !shift_in;
  assign want_read  = !pairs_zero && (4'(output_count) + {2'b00, read_pending, 1'b0} <= 4'd2);
  assign do_write   = want_write && !(want_read && !last_was_read);
  assign do_read    = want_read && !do_write;

  for (genvar q = 0; q < 2; q++) begin : g_sram
    ccv_sram_256x128 u_sram (
      .clk        (clk),
      .test_enable(test_enable),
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
      pairs_zero    <= 1'b1;
      read_pending  <= 1'b0;
      last_was_read <= 1'b0;
    end else begin
      if (do_write) begin
        write_address <= write_address + 8'd1;
      end
      if (do_read) begin
        read_address <= read_address + 8'd1;
      end
      if (do_write) begin
        pairs      <= pairs + 9'd1;
        pairs_zero <= 1'b0;
      end else if (do_read) begin
        pairs      <= pairs - 9'd1;
        pairs_zero <= pairs == 9'd1;
      end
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
  logic [2:0] output_kept;
  logic [3:0] output_second;

  assign output_added  = read_pending ? 3'd2 : 3'(to_output || shift_in);
  assign output_kept   = output_count + output_added;
  assign output_second = {output_write[2:0], output_write[3]};

  always_ff @(posedge clk) begin
    if (core_reset) begin
      for (int q = 0; q < 4; q++) begin
        read_copy[q] <= 4'b0001;
      end
      output_write <= 4'b0001;
      output_count <= '0;
    end else begin
      if (pop) begin
        for (int q = 0; q < 4; q++) begin
          read_copy[q] <= {read_copy[q][2:0], read_copy[q][3]};
        end
      end
      if (output_added == 3'd2) begin
        output_write <= {output_write[1:0], output_write[3:2]};
      end else if (output_added == 3'd1) begin
        output_write <= output_second;
      end
      output_count <= pop ? output_kept - 3'd1 : output_kept;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (read_pending && output_write[i]) begin
        output_entry[i] <= read_data[0];
      end else if (read_pending && output_second[i]) begin
        output_entry[i] <= read_data[1];
      end else if (shift_in && output_write[i]) begin
        output_entry[i] <= input_entry[0];
      end else if (to_output && output_write[i]) begin
        output_entry[i] <= in_entry;
      end
    end
  end

  // Entry behind the head: the output buffer's second entry or, behind a
  // one-entry queue, the lookup's register. As for the head, the assembler
  // makes that choice itself after looking up both candidates' slots.
  if (LANES > 1) begin : g_next
    logic single;

    always_ff @(posedge clk) begin
      if (core_reset) begin
        single <= 1'b0;
      end else begin
        single <= pop ? (total_popped == 10'd1) : (total_arrived == 10'd1);
      end
    end

    always_comb begin
      next_queued = '0;
      for (int i = 0; i < 4; i++) begin
        for (int q = 0; q < 4; q++) begin
          next_queued[32*q +: 32] = next_queued[32*q +: 32] | (read_copy[q][(i + 3) % 4] ? output_entry[i][32*q +: 32] : '0);
        end
      end
    end

    assign next_bypass = output_count < 3'd2;
    assign next_valid  = !empty_flag && (!next_bypass || (single && output_count == 3'd1 && in_valid));

    always_ff @(posedge clk) begin
      if (!core_reset) begin
        assert (single == (total == 10'd1));
      end
    end
  end else begin : g_no_next
    assign next_valid  = 1'b0;
    assign next_bypass = 1'b0;
    assign next_queued = '0;
  end

  // Checks
  always_ff @(posedge clk) begin
    if (!core_reset) begin
      assert (4'(output_count) + 4'(output_added) <= 4'd4);
      assert (empty_flag == (total == '0));
      assert (pairs_zero == (pairs == '0));
      assert (empty_copy == {4{empty_flag}});
      for (int q = 1; q < 4; q++) begin
        assert (read_copy[q] == read_copy[0]);
      end
      assert (!(empty_flag && head_valid && !to_output));
      assert (!(to_input && input_kept == 2'd3));
      assert (!(do_write && pairs == 9'd256));
      assert (!(read_pending && (to_output || shift_in)));
    end
  end

  // Outside BIST the SRAMs read only when the queue asks, so their read data
  // moves only in the cycle after do_read. An extra read changes no output and
  // shows only here. Case equality, because the four-state simulator starts
  // the read data at X.
  always_ff @(posedge clk) begin
    if (!core_reset && !$past(core_reset) && !bist_en && !$past(bist_en) && !read_pending) begin
      assert (read_data[0] === $past(read_data[0]) && read_data[1] === $past(read_data[1]));
    end
  end

endmodule
