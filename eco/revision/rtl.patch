--- a/rtl/enc_regs.v
+++ b/rtl/enc_regs.v
@@ -29,7 +29,7 @@
   input  [95:0] build
 );
 
-  localparam [31:0] ID_VALUE = 32'h454e4301;
+  localparam [31:0] ID_VALUE = 32'h454e4303;
   localparam [3:0]  SLICES = 4'd8;
   localparam [3:0]  LANE_FIELD = LANES;
   localparam [1:0]  RESP_OKAY = 2'd0;
