// ==========================================================================
// retime_tb.sv
// Register access and BIST entry corners of the retiming
// ==========================================================================
`timescale 1ns / 1ps

module retime_tb;

  // ========================================================================
  // Constants
  // ========================================================================
  localparam real CORE_PERIOD = 6.25;
  localparam int  MAX_ERRORS  = 20;
  localparam real APB_PERIOD  = 20.0;

  // Away from every APB edge at these two periods
  localparam real EDGE_OFFSET = 1.3;

  localparam logic [11:0] REG_CTRL      = 12'h004;
  localparam logic [11:0] REG_STATUS    = 12'h008;
  localparam logic [11:0] REG_ERROR     = 12'h00C;
  localparam logic [11:0] REG_RANGE0    = 12'h010;
  localparam logic [11:0] REG_DROPS0    = 12'h020;
  localparam logic [11:0] REG_COEF_ADDR = 12'h040;
  localparam logic [11:0] REG_COEF_WLO  = 12'h044;
  localparam logic [11:0] REG_COEF_WHI  = 12'h048;
  localparam logic [11:0] REG_COEF_CMD  = 12'h04C;
  localparam logic [11:0] REG_COEF_RLO  = 12'h050;
  localparam logic [11:0] REG_COEF_RHI  = 12'h054;

  localparam int MEMORY_CORRECTION = 0;
  localparam int MEMORY_FIR        = 1;

  localparam logic [2:0] CORE_IDLE    = 3'd0;
  localparam logic [2:0] CORE_WAKE    = 3'd1;
  localparam logic [2:0] CORE_CFG     = 3'd2;
  localparam logic [2:0] CORE_RELEASE = 3'd3;
  localparam logic [2:0] CORE_ACK     = 3'd4;

  // Unit coefficients give out[n] = 16 x[n]
  localparam logic [63:0] UNIT_CORR = 64'h0000_0001_0080_0000;
  localparam logic [63:0] UNIT_FIR  = 64'h0000_0000_0000_0400;

  // phase 0, discard 16, set 0
  localparam logic [13:0] SEGMENT_USER  = 14'h0080;
  localparam int          SEGMENT_BEATS = 4;
  localparam int          DISCARD       = 16;

  // first core access after an APB reset, 33 TC + 8 TA
  localparam real RESET_ACCESS_BOUND = 33 * CORE_PERIOD + 8 * APB_PERIOD;

  // ========================================================================
  // Clocks and ports
  // ========================================================================
  logic core_clk = 1'b0;
  logic apb_clk  = 1'b0;

  initial forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  initial forever #(APB_PERIOD / 2.0) apb_clk = ~apb_clk;

  logic        core_rst_n    = 1'b0;
  logic        apb_rst_n     = 1'b0;
  logic        test_mode     = 1'b0;
  logic        mbist_en      = 1'b0;
  logic        s_axis_tvalid = 1'b0;
  logic [63:0] s_axis_tdata  = '0;
  logic        s_axis_tlast  = 1'b0;
  logic [1:0]  s_axis_tdest  = '0;
  logic [13:0] s_axis_tuser  = '0;
  logic        m_axis_tready = 1'b0;
  logic        apb_psel      = 1'b0;
  logic        apb_penable   = 1'b0;
  logic        apb_pwrite    = 1'b0;
  logic [11:0] apb_paddr     = '0;
  logic [31:0] apb_pwdata    = '0;
  logic [3:0]  apb_pstrb     = '0;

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
    .test_mode     (test_mode),
    .scan_en       (1'b0),
    .scan_in       (20'd0),
    .scan_out      (scan_out),
    .mbist_en      (mbist_en),
    .mbist_done    (mbist_done),
    .mbist_fail    (mbist_fail),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tdest  (s_axis_tdest),
    .s_axis_tuser  (s_axis_tuser),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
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

  // Internal states that the cases are placed by. Release 2.0 has the same
  // names, so the bench runs on both RTLs.
  wire [2:0] core_state   = dut.u_regs.core_state;
  wire [3:0] cfg_req      = dut.u_regs.cfg_req;
  wire [3:0] cfg_ack      = dut.u_regs.cfg_ack;
  wire [1:0] hold_channel = dut.u_regs.hold_coef_channel;
  wire       bist_active  = dut.u_regs.bist_active;
  wire       func_hold    = dut.u_mbist.func_hold;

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
    #20_000_000;
    fail("watchdog: run still going after 20 ms");
    finish_bench();
  end

  longint unsigned rng_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic int unsigned random_word();
    rng_state ^= rng_state >> 12;
    rng_state ^= rng_state << 25;
    rng_state ^= rng_state >> 27;
    return 32'((rng_state * 64'h2545_F491_4F6C_DD1D) >> 32);
  endfunction

  longint unsigned sink_state = 64'h2545_F491_4F6C_DD1D;

  function automatic bit sink_draw();
    sink_state ^= sink_state >> 12;
    sink_state ^= sink_state << 25;
    sink_state ^= sink_state >> 27;
    return ((sink_state * 64'h9E37_79B9_7F4A_7C15) >> 61) > 2;
  endfunction

  task automatic core_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  // ========================================================================
  // APB master
  // ========================================================================
  bit  apb_abandon = 1'b0;
  real setup_edge;
  real access_ns;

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
    setup_edge = $realtime + APB_PERIOD / 2.0;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    forever begin
      #(APB_PERIOD / 4.0);
      if (apb_abandon) break;
      if (apb_pready) begin
        access_ns = $realtime - 0.75 * APB_PERIOD - setup_edge;
        completed = 1'b1;
        rdata     = apb_prdata;
        error     = apb_pslverr;
        break;
      end
      @(negedge apb_clk);
      if (apb_abandon) break;
      if (++waits > 64) begin
        fail($sformatf("APB access to %03h not completed after %0d cycles", address, waits));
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

  task automatic read_ok(input logic [11:0] address, output logic [31:0] data);
    bit error, completed;
    apb_transfer(1'b0, address, 32'd0, data, error, completed);
    if (!completed || error)
      fail($sformatf("read of %03h: completed %0d, PSLVERR %0d", address, completed, error));
  endtask

  task automatic read_check(input logic [11:0] address, input logic [31:0] expected,
                            input logic [31:0] mask = '1);
    logic [31:0] data;
    read_ok(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("read of %03h: expected %08h, got %08h", address, expected & mask, data & mask));
  endtask

  // ========================================================================
  // Coefficients
  // ========================================================================
  logic [63:0] shadow      [4][2][256];
  bit          shadow_set  [4][2][256];

  function automatic logic [31:0] coef_address(int c, int memory, int address);
    return 32'((c << 12) | (memory << 8) | address);
  endfunction

  function automatic logic [63:0] memory_mask(int memory);
    return (memory == MEMORY_FIR) ? 64'h0000_FFFF_FFFF_FFFF : '1;
  endfunction

  function automatic logic [63:0] pattern(int c, int memory, int address, int salt);
    logic [63:0] word;
    word = {16'hC0DE ^ 16'(salt), 8'(c), 8'(memory), 8'(address), 24'(random_word())};
    return word & memory_mask(memory);
  endfunction

  task automatic coef_write(input int c, input int memory, input int address, input logic [63:0] data);
    write_ok(REG_COEF_ADDR, coef_address(c, memory, address));
    write_ok(REG_COEF_WLO, data[31:0]);
    write_ok(REG_COEF_WHI, data[63:32]);
    write_ok(REG_COEF_CMD, 32'd1);
    shadow[c][memory][address]     = data & memory_mask(memory);
    shadow_set[c][memory][address] = 1'b1;
  endtask

  task automatic coef_read(input int c, input int memory, input int address, output logic [63:0] data);
    write_ok(REG_COEF_ADDR, coef_address(c, memory, address));
    write_ok(REG_COEF_CMD, 32'd0);
    read_ok(REG_COEF_RLO, data[31:0]);
    read_ok(REG_COEF_RHI, data[63:32]);
  endtask

  task automatic coef_verify(input int c, input int memory, input int address);
    logic [63:0] data;
    coef_read(c, memory, address, data);
    if (data !== shadow[c][memory][address])
      fail($sformatf("channel %0d memory %0d word %0d: expected %016h, got %016h",
                     c, memory, address, shadow[c][memory][address], data));
  endtask

  task automatic unit_coefficients(input int c);
    for (int address = 0; address < 8; address++) coef_write(c, MEMORY_CORRECTION, address, UNIT_CORR);
    coef_write(c, MEMORY_FIR, 0, UNIT_FIR);
    for (int address = 1; address < 4; address++) coef_write(c, MEMORY_FIR, address, 64'd0);
  endtask

  // ========================================================================
  // Handshake states of the register unit
  // ========================================================================
  // cfg_req holds the channel bit exactly while an access waits in
  // CORE_CFG, and the held channel stays put there. Change 4 rests on both.
  int         wake_enter    = 0;
  int         cfg_enter     = 0;
  int         release_enter = 0;
  logic [2:0] last_state    = CORE_IDLE;
  logic [1:0] cfg_channel;

  always @(negedge core_clk) begin
    if (core_rst_n === 1'b1) begin
      if ((core_state == CORE_CFG) != (cfg_req != 4'd0))
        fail($sformatf("core_state %0d with cfg_req %b", core_state, cfg_req));
      if (core_state == CORE_CFG) begin
        if (cfg_req != (4'b0001 << hold_channel))
          fail($sformatf("cfg_req %b in CORE_CFG for channel %0d", cfg_req, hold_channel));
        if (last_state == CORE_CFG && hold_channel != cfg_channel)
          fail($sformatf("held channel moved from %0d to %0d in CORE_CFG", cfg_channel, hold_channel));
        cfg_channel = hold_channel;
      end
      if (core_state != last_state) begin
        if (core_state == CORE_WAKE) wake_enter = int'(cycle);
        if (core_state == CORE_CFG) cfg_enter = int'(cycle);
        if (core_state == CORE_RELEASE) release_enter = int'(cycle);
      end
    end
    last_state = core_state;
  end

  // ========================================================================
  // Stream source and sink
  // ========================================================================
  // Every channel runs on unit coefficients, so each payload sample leaves
  // as 16 times itself.
  logic [15:0] expect_q [4][$];
  bit          last_q   [4][$];
  int          beats_in       = 0;
  int          beats_out      = 0;
  int          sources        = 0;
  bit          check_output   = 1'b1;

  localparam int SINK_READY     = 0;
  localparam int SINK_RANDOM    = 1;
  localparam int SINK_STOP_LAST = 2;

  int sink_mode    = SINK_READY;
  bit sink_stopped = 1'b0;

  task automatic send_segment(input int c);
    for (int beat = 0; beat < SEGMENT_BEATS; beat++) begin
      logic [63:0] data = {random_word(), random_word()};
      @(negedge core_clk);
      s_axis_tvalid = 1'b1;
      s_axis_tdata  = data;
      s_axis_tlast  = beat == SEGMENT_BEATS - 1;
      s_axis_tdest  = 2'(c);
      s_axis_tuser  = SEGMENT_USER;
      do @(posedge core_clk); while (s_axis_tready !== 1'b1);
      beats_in++;
      for (int sample = 0; sample < 8; sample++) begin
        if (beat * 8 + sample >= DISCARD) begin
          expect_q[c].push_back(16'(16 * $signed(data[8 * sample +: 8])));
          last_q[c].push_back(beat == SEGMENT_BEATS - 1 && sample == 7);
        end
      end
    end
    @(negedge core_clk);
    s_axis_tvalid = 1'b0;
  endtask

  always @(negedge core_clk) begin
    if (sink_mode == SINK_STOP_LAST && m_axis_tvalid && m_axis_tlast && m_axis_tdest == 2'd3)
      sink_stopped = 1'b1;
    if (sink_stopped) m_axis_tready = 1'b0;
    else if (sink_mode == SINK_RANDOM) m_axis_tready = sink_draw();
    else m_axis_tready = 1'b1;
  end

  always @(posedge core_clk) begin
    if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1 && check_output) begin
      int c;
      c = int'(m_axis_tdest);
      beats_out++;
      for (int sample = 0; sample < 4; sample++) begin
        logic [15:0] expected;
        bit          last;
        if (expect_q[c].size() == 0) begin
          fail($sformatf("output beat on channel %0d with no sample owed", c));
          break;
        end
        expected = expect_q[c].pop_front();
        last     = last_q[c].pop_front();
        if (m_axis_tdata[16 * sample +: 16] !== expected)
          fail($sformatf("channel %0d sample %0d: expected %04h, got %04h",
                         c, sample, expected, m_axis_tdata[16 * sample +: 16]));
        if (sample == 3 && m_axis_tlast !== last)
          fail($sformatf("channel %0d: m_axis_tlast %b, expected %b", c, m_axis_tlast, last));
      end
    end
  end

  function automatic bit drained();
    for (int c = 0; c < 4; c++) if (expect_q[c].size() != 0) return 1'b0;
    return 1'b1;
  endfunction

  task automatic wait_drained();
    int waited = 0;
    while (!drained()) begin
      core_cycles(1);
      if (++waited > 5000) begin
        fail("output not drained after 5000 cycles");
        return;
      end
    end
  endtask

  task automatic flush_expected();
    for (int c = 0; c < 4; c++) begin
      expect_q[c].delete();
      last_q[c].delete();
    end
  endtask

  // ========================================================================
  // Resets
  // ========================================================================
  task automatic power_on();
    core_rst_n = 1'b0;
    apb_rst_n  = 1'b0;
    core_cycles(8);
    @(negedge apb_clk);
    apb_rst_n = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    wait_ready(12);
    repeat (4) @(negedge apb_clk);
  endtask

  task automatic wait_ready(input int limit);
    int waited = 0;
    while (s_axis_tready !== 1'b1) begin
      core_cycles(1);
      if (++waited > limit) begin
        fail($sformatf("s_axis_tready not high within %0d cycles", limit));
        return;
      end
    end
  endtask

  task automatic setup_streaming(input logic [3:0] channels);
    for (int c = 0; c < 4; c++) if (channels[c]) unit_coefficients(c);
    write_ok(REG_CTRL, {28'd0, channels});
  endtask

  // ========================================================================
  // Access in CORE_CFG and an APB reset in it
  // ========================================================================
  // Channel 3 streams throughout, and channels 0 to 2 take the accesses.
  int resets_in_cfg = 0;
  int cfg_length [2][2];

  task automatic check_core_registers(input logic [4:0] range_code [4]);
    read_check(REG_CTRL, 32'h8);
    for (int c = 0; c < 4; c++) read_check(REG_RANGE0 + 12'(4 * c), {27'd0, range_code[c]});
    read_check(REG_STATUS, 32'd0, 32'h0000_0307);
    read_check(REG_ERROR, 32'd0);
  endtask

  // cycles of the last access in CORE_CFG, the same for every access of a kind
  task automatic note_cfg_length(input int memory, input bit write);
    int length = release_enter - cfg_enter;
    if (length < 1) fail($sformatf("access of memory %0d (write %0d) never waited in CORE_CFG", memory, write));
    if (cfg_length[memory][write] == 0) cfg_length[memory][write] = length;
    else if (length != cfg_length[memory][write])
      fail($sformatf("access of memory %0d (write %0d) waited %0d cycles in CORE_CFG, earlier ones %0d",
                     memory, write, length, cfg_length[memory][write]));
  endtask

  task automatic cfg_reset_case(input int c, input int memory, input bit write, input int step,
                                input int salt);
    logic [63:0] data, previous, after;
    logic [31:0] rdata;
    bit          error, completed, in_cfg;
    int          address = 16 + 4 * step + (write ? 2 : 0) + memory;
    logic [2:0]  state_at_reset;
    real         took;

    if (!shadow_set[c][memory][address]) coef_write(c, memory, address, pattern(c, memory, address, salt));
    previous = shadow[c][memory][address];
    data   = pattern(c, memory, address, salt + 1);
    write_ok(REG_COEF_ADDR, coef_address(c, memory, address));
    write_ok(REG_COEF_WLO, data[31:0]);
    write_ok(REG_COEF_WHI, data[63:32]);

    fork
      apb_transfer(1'b1, REG_COEF_CMD, {31'd0, write}, rdata, error, completed);
      begin
        wait (core_state == CORE_CFG);
        repeat (step) @(posedge core_clk);
        #(EDGE_OFFSET);
        state_at_reset = core_state;
        in_cfg         = core_state == CORE_CFG;
        apb_rst_n      = 1'b0;
        apb_abandon    = 1'b1;
      end
    join
    if (completed) fail("access completed although the APB reset came in CORE_CFG");
    if (!in_cfg)
      fail($sformatf("APB reset came in state %0d, %0d cycles into CORE_CFG", state_at_reset, step));
    else resets_in_cfg++;

    repeat (1 + (step + salt) % 3) @(negedge apb_clk);
    apb_rst_n   = 1'b1;
    apb_abandon = 1'b0;
    if (write) shadow[c][memory][address] = data;

    // APB side back to 0. On even steps the read follows at once, so that
    // it can meet the abandoned access still in the core.
    if (step % 2 == 1) begin
      read_check(REG_COEF_ADDR, 32'd0);
      read_check(REG_COEF_RLO, 32'd0);
      read_check(REG_COEF_RHI, 32'd0);
    end
    write_ok(REG_COEF_ADDR, coef_address(c, memory, address));
    apb_transfer(1'b1, REG_COEF_CMD, 32'd0, rdata, error, completed);
    took = access_ns;
    if (!completed || error)
      fail($sformatf("first access after the APB reset: completed %0d, PSLVERR %0d", completed, error));
    if (took > RESET_ACCESS_BOUND)
      fail($sformatf("first access after the APB reset took %0.2f ns, bound %0.2f ns", took,
                     RESET_ACCESS_BOUND));
    read_ok(REG_COEF_RLO, after[31:0]);
    read_ok(REG_COEF_RHI, after[63:32]);
    read_check(REG_COEF_WLO, 32'd0);
    read_check(REG_COEF_WHI, 32'd0);
    if (after !== shadow[c][memory][address])
      fail($sformatf("%s with an APB reset %0d cycles into CORE_CFG, channel %0d memory %0d word %0d: %016h, expected %016h",
                     write ? "write" : "read", step, c, memory, address, after, shadow[c][memory][address]));
    result($sformatf("reset %s ch%0d mem%0d word%0d step%0d previous=%016h after=%016h first_access_ns=%0.2f",
                     write ? "write" : "read", c, memory, address, step, previous, after, took));
  endtask

  task automatic run_cfg_reset();
    logic [4:0] range_code [4] = '{5'd5, 5'd9, 5'd17, 5'd0};
    bit         streaming = 1'b1;
    int         salt      = 0;
    int         expected  = 0;

    power_on();
    setup_streaming(4'b1000);
    for (int c = 0; c < 4; c++) write_ok(REG_RANGE0 + 12'(4 * c), {27'd0, range_code[c]});
    sink_mode = SINK_RANDOM;

    fork
      begin
        sources++;
        while (streaming) send_segment(3);
        sources--;
      end
    join_none

    // plain accesses, each through CORE_CFG
    for (int c = 0; c < 3; c++)
      for (int memory = 0; memory < 2; memory++)
        for (int address = 0; address < 4; address++) begin
          coef_write(c, memory, address, pattern(c, memory, address, salt++));
          note_cfg_length(memory, 1'b1);
          coef_verify(c, memory, address);
          note_cfg_length(memory, 1'b0);
        end
    result($sformatf("cycles in CORE_CFG: correction read %0d write %0d, FIR read %0d write %0d",
                     cfg_length[0][0], cfg_length[0][1], cfg_length[1][0], cfg_length[1][1]));
    check_core_registers(range_code);

    // APB reset at every cycle of CORE_CFG
    for (int c = 0; c < 3; c++)
      for (int memory = 0; memory < 2; memory++)
        for (int write = 0; write < 2; write++)
          for (int step = 0; step < cfg_length[memory][write]; step++) begin
            cfg_reset_case(c, memory, write, step, salt);
            salt += 2;
            expected++;
            check_core_registers(range_code);
          end

    // every word written still holds
    for (int c = 0; c < 3; c++)
      for (int memory = 0; memory < 2; memory++)
        for (int address = 0; address < 256; address++)
          if (shadow_set[c][memory][address]) coef_verify(c, memory, address);

    streaming = 1'b0;
    wait (sources == 0);
    sink_mode = SINK_READY;
    wait_drained();
    for (int c = 0; c < 4; c++) read_check(REG_DROPS0 + 12'(4 * c), 32'd0);
    check_core_registers(range_code);
    if (resets_in_cfg != expected)
      fail($sformatf("%0d APB resets in CORE_CFG, expected %0d", resets_in_cfg, expected));
    if (beats_out == 0) fail("channel 3 gave no output while the accesses ran");
    result($sformatf("resets_in_cfg %0d beats_in %0d beats_out %0d", resets_in_cfg, beats_in, beats_out));
  endtask

  // ========================================================================
  // Abort of an access by BIST entry
  // ========================================================================
  task automatic run_cfg_abort();
    int          wake_length, steps;
    int          aborted_wake = 0, aborted_cfg = 0, completed_late = 0;
    logic [63:0] data;
    logic [31:0] previous_lo, previous_hi;

    power_on();
    for (int c = 0; c < 4; c++)
      for (int memory = 0; memory < 2; memory++) coef_write(c, memory, 40, pattern(c, memory, 40, 0));

    // timeline of an undisturbed read
    coef_read(0, MEMORY_CORRECTION, 40, data);
    if (data !== shadow[0][0][40]) fail("read of channel 0 word 40 before the sweep");
    previous_lo = data[31:0];
    previous_hi = data[63:32];
    wake_length = cfg_enter - wake_enter;
    steps       = wake_length + (release_enter - cfg_enter) + 4;
    result($sformatf("cycles in CORE_WAKE %0d, in CORE_CFG %0d", wake_length, release_enter - cfg_enter));

    for (int step = 0; step < steps; step++) begin
      int          c        = step % 4;
      int          memory   = (step / 4) % 2;
      bit          full_run = step == steps - 1;
      logic [31:0] rdata;
      bit          error, completed, aborted;
      bit          seen = 1'b0;
      logic [2:0]  state_at_abort;
      bit          answer_at_abort;

      write_ok(REG_COEF_ADDR, coef_address(c, memory, 40));
      fork
        apb_transfer(1'b1, REG_COEF_CMD, 32'd0, rdata, error, completed);
        begin
          wait (core_state == CORE_WAKE);
          repeat (step) @(posedge core_clk);
          @(negedge core_clk);
          mbist_en = 1'b1;
        end
        // state that the edge after bist_active rises acts on
        while (!seen) begin
          @(negedge core_clk);
          if (bist_active) begin
            seen            = 1'b1;
            state_at_abort  = core_state;
            answer_at_abort = |(cfg_ack & (4'b0001 << hold_channel));
          end
        end
      join

      aborted = state_at_abort == CORE_WAKE || (state_at_abort == CORE_CFG && !answer_at_abort);
      if (!completed) fail("access not completed at BIST entry");
      if (aborted) begin
        if (state_at_abort == CORE_WAKE) aborted_wake++;
        else aborted_cfg++;
        if (!error) fail($sformatf("abort in state %0d ended without PSLVERR", state_at_abort));
      end else begin
        completed_late++;
        if (error) fail($sformatf("access answered in state %0d ended with PSLVERR", state_at_abort));
      end

      // BIST runs a while, or to its end once, and is left
      if (full_run) begin
        int waited = 0;
        while (mbist_done !== 1'b1 && waited < 8000) begin
          core_cycles(1);
          waited++;
        end
        if (mbist_done !== 1'b1) fail("BIST not done after 8000 cycles");
        if (mbist_fail !== 1'b0) fail("BIST failed");
      end else begin
        core_cycles(40 + 3 * step);
      end
      @(negedge core_clk);
      mbist_en = 1'b0;
      wait_ready(40);

      // read data, and what must stay
      if (!aborted) begin
        previous_lo = shadow[c][memory][40][31:0];
        previous_hi = shadow[c][memory][40][63:32];
      end
      read_ok(REG_COEF_RLO, data[31:0]);
      read_ok(REG_COEF_RHI, data[63:32]);
      if (data !== {previous_hi, previous_lo})
        fail($sformatf("%s in state %0d: COEF_RHI/RLO %016h, expected %016h", aborted ? "abort" : "access",
                       state_at_abort, data, {previous_hi, previous_lo}));
      read_check(REG_COEF_ADDR, coef_address(c, memory, 40));
      read_check(REG_CTRL, 32'd0);
      read_check(REG_STATUS, full_run ? 32'h100 : 32'd0, 32'h0000_030F);
      read_check(REG_ERROR, 32'd0);
      result($sformatf("abort step%0d ch%0d mem%0d state%0d answer%0d pslverr%0d read=%016h", step, c, memory,
                       state_at_abort, answer_at_abort, error, data));

      // coefficients are undefined after BIST
      for (int other = 0; other < 4; other++)
        for (int kind = 0; kind < 2; kind++) coef_write(other, kind, 40, pattern(other, kind, 40, step + 1));
      coef_verify(c, memory, 40);
      coef_verify((c + 1) % 4, 1 - memory, 40);
      previous_lo = shadow[(c + 1) % 4][1 - memory][40][31:0];
      previous_hi = shadow[(c + 1) % 4][1 - memory][40][63:32];
    end

    if (aborted_wake == 0 || aborted_cfg == 0 || completed_late == 0)
      fail($sformatf("sweep aborted %0d accesses in CORE_WAKE and %0d in CORE_CFG and let %0d finish",
                     aborted_wake, aborted_cfg, completed_late));
    result($sformatf("aborted in CORE_WAKE %0d, in CORE_CFG %0d, completed %0d", aborted_wake, aborted_cfg,
                     completed_late));
  endtask

  // ========================================================================
  // Stream handshakes at BIST entry
  // ========================================================================
  // The edge at which func_hold rises is E. In functional mode the four
  // ports read 0 from E on, while held. In test mode the hold clears
  // nothing, so with both streams stalled the ports keep their values.
  bit         entry_watch = 1'b0;
  bit         entry_seen  = 1'b0;
  bit         hold_before = 1'b0;
  int         entry_edges = 0;
  int         held_cycles = 0;
  logic [4:0] ports_before, ports_at_entry, ports_last;
  bit         fell [5];

  function automatic logic [4:0] stream_ports();
    return {s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tdest};
  endfunction

  always @(posedge core_clk) if (entry_watch && mbist_en && !entry_seen) entry_edges++;

  always @(negedge core_clk) begin
    if (entry_watch) begin
      if (func_hold === 1'b1 && !hold_before) begin
        entry_seen     = 1'b1;
        ports_before   = ports_last;
        ports_at_entry = stream_ports();
      end
      if (func_hold === 1'b1) begin
        held_cycles++;
        if (test_mode === 1'b0 && stream_ports() !== 5'd0)
          fail($sformatf("held cycle %0d: s_axis_tready %b m_axis_tvalid %b m_axis_tlast %b m_axis_tdest %b",
                         held_cycles, s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tdest));
        if (test_mode === 1'b1 && stream_ports() !== ports_before)
          fail($sformatf("test mode, held cycle %0d: stream ports %b, %b before the hold", held_cycles,
                         stream_ports(), ports_before));
      end
      hold_before = func_hold === 1'b1;
    end
    ports_last = stream_ports();
  end

  task automatic bist_entry_case(input int index, input int warm, input int hold, input int sink,
                                 input bit source_on);
    bit streaming = source_on;

    flush_expected();
    check_output = 1'b1;
    sink_stopped = 1'b0;
    sink_mode    = sink;

    fork
      begin
        sources++;
        while (streaming)
          for (int c = 0; c < 4; c++) if (streaming) send_segment(c);
        sources--;
      end
    join_none

    if (sink == SINK_STOP_LAST) wait (sink_stopped);
    core_cycles(warm);

    // both streams stalled and still
    if (test_mode) begin
      streaming = 1'b0;
      wait (sources == 0);
      core_cycles(20);
    end

    entry_seen  = 1'b0;
    entry_edges = 0;
    held_cycles = 0;
    hold_before = func_hold === 1'b1;
    entry_watch = 1'b1;
    @(negedge core_clk);
    mbist_en = 1'b1;
    wait (entry_seen);

    // nothing enters or leaves while held, whatever is offered
    check_output = 1'b0;
    streaming    = 1'b0;
    if (!test_mode) begin
      disable fork;
      sources = 0;
      flush_expected();
      @(negedge core_clk);
      s_axis_tvalid = 1'b1;
      s_axis_tdest  = 2'(index % 4);
      sink_stopped  = 1'b0;
      sink_mode     = SINK_RANDOM;
    end
    core_cycles(hold);

    if (entry_edges != 3) fail($sformatf("func_hold rose on edge %0d after mbist_en, expected 3", entry_edges));
    for (int position = 0; position < 5; position++)
      if (ports_before[position] && !ports_at_entry[position]) fell[position] = 1'b1;
    result($sformatf("entry case%0d test_mode%0d edges %0d before %b at_entry %b", index, test_mode,
                     entry_edges, ports_before, ports_at_entry));

    @(negedge core_clk);
    s_axis_tvalid = 1'b0;
    @(negedge core_clk);
    mbist_en = 1'b0;
    wait (func_hold === 1'b0);
    entry_watch = 1'b0;
    result($sformatf("entry case%0d held %0d cycles", index, held_cycles));

    // test mode leaves the streams where they stopped, so a core reset
    // clears them
    if (test_mode) begin
      sink_stopped = 1'b0;
      sink_mode    = SINK_READY;
      @(negedge core_clk);
      core_rst_n = 1'b0;
      core_cycles(4);
      core_rst_n = 1'b1;
    end
    wait_ready(40);
    flush_expected();
    repeat (6) @(negedge apb_clk);
    setup_streaming(4'b1111);
  endtask

  task automatic run_bist_entry(input bit in_test_mode);
    int cases = in_test_mode ? 4 : 10;
    test_mode = in_test_mode;
    power_on();
    setup_streaming(4'b1111);
    for (int index = 0; index < cases; index++)
      bist_entry_case(index, 3 + 11 * index, 24 + 9 * index,
                      (in_test_mode || index % 3 == 0) ? SINK_STOP_LAST : SINK_RANDOM, index != 4);
    if (!in_test_mode) begin
      if (!fell[4]) fail("s_axis_tready was never seen to fall at BIST entry");
      if (!fell[3]) fail("m_axis_tvalid was never seen to fall at BIST entry");
      if (!fell[2]) fail("m_axis_tlast was never seen to fall at BIST entry");
      if (!fell[1] && !fell[0]) fail("m_axis_tdest was never seen to fall at BIST entry");
    end
  endtask

  // ========================================================================
  // Runs
  // ========================================================================
  initial begin
    void'($value$plusargs("test=%s", test_name));
    case (test_name)
      "cfg_reset":            run_cfg_reset();
      "cfg_abort":            run_cfg_abort();
      "bist_entry":           run_bist_entry(1'b0);
      "bist_entry_test_mode": run_bist_entry(1'b1);
      default:                fail($sformatf("unknown test '%s'", test_name));
    endcase
    finish_bench();
  end

endmodule
