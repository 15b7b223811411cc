# ==========================================================================
# urial_eq_tb.sv.diff
# Release 1.3: directed range cases, ID, vector folder plusarg
# ==========================================================================
--- a/tb/urial_eq_tb.sv
+++ b/tb/urial_eq_tb.sv
@@ -27,7 +27,7 @@
   localparam logic [11:0] REG_COEF_RLO  = 12'h050;
   localparam logic [11:0] REG_COEF_RHI  = 12'h054;
 
-  localparam logic [31:0] ID_VALUE      = 32'h4551_0100;
+  localparam logic [31:0] ID_VALUE      = 32'h4551_0101;
 
   localparam int SOURCE_ROUND_ROBIN = 0;
   localparam int SOURCE_WHOLE       = 1;
@@ -189,6 +189,13 @@
     return value;
   endfunction
 
+  // The output range is symmetric, so that every sample can be negated
+  function automatic longint clip_output(longint value);
+    if (value > 32767) return 32767;
+    if (value < -32767) return -32767;
+    return value;
+  endfunction
+
   function automatic longint round_half_even(longint y);
     longint quotient, remainder;
     quotient  = y >>> 10;
@@ -277,6 +284,7 @@
   longint pack_buffer     [4][$];
   int     payload_out     [4];
   int     segments_done   [4];
+  longint model_rounded   [4];
 
   function automatic void clear_model();
     for (int c = 0; c < 4; c++) begin
@@ -341,7 +349,8 @@
     for (int k = TAPS - 2; k > 0; k--) z_history[c][k] = z_history[c][k - 1];
     z_history[c][0] = z;
 
-    return sat16(round_half_even(y));
+    model_rounded[c] = round_half_even(y);
+    return clip_output(model_rounded[c]);
   endfunction
 
   function automatic void model_accept(int c, logic [63:0] data, logic last, logic [13:0] user, longint cycle);
@@ -519,6 +528,10 @@
   longint last_out_cycle [4];
   int     out_count      [4];
 
+  // directed cases take the beats as they come and judge them per case
+  bit           capture_on = 1'b0;
+  output_beat_t capture_q [4][$];
+
   function automatic void check_output();
     int           c;
     output_beat_t expected;
@@ -531,6 +544,16 @@
       return;
     end
     expected = expect_q[c].pop_front();
+    if (capture_on) begin
+      output_beat_t taken;
+      taken.data         = m_axis_tdata;
+      taken.last         = m_axis_tlast;
+      taken.timed        = 1'b0;
+      taken.accept_cycle = cycle;
+      capture_q[c].push_back(taken);
+      out_count[c]++;
+      return;
+    end
     if (m_axis_tdata !== expected.data || m_axis_tlast !== expected.last)
       fail($sformatf("channel %0d output beat %0d: expected data %016h last %0b, got data %016h last %0b",
                      c, out_count[c], expected.data, expected.last, m_axis_tdata, m_axis_tlast));
@@ -1924,16 +1947,23 @@
   endfunction
 
   task automatic test_vectors();
-    string        config_file        = "tests/cases/vectors_config.hex";
-    string        input_file         = "tests/cases/vectors_input.hex";
-    string        output_file        = "tests/cases/vectors_output.hex";
+    string        vector_dir         = "tests/cases";
+    string        config_file;
+    string        input_file;
+    string        output_file;
     logic [3:0]   ctrl_value         = '0;
     output_beat_t file_q      [4][$];
     int           lines;
     bit           ended;
 
+    // A patched copy of the design runs with its own regenerated vectors
+    void'($value$plusargs("vector_dir=%s", vector_dir));
+    config_file = {vector_dir, "/vectors_config.hex"};
+    input_file  = {vector_dir, "/vectors_input.hex"};
+    output_file = {vector_dir, "/vectors_output.hex"};
+
     if (!file_exists(config_file) || !file_exists(input_file) || !file_exists(output_file)) begin
-      fail("vector files missing under tests/cases");
+      fail($sformatf("vector files missing under %s", vector_dir));
       return;
     end
     for (int k = 0; k < 4096; k++) vector_config[k] = '0;
@@ -2020,6 +2050,169 @@
   endtask
 
   // ========================================================================
+  // Test: eco_cases
+  // ========================================================================
+  // Each case streams one segment of a constant sample x into every channel.
+  // Once the warm-up is discarded, z and y have settled, and every payload
+  // sample rounds y / 1024 = z * (sum of the case's FIR taps) / 1024. Unit
+  // correction gives z = 16x, and an offset of 128 gives z = 16x + 512.
+  //
+  // The widest values come from the widths of the datasheet. With a gain of
+  // 16383 and s10 skew taps of 511, x = 127 and an offset of 511 give
+  // s = 1019, g = 8151 and an unclipped z of 65080, which saturates to
+  // +32767. x = -128 and an offset of -512 give s = -1024, g = -8192 and
+  // z = -32768. Since z lies in -32768..32767 and an s12 tap in -2048..2047,
+  // no product of one tap lies below -2048 * 32767 or above -2048 * -32768.
+  // Eleven taps of -2048 then give y = -738,174,976 (rounded -720,874) and
+  // +738,197,504 (rounded +720,896), the widest overflows of the datapath.
+  //
+  // Every -32768 + 2^k from -32766 to -16384 is a guard, because a rounded
+  // -32768 differs from it in one of bits 14 to 1 alone.
+  localparam int ECO_CASES   = 22;
+  localparam int ECO_LEVELS  = 4;
+  localparam int ECO_RANGE   = 24;
+  localparam int ECO_SET     = 40;
+  localparam int ECO_SAMPLES = 8;
+
+  typedef struct {
+    string  name;
+    int     level;
+    int     taps;
+    int     x;
+    longint rounded;
+  } eco_case_t;
+
+  function automatic logic [63:0] eco_level_word(int level);
+    case (level)
+      0:       return pack_corr(0, 8192, 256, 0, 0, 0);
+      1:       return pack_corr(128, 8192, 256, 0, 0, 0);
+      2:       return pack_corr(511, 16383, 511, 511, 511, 511);
+      default: return pack_corr(-512, 16383, 511, 511, 511, 511);
+    endcase
+  endfunction
+
+  // taps b0 to b10 whose sum is given, full-scale taps first
+  function automatic int eco_tap(int sum, int k);
+    int full, count;
+    full  = (sum >= 0) ? 2047 : -2048;
+    count = sum / full;
+    if (k < count) return full;
+    if (k == count) return sum - count * full;
+    return 0;
+  endfunction
+
+  // z times the sum of the taps gives y
+  function automatic eco_case_t eco_case(int index);
+    eco_case_t item;
+    int        k;
+    case (index)
+      0: return '{"neg32768",  0, 16384,  -128, -32768};    // -2048 * 16384
+      1: return '{"negtie",    1, 21845,  -128, -32768};    // -1536 * 21845, -32767.5 to even
+      2: return '{"neg32769",  1, 21846,  -128, -32769};    // -1536 * 21846
+      3: return '{"negwidest", 2, -22528,  127, -720874};   // +32767 * -22528
+      4: return '{"neg32767",  0, 18724,  -112, -32767};    // -1792 * 18724
+      5: return '{"pos32767",  0, 18724,   112, 32767};     // +1792 * 18724
+      6: return '{"pos32768",  0, -16384, -128, 32768};     // -2048 * -16384
+      7: return '{"poswidest", 3, -22528, -128, 720896};    // -32768 * -22528
+      default: begin
+        k            = index - 7;                          // -2048 * (16384 - 2^(k-1))
+        item.name    = $sformatf("neg%0d", 32768 - (1 << k));
+        item.level   = 0;
+        item.taps    = 16384 - (1 << (k - 1));
+        item.x       = -128;
+        item.rounded = -32768 + (1 << k);
+        return item;
+      end
+    endcase
+  endfunction
+
+  task automatic test_eco_cases();
+    logic [31:0] data;
+    bit          error;
+    int          failed = 0;
+    int          total  = 0;
+
+    // one FIR set a case
+    for (int c = 0; c < 4; c++) begin
+      for (int level = 0; level < ECO_LEVELS; level++)
+        for (int p = 0; p < 8; p++)
+          coef_write(c, MEMORY_CORRECTION, ((ECO_RANGE + level) << 3) | p, eco_level_word(level));
+      for (int index = 0; index < ECO_CASES; index++) begin
+        int sum;
+        sum = eco_case(index).taps;
+        for (int w = 0; w < 3; w++)
+          coef_write(c, MEMORY_FIR, 4 * (ECO_SET + index) + w,
+                     pack_fir(eco_tap(sum, 4 * w), eco_tap(sum, 4 * w + 1), eco_tap(sum, 4 * w + 2),
+                              (w == 2) ? 0 : eco_tap(sum, 4 * w + 3)));
+      end
+    end
+    set_ctrl(4'hF);
+
+    for (int index = 0; index < ECO_CASES; index++) begin
+      eco_case_t item;
+      longint    expected;
+      item     = eco_case(index);
+      expected = clip_output(item.rounded);
+
+      for (int c = 0; c < 4; c++) begin
+        if (range_shadow[c] != 5'(ECO_RANGE + item.level)) set_range(c, 5'(ECO_RANGE + item.level));
+        capture_q[c].delete();
+      end
+      capture_on = 1'b1;
+      for (int c = 0; c < 4; c++)
+        for (int b = 0; b < 3; b++) begin
+          input_beat_t beat;
+          beat.dest = 2'(c);
+          beat.last = (b == 2);
+          beat.user = (b == 0) ? {6'(ECO_SET + index), 5'd16, 3'(index)} : 14'(random_word());
+          for (int k = 0; k < 8; k++) beat.data[8 * k +: 8] = 8'(item.x);
+          source_q[c].push_back(beat);
+        end
+      wait_drained();
+      capture_on = 1'b0;
+
+      // got is the first sample that differs, else the first sample
+      for (int c = 0; c < 4; c++) begin
+        logic [15:0] got;
+        bit          pass;
+        bit          matched;
+        if (model_rounded[c] != item.rounded)
+          fail($sformatf("case %s of channel %0d rounds to %0d in the bench model, not %0d",
+                         item.name, c, model_rounded[c], item.rounded));
+        got     = (capture_q[c].size() != 0) ? capture_q[c][0].data[15:0] : 'x;
+        matched = 1'b1;
+        pass    = capture_q[c].size() == ECO_SAMPLES / 4;
+        foreach (capture_q[c][b]) begin
+          if (capture_q[c][b].last !== (b == capture_q[c].size() - 1)) pass = 1'b0;
+          for (int j = 0; j < 4; j++) begin
+            logic [15:0] sample;
+            sample = capture_q[c][b].data[16 * j +: 16];
+            if (matched && sample !== 16'(expected)) begin
+              got     = sample;
+              matched = 1'b0;
+            end
+          end
+        end
+        pass = pass && matched;
+        total++;
+        if (!pass) failed++;
+        $display("ECO-CASE ch%0d %s %s got=%04h exp=%04h", c, item.name, pass ? "PASS" : "FAIL",
+                 got, 16'(expected));
+      end
+    end
+
+    apb_read(REG_ID, data, error);
+    total++;
+    if (error || data !== ID_VALUE) failed++;
+    $display("ECO-CASE top id %s got=%08h exp=%08h", (error || data !== ID_VALUE) ? "FAIL" : "PASS",
+             data, ID_VALUE);
+
+    if (failed != 0) fail($sformatf("%0d of %0d directed cases failed", failed, total));
+    check_error_register();
+    wait_not_busy(4'hF);
+  endtask
+
+  // ========================================================================
   // Test: random
   // ========================================================================
   task automatic test_random();
@@ -2095,6 +2288,7 @@
     "whole_segments": test_whole_segments();
     "vectors":        test_vectors();
     "random":         test_random();
+    "eco_cases":      test_eco_cases();
     default:          fail($sformatf("unknown test %s", test_name));
     endcase
     core_cycles(10);
