--- a/rtl/itc_register_file.sv
+++ b/rtl/itc_register_file.sv
@@ -238,7 +238,6 @@
       staged_couple <= '0;
       staged_target <= '0;
       staged_skew <= '0;
-      context_select <= '0;
     end else begin
       if (access_address == ADDRESS_CTRL) begin
         staged_direction <= access_data[0];
@@ -252,9 +251,6 @@
       if (access_address == ADDRESS_TARGET) begin
         staged_target <= access_data[29:0];
       end
-      if (access_address == ADDRESS_CTX_ADDR) begin
-        context_select <= access_data[9:0];
-      end
       for (int p = 0; p < PAIRS; p++) begin
         if (access_address == ADDRESS_SKEW + 10'(p)) begin
           staged_skew[p] <= clamped_skew;
@@ -263,6 +259,15 @@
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
