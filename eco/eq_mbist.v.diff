--- a/rtl/eq_mbist.v
+++ b/rtl/eq_mbist.v
@@ -10,6 +10,7 @@
 
     output reg         func_hold,
     output wire        hold_entry,
+    output wire        hold_next,
     output reg         bist_wake,
     output wire        bist_active,
 
@@ -66,6 +67,9 @@
     // func_hold rises on the next edge
     assign hold_entry = (state == STATE_IDLE) & mbist_request;
 
+    // func_hold after the next edge
+    assign hold_next = hold_entry | (func_hold & ~((state == STATE_EXIT) & (timer == EXIT_HOLD)));
+
     // ======================================================================
     // March SS elements
     // ======================================================================
