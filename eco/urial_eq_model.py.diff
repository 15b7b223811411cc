# ==========================================================================
# urial_eq_model.py.diff
# Release 1.3: symmetric output range and ID in the model
# ==========================================================================
--- a/model/urial_eq_model.py
+++ b/model/urial_eq_model.py
@@ -38,6 +38,11 @@
     return max(-32768, min(32767, value))
 
 
+def clip_output(value):
+    """Symmetric output range, so that every output sample can be negated."""
+    return max(-32767, min(32767, value))
+
+
 def round_half_even(value, shift):
     quotient = value >> shift
     remainder = value - (quotient << shift)
@@ -240,7 +245,7 @@
 
         y = check_width(sum(b * value for b, value in zip(self.fir_taps, delay_line)), 32, "y")
         rounded = round_half_even(y, 10)
-        out = sat16(rounded)
+        out = clip_output(rounded)
 
         if payload:
             self.statistics["z_saturated"] += z != skewed
@@ -274,7 +279,7 @@
 # Block over four channels
 # ----------------------------------------------------------------------------
 
-ID_VALUE = 0x4551_0100
+ID_VALUE = 0x4551_0101
 
 REG_ID = 0x000
 REG_CTRL = 0x004
