diff --git a/rtl/regnitz_rrg.sv b/rtl/regnitz_rrg.sv
index 20cb92b..7baa172 100644
--- a/rtl/regnitz_rrg.sv
+++ b/rtl/regnitz_rrg.sv
@@ -144,6 +144,7 @@ module regnitz_rrg
   logic         link_toggle;
   logic [3:0]   link_toggle_id;
   logic [5:0]   status_set;
+  logic         residual_clipped;
   logic         accumulator_request;
   logic [8:0]   accumulator_index;
   logic         accumulator_acknowledge;
@@ -165,7 +166,7 @@ module regnitz_rrg
     .request_address           (request_address),
     .request_data              (request_data),
     .acknowledge               (acknowledge),
-    .acknowledge_data          (acknowledge_data),
+    .answer_data               (acknowledge_data),
     .acknowledge_error         (acknowledge_error),
     .irq_level                 (irq_level),
     .link_enable               (link_enable),
@@ -175,6 +176,7 @@ module regnitz_rrg
     .link_toggle               (link_toggle),
     .link_toggle_id            (link_toggle_id),
     .status_set                (status_set),
+    .clipped_set               (residual_clipped),
     .accumulator_request       (accumulator_request),
     .accumulator_index         (accumulator_index),
     .accumulator_acknowledge   (accumulator_acknowledge),
@@ -415,6 +417,7 @@ module regnitz_rrg
     .error_q          (error_q),
     .error_info       (error_info),
     .residual_valid   (residual_valid),
+    .residual_clipped (residual_clipped),
     .residual_start   (residual_start),
     .residual_link    (residual_link),
     .residual_sample  (residual_sample)
diff --git a/rtl/rrg_registers.sv b/rtl/rrg_registers.sv
index 85bc966..4395d20 100644
--- a/rtl/rrg_registers.sv
+++ b/rtl/rrg_registers.sv
@@ -13,7 +13,7 @@ module rrg_registers #(
   input  logic [31:0]  request_data,
   /* verilator lint_on UNUSEDSIGNAL */
   output logic         acknowledge,
-  output logic [31:0]  acknowledge_data,
+  output logic [31:0]  answer_data,
   output logic         acknowledge_error,
   output logic         irq_level,
   output logic [15:0]  link_enable,
@@ -23,6 +23,7 @@ module rrg_registers #(
   output logic         link_toggle,
   output logic [3:0]   link_toggle_id,
   input  logic [5:0]   status_set,
+  input  logic         clipped_set,
   output logic         accumulator_request,
   output logic [8:0]   accumulator_index,
   input  logic         accumulator_acknowledge,
@@ -36,6 +37,7 @@ module rrg_registers #(
 );
 
   localparam int BEATS = (16 + LANES - 1) / LANES;
+  // Release 1.3.1 reads revision 3: its bit 0 is added after the answer register, below
   localparam logic [31:0] IDENTIFIER = 32'h5252_4702;
   localparam logic [31:0] LANES_WORD = {24'h0, 4'(BEATS), 4'(LANES)};
   localparam logic [11:0] TIMEOUT = 12'd4095;
@@ -57,8 +59,8 @@ module rrg_registers #(
   logic [11:0] access_low;
   logic [11:0] access_high;
   logic [11:0] wait_count;
-  logic [6:0]  status;
-  logic [6:0]  irq_mask;
+  logic [7:0]  status;
+  logic [7:0]  irq_mask;
   logic [5:0]  status_pending;
   logic        timeout_set;
 
@@ -74,7 +76,16 @@ module rrg_registers #(
   logic [31:0] link_value;
   logic [31:0] read_value;
   logic        execute;
-  logic [6:0]  status_clear;
+  logic [7:0]  status_clear;
+  logic [31:0] acknowledge_data;
+  logic        read_id_held;
+  logic        read_status_held;
+  logic        read_mask_held;
+  logic        write_status_held;
+  logic        write_mask_held;
+  logic        access_read_write;
+  logic        answer_revision;
+  logic        answer_bit7;
 
   // Synchronize the request
   rrg_sync #(
@@ -121,10 +132,10 @@ module rrg_registers #(
       read_value = IDENTIFIER;
     end
     if (select_status) begin
-      read_value = {25'h0, status};
+      read_value = {25'h0, status[6:0]};
     end
     if (select_mask) begin
-      read_value = {25'h0, irq_mask};
+      read_value = {25'h0, irq_mask[6:0]};
     end
     if (select_lanes) begin
       read_value = LANES_WORD;
@@ -155,6 +166,11 @@ module rrg_registers #(
       access_address <= request_address;
       access_low <= request_data[11:0];
       access_high <= request_data[27:16];
+      read_id_held <= request_address == 10'h000 && !request_write;
+      read_status_held <= request_address == 10'h001 && !request_write;
+      read_mask_held <= request_address == 10'h002 && !request_write;
+      write_status_held <= request_address == 10'h001 && request_write;
+      write_mask_held <= request_address == 10'h002 && request_write;
     end
   end
 
@@ -304,8 +320,13 @@ module rrg_registers #(
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       irq_mask <= '0;
-    end else if (execute && select_mask && access_write) begin
-      irq_mask <= access_low[6:0];
+    end else begin
+      if (execute && select_mask && access_write) begin
+        irq_mask[6:0] <= access_low[6:0];
+      end
+      if (access_read_write && write_mask_held) begin
+        irq_mask[7] <= access_low[7];
+      end
     end
   end
 
@@ -318,16 +339,40 @@ module rrg_registers #(
     end
   end
 
-  assign status_clear = (execute && select_status && access_write) ? access_low[6:0] : 7'h00;
+  assign status_clear[6:0] = (execute && select_status && access_write) ? access_low[6:0] : 7'h00;
+  assign status_clear[7] = access_read_write && write_status_held && access_low[7];
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       status <= '0;
     end else begin
-      status <= (status & ~status_clear) | {timeout_set, status_pending};
+      status <= (status & ~status_clear) | {clipped_set, timeout_set, status_pending};
+    end
+  end
+
+  // Answer the revision and the new bits beside the answer register
+  // Release 1.3.1 adds ID revision bit 0 and bit 7 of STATUS and IRQ_MASK in metal only. The
+  // accesses to them are decoded from the request as it is latched, and the bits are ORed in
+  // after the answer register, so that the read path of the register file keeps its timing. A
+  // read of ID, STATUS or IRQ_MASK and a write of STATUS or IRQ_MASK never raise access_error,
+  // so the EXECUTE state alone qualifies them.
+  assign access_read_write = state == EXECUTE && !armed;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      answer_revision <= 1'b0;
+      answer_bit7 <= 1'b0;
+    end else if (access_read_write) begin
+      answer_revision <= read_id_held;
+      answer_bit7 <= read_status_held && status[7] || read_mask_held && irq_mask[7];
+    end else if (state != ANSWER) begin
+      answer_revision <= 1'b0;
+      answer_bit7 <= 1'b0;
     end
   end
 
+  assign answer_data = acknowledge_data | {24'h0, answer_bit7, 6'h0, answer_revision};
+
   // Register the interrupt level
   always_ff @(posedge clk) begin
     if (!rst_n) begin
diff --git a/rtl/rrg_residual.sv b/rtl/rrg_residual.sv
index 68bd5ac..8ea22ae 100644
--- a/rtl/rrg_residual.sv
+++ b/rtl/rrg_residual.sv
@@ -22,6 +22,7 @@ module rrg_residual
   output sample_info_t error_info,
 
   output logic         residual_valid,
+  output logic         residual_clipped,
   output logic         residual_start,
   output logic [3:0]   residual_link,
   output logic [23:0]  residual_sample
@@ -53,12 +54,16 @@ module rrg_residual
     end
   end
 
-  // Subtract, round half up and saturate
-  function automatic logic [11:0] cancel(input logic [11:0] composite, input logic [23:0] reference);
+  // Subtract and round half up
+  function automatic logic signed [19:0] round_difference(input logic [11:0] composite,
+                                                          input logic [23:0] reference);
     logic signed [24:0] scaled;
-    logic signed [19:0] rounded;
     scaled = 25'($signed(composite)) * 25'sd32 + 25'sd16 - 25'($signed(reference));
-    rounded = 20'(scaled >>> 5);
+    return 20'(scaled >>> 5);
+  endfunction
+
+  // Saturate to 12 bits
+  function automatic logic [11:0] saturate(input logic signed [19:0] rounded);
     if (rounded > 20'sd2047) begin
       return 12'h7ff;
     end else if (rounded < -20'sd2048) begin
@@ -68,15 +73,37 @@ module rrg_residual
     end
   endfunction
 
-  logic [23:0] reference_i;
-  logic [23:0] reference_q;
-  logic [11:0] next_i;
-  logic [11:0] next_q;
+  // Out of the 12-bit range, so saturate() clips
+  function automatic logic out_of_range(input logic signed [19:0] rounded);
+    return rounded > 20'sd2047 || rounded < -20'sd2048;
+  endfunction
+
+  logic [23:0]        reference_i;
+  logic [23:0]        reference_q;
+  logic signed [19:0] rounded_i;
+  logic signed [19:0] rounded_q;
+  logic [11:0]        next_i;
+  logic [11:0]        next_q;
 
   assign reference_i = sum_valid ? sum_i : 24'd0;
   assign reference_q = sum_valid ? sum_q : 24'd0;
-  assign next_i = cancel(held[11:0], reference_i);
-  assign next_q = cancel(held[23:12], reference_q);
+  assign rounded_i = round_difference(held[11:0], reference_i);
+  assign rounded_q = round_difference(held[23:12], reference_q);
+  assign next_i = saturate(rounded_i);
+  assign next_q = saturate(rounded_q);
+
+  // Register the out-of-range terms beside the residual, at every edge and without a reset,
+  // and qualify and combine them a cycle later, off the residual's own path. A sample that
+  // passes through has a reference of 0 and is never out of range.
+  logic clip_i;
+  logic clip_q;
+
+  always_ff @(posedge clk) begin
+    clip_i <= out_of_range(rounded_i);
+    clip_q <= out_of_range(rounded_q);
+  end
+
+  assign residual_clipped = residual_valid && (clip_i || clip_q);
 
   // Register the error for the update
   always_ff @(posedge clk) begin
