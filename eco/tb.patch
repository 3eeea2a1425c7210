--- a/tb/regnitz_rrg_tb.sv
+++ b/tb/regnitz_rrg_tb.sv
@@ -1,5 +1,10 @@
 // Regnitz-RRG top-level testbench
 
+// case files, relative to the folder the bench runs in
+`ifndef RRG_CASES
+`define RRG_CASES "tests/cases"
+`endif
+
 `timescale 1ns / 1ps
 
 `ifndef RRG_LANES
@@ -30,6 +35,8 @@
   localparam logic [3:0] OP_IRQ = 7;
   localparam logic [3:0] OP_MARK = 8;
   localparam logic [3:0] OP_WAIT = 9;
+  localparam logic [3:0] OP_ALIGN = 10;
+  localparam logic [3:0] OP_TALLY = 11;
   localparam logic [3:0] OP_END = 15;
 
   localparam logic [3:0] APB_WRITE = 0;
@@ -59,7 +66,21 @@
     forever #(pclk_half_ns) pclk = ~pclk;
   end
 
-  always @(posedge clk) cycle = cycle + 1;
+  longint clk_period_ps = 0;
+  longint clk_edge_ps = 0;
+
+  // Take the time through a variable, because a cast of $realtime itself drops the fraction.
+  function automatic longint time_ps();
+    realtime now;
+    now = $realtime;
+    return longint'(now * 1000.0);
+  endfunction
+
+  always @(posedge clk) begin
+    cycle = cycle + 1;
+    clk_period_ps = time_ps() - clk_edge_ps;
+    clk_edge_ps = time_ps();
+  end
 
   // ports
   logic rst_n = 1'b0;
@@ -145,7 +166,7 @@
     string name;
     int handle;
     void'($value$plusargs("test=%s", test_name));
-    folder = $sformatf("tests/cases/lanes%0d", LANES);
+    folder = $sformatf("%s/lanes%0d", `RRG_CASES, LANES);
     for (int k = 0; k < PROGRAM_WORDS; k++) program_memory[k] = '0;
     for (int k = 0; k < RESIDUAL_WORDS; k++) residual_memory[k] = 32'h4000_0000;
 
@@ -209,6 +230,13 @@
   int signed acc_sum_i [512];
   int signed acc_sum_q [512];
 
+  // accumulator reads whose timeout is free
+  logic timeout_seen = 1'b0;
+  int tries_served = 0;
+  int tries_timed_out = 0;
+  int tries_out_of_order = 0;
+  longint unsigned apb_start_cycle = 0;
+
   initial begin
     for (int k = 0; k < 512; k++) begin
       acc_sum_i[k] = 0;
@@ -361,6 +389,7 @@
           pwdata = apb_op[0][43:40] == APB_WRITE ? apb_op[1][31:0] : $urandom;
           psel = 1'b1;
           apb_wait = 0;
+          apb_start_cycle = cycle;
           apb_state = 1;
         end
       end
@@ -418,13 +447,33 @@
       fail($sformatf("no pslverr on access to %03h", apb_op[0][11:0]));
       return;
     end
+
+    // Record the outcome of a read that may time out, for the STATUS check and the tally.
+    if (kind == APB_ACC_SUM && apb_op[2][33]) begin
+      if (apb_error) begin
+        timeout_seen = 1'b1;
+        tries_timed_out++;
+        $display("[%0t] accumulator %0d: pslverr after %0d clk cycles", $time, index, cycle - apb_start_cycle);
+      end else begin
+        tries_served++;
+        if (tries_timed_out != 0) tries_out_of_order++;
+        $display("[%0t] accumulator %0d: read %08h after %0d clk cycles", $time, index, apb_rdata,
+                 cycle - apb_start_cycle);
+      end
+    end
     if (apb_error) return;
     case (kind)
-      APB_READ:
+      APB_WRITE:
+        if (apb_op[0][11:2] == 10'h001 && value[6]) timeout_seen = 1'b0;
+      APB_READ: begin
+        if (apb_op[2][34]) value[6] = timeout_seen;
         if ((apb_rdata & mask) != (value & mask) &&
             !(apb_op[2][32] && (apb_rdata & mask) == (apb_op[2][31:0] & mask)))
           fail($sformatf("read of %03h: expected %08h (mask %08h), seen %08h", apb_op[0][11:0], value, mask, apb_rdata));
+      end
       APB_ACC_SUM: begin
+        if ((apb_rdata & mask) != (value & mask))
+          fail($sformatf("accumulator %0d: expected %08h (mask %08h), seen %08h", index, value, mask, apb_rdata));
         acc_sum_i[index] = acc_sum_i[index] + int'($signed(apb_rdata[15:0]));
         acc_sum_q[index] = acc_sum_q[index] + int'($signed(apb_rdata[31:16]));
       end
@@ -501,6 +550,7 @@
     #(period_ns / 4.0);
     rst_n = 1'b0;
     accept_from = '1;
+    timeout_seen = 1'b0;
     while (due_queue.size() != 0 && due_queue[due_queue.size() - 1] > cycle) begin
       void'(due_queue.pop_back());
       void'(expected_queue.pop_back());
@@ -521,6 +571,25 @@
     step();
   endtask
 
+  // Continue 12n - 1 clk cycles before the first clk edge after the n-th pclk edge from now. An
+  // access queued 12(n - 1) cycles later has its setup phase sampled at that pclk edge, so its
+  // request reaches the core at a fixed cycle, whatever the phase of the two clocks.
+  task automatic align(int periods);
+    longint crossing_ps;
+    longint now_ps;
+    int ahead;
+    int cycles_per_pclk;
+    cycles_per_pclk = int'(2.0 * pclk_half_ns / period_ns);
+    @(posedge pclk);
+    crossing_ps = time_ps() + longint'(periods) * longint'(2000.0 * pclk_half_ns);
+    @(posedge clk);
+    now_ps = time_ps();
+    ahead = int'((crossing_ps - now_ps) / clk_period_ps) + 1;
+    if (ahead < cycles_per_pclk * periods - 1) fail($sformatf("align: pclk edge only %0d cycles ahead", ahead));
+    repeat (ahead - (cycles_per_pclk * periods - 1)) @(posedge clk);
+    step();
+  endtask
+
   task automatic run_program();
     logic [63:0] word;
     logic [3:0] op;
@@ -573,6 +642,19 @@
           end
         end
         OP_WAIT: ;
+        OP_ALIGN: align(int'(word[7:0]));
+        OP_TALLY: begin
+          $display("[%0t] accumulator reads: %0d returned the value, then %0d timed out", $time, tries_served,
+                   tries_timed_out);
+          if (tries_served < int'(word[31:16]) || tries_timed_out < int'(word[15:0]))
+            fail($sformatf("expected at least %0d reads returning the value and %0d timing out",
+                           word[31:16], word[15:0]));
+          if (tries_out_of_order != 0)
+            fail($sformatf("%0d reads returned the value after one had timed out", tries_out_of_order));
+          tries_served = 0;
+          tries_timed_out = 0;
+          tries_out_of_order = 0;
+        end
         OP_END: begin
           wait_quiet("end");
           if (!residual_memory[residual_pointer][30]) fail("samples left over in the residual file");
