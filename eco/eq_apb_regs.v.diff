# ==========================================================================
# eq_apb_regs.v.diff
# Release 1.3: ID reads metal revision 1
# ==========================================================================
--- a/rtl/eq_apb_regs.v
+++ b/rtl/eq_apb_regs.v
@@ -46,7 +46,8 @@
     // Register map
     // ======================================================================
 
-    localparam [31:0] ID_VALUE       = 32'h4551_0100;
+    // Bits 7:0 count metal revisions of the frozen RTL
+    localparam [31:0] ID_VALUE       = 32'h4551_0101;
 
     localparam [9:0]  WORD_ID        = 10'h000;
     localparam [9:0]  WORD_BIST_FAIL = 10'h00C;
