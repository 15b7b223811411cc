# ==========================================================================
# eq_round.v.diff
# Release 1.3: a rounded -32768 clips to 0x8001
# ==========================================================================
--- a/rtl/eq_round.v
+++ b/rtl/eq_round.v
@@ -1,6 +1,6 @@
 // ==========================================================================
 // eq_round.v
-// Round half to even and saturate to 16 bits
+// Round half to even and clip symmetrically to 16 bits
 // ==========================================================================
 
 module eq_round (
@@ -52,6 +52,11 @@
     wire positive_overflow = ~round_data[22] & (|round_data[21:15]);
     wire negative_overflow = round_data[22] & ~(&round_data[21:15]);
 
+    // A rounded -32768 clips to 0x8001 too, so every output can be negated.
+    // The term changes only the value loaded, never the register's enable,
+    // which keeps the metal-only patch equal to this RTL in every state.
+    wire negative_limit    = round_data[22] & (&round_data[21:15]) & ~(|round_data[14:0]);
+
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             smp_valid <= 1'b0;
@@ -66,8 +71,8 @@
         if (round_valid) begin
             if (positive_overflow)
                 smp_data <= 16'h7fff;
-            else if (negative_overflow)
-                smp_data <= 16'h8000;
+            else if (negative_overflow | negative_limit)
+                smp_data <= 16'h8001;
             else
                 smp_data <= round_data[15:0];
         end
