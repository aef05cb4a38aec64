Release 1.1 RTL: cull-mode bit 5 (discard) through every cull-mode copy, and IDCODE version 2

--- a/rtl/ccv_cull_unit.sv
+++ b/rtl/ccv_cull_unit.sv
@@ -366,14 +366,18 @@
   logic [4:0] cull_mode_4;
   logic       cull_load_1;
   logic       cull_load_4;
+  logic       discard_1;
+  logic       discard_4;
 
   assign cull_mode_1 = config_data_1[4:0];
+  assign discard_1   = config_data_1[5];
   assign cull_load_1 = config_1 && config_type_1 == TYPE_CULL;
 
-  ccv_delay_line #(.WIDTH(6), .STAGES(3)) u_cull_mode_delay (
+  // Discard rides above the release 1.0 fields, so that their registers keep their bits.
+  ccv_delay_line #(.WIDTH(7), .STAGES(3)) u_cull_mode_delay (
     .stage_clk (stage_clk[4:2]),
-    .d         ({cull_load_1, cull_mode_1}),
-    .q         ({cull_load_4, cull_mode_4})
+    .d         ({discard_1, cull_load_1, cull_mode_1}),
+    .q         ({discard_4, cull_load_4, cull_mode_4})
   );
 
   // stage 3
@@ -453,6 +457,7 @@
   logic clockwise_front;
   logic zero_area_cull;
   logic small_cull;
+  logic discard;
 
   assign cull_load = stage_valid[4] && cull_load_4;
 
@@ -467,8 +472,10 @@
   always_ff @(posedge cull_clk) begin
     if (core_reset) begin
       {small_cull, zero_area_cull, clockwise_front, cull_front, cull_back} <= 5'b01000;
+      discard <= 1'b0;
     end else begin
       {small_cull, zero_area_cull, clockwise_front, cull_front, cull_back} <= cull_mode_4;
+      discard <= discard_4;
     end
   end
 
@@ -484,7 +491,8 @@
                         || (cull_front && front_facing)
                         || scissor_cull_4
                         || (small_cull && sample_miss_4);
-  assign survive      = carry[4].kind == KIND_TRIANGLE && !nan_4 && !reject_4
+  // Discard comes ahead of every other rule, needs-clip included.
+  assign survive      = carry[4].kind == KIND_TRIANGLE && !discard && !nan_4 && !reject_4
                         && (needs_clip_4 || !late_cull);
 
   logic [3:0] flags_5;
--- a/rtl/ccv_tap.sv
+++ b/rtl/ccv_tap.sv
@@ -22,7 +22,7 @@
   localparam logic [3:0]  IR_IDCODE  = 4'h1;
   localparam logic [3:0]  IR_SCAN    = 4'h8;
   localparam logic [3:0]  IR_BIST    = 4'h9;
-  localparam logic [31:0] IDCODE     = 32'h1C5C_0001;
+  localparam logic [31:0] IDCODE     = 32'h2C5C_0001;
   localparam logic [4:0]  NO_FAIL    = 5'd31;
 
   typedef enum logic [3:0] {
