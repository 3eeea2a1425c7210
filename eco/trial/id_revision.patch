--- a/rtl/rrg_registers.sv
+++ b/rtl/rrg_registers.sv
@@ -36,7 +36,7 @@
 );
 
   localparam int BEATS = (16 + LANES - 1) / LANES;
-  localparam logic [31:0] IDENTIFIER = 32'h5252_4702;
+  localparam logic [31:0] IDENTIFIER = 32'h5252_4703;
   localparam logic [31:0] LANES_WORD = {24'h0, 4'(BEATS), 4'(LANES)};
   localparam logic [11:0] TIMEOUT = 12'd4095;
   // A read taken in the cycle that the count expires is answered two cycles later
