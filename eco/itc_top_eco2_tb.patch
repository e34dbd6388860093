--- a/tb/itc_tb.sv
+++ b/tb/itc_tb.sv
@@ -1622,9 +1622,71 @@
     reset_access_sweep(skews);
   endtask
 
+  // REGISTER-PORT RESET WHILE A CONTEXT WRITE WAITS FOR ITS SLOT
+  // A CTX_DATA write to lane 0 is raised while the lane reads out a step, so it waits in the lane,
+  // and reg_rst_n falls before its slot comes. The write is abandoned and never acknowledged, and
+  // the word keeps its value. The readout must not see the reset, which the coefficients in use
+  // after this block's update and the next one show on det_sample.
+  localparam bit [7:0] PENDING_WORD = 8'h80;
+  int pending_write_swaps = -1;                // updates seen on det_sample before the resets
+
+  task automatic pending_write_trial(int index, bit [31:0] data);
+    int rises;
+    @(posedge port_clk);
+    #1;
+    reg_addr = ADDR_CTX_DATA;
+    reg_write = 1'b1;
+    reg_wdata = data;
+    wait_input(2 * BLOCK_SYMBOLS + index);
+    if (model.block_action != LANE_STEP)
+      fail("the CTX_DATA write before the register-port reset is not raised in a step block");
+    rises = ack_rises;
+    @(posedge port_clk);
+    #1;
+    reg_req = 1'b1;
+
+    // Reset four port cycles later, for three cycles; the master drops reg_req in it
+    repeat (4) @(posedge port_clk);
+    #1;
+    if (ack_rises != rises)
+      fail($sformatf("CTX_DATA write of 0x%06x raised at input index %0d acknowledged before the register-port reset",
+                     data, index));
+    reg_rst_n = 1'b0;
+    #3;
+    reg_req = 1'b0;
+    repeat (3) @(posedge port_clk);
+    #1;
+    reg_rst_n = 1'b1;
+  endtask
+
+  // The abort lasts three core cycles and lane 0 writes back a word every four, so the second write
+  // comes 50 symbols later, which moves its reset by about two cycles against that rhythm. One of
+  // the two resets then meets a write-back at either period.
+  task automatic pending_write_reset_case(int index);
+    bit [31:0] value;
+    int rises;
+    context_write(0, PENDING_WORD, 24'h111111, 0);
+    rises = ack_rises;
+    pending_write_trial(index, 32'h00ab_cdef);
+    pending_write_trial(index + 50, 32'h005a_5a5a);
+
+    // After the readout
+    wait_input(2 * BLOCK_SYMBOLS + DELAY_SYMBOLS + readout_index(WORDS - 1) + 100);
+    if (ack_rises != rises)
+      fail("reg_ack rose for a CTX_DATA write abandoned by the register-port reset");
+    pending_write_swaps = swaps_seen;
+    context_read(0, PENDING_WORD, value);
+    if (value !== model.context_store[0][PENDING_WORD]) begin
+      fail($sformatf("CTX_DATA write abandoned by the register-port reset was performed: context 0/%02x 0x%08x, model 0x%08x",
+                     PENDING_WORD, value, model.context_store[0][PENDING_WORD]));
+      model.context_store[0][PENDING_WORD] = value;
+    end
+  endtask
+
   // TARGET and ERROR_SOURCE changed in mid-traffic while the lanes step
   task automatic target_run();
     int skews[$] = '{0, 8, -8, 24, -16};
+    int pending_index;
     realistic_crosstalk(skews);
     clear_contexts();
     seed_contexts(0);
@@ -1636,6 +1698,8 @@
     wait_input(BLOCK_SYMBOLS + 1500);
     config_write(ADDR_CTRL, 32'h4);
     config_write(ADDR_TARGET, {2'b0, 10'(60), 10'(-20), 10'(10)});
+    if ($value$plusargs("reset_pending_write=%d", pending_index))
+      pending_write_reset_case(pending_index);
     wait_input(2 * BLOCK_SYMBOLS + 900);
     config_write(ADDR_CTRL, 32'h6);
     config_write(ADDR_TARGET, {2'b0, 10'(stimulus.target[2]), 10'(stimulus.target[1]), 10'(stimulus.target[0])});
@@ -1644,6 +1708,12 @@
     repeat (200) @(posedge core_clk);
     for (int i = 0; i < 8; i++)
       context_check(i % 4, {1'b0, 3'((5 * i) % 8), 4'((3 * i) % TAPS)});
+    if (pending_write_swaps >= 0) begin
+      if (swaps_seen < pending_write_swaps + 2)
+        fail($sformatf("%0d of the two updates after the register-port reset seen on det_sample",
+                       swaps_seen - pending_write_swaps));
+      context_check(0, PENDING_WORD);
+    end
     reg_read_check(ADDR_TARGET, "TARGET");
     reg_read_check(ADDR_CTRL, "CTRL");
     final_status_check();
@@ -1779,6 +1849,85 @@
     #1;
   endtask
 
+  // REQUEST HELD ACROSS A REGISTER-PORT RESET
+  // A request that is high when the port leaves reset is a new request, also one that was
+  // performed before the reset, so the master drops reg_req while reg_rst_n is low. A STATUS
+  // clear shows whether it was performed again: DECISION_MISSING is set anew while the request
+  // stays high after its acknowledge, and only a clear performed after the reset takes it away.
+  task automatic missing_decisions(string place);
+    traffic = 1;
+    drop_decisions = 1;
+    wait_symbols(200);
+    drop_decisions = 0;
+    wait_symbols(300);
+    if (model.decision_missing == 0)
+      fail($sformatf("%s: no decision went missing", place));
+  endtask
+
+  task automatic held_request_case(bit hold);
+    bit [31:0] value;
+    int rises;
+    int waited;
+    string place;
+    place = hold ? "STATUS clear held high across a register-port reset"
+                 : "STATUS clear dropped in a register-port reset";
+    missing_decisions(place);
+    @(posedge port_clk);
+    #1;
+    reg_addr = ADDR_STATUS;
+    reg_write = 1'b1;
+    reg_wdata = 32'h8000_0000;
+    @(posedge port_clk);
+    #1;
+    rises = ack_rises;
+    reg_req = 1'b1;
+    waited = 0;
+    do begin
+      @(posedge port_clk);
+      waited++;
+      if (waited > 4000) begin
+        $display("BENCH FAIL %s: never acknowledged", place);
+        $finish;
+      end
+    end while (reg_ack !== 1'b1);
+    model.reg_write(ADDR_STATUS, 32'h8000_0000, 0);
+    missing_decisions(place);
+
+    // Reset for three port cycles
+    @(posedge port_clk);
+    #1;
+    reg_rst_n = 1'b0;
+    if (!hold) begin
+      #3;
+      reg_req = 1'b0;
+    end
+    repeat (3) @(posedge port_clk);
+    #1;
+    reg_rst_n = 1'b1;
+
+    // Performed once more when held, not at all when dropped
+    if (hold) begin
+      waited = 0;
+      do begin
+        @(posedge port_clk);
+        waited++;
+        if (waited > 100) begin
+          $display("BENCH FAIL %s: not acknowledged after the reset", place);
+          $finish;
+        end
+      end while (reg_ack !== 1'b1);
+      model.reg_write(ADDR_STATUS, 32'h8000_0000, 0);
+      #1;
+      reg_req = 1'b0;
+    end
+    repeat (40) @(posedge port_clk);
+    if (ack_rises - rises != (hold ? 2 : 1))
+      fail($sformatf("%s: reg_ack rose %0d times, expected %0d", place, ack_rises - rises, hold ? 2 : 1));
+    reg_access(0, ADDR_STATUS, 0, value);
+    if (value[7:4] !== model.decision_missing)
+      fail($sformatf("%s: DECISION_MISSING 0x%0x, expected 0x%0x", place, value[7:4], model.decision_missing));
+  endtask
+
   task automatic test_mode_run();
     bit [31:0] value;
     int idle_edges;
@@ -1793,6 +1942,11 @@
     junk_drives = 2;
     traffic = 1;
     wait_input(500);
+    if ($test$plusargs("reset_held_request")) begin
+      held_request_case(1);
+      held_request_case(0);
+      plain_write(ADDR_STATUS, 32'h8000_0000);
+    end
     traffic = 0;
     repeat (200) @(posedge core_clk);
 
