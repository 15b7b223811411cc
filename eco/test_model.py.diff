# ==========================================================================
# test_model.py.diff
# Release 1.3: model cases of the symmetric range
# ==========================================================================
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -119,11 +119,35 @@
     channel = model.Channel()
     load_channel(channel, model.UNIT_CORRECTION, fir=[2047] * model.TAPS_DEFAULT)
     check(outputs(run(channel, [127] * 32)), [32767] * 16, "positive")
-    check(outputs(run(channel, [-128] * 32)), [-32768] * 16, "negative")
+    check(outputs(run(channel, [-128] * 32)), [-32767] * 16, "negative")
     check(channel.statistics["z_saturated"], 0, "z clips")
     check(channel.statistics["out_saturated"], 32, "output clips")
 
 
+def test_output_range_is_symmetric():
+    # z = 16x with unit correction, so y = 16x times the sum of the FIR taps.
+    # x = -128 with taps summing to 16384 rounds to exactly -32768, and taps
+    # summing to -16384 give +32768.
+    cases = [
+        ([2047] * 8 + [8], -128, -32767, "rounded -32768"),
+        ([-2048] * 8, -128, 32767, "rounded +32768"),
+        ([2047] * 9 + [301], -112, -32767, "rounded -32767"),
+        ([2047] * 9 + [301], 112, 32767, "rounded +32767"),
+    ]
+    for taps, x, expected, what in cases:
+        channel = model.Channel()
+        load_channel(channel, model.UNIT_CORRECTION, fir=taps)
+        check(outputs(run(channel, [x] * 24)), [expected] * 8, what)
+
+    # z = -1536 from offset 128, and taps summing to 21845 give -32767.5,
+    # a tie that rounds to the even -32768 and clips
+    channel = model.Channel()
+    load_channel(channel, CorrectionWord(offset=128, gain=8192, skew=(256, 0, 0, 0)),
+                 fir=[2047] * 10 + [1375])
+    check(outputs(run(channel, [-128] * 24)), [-32767] * 8, "tie at -32767.5")
+    check(channel.statistics["ties_down"], 8, "ties")
+
+
 def test_phase_wrap():
     table = [CorrectionWord(offset=10 * p, gain=2048, skew=(256, 0, 0, 0)) for p in range(8)]
     channel = model.Channel()
@@ -246,7 +270,7 @@
     block.apb_write(model.REG_CTRL, 0x2)
     check(block.write_coefficient(1, model.FIR_MEMORY, 9, 0), True, "write while enabled")
     check(block.apb_read(0x0FC), (0, True), "unlisted address")
-    check(block.apb_read(model.REG_ID), (0x4551_0100, False), "ID")
+    check(block.apb_read(model.REG_ID), (0x4551_0101, False), "ID")
 
 
 # ----------------------------------------------------------------------------
