Bad input: IDCODE 32'h6C5C_0001, so that bit 30 changes with bits 28 and 29

--- a/rtl/ccv_tap.sv
+++ b/rtl/ccv_tap.sv
@@ -22,7 +22,7 @@
   localparam logic [3:0]  IR_IDCODE  = 4'h1;
   localparam logic [3:0]  IR_SCAN    = 4'h8;
   localparam logic [3:0]  IR_BIST    = 4'h9;
-  localparam logic [31:0] IDCODE     = 32'h2C5C_0001;
+  localparam logic [31:0] IDCODE     = 32'h6C5C_0001;
   localparam logic [4:0]  NO_FAIL    = 5'd31;
 
   typedef enum logic [3:0] {
