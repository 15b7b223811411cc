--- a/rtl/eq_reset_sync.v
+++ b/rtl/eq_reset_sync.v
@@ -8,7 +8,8 @@
     input  wire arst_n,
     input  wire test_mode,
     input  wire test_rst_n,
-    output wire rst_n
+    output wire rst_n,
+    output wire rst_n_next
 );
 
     reg first_stage;
@@ -28,4 +29,7 @@
     // The scan tester must control every reset pin directly.
     assign rst_n = test_mode ? test_rst_n : second_stage;
 
+    // Value of the synchronized reset after the next edge
+    assign rst_n_next = first_stage;
+
 endmodule
