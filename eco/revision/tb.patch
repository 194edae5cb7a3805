--- a/tb/enc_engine_tb.sv
+++ b/tb/enc_engine_tb.sv
@@ -434,7 +434,7 @@
   localparam logic [11:0] ADDRESS_BUILD_MAX = 12'h040;
   localparam logic [11:0] ADDRESS_KEEP_ERRORS = 12'h044;
 
-  localparam logic [31:0] ID_VALUE = 32'h454e4301;
+  localparam logic [31:0] ID_VALUE = 32'h454e4303;
   localparam logic [31:0] CONFIG_VALUE = 32'h00000028;
   localparam logic [31:0] STATUS_IDLE = 32'h000003ff;
 
