--- a/tests/scan/reset_x_tb.sv
+++ b/tests/scan/reset_x_tb.sv
@@ -7,7 +7,7 @@
   localparam [63:0] SIXTEEN = 64'h4030_0000_0000_0000;
   localparam [11:0] ADDRESS_ID = 12'h000;
   localparam [11:0] ADDRESS_CONTROL = 12'h004;
-  localparam [31:0] IDENTIFICATION = 32'h4B52_5520;
+  localparam [31:0] IDENTIFICATION = 32'h4B52_5521;
   localparam        WAIT_LIMIT = 400;
 
   reg          clk;
