diff --git a/tb/regnitz_rrg_tb.sv b/tb/regnitz_rrg_tb.sv
index 0a05080..f0708f0 100644
--- a/tb/regnitz_rrg_tb.sv
+++ b/tb/regnitz_rrg_tb.sv
@@ -573,20 +573,22 @@ module regnitz_rrg_tb;
 
   // Continue 12n - 1 clk cycles before the first clk edge after the n-th pclk edge from now. An
   // access queued 12(n - 1) cycles later has its setup phase sampled at that pclk edge, so its
-  // request reaches the core at a fixed cycle, whatever the phase of the two clocks.
-  task automatic align(int periods);
+  // request reaches the core at a fixed cycle, whatever the phase of the two clocks. A nonzero
+  // lead continues that many cycles before the edge instead, which does not depend on the period.
+  task automatic align(int periods, int lead);
     longint crossing_ps;
     longint now_ps;
     int ahead;
     int cycles_per_pclk;
     cycles_per_pclk = int'(2.0 * pclk_half_ns / period_ns);
+    if (lead == 0) lead = cycles_per_pclk * periods - 1;
     @(posedge pclk);
     crossing_ps = time_ps() + longint'(periods) * longint'(2000.0 * pclk_half_ns);
     @(posedge clk);
     now_ps = time_ps();
     ahead = int'((crossing_ps - now_ps) / clk_period_ps) + 1;
-    if (ahead < cycles_per_pclk * periods - 1) fail($sformatf("align: pclk edge only %0d cycles ahead", ahead));
-    repeat (ahead - (cycles_per_pclk * periods - 1)) @(posedge clk);
+    if (ahead < lead) fail($sformatf("align: pclk edge only %0d cycles ahead", ahead));
+    repeat (ahead - lead) @(posedge clk);
     step();
   endtask
 
@@ -642,7 +644,7 @@ module regnitz_rrg_tb;
           end
         end
         OP_WAIT: ;
-        OP_ALIGN: align(int'(word[7:0]));
+        OP_ALIGN: align(int'(word[7:0]), int'(word[15:8]));
         OP_TALLY: begin
           $display("[%0t] accumulator reads: %0d returned the value, then %0d timed out", $time, tries_served,
                    tries_timed_out);
