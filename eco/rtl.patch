--- a/rtl/rrg_registers.sv
+++ b/rtl/rrg_registers.sv
@@ -36,15 +36,18 @@
 );
 
   localparam int BEATS = (16 + LANES - 1) / LANES;
-  localparam logic [31:0] IDENTIFIER = 32'h5252_4701;
+  localparam logic [31:0] IDENTIFIER = 32'h5252_4702;
   localparam logic [31:0] LANES_WORD = {24'h0, 4'(BEATS), 4'(LANES)};
   localparam logic [11:0] TIMEOUT = 12'd4095;
+  // A read taken in the cycle that the count expires is answered two cycles later
+  localparam logic [11:0] CLOSING_WAIT = 12'd1;
 
   localparam logic [2:0] IDLE = 3'd0;
   localparam logic [2:0] EXECUTE = 3'd1;
   localparam logic [2:0] CONSTELLATION = 3'd2;
   localparam logic [2:0] ACCUMULATOR = 3'd3;
   localparam logic [2:0] ANSWER = 3'd4;
+  localparam logic [2:0] CLOSING = 3'd5;
 
   logic        request_seen;
   logic        armed;
@@ -219,7 +222,22 @@
             acknowledge_error <= 1'b0;
             acknowledge_data <= accumulator_data;
           end else if (wait_count == TIMEOUT) begin
+            // Withdraw the request as the count expires. The correlator may have taken the read
+            // in this cycle or the one before, so wait for its answer before giving up.
             accumulator_request <= 1'b0;
+            state <= CLOSING;
+            wait_count <= '0;
+          end else begin
+            wait_count <= wait_count + 12'd1;
+          end
+        end
+        CLOSING: begin
+          if (accumulator_acknowledge) begin
+            state <= armed ? IDLE : ANSWER;
+            acknowledge <= !armed;
+            acknowledge_error <= 1'b0;
+            acknowledge_data <= accumulator_data;
+          end else if (wait_count == CLOSING_WAIT) begin
             timeout_set <= 1'b1;
             state <= armed ? IDLE : ANSWER;
             acknowledge <= !armed;
