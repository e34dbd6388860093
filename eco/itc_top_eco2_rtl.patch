diff -ru a/rtl/itc_lane.sv b/rtl/itc_lane.sv
--- a/rtl/itc_lane.sv
+++ b/rtl/itc_lane.sv
@@ -39,6 +39,7 @@
   input  logic [23:0] context_write_data,
   output logic        context_done,
   output logic [23:0] context_read_data,
+  input  logic        context_abort,      // ECO 2, K2: drop a register access not yet issued
 
   // MBIST
   input  logic        bist_enable,
@@ -514,13 +515,17 @@
   logic [31:0] memory_write_data;
   logic [31:0] memory_read_data;
   logic        read_issued;
+  logic        access_stop;
 
   // Next cycle's access, from the present state and the next state of the block action
   assign lane_busy_next = stage2_valid | stage3_valid | stage4_valid | stage5_valid;
   assign lane_read_next = stage2_valid;
   assign lane_write_next = stage5_valid & block_step_next;
-  assign access_pending_next = context_start | (access_pending & ~access_issue & ~mbist_active);
-  assign access_issue_next = access_pending_next & ~lane_busy_next & ~mbist_active;
+  // ECO 2 (K2): the register file's abort stops a register access as MBIST does, in the
+  // register-access terms alone. The readout's loads and the write-backs still see MBIST only.
+  assign access_stop = mbist_active | context_abort;
+  assign access_pending_next = context_start | (access_pending & ~access_issue & ~access_stop);
+  assign access_issue_next = access_pending_next & ~lane_busy_next & ~access_stop;
   assign enable_next = (lane_read_next | lane_write_next | access_issue_next) & ~mbist_active;
   assign write_next = lane_write_next | (access_issue_next & context_write);
   assign write_data_next = lane_write_next ? {8'd0, result_next} : {8'd0, context_write_data};
@@ -546,7 +551,7 @@
     end else begin
       access_pending <= access_pending_next;
       access_issue <= access_issue_next;
-      access_issued <= access_issue | (access_pending & mbist_active);
+      access_issued <= access_issue | (access_pending & access_stop);
       context_done <= access_issued;
       read_issued <= memory_enable & ~memory_write;
     end
diff -ru a/rtl/itc_register_file.sv b/rtl/itc_register_file.sv
--- a/rtl/itc_register_file.sv
+++ b/rtl/itc_register_file.sv
@@ -43,7 +43,8 @@
   output logic [7:0]   context_address,
   output logic [23:0]  context_write_data,
   input  logic [3:0]   context_done,
-  input  logic [95:0]  context_read_data
+  input  logic [95:0]  context_read_data,
+  output logic         context_abort       // ECO 2, K2: the lanes drop an access not yet issued
 );
 
   localparam logic [9:0] ADDRESS_ID = 10'h000;
@@ -111,6 +112,11 @@
   assign context_write = access_write;
   assign context_write_data = access_data[23:0];
 
+  // ECO 2 (K2): a register clock reset abandons a context access that a lane holds pending and
+  // has not yet issued. While the access waits here with the synchronized reset asserted, the
+  // lanes drop it and report it done; an access already issued completes unacknowledged.
+  assign context_abort = (state == CONTEXT) && !alive_sync;
+
   itc_clock_gate u_capture_gate (
     .clk         (clk),
     .enable      (capture),
diff -ru a/rtl/itc_register_port.sv b/rtl/itc_register_port.sv
--- a/rtl/itc_register_port.sv
+++ b/rtl/itc_register_port.sv
@@ -83,6 +83,8 @@
 
   // HOLDING FLOPS
   // The core copies these once it sees the synchronized request, so they change only between accesses.
+  // They have no reset (ECO 2, K3): they change only when a request is taken, which cannot happen
+  // in reset, so a reset in the two core cycles of the copy cannot clear some bits and not others.
   logic take_request;
   logic take_response;
   logic hold_clk;
@@ -98,16 +100,10 @@
     .gated_clk   (hold_clk)
   );
 
-  always_ff @(posedge hold_clk or negedge rst_n) begin
-    if (!rst_n) begin
-      hold_write <= 1'b0;
-      hold_address <= '0;
-      hold_write_data <= '0;
-    end else begin
-      hold_write <= reg_write;
-      hold_address <= reg_addr;
-      hold_write_data <= reg_wdata;
-    end
+  always_ff @(posedge hold_clk) begin
+    hold_write <= reg_write;
+    hold_address <= reg_addr;
+    hold_write_data <= reg_wdata;
   end
 
   itc_clock_gate u_response_gate (
diff -ru a/rtl/itc_top.sv b/rtl/itc_top.sv
--- a/rtl/itc_top.sv
+++ b/rtl/itc_top.sv
@@ -150,6 +150,7 @@
   logic [23:0]  context_write_data;
   logic [3:0]   context_done;
   logic [95:0]  context_read_data;
+  logic         context_abort;
 
   itc_register_file u_register_file (
     .clk                (core_clk),
@@ -183,7 +184,8 @@
     .context_address    (context_address),
     .context_write_data (context_write_data),
     .context_done       (context_done),
-    .context_read_data  (context_read_data)
+    .context_read_data  (context_read_data),
+    .context_abort      (context_abort)
   );
 
   // MBIST
@@ -275,6 +277,7 @@
     .context_write_data (context_write_data),
     .context_done       (context_done[0]),
     .context_read_data  (context_read_data[23:0]),
+    .context_abort      (context_abort),
     .bist_enable        (bist_enable),
     .bist_clear         (bist_clear),
     .bist_write         (bist_write),
@@ -314,6 +317,7 @@
     .context_write_data (context_write_data),
     .context_done       (context_done[1]),
     .context_read_data  (context_read_data[47:24]),
+    .context_abort      (context_abort),
     .bist_enable        (bist_enable),
     .bist_clear         (bist_clear),
     .bist_write         (bist_write),
@@ -353,6 +357,7 @@
     .context_write_data (context_write_data),
     .context_done       (context_done[2]),
     .context_read_data  (context_read_data[71:48]),
+    .context_abort      (context_abort),
     .bist_enable        (bist_enable),
     .bist_clear         (bist_clear),
     .bist_write         (bist_write),
@@ -392,6 +397,7 @@
     .context_write_data (context_write_data),
     .context_done       (context_done[3]),
     .context_read_data  (context_read_data[95:72]),
+    .context_abort      (context_abort),
     .bist_enable        (bist_enable),
     .bist_clear         (bist_clear),
     .bist_write         (bist_write),
