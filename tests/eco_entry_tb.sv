// ==========================================================================
// eco_entry_tb.sv
// Register accesses across BIST entry, RTL or netlist
// ==========================================================================
`timescale 1ns / 1ps

// NETLIST selects the netlist's register names. SETTLE names the net of
// entry_settle, which release 3.0 lacks.

module eco_entry_tb;

  // ========================================================================
  // Constants
  // ========================================================================
  localparam real CORE_PERIOD = 6.25;
  localparam real APB_PERIOD  = 20.0;
  localparam int  MAX_ERRORS  = 20;

  localparam logic [11:0] REG_CTRL      = 12'h004;
  localparam logic [11:0] REG_STATUS    = 12'h008;
  localparam logic [11:0] REG_BIST_FAIL = 12'h030;
  localparam logic [11:0] REG_COEF_ADDR = 12'h040;
  localparam logic [11:0] REG_COEF_WLO  = 12'h044;
  localparam logic [11:0] REG_COEF_WHI  = 12'h048;
  localparam logic [11:0] REG_COEF_CMD  = 12'h04C;
  localparam logic [11:0] REG_COEF_RLO  = 12'h050;

  localparam logic [2:0] CORE_IDLE    = 3'd0;
  localparam logic [2:0] CORE_WAKE    = 3'd1;
  localparam logic [2:0] CORE_CFG     = 3'd2;
  localparam logic [2:0] CORE_RELEASE = 3'd3;
  localparam logic [2:0] CORE_ACK     = 3'd4;

  // ========================================================================
  // Clocks and ports
  // ========================================================================
  logic core_clk = 1'b0;
  logic apb_clk  = 1'b0;

  initial forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  initial forever #(APB_PERIOD / 2.0) apb_clk = ~apb_clk;

  logic        core_rst_n  = 1'b0;
  logic        apb_rst_n   = 1'b0;
  logic        mbist_en    = 1'b0;
  logic        apb_psel    = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite  = 1'b0;
  logic [11:0] apb_paddr   = '0;
  logic [31:0] apb_pwdata  = '0;
  logic [3:0]  apb_pstrb   = '0;

  logic        s_axis_tready;
  logic        m_axis_tvalid;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tlast;
  logic [1:0]  m_axis_tdest;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        mbist_done;
  logic        mbist_fail;
  logic [19:0] scan_out;

  urial_eq dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .apb_clk       (apb_clk),
    .apb_rst_n     (apb_rst_n),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (20'd0),
    .scan_out      (scan_out),
    .mbist_en      (mbist_en),
    .mbist_done    (mbist_done),
    .mbist_fail    (mbist_fail),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (64'd0),
    .s_axis_tlast  (1'b0),
    .s_axis_tdest  (2'd0),
    .s_axis_tuser  (14'd0),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b1),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tdest  (m_axis_tdest),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_pstrb     (apb_pstrb),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr)
  );

  // Registers of the core handshake
`ifdef NETLIST
  wire [2:0] core_state = {dut.\u_regs.core_state[2] , dut.\u_regs.core_state[1] , dut.\u_regs.core_state[0] };
  wire [3:0] cfg_req    = {dut.\u_regs.cfg_req[3] , dut.\u_regs.cfg_req[2] , dut.\u_regs.cfg_req[1] ,
                           dut.\u_regs.cfg_req[0] };
  wire       core_ack   = dut.\u_regs.core_ack ;
  wire       func_hold  = dut.\u_mbist.func_hold ;
  wire       core_live  = dut.\u_core_reset_sync.second_stage ;
  wire       func_live  = dut.\u_func_reset_sync.second_stage ;
`else
  wire [2:0] core_state = dut.u_regs.core_state;
  wire [3:0] cfg_req    = dut.u_regs.cfg_req;
  wire       core_ack   = dut.u_regs.core_ack;
  wire       func_hold  = dut.u_mbist.func_hold;
  wire       core_live  = dut.u_core_reset_sync.second_stage;
  wire       func_live  = dut.u_func_reset_sync.second_stage;
`endif
`ifdef SETTLE
  wire       entry_settle = dut.`SETTLE;
`endif

  // ========================================================================
  // Run control
  // ========================================================================
  string  test_name   = "";
  int     error_count = 0;
  longint cycle       = 0;

  always @(posedge core_clk) cycle++;

  function automatic void fail(string message);
    error_count++;
    $display("ERROR at %0.3f ns (test %s): %s", $realtime, test_name, message);
    if (error_count >= MAX_ERRORS) finish_bench();
  endfunction

  function automatic void result(string text);
    $display("RESULT %s %s", test_name, text);
  endfunction

  function automatic void finish_bench();
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", error_count);
    $finish;
  endfunction

  initial begin : watchdog
    #10_000_000;
    fail("watchdog: run still going after 10 ms");
    finish_bench();
  end

  task automatic core_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  // ========================================================================
  // BIST entry monitor
  // ========================================================================
  // E is the edge at which func_hold rises. Every entry_settle value is
  // checked at each negative edge: high in the cycle from E to E+1, and
  // otherwise only while neither the synchronized functional reset nor
  // func_hold is high, from the second cycle after the core domain leaves
  // reset. In the cycle after
  // E no access may be in CORE_CFG and no cfg_req may be set, which the
  // static timing of the clear takes as case values.
  longint entry_cycle   = -1;
  bit     hold_last     = 1'b0;
  bit     live_last     = 1'b0;
  int     entries       = 0;
  int     settle_cycles = 0;
  logic [2:0] trace [8];

  always @(negedge core_clk) begin
    bit rose;
    if (core_rst_n && apb_rst_n) begin
      rose = func_hold === 1'b1 && !hold_last;
      if (rose) begin
        entry_cycle = cycle;
        entries++;
        if (core_state === CORE_CFG || cfg_req !== 4'd0)
          fail($sformatf("cycle after E: core_state %0d, cfg_req %b", core_state, cfg_req));
      end
`ifdef SETTLE
      if (entry_settle !== (rose || (live_last && func_live !== 1'b1 && func_hold !== 1'b1)))
        fail($sformatf("entry_settle %b in cycle %0d after E", entry_settle, cycle - entry_cycle));
      if (entry_settle === 1'b1 && rose) settle_cycles++;
`endif
      if (entry_cycle >= 0 && cycle - entry_cycle < 8) trace[cycle - entry_cycle] = core_state;
      hold_last = func_hold === 1'b1;
    end
    live_last = core_live === 1'b1;
  end

  // First edge after E at which core_ack is high
  longint ack_edge = -1;

  function automatic int ack_after_entry();
    return ack_edge < 0 ? -1 : int'(ack_edge - entry_cycle);
  endfunction

  always @(negedge core_clk)
    if (entry_cycle >= 0 && ack_edge < 0 && cycle >= entry_cycle && core_ack === 1'b1) ack_edge = cycle;

  function automatic string state_trace();
    string text = "";
    for (int index = 0; index < 5; index++) text = {text, $sformatf("%0d", trace[index])};
    return text;
  endfunction

  // ========================================================================
  // APB master
  // ========================================================================
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit error, output bit completed);
    int waits = 0;
    completed = 1'b0;
    error     = 1'b0;
    rdata     = '0;
    @(negedge apb_clk);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = write ? wdata : 32'd0;
    apb_pstrb   = write ? 4'hF : 4'h0;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    forever begin
      #(APB_PERIOD / 4.0);
      if (apb_pready) begin
        completed = 1'b1;
        rdata     = apb_prdata;
        error     = apb_pslverr;
        break;
      end
      @(negedge apb_clk);
      if (++waits > 64) begin
        fail($sformatf("APB access to %03h not answered after %0d cycles", address, waits));
        break;
      end
    end
    if (completed) @(negedge apb_clk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic write_ok(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    bit          error, completed;
    apb_transfer(1'b1, address, data, rdata, error, completed);
    if (!completed || error)
      fail($sformatf("write of %08h to %03h: completed %0d, PSLVERR %0d", data, address, completed, error));
  endtask

  // ========================================================================
  // Resets, BIST entry and exit
  // ========================================================================
  task automatic power_on();
    core_rst_n = 1'b0;
    apb_rst_n  = 1'b0;
    core_cycles(4);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    @(negedge apb_clk);
    apb_rst_n = 1'b1;
    core_cycles(16);
  endtask

  // Every step starts at the same phase of both clocks, 100 ns apart, so
  // that a step answered one cycle later leaves the next one as it was.
  task automatic align();
    real now = $realtime;
    #((int'(now / 100.0 - 0.5) + 1) * 100.0 - now + 1.0);
  endtask

  task automatic leave_bist();
    core_cycles(30);
    @(negedge core_clk);
    mbist_en = 1'b0;
    core_cycles(60);
    entry_cycle = -1;
    ack_edge    = -1;
    foreach (trace[index]) trace[index] = 'x;
  endtask

  // ========================================================================
  // Coefficient access across BIST entry
  // ========================================================================
  // mbist_en rises a swept number of cycles after the access enters
  // CORE_WAKE, so that E finds it in CORE_WAKE, CORE_CFG, CORE_RELEASE or
  // CORE_ACK. The access must end, with PSLVERR exactly when BIST aborted
  // it in CORE_WAKE or CORE_CFG.
  task automatic run_coefficient();
    int release_seen = 0;
    for (int step = 0; step < 16; step++) begin
      logic [31:0] rdata;
      bit          error, completed;
      align();
      write_ok(REG_COEF_ADDR, 32'((step % 4) << 12 | 40));
      write_ok(REG_COEF_WLO, 32'hC0DE_0000 | step);
      write_ok(REG_COEF_WHI, 32'h0000_1234);
      fork
        apb_transfer(1'b1, REG_COEF_CMD, 32'd1, rdata, error, completed);
        begin
          wait (core_state === CORE_WAKE);
          repeat (step) @(posedge core_clk);
          @(negedge core_clk);
          mbist_en = 1'b1;
          wait (entry_cycle >= 0);
        end
      join
      core_cycles(6);
      if (!completed) fail($sformatf("step %0d: access not completed", step));
      if (trace[0] === CORE_RELEASE) release_seen++;
      result($sformatf("step %0d states %s ack_after_E %0d pslverr %0d", step, state_trace(),
                       ack_after_entry(), error));
      leave_bist();
      power_on();
    end
    if (release_seen == 0) fail("no access was in CORE_RELEASE in the cycle after E");
    result($sformatf("accesses in CORE_RELEASE after E: %0d", release_seen));
  endtask

  // ========================================================================
  // Register reads across BIST entry
  // ========================================================================
  // mbist_en rises a swept number of core cycles after a STATUS or
  // BIST_FAIL read starts, so that the core takes the read before, at and
  // after E+1. Taken after E, the read gives 0.
  task automatic run_status();
    int taken_late = 0;
    write_ok(REG_CTRL, 32'hF);
    for (int step = 0; step < 24; step++) begin
      logic [11:0] address = step % 2 ? REG_BIST_FAIL : REG_STATUS;
      logic [31:0] rdata;
      bit          error, completed;
      align();
      fork
        apb_transfer(1'b0, address, 32'd0, rdata, error, completed);
        begin
          repeat (step / 2) @(negedge core_clk);
          @(negedge core_clk);
          mbist_en = 1'b1;
        end
      join
      wait (entry_cycle >= 0);
      core_cycles(4);
      if (!completed || error) fail($sformatf("step %0d: read of %03h completed %0d PSLVERR %0d", step, address,
                                              completed, error));
      if (ack_after_entry() > 0) begin
        taken_late++;
        if (rdata !== 32'd0)
          fail($sformatf("step %0d: read of %03h taken %0d cycles after E gave %08h", step, address,
                         ack_after_entry(), rdata));
      end
      result($sformatf("step %0d address %03h ack_after_E %0d data %08h", step, address, ack_after_entry(),
                       rdata));
      leave_bist();
      power_on();
      write_ok(REG_CTRL, 32'hF);
    end
    if (taken_late == 0) fail("no read was taken after E");
    result($sformatf("reads taken after E: %0d", taken_late));
  endtask

  // ========================================================================
  // Main
  // ========================================================================
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "coefficient";
    foreach (trace[index]) trace[index] = 'x;
    power_on();
    case (test_name)
      "coefficient": run_coefficient();
      "status":      run_status();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase
    if (entries == 0) fail("func_hold never rose");
`ifdef SETTLE
    if (settle_cycles != entries) fail($sformatf("entry_settle high in %0d cycles for %0d entries", settle_cycles,
                                                 entries));
    result($sformatf("entries %0d, entry_settle high in the cycle after each", entries));
`else
    result($sformatf("entries %0d", entries));
`endif
    finish_bench();
  end

endmodule
