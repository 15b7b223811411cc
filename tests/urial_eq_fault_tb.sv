// ==========================================================================
// urial_eq_fault_tb.sv
// Memory faults and partition clock stops in Urial-EQ
// ==========================================================================
`timescale 1ns / 1ps

// The mutant check simulates a flattened copy of the design in which only
// the SRAM and clock gate instances keep their names. The probes are
// therefore bound to those cell types, and each finds its memory or channel
// in its own instance path, which reads the same in both forms.

// ==========================================================================
// Instance paths
// ==========================================================================
package fault_paths;

  function automatic int find(string text, string key);
    for (int i = 0; i + key.len() <= text.len(); i++)
      if (text.substr(i, i + key.len() - 1) == key) return i;
    return -1;
  endfunction

  function automatic int digit_after(string text, string key);
    int at = find(text, key);
    if (at < 0) return -1;
    return text.getc(at + key.len()) - "0";
  endfunction

  // BIST_FAIL bit of the memory on this path
  function automatic int memory_index(string path);
    int channel = digit_after(path, "u_chan");
    if (find(path, "u_merge") >= 0) return 12 + digit_after(path, "g_bank[");
    if (channel < 0) return -1;
    if (find(path, "u_unpacker") >= 0) return 3 * channel;
    if (find(path, "u_correction") >= 0) return 3 * channel + 1;
    if (find(path, "u_fir") >= 0) return 3 * channel + 2;
    return -1;
  endfunction

endpackage

// ==========================================================================
// Memory fault, bound to each SRAM
// ==========================================================================
// The top bit of the read data is stuck while the memory is in BIST mode, so
// the March run sees it and functional reads before and after do not.
module memory_fault (
  input  logic bist_enable,
  output logic active,
  output logic stuck
);

  int index;
  int chosen = -1;
  int level  = 0;

  initial begin : inject
    active = 1'b0;
    index  = fault_paths::memory_index($sformatf("%m"));
    urial_eq_fault_tb.count_memory(index);
    void'($value$plusargs("fault_memory=%d", chosen));
    void'($value$plusargs("fault_level=%d", level));
    stuck = 1'(level);
    if (index != chosen) disable inject;

    forever begin
      @(posedge bist_enable);
      active = 1'b1;
      urial_eq_fault_tb.count_forced();
      @(negedge bist_enable);
      active = 1'b0;
    end
  end

endmodule

// Each width needs its own module, because the force names the SRAM by its
// module from inside it
module fault_256x32 (input logic bist_enable);
  logic active, stuck;
  memory_fault u_fault (.bist_enable(bist_enable), .active(active), .stuck(stuck));
  always @(active)
    if (active) force RM_IHPSG13_1P_256x32_c2_bm_bist.A_DOUT[31] = stuck;
    else release RM_IHPSG13_1P_256x32_c2_bm_bist.A_DOUT[31];
endmodule

module fault_256x48 (input logic bist_enable);
  logic active, stuck;
  memory_fault u_fault (.bist_enable(bist_enable), .active(active), .stuck(stuck));
  always @(active)
    if (active) force RM_IHPSG13_1P_256x48_c2_bm_bist.A_DOUT[47] = stuck;
    else release RM_IHPSG13_1P_256x48_c2_bm_bist.A_DOUT[47];
endmodule

module fault_256x64 (input logic bist_enable);
  logic active, stuck;
  memory_fault u_fault (.bist_enable(bist_enable), .active(active), .stuck(stuck));
  always @(active)
    if (active) force RM_IHPSG13_1P_256x64_c2_bm_bist.A_DOUT[63] = stuck;
    else release RM_IHPSG13_1P_256x64_c2_bm_bist.A_DOUT[63];
endmodule

// ==========================================================================
// Partition clock, bound to each clock gate
// ==========================================================================
module clock_gate_probe (
  input logic gated_clk
);

  int channel;

  initial begin
    channel = fault_paths::digit_after($sformatf("%m"), "u_chan");
    urial_eq_fault_tb.count_gate(channel);
  end

  always @(posedge gated_clk) urial_eq_fault_tb.partition_edge(channel);

endmodule

bind RM_IHPSG13_1P_256x32_c2_bm_bist fault_256x32 u_fault (.bist_enable(A_BIST_EN));
bind RM_IHPSG13_1P_256x48_c2_bm_bist fault_256x48 u_fault (.bist_enable(A_BIST_EN));
bind RM_IHPSG13_1P_256x64_c2_bm_bist fault_256x64 u_fault (.bist_enable(A_BIST_EN));
bind sg13g2_slgcp_1 clock_gate_probe u_probe (.gated_clk(GCLK));

// ==========================================================================
// Bench
// ==========================================================================
module urial_eq_fault_tb;

  localparam logic [11:0] REG_COEF_ADDR = 12'h040;
  localparam logic [11:0] REG_COEF_CMD  = 12'h04C;

  urial_eq_tb bench ();

  function automatic void report(string message);
    bench.fail(message);
  endfunction

  // ========================================================================
  // Probe registration
  // ========================================================================
  int memories    = 0;
  int gates       = 0;
  int forced_runs = 0;

  function automatic void count_memory(int index);
    if (index < 0) report("SRAM probe at an unknown place");
    memories++;
  endfunction

  function automatic void count_gate(int channel);
    if (channel < 0 || channel > 3) report("clock gate outside a partition");
    gates++;
  endfunction

  function automatic void count_forced();
    forced_runs++;
  endfunction

  // ========================================================================
  // Partition clock stop
  // ========================================================================
  // A partition is armed once the ports show that it has nothing left to
  // do: its channel's last owed beat has left m_axis, or a coefficient
  // access to it has completed. Its clock must then be stopped from
  // quiet_from on, until new work disarms it.
  int     stop_cycles = 3;
  longint edge_count  = 0;
  bit     gated_rose  [4];
  bit     armed       [4];
  longint quiet_from  [4];
  bit     productive  [4];
  int     payload_seen[4];
  longint armed_cycles[4];
  logic [1:0] coef_channel = 2'd0;

  function automatic void partition_edge(int channel);
    gated_rose[channel] = 1'b1;
  endfunction

  initial void'($value$plusargs("clock_stop_cycles=%d", stop_cycles));

  // stream events, as the main bench samples them ahead of this edge
  always @(posedge bench.core_clk) begin
    edge_count++;

    if (bench.core_rst_n !== 1'b1 || bench.mbist_en !== 1'b0) begin
      for (int c = 0; c < 4; c++) armed[c] = 1'b0;
    end else begin
      if (bench.s_axis_tvalid && bench.s_axis_tready) begin
        int c = int'(bench.s_axis_tdest);
        armed[c]        = 1'b0;
        productive[c]   = bench.payload_out[c] != payload_seen[c];
        payload_seen[c] = bench.payload_out[c];
      end

      // An empty or dropped segment leaves no beat to time the stop from
      if (bench.m_axis_tvalid && bench.m_axis_tready) begin
        int c = int'(bench.m_axis_tdest);
        if (bench.expect_q[c].size() == 0 && !bench.segment_open[c] && productive[c]) begin
          armed[c]      = 1'b1;
          quiet_from[c] = edge_count + stop_cycles;
        end
      end
    end
  end

  // coefficient accesses
  always @(posedge bench.apb_clk) begin
    if (bench.apb_psel && bench.apb_pwrite) begin
      if (bench.apb_paddr == REG_COEF_CMD && !bench.apb_penable) armed[coef_channel] = 1'b0;
      if (bench.apb_penable && bench.apb_pready) begin
        if (bench.apb_paddr == REG_COEF_ADDR && bench.apb_pstrb[1]) coef_channel = bench.apb_pwdata[13:12];
        if (bench.apb_paddr == REG_COEF_CMD && !bench.apb_pslverr && bench.core_rst_n === 1'b1) begin
          armed[coef_channel]      = 1'b1;
          quiet_from[coef_channel] = edge_count;
        end
      end
    end
  end

  always @(negedge bench.core_clk) begin
    for (int c = 0; c < 4; c++) begin
      if (armed[c] && edge_count > quiet_from[c]) begin
        armed_cycles[c]++;
        if (gated_rose[c])
          report($sformatf("u_chan%0d clock rose %0d core cycles after it had to stop",
                           c, edge_count - quiet_from[c]));
      end
      gated_rose[c] = 1'b0;
    end
  end

  // ========================================================================
  // End of run
  // ========================================================================
  // The main bench has printed its verdict by now, and a passing run must
  // end on that line. Only a miss is printed, which ends the log with
  // BENCH FAIL.
  final begin
    int missing = 0;
    int chosen  = -1;

    if (memories != 14 || gates != 4) begin
      $display("ERROR %0d SRAM probes and %0d clock gate probes, expected 14 and 4", memories, gates);
      missing++;
    end
    for (int c = 0; c < 4; c++) begin
      if (armed_cycles[c] == 0) begin
        $display("ERROR u_chan%0d clock never checked while stopped", c);
        missing++;
      end
    end
    if ($value$plusargs("fault_memory=%d", chosen) && forced_runs == 0) begin
      $display("ERROR memory %0d was never forced", chosen);
      missing++;
    end
    if (missing != 0) $display("BENCH FAIL (%0d errors after the run)", missing);
  end

endmodule
