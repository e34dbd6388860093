--- a/rtl/itc_register_file.sv
+++ b/rtl/itc_register_file.sv
@@ -145,7 +145,6 @@
       core_idle <= 1'b1;
       abandoned <= 1'b0;
       context_start <= '0;
-      read_data <= '0;
     end else begin
       context_start <= '0;
       case (state)
@@ -162,9 +161,6 @@
             context_start[context_lane] <= 1'b1;
             state <= CONTEXT;
           end else begin
-            if (!access_write) begin
-              read_data <= register_value;
-            end
             core_idle <= 1'b0;
             state <= DONE;
           end
@@ -175,9 +171,6 @@
             abandoned <= 1'b1;
           end
           if (context_done[context_lane]) begin
-            if (!access_write) begin
-              read_data <= mbist_active ? 32'd0 : {8'd0, lane_value};
-            end
             abandoned <= 1'b0;
             if (abandoned || !alive_sync) begin
               state <= IDLE;
@@ -198,6 +191,17 @@
     end
   end
 
+  // READ DATA
+  // No reset: a core reset between a read and the register port taking its data must not
+  // change them.
+  always_ff @(posedge clk) begin
+    if (state == PERFORM && alive_sync && !(is_context && !mbist_active) && !access_write) begin
+      read_data <= register_value;
+    end else if (state == CONTEXT && context_done[context_lane] && !access_write) begin
+      read_data <= mbist_active ? 32'd0 : {8'd0, lane_value};
+    end
+  end
+
   // STAGED REGISTERS
   logic                staged_direction;
   logic                staged_error_source;
@@ -238,7 +242,6 @@
       staged_couple <= '0;
       staged_target <= '0;
       staged_skew <= '0;
-      context_select <= '0;
     end else begin
       if (access_address == ADDRESS_CTRL) begin
         staged_direction <= access_data[0];
@@ -252,9 +255,6 @@
       if (access_address == ADDRESS_TARGET) begin
         staged_target <= access_data[29:0];
       end
-      if (access_address == ADDRESS_CTX_ADDR) begin
-        context_select <= access_data[9:0];
-      end
       for (int p = 0; p < PAIRS; p++) begin
         if (access_address == ADDRESS_SKEW + 10'(p)) begin
           staged_skew[p] <= clamped_skew;
@@ -263,6 +263,15 @@
     end
   end
 
+  // CONTEXT ADDRESS
+  // CTX_ADDR has no reset. A context access that a core reset catches is performed again after
+  // the reset, and must find the word that CTX_ADDR named when the access was issued.
+  always_ff @(posedge staging_clk) begin
+    if (access_address == ADDRESS_CTX_ADDR) begin
+      context_select <= access_data[9:0];
+    end
+  end
+
   // ACTIVE REGISTERS
   // Loaded when the input takes the first symbol of a block.
   logic active_clk;
