--- a/rtl/eq_apb_regs.v
+++ b/rtl/eq_apb_regs.v
@@ -36,6 +36,7 @@
     input  wire [3:0]   cfg_ack,
     input  wire [255:0] cfg_rdata,
 
+    input  wire         entry_settle,
     input  wire         bist_active,
     input  wire         bist_done,
     input  wire         bist_fail_any,
@@ -48,8 +49,8 @@
 
     // Bits 15:8 count base-layer revisions and bits 7:0 metal revisions of
     // that base: 0x0100 for releases 1.0 to 1.2, 0x0101 for 1.3, 0x0200 for 2.0,
-    // 0x0300 for 3.0
-    localparam [31:0] ID_VALUE       = 32'h4551_0300;
+    // 0x0300 for 3.0, 0x0302 for 3.2
+    localparam [31:0] ID_VALUE       = 32'h4551_0302;
 
     localparam [9:0]  WORD_ID        = 10'h000;
     localparam [9:0]  WORD_BIST_FAIL = 10'h00C;
@@ -327,7 +328,14 @@
     wire       coef_command = hold_write & target_coef;
     wire       channel_free = ~|(channel_bit & (ch_enable | ch_busy));
 
-    wire       take         = (core_state == CORE_IDLE) & core_armed & req_sync;
+    // At BIST entry the functional clear reaches cfg_ack, the busy bits and
+    // the read data up to 10.2 ns after E. From E to E+1 nothing is taken
+    // and CORE_RELEASE waits, so the unit decides at E+2 on settled inputs.
+    // CORE_CFG and a capture cannot occur in that cycle, since the BIST
+    // request aborted any wait at E. entry_settle is also high while the
+    // functional reset holds CTRL, ERROR, RANGEn and DROPSn after BIST, when
+    // bist_active is already low, so no access is taken then.
+    wire       take         = (core_state == CORE_IDLE) & core_armed & req_sync & ~entry_settle;
     wire       take_reg     = take & ~bist_refused & ~coef_command;
     wire       take_coef    = take & ~bist_refused & coef_command & channel_free;
     wire       take_error   = take & (bist_refused | (coef_command & ~channel_free));
@@ -390,7 +398,7 @@
                         end
                     end
                     CORE_RELEASE: begin
-                        if (!cfg_answer) begin
+                        if (!cfg_answer && !entry_settle) begin
                             core_state <= CORE_ACK;
                             core_ack   <= 1'b1;
                             resp_error <= 1'b0;
