--- a/model/urial_eq_model.py
+++ b/model/urial_eq_model.py
@@ -279,7 +279,7 @@
 # Block over four channels
 # ----------------------------------------------------------------------------
 
-ID_VALUE = 0x4551_0300
+ID_VALUE = 0x4551_0302
 
 REG_ID = 0x000
 REG_CTRL = 0x004
