--- a/tb/urial_eq_tb.sv
+++ b/tb/urial_eq_tb.sv
@@ -30,7 +30,7 @@
   localparam logic [11:0] REG_COEF_RLO  = 12'h050;
   localparam logic [11:0] REG_COEF_RHI  = 12'h054;
 
-  localparam logic [31:0] ID_VALUE      = 32'h4551_0300;
+  localparam logic [31:0] ID_VALUE      = 32'h4551_0302;
 
   localparam int SOURCE_ROUND_ROBIN = 0;
   localparam int SOURCE_WHOLE       = 1;
@@ -2279,6 +2279,103 @@
   endtask
 
   // ========================================================================
+  // Test: bist_exit
+  // ========================================================================
+  // Writes of CTRL and a RANGEn at each core cycle after the fall of
+  // mbist_en, up to well past the release of the functional reset. A write
+  // must end with PSLVERR and change nothing, or end OKAY and stand
+  // (interface datasheet, Sections 7 and 9). Every point follows a whole
+  // March run, so the exit starts from STATE_DONE as on a tester.
+  //
+  // The APB master starts a write on the next APB falling edge, so
+  // neighbouring offsets can reach the core on the same edge. At 6.25 ns and
+  // 20 ns the writes are taken from 6 to 23 core cycles after the fall, and
+  // the functional reset ends about 10 cycles after it.
+  localparam int EXIT_OFFSETS = 18;
+  localparam int EXIT_SETTLE  = 24;
+
+  int    exit_okay    [2] = '{0, 0};
+  int    exit_refused [2] = '{0, 0};
+  string exit_pattern [2] = '{"", ""};
+
+  task automatic bist_exit_point(input int target, input int offset);
+    logic [11:0] address;
+    logic [31:0] value;
+    logic [31:0] data;
+    bit          error;
+    bit          read_failed;
+    longint      fallen;
+    int          waited = 0;
+
+    address = target == 0 ? REG_CTRL : REG_RANGE0 + 12'(4 * (offset % 4));
+    value   = target == 0 ? 32'hA : 32'h13;
+
+    // full March run
+    @(negedge core_clk);
+    mbist_en   = 1'b1;
+    bist_entry = 1'b1;
+    core_cycles(4);
+    quiet_input  = 1'b1;
+    quiet_output = 1'b1;
+    clear_core_shadow();
+    while (!mbist_done) begin
+      core_cycles(1);
+      if (++waited > 8000) begin
+        fail("mbist_done did not rise within 8,000 cycles");
+        break;
+      end
+    end
+
+    // exit and write
+    @(negedge core_clk);
+    mbist_en     = 1'b0;
+    bist_entry   = 1'b0;
+    quiet_input  = 1'b0;
+    quiet_output = 1'b0;
+    out_stalled  = 1'b0;
+    fallen       = cycle;
+    core_cycles(offset);
+    apb_write(address, value, error);
+
+    // read back once the functional reset has ended
+    while (cycle < fallen + EXIT_SETTLE) core_cycles(1);
+    if (!s_axis_tready) fail("s_axis_tready low after BIST");
+    apb_read(address, data, read_failed);
+    if (read_failed)
+      fail($sformatf("read of %03h after BIST failed with PSLVERR", address));
+    else if (error && data !== 32'h0)
+      fail($sformatf("write of %08h to %03h issued %0d core cycles after mbist_en fell ended with PSLVERR, yet %03h reads %08h",
+                     value, address, offset, address, data));
+    else if (!error && data !== value)
+      fail($sformatf("write of %08h to %03h issued %0d core cycles after mbist_en fell ended OKAY and was lost: %03h reads %08h",
+                     value, address, offset, address, data));
+
+    // tally and restore
+    if (error) exit_refused[target]++;
+    else exit_okay[target]++;
+    exit_pattern[target] = {exit_pattern[target], error ? "E" : "O"};
+    if (!error) write_ok(address, 32'h0);
+  endtask
+
+  task automatic test_bist_exit();
+    string names [2] = '{"CTRL", "RANGEn"};
+
+    for (int offset = 0; offset < EXIT_OFFSETS; offset++) begin
+      bist_exit_point(0, offset);
+      bist_exit_point(1, offset);
+    end
+
+    foreach (names[t]) begin
+      note($sformatf("%s writes at offsets 0 to %0d: %s (E PSLVERR, O OKAY), %0d PSLVERR, %0d OKAY",
+                     names[t], EXIT_OFFSETS - 1, exit_pattern[t], exit_refused[t], exit_okay[t]));
+      if (exit_refused[t] == 0) fail($sformatf("no %s write ended with PSLVERR, so the sweep starts too late", names[t]));
+      if (exit_okay[t] == 0) fail($sformatf("no %s write ended OKAY, so the sweep ends too early", names[t]));
+    end
+    check_registers_idle();
+    wait_not_busy(4'hF);
+  endtask
+
+  // ========================================================================
   // Test: whole_segments
   // ========================================================================
   task automatic test_whole_segments();
@@ -2615,8 +2712,8 @@
   // ========================================================================
   // Main
   // ========================================================================
-  string test_names [12] = '{"workload", "one_channel", "idle", "latency", "backpressure", "registers",
-                              "resets", "bist", "whole_segments", "vectors", "random", "range"};
+  string test_names [13] = '{"workload", "one_channel", "idle", "latency", "backpressure", "registers",
+                              "resets", "bist", "whole_segments", "vectors", "random", "range", "bist_exit"};
 
   initial begin : main
     int test_index = 0;
@@ -2644,6 +2741,7 @@
       "vectors":        test_vectors();
       "random":         test_random();
       "range":          test_range();
+      "bist_exit":      test_bist_exit();
       default:          fail($sformatf("unknown test %s", test_name));
     endcase
     core_cycles(10);
