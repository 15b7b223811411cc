// ==========================================================================
// scan_shift_tb.sv
// Shift test of every scan chain of urial_eq
// ==========================================================================
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS  = 20;
  localparam int COMPARE = 96;
  localparam real PERIOD = 50.0;

  logic        core_clk   = 1'b0;
  logic        apb_clk    = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        apb_rst_n  = 1'b0;
  logic        test_mode  = 1'b1;
  logic        scan_en    = 1'b0;
  logic [19:0] scan_in    = '0;
  logic [19:0] scan_out;
  logic        mbist_done;
  logic        mbist_fail;
  logic        s_axis_tready;
  logic        m_axis_tvalid;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tlast;
  logic [1:0]  m_axis_tdest;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  urial_eq dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .apb_clk       (apb_clk),
    .apb_rst_n     (apb_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .mbist_en      (1'b0),
    .mbist_done    (mbist_done),
    .mbist_fail    (mbist_fail),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (64'd0),
    .s_axis_tlast  (1'b0),
    .s_axis_tdest  (2'd0),
    .s_axis_tuser  (14'd0),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b0),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tdest  (m_axis_tdest),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_paddr     (12'd0),
    .apb_pwdata    (32'd0),
    .apb_pstrb     (4'd0),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr)
  );

  // Both clocks run in phase at the shift rate
  always #(PERIOD / 2.0) core_clk = ~core_clk;
  always #(PERIOD / 2.0) apb_clk  = ~apb_clk;

  int length   [CHAINS];
  bit inverted [CHAINS];
  int wrong    [CHAINS];
  int first    [CHAINS];
  logic [31:0] lfsr [CHAINS];
  bit history  [CHAINS][$];

  // Spare flops, watched at their own outputs through scan_spare_probe.q
  int spares;
  int spare_chain    [];
  int spare_position [];
  bit spare_inverted [];
  int spare_zeros    [];
  int spare_ones     [];
  int spare_wrong    [];

  function automatic bit next_bit(int chain);
    lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
    return lfsr[chain][0];
  endfunction

  initial begin
    int cycles = 0;
    int failed = 0;
    int spare_failed = 0;

    // Expected lengths
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $display("SCAN FAIL: no length given for chain %0d", chain);
        $finish;
      end
      if (!$value$plusargs($sformatf("inverted%0d=%%d", chain), inverted[chain])) inverted[chain] = 0;
      lfsr[chain]  = 32'hACE1_0000 ^ (32'h9E37_79B9 * (chain + 1));
      wrong[chain] = 0;
      first[chain] = -1;
      if (length[chain] + COMPARE > cycles) cycles = length[chain] + COMPARE;
    end

    if (!$value$plusargs("spares=%d", spares)) spares = 0;
    spare_chain    = new[spares];
    spare_position = new[spares];
    spare_inverted = new[spares];
    spare_zeros    = new[spares];
    spare_ones     = new[spares];
    spare_wrong    = new[spares];
    for (int spare = 0; spare < spares; spare++) begin
      if (!$value$plusargs($sformatf("spare_chain%0d=%%d", spare), spare_chain[spare]) ||
          !$value$plusargs($sformatf("spare_position%0d=%%d", spare), spare_position[spare]) ||
          !$value$plusargs($sformatf("spare_inverted%0d=%%d", spare), spare_inverted[spare])) begin
        $display("SCAN FAIL: no place given for spare %0d", spare);
        $finish;
      end
      spare_zeros[spare] = 0;
      spare_ones[spare]  = 0;
      spare_wrong[spare] = 0;
    end

    // Direct reset in test mode
    repeat (3) @(negedge core_clk);
    core_rst_n = 1'b1;
    apb_rst_n  = 1'b1;
    @(negedge core_clk);
    scan_en = 1'b1;

    // Shift. A bit driven before rising edge k is due at scan_out before
    // rising edge k + length, and at the output of the flop in place p
    // before rising edge k + p.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge core_clk);
      for (int spare = 0; spare < spares; spare++) begin
        if (cycle >= spare_position[spare] && cycle < spare_position[spare] + COMPARE) begin
          automatic bit expected = history[spare_chain[spare]][cycle - spare_position[spare]] ^ spare_inverted[spare];
          if (scan_spare_probe.q[spare] !== expected) spare_wrong[spare]++;
          else if (expected) spare_ones[spare]++;
          else spare_zeros[spare]++;
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain] && cycle < length[chain] + COMPARE) begin
          bit expected = history[chain][cycle - length[chain]] ^ inverted[chain];
          if (scan_out[chain] !== expected) begin
            wrong[chain]++;
            if (first[chain] < 0) first[chain] = cycle;
          end
        end
        history[chain].push_back(next_bit(chain));
        scan_in[chain] = history[chain][cycle];
      end
    end

    // Results
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("CHAIN %2d length %5d compared %0d wrong %0d first %0d", chain, length[chain], COMPARE,
               wrong[chain], first[chain]);
      if (wrong[chain]) failed++;
    end
    for (int spare = 0; spare < spares; spare++) begin
      $display("SPARE %3d zeros %0d ones %0d wrong %0d", spare, spare_zeros[spare], spare_ones[spare],
               spare_wrong[spare]);
      if (spare_wrong[spare] || !spare_zeros[spare] || !spare_ones[spare]) spare_failed++;
    end
    if (failed || spare_failed) $display("SCAN FAIL: %0d chains, %0d spare flops", failed, spare_failed);
    else $display("SCAN PASS");
    $finish;
  end

endmodule
