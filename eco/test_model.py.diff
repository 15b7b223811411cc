--- a/model/test_model.py
+++ b/model/test_model.py
@@ -270,7 +270,7 @@
     block.apb_write(model.REG_CTRL, 0x2)
     check(block.write_coefficient(1, model.FIR_MEMORY, 9, 0), True, "write while enabled")
     check(block.apb_read(0x0FC), (0, True), "unlisted address")
-    check(block.apb_read(model.REG_ID), (0x4551_0300, False), "ID")
+    check(block.apb_read(model.REG_ID), (0x4551_0302, False), "ID")
 
 
 # ----------------------------------------------------------------------------
