--- a/rtl/urial_eq.v
+++ b/rtl/urial_eq.v
@@ -90,6 +90,17 @@
     // them too late for the port budgets. The clear still holds them after.
     assign func_entry = hold_entry & ~test_mode;
 
+    // High for the cycle from E to E+1 alone. It is on the core reset,
+    // because the functional reset falls at E.
+    reg entry_settle;
+
+    always @(posedge core_clk or negedge core_reset_n) begin
+        if (!core_reset_n)
+            entry_settle <= 1'b0;
+        else
+            entry_settle <= func_entry;
+    end
+
     // ----------------------------------------------------------------------
     // Nets between the units
     // ----------------------------------------------------------------------
@@ -241,6 +252,7 @@
         .cfg_wdata     (cfg_wdata),
         .cfg_ack       (cfg_ack),
         .cfg_rdata     (cfg_rdata),
+        .entry_settle  (entry_settle),
         .bist_active   (bist_active),
         .bist_done     (mbist_done),
         .bist_fail_any (mbist_fail),
