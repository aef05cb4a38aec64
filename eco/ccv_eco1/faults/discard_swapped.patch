Bad input: discard and the cull-mode load bit swapped at the delay line's input

--- a/rtl/ccv_cull_unit.sv
+++ b/rtl/ccv_cull_unit.sv
@@ -376,7 +376,7 @@
   // Discard rides above the release 1.0 fields, so that their registers keep their bits.
   ccv_delay_line #(.WIDTH(7), .STAGES(3)) u_cull_mode_delay (
     .stage_clk (stage_clk[4:2]),
-    .d         ({discard_1, cull_load_1, cull_mode_1}),
+    .d         ({cull_load_1, discard_1, cull_mode_1}),
     .q         ({discard_4, cull_load_4, cull_mode_4})
   );
 
