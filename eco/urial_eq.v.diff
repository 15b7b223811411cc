--- a/rtl/urial_eq.v
+++ b/rtl/urial_eq.v
@@ -47,9 +47,11 @@
     wire core_reset_n;
     wire apb_reset_n;
     wire func_reset_n;
+    wire func_reset_next;
     wire mbist_request;
     wire func_hold;
     wire hold_entry;
+    wire hold_next;
     wire func_entry;
 
     eq_reset_sync u_core_reset_sync (
@@ -57,7 +59,8 @@
         .arst_n     (core_rst_n),
         .test_mode  (test_mode),
         .test_rst_n (core_rst_n),
-        .rst_n      (core_reset_n)
+        .rst_n      (core_reset_n),
+        .rst_n_next ()
     );
 
     eq_reset_sync u_apb_reset_sync (
@@ -65,7 +68,8 @@
         .arst_n     (apb_rst_n),
         .test_mode  (test_mode),
         .test_rst_n (apb_rst_n),
-        .rst_n      (apb_reset_n)
+        .rst_n      (apb_reset_n),
+        .rst_n_next ()
     );
 
     eq_sync u_mbist_sync (
@@ -82,7 +86,8 @@
         .arst_n     (core_reset_n & ~(func_hold & ~test_mode)),
         .test_mode  (test_mode),
         .test_rst_n (core_rst_n),
-        .rst_n      (func_reset_n)
+        .rst_n      (func_reset_n),
+        .rst_n_next (func_reset_next)
     );
 
     // The stream handshakes fall at BIST entry through their D inputs, on
@@ -90,6 +95,19 @@
     // them too late for the port budgets. The clear still holds them after.
     assign func_entry = hold_entry & ~test_mode;
 
+    // High for the cycle from E to E+1, and while neither func_reset_n nor
+    // func_hold is high, which after BIST is the two cycles in which the
+    // functional reset still holds the registers. It is on the core reset,
+    // because the functional reset falls at E.
+    reg entry_settle;
+
+    always @(posedge core_clk or negedge core_reset_n) begin
+        if (!core_reset_n)
+            entry_settle <= 1'b0;
+        else
+            entry_settle <= func_entry | ~(func_reset_next | hold_next);
+    end
+
     // ----------------------------------------------------------------------
     // Nets between the units
     // ----------------------------------------------------------------------
@@ -241,6 +259,7 @@
         .cfg_wdata     (cfg_wdata),
         .cfg_ack       (cfg_ack),
         .cfg_rdata     (cfg_rdata),
+        .entry_settle  (entry_settle),
         .bist_active   (bist_active),
         .bist_done     (mbist_done),
         .bist_fail_any (mbist_fail),
@@ -253,6 +272,7 @@
         .mbist_request (mbist_request),
         .func_hold     (func_hold),
         .hold_entry    (hold_entry),
+        .hold_next     (hold_next),
         .bist_wake     (bist_wake),
         .bist_active   (bist_active),
         .bist_mode     (bist_mode),
