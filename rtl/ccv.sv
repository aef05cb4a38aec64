// Hillock-CCV clip-cull-viewport front end.
module ccv #(
  // Set from the first synthesis: 83,859 cells at one lane, 119,969 at two
  parameter int LANES = 1
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic         cmd_config,
  input  logic [2:0]   cmd_count,
  input  logic [127:0] cmd_data,

  output logic         miss_valid,
  input  logic         miss_ready,
  output logic [31:0]  miss_index,
  output logic [5:0]   miss_slot,

  input  logic         vtx_valid,
  input  logic [5:0]   vtx_slot,
  input  logic [127:0] vtx_position,
  input  logic [15:0]  vtx_handle,
  output logic         vtx_credit,

  output logic         tri_valid,
  input  logic         tri_ready,
  output logic [767:0] tri_data,
  output logic [3:0]   tri_flags,

  input  logic         jtag_tck,
  input  logic         jtag_tms,
  input  logic         jtag_tdi,
  output logic         jtag_tdo,
  input  logic         jtag_trst_n,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int TAG_WIDTH  = 15;
  localparam int MACROS     = 3 * LANES + 14;
  localparam int WORK_LIMIT = (LANES == 3) ? 16 : 4 * LANES;
  localparam int AHEAD_LIMIT = 3 * LANES;
  localparam int FLIGHT_LIMIT = 10 * LANES;

  // Chains are stitched in the layout
  assign scan_out = '0;

  // Core reset, taken straight from the pin in test mode
  logic test_mode;
  logic reset_synced;
  logic core_reset;

  ccv_sync #(
    .WIDTH(1)
  ) u_reset_sync (
    .clk(clk),
    .d  (rst_n),
    .q  (reset_synced)
  );

  ccv_reset_select u_reset_select (
    .test_mode   (test_mode),
    .pin_reset   (!rst_n),
    .synced_reset(!reset_synced),
    .core_reset  (core_reset)
  );

  // TAP and memory BIST
  logic              bist_request;
  logic              bist_done;
  logic              bist_pass;
  logic [4:0]        bist_fail_macro;
  logic              bist_active;
  logic              bist_clear;
  logic              core_idle;
  logic [MACROS-1:0] bist_fail;

  logic              rf_bist_rd_en;
  logic [5:0]        rf_bist_rd_addr;
  logic              rf_bist_wr_en;
  logic [5:0]        rf_bist_wr_addr;
  logic              rf_bist_data;
  logic              rf_bist_check;
  logic              rf_bist_expect;
  logic              sram_bist_ce;
  logic              sram_bist_we;
  logic [7:0]        sram_bist_addr;
  logic              sram_bist_data;
  logic              sram_bist_check;
  logic              sram_bist_expect;

  ccv_tap u_tap (
    .jtag_tck       (jtag_tck),
    .jtag_tms       (jtag_tms),
    .jtag_tdi       (jtag_tdi),
    .jtag_tdo       (jtag_tdo),
    .jtag_trst_n    (jtag_trst_n),
    .test_mode      (test_mode),
    .bist_request   (bist_request),
    .bist_done      (bist_done),
    .bist_pass      (bist_pass),
    .bist_fail_macro(bist_fail_macro)
  );

  ccv_mbist #(
    .LANES(LANES)
  ) u_mbist (
    .clk             (clk),
    .core_reset      (core_reset),
    .bist_request    (bist_request),
    .core_idle       (core_idle),
    .bist_active     (bist_active),
    .bist_clear      (bist_clear),
    .rf_bist_rd_en   (rf_bist_rd_en),
    .rf_bist_rd_addr (rf_bist_rd_addr),
    .rf_bist_wr_en   (rf_bist_wr_en),
    .rf_bist_wr_addr (rf_bist_wr_addr),
    .rf_bist_data    (rf_bist_data),
    .rf_bist_check   (rf_bist_check),
    .rf_bist_expect  (rf_bist_expect),
    .sram_bist_ce    (sram_bist_ce),
    .sram_bist_we    (sram_bist_we),
    .sram_bist_addr  (sram_bist_addr),
    .sram_bist_data  (sram_bist_data),
    .sram_bist_check (sram_bist_check),
    .sram_bist_expect(sram_bist_expect),
    .bist_fail       (bist_fail),
    .bist_done       (bist_done),
    .bist_pass       (bist_pass),
    .bist_fail_macro (bist_fail_macro)
  );

  // Command input
  logic         command_valid;
  logic         command_config;
  logic [127:0] command_data;
  logic [3:0]   command_present;
  logic [3:0]   command_restart;
  logic         command_ready;
  logic         assembler_waiting;
  logic         lookup_fetching;
  logic [2:0]   assembler_consumed;
  logic [5:0]   assembler_in_flight;
  logic         cmd_idle;
  logic         bist_hold;

  logic         tri_stalled;
  logic [5:0]   retire_backlog;

  ccv_cmd_in #(
    .LANES       (LANES),
    .WORK_LIMIT  (WORK_LIMIT),
    .AHEAD_LIMIT (AHEAD_LIMIT),
    .FLIGHT_LIMIT(FLIGHT_LIMIT)
  ) u_cmd_in (
    .clk               (clk),
    .core_reset        (core_reset),
    .cmd_valid         (cmd_valid),
    .cmd_ready         (cmd_ready),
    .cmd_config        (cmd_config),
    .cmd_count         (cmd_count),
    .cmd_data          (cmd_data),
    .out_valid         (command_valid),
    .out_config        (command_config),
    .out_data          (command_data),
    .out_present       (command_present),
    .out_restart       (command_restart),
    .out_ready         (command_ready),
    .assembler_waiting (assembler_waiting),
    .fetching          (lookup_fetching),
    .assembler_consumed(assembler_consumed),
    .in_flight         (assembler_in_flight),
    .tri_stalled       (tri_stalled),
    .retire_backlog    (retire_backlog),
    .bist_active       (bist_active),
    .bist_hold         (bist_hold),
    .idle              (cmd_idle)
  );

  // Tag lookup
  logic         lookup_valid;
  logic [127:0] lookup_entry;
  logic         queue_room;
  logic [3:0]   lookup_miss_valid;
  logic [127:0] lookup_miss_index;
  logic [23:0]  lookup_miss_slot;
  logic         miss_room;
  logic [63:0]  slot_valid;
  logic         write_done;
  logic [5:0]   write_slot;
  logic         release_valid;
  logic [12:0]  release_mark;
  logic [1:0]   release_anchor;
  logic         viewport_load;
  logic [95:0]  viewport_data;
  logic         lookup_idle;

  ccv_tag_lookup u_tag_lookup (
    .clk           (clk),
    .core_reset    (core_reset),
    .in_valid      (command_valid),
    .in_config     (command_config),
    .in_data       (command_data),
    .in_present    (command_present),
    .in_restart    (command_restart),
    .in_ready      (command_ready),
    .out_valid     (lookup_valid),
    .out_entry     (lookup_entry),
    .queue_room    (queue_room),
    .miss_valid    (lookup_miss_valid),
    .miss_index    (lookup_miss_index),
    .miss_slot     (lookup_miss_slot),
    .miss_room     (miss_room),
    .slot_valid    (slot_valid),
    .write_done    (write_done),
    .write_slot    (write_slot),
    .release_valid (release_valid),
    .release_mark  (release_mark),
    .release_anchor(release_anchor),
    .viewport_load (viewport_load),
    .viewport_data (viewport_data),
    .bist_active   (bist_active),
    .bist_clear    (bist_clear),
    .fetching      (lookup_fetching),
    .idle          (lookup_idle)
  );

  // Miss queue
  logic miss_idle;

  ccv_miss_queue u_miss_queue (
    .clk        (clk),
    .core_reset (core_reset),
    .test_enable(scan_en),
    .in_valid   (lookup_miss_valid),
    .in_index   (lookup_miss_index),
    .in_slot    (lookup_miss_slot),
    .room       (miss_room),
    .miss_valid (miss_valid),
    .miss_ready (miss_ready),
    .miss_index (miss_index),
    .miss_slot  (miss_slot),
    .idle       (miss_idle)
  );

  // Index queue
  logic         head_valid;
  logic [3:0]   head_bypass;
  logic [127:0] head_queued;
  logic         head_done;
  logic         next_valid;
  logic         next_bypass;
  logic [127:0] next_queued;
  logic         queue_empty;

  ccv_index_queue #(
    .LANES(LANES)
  ) u_index_queue (
    .clk        (clk),
    .test_enable(scan_en),
    .core_reset (core_reset),
    .in_valid   (lookup_valid),
    .in_entry   (lookup_entry),
    .room       (queue_room),
    .head_valid (head_valid),
    .head_bypass(head_bypass),
    .head_queued(head_queued),
    .head_done  (head_done),
    .next_valid (next_valid),
    .next_bypass(next_bypass),
    .next_queued(next_queued),
    .empty      (queue_empty),
    .bist_en    (bist_active),
    .bist_ce    (sram_bist_ce),
    .bist_we    (sram_bist_we),
    .bist_addr  (sram_bist_addr),
    .bist_data  (sram_bist_data),
    .bist_check (sram_bist_check),
    .bist_expect(sram_bist_expect),
    .bist_fail  (bist_fail[3*LANES+12 +: 2])
  );

  // Vertex input
  logic [LANES-1:0] vin_valid;
  logic [5:0]       vin_slot;
  logic [127:0]     vin_position;
  logic [15:0]      vin_handle;
  logic [23:0]      vp_scale_x;
  logic [23:0]      vp_scale_y;
  logic [23:0]      vp_offset_x;
  logic [23:0]      vp_offset_y;

  ccv_vertex_in #(
    .LANES(LANES)
  ) u_vertex_in (
    .clk          (clk),
    .core_reset   (core_reset),
    .test_enable  (scan_en),
    .vtx_valid    (vtx_valid),
    .vtx_slot     (vtx_slot),
    .vtx_position (vtx_position),
    .vtx_handle   (vtx_handle),
    .vtx_credit   (vtx_credit),
    .viewport_load(viewport_load),
    .viewport_data(viewport_data),
    .vin_valid    (vin_valid),
    .vin_slot     (vin_slot),
    .vin_position (vin_position),
    .vin_handle   (vin_handle),
    .vp_scale_x   (vp_scale_x),
    .vp_scale_y   (vp_scale_y),
    .vp_offset_x  (vp_offset_x),
    .vp_offset_y  (vp_offset_y)
  );

  // Assembler
  logic [LANES-1:0]           tin_valid;
  logic [2*LANES-1:0]         tin_kind;
  logic [18*LANES-1:0]        tin_slots;
  logic [4*LANES-1:0]         tin_cfg_type;
  logic [128*LANES-1:0]       tin_cfg_data;
  logic [TAG_WIDTH*LANES-1:0] tin_tag;
  logic [LANES-1:0]           returned;
  logic [LANES-1:0]           dropped;
  logic                       assembler_idle;

  ccv_assembler #(
    .LANES    (LANES),
    .TAG_WIDTH(TAG_WIDTH)
  ) u_assembler (
    .clk         (clk),
    .core_reset  (core_reset),
    .head_valid  (head_valid),
    .head_bypass (head_bypass),
    .head_input  (lookup_entry),
    .head_queued (head_queued),
    .head_done   (head_done),
    .next_valid  (next_valid),
    .next_bypass (next_bypass),
    .next_queued (next_queued),
    .slot_valid  (slot_valid),
    .tin_valid   (tin_valid),
    .tin_kind    (tin_kind),
    .tin_slots   (tin_slots),
    .tin_cfg_type(tin_cfg_type),
    .tin_cfg_data(tin_cfg_data),
    .tin_tag     (tin_tag),
    .returned    (returned),
    .dropped     (dropped),
    .waiting     (assembler_waiting),
    .consumed    (assembler_consumed),
    .in_flight   (assembler_in_flight),
    .idle        (assembler_idle)
  );

  // Lanes
  logic [LANES-1:0]           vout_valid;
  logic [6*LANES-1:0]         vout_slot;
  logic [64*LANES-1:0]        vout_record;
  logic [256*LANES-1:0]       vout_attr;
  logic                       cr_wen;
  logic [5:0]                 cr_waddr;
  logic [63:0]                cr_wdata;
  logic [LANES-1:0]           rout_valid;
  logic [2*LANES-1:0]         rout_kind;
  logic [LANES-1:0]           rout_survive;
  logic [4*LANES-1:0]         rout_flags;
  logic [18*LANES-1:0]        rout_slots;
  logic [TAG_WIDTH*LANES-1:0] rout_tag;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    ccv_lane #(
      .LANE     (l),
      .TAG_WIDTH(TAG_WIDTH)
    ) u_lane (
      .clk         (clk),
      .core_reset  (core_reset),
      .test_enable (scan_en),
      .vin_valid   (vin_valid[l]),
      .vin_slot    (vin_slot),
      .vin_position(vin_position),
      .vin_handle  (vin_handle),
      .vp_scale_x  (vp_scale_x),
      .vp_scale_y  (vp_scale_y),
      .vp_offset_x (vp_offset_x),
      .vp_offset_y (vp_offset_y),
      .vout_valid  (vout_valid[l]),
      .vout_slot   (vout_slot[6*l +: 6]),
      .vout_record (vout_record[64*l +: 64]),
      .vout_attr   (vout_attr[256*l +: 256]),
      .cr_wen      (cr_wen),
      .cr_waddr    (cr_waddr),
      .cr_wdata    (cr_wdata),
      .tin_valid   (tin_valid[l]),
      .tin_kind    (tin_kind[2*l +: 2]),
      .tin_slots   (tin_slots[18*l +: 18]),
      .tin_cfg_type(tin_cfg_type[4*l +: 4]),
      .tin_cfg_data(tin_cfg_data[128*l +: 128]),
      .tin_tag     (tin_tag[TAG_WIDTH*l +: TAG_WIDTH]),
      .rout_valid  (rout_valid[l]),
      .rout_kind   (rout_kind[2*l +: 2]),
      .rout_survive(rout_survive[l]),
      .rout_flags  (rout_flags[4*l +: 4]),
      .rout_slots  (rout_slots[18*l +: 18]),
      .rout_tag    (rout_tag[TAG_WIDTH*l +: TAG_WIDTH]),
      .bist_en     (bist_active),
      .bist_rd_en  (rf_bist_rd_en),
      .bist_rd_addr(rf_bist_rd_addr),
      .bist_wr_en  (rf_bist_wr_en),
      .bist_wr_addr(rf_bist_wr_addr),
      .bist_data   (rf_bist_data),
      .bist_check  (rf_bist_check),
      .bist_expect (rf_bist_expect),
      .bist_fail   (bist_fail[3*l +: 3])
    );
  end

  // Vertex write
  logic         attr_wen;
  logic [5:0]   attr_waddr;
  logic [255:0] attr_wdata;

  ccv_vertex_write #(
    .LANES(LANES)
  ) u_vertex_write (
    .clk        (clk),
    .core_reset (core_reset),
    .test_enable(scan_en),
    .vout_valid (vout_valid),
    .vout_slot  (vout_slot),
    .vout_record(vout_record),
    .vout_attr  (vout_attr),
    .cr_wen     (cr_wen),
    .cr_waddr   (cr_waddr),
    .cr_wdata   (cr_wdata),
    .attr_wen   (attr_wen),
    .attr_waddr (attr_waddr),
    .attr_wdata (attr_wdata),
    .done_valid (write_done),
    .done_slot  (write_slot)
  );

  // Attribute files, corner c word w
  logic         attr_ren;
  logic [17:0]  attr_raddr;
  logic [767:0] attr_rdata;

  for (genvar c = 0; c < 3; c++) begin : g_corner
    for (genvar w = 0; w < 4; w++) begin : g_word
      ccv_rf_64x64 u_attr (
        .clk         (clk),
        .test_enable (scan_en),
        .rd_en       (attr_ren),
        .rd_addr     (attr_raddr[6*c +: 6]),
        .rd_data     (attr_rdata[256*c+64*w +: 64]),
        .wr_en       (attr_wen),
        .wr_addr     (attr_waddr),
        .wr_data     (attr_wdata[64*w +: 64]),
        .bist_en     (bist_active),
        .bist_rd_en  (rf_bist_rd_en),
        .bist_rd_addr(rf_bist_rd_addr),
        .bist_wr_en  (rf_bist_wr_en),
        .bist_wr_addr(rf_bist_wr_addr),
        .bist_data   (rf_bist_data),
        .bist_check  (rf_bist_check),
        .bist_expect (rf_bist_expect),
        .bist_fail   (bist_fail[3*LANES+4*c+w])
      );
    end
  end

  // Retire
  logic retire_idle;

  ccv_retire #(
    .LANES    (LANES),
    .TAG_WIDTH(TAG_WIDTH)
  ) u_retire (
    .clk           (clk),
    .core_reset    (core_reset),
    .test_enable   (scan_en),
    .rout_valid    (rout_valid),
    .rout_kind     (rout_kind),
    .rout_survive  (rout_survive),
    .rout_flags    (rout_flags),
    .rout_slots    (rout_slots),
    .rout_tag      (rout_tag),
    .returned      (returned),
    .dropped       (dropped),
    .release_valid (release_valid),
    .release_mark  (release_mark),
    .release_anchor(release_anchor),
    .attr_ren      (attr_ren),
    .attr_raddr    (attr_raddr),
    .attr_rdata    (attr_rdata),
    .tri_valid     (tri_valid),
    .tri_ready     (tri_ready),
    .tri_data      (tri_data),
    .tri_flags     (tri_flags),
    .stalled       (tri_stalled),
    .backlog       (retire_backlog),
    .idle          (retire_idle)
  );

  // Idle for BIST: nothing in flight, no primitive open and every slot free.
  // A waiting request closes cmd_ready once the core is quiet. The run may
  // start only after a cycle that was quiet with cmd_ready already low and
  // the hold up, and only while the hold is still up, so no command transfers
  // at its start or in the cycle after it, whatever the other synchronizer of
  // the request sees.
  logic quiet;
  logic quiet_closed;
  logic bist_pending;

  assign quiet = cmd_idle && lookup_idle && miss_idle && queue_empty && !head_valid && assembler_idle && retire_idle;

  ccv_sync #(
    .WIDTH(1)
  ) u_bist_sync (
    .clk(clk),
    .d  (bist_request),
    .q  (bist_pending)
  );

  always_ff @(posedge clk) begin
    if (core_reset) begin
      quiet_closed <= 1'b0;
      bist_hold    <= 1'b0;
    end else begin
      quiet_closed <= quiet && bist_hold && !cmd_ready;
      bist_hold    <= bist_pending && !bist_done && quiet;
    end
  end

  assign core_idle = quiet_closed && bist_hold;

  // Checks
  always_ff @(posedge clk) begin
    if (!core_reset) begin
      assert (!(bist_active && cmd_ready));
    end
    if (!core_reset && !bist_active) begin
      for (int c = 0; c < 3; c++) begin
        assert (!(attr_ren && attr_wen && attr_raddr[6*c +: 6] == attr_waddr));
      end
    end
  end

endmodule
