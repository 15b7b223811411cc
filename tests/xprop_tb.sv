// ==========================================================================
// xprop_tb.sv
// Unknown control outputs of urial_eq after reset
// ==========================================================================
`timescale 1ns / 1ps

module xprop_tb;

  localparam real CORE_PERIOD = 6.25;
  localparam real APB_PERIOD  = 20.0;
  localparam int  CYCLES      = 7000;

  logic        core_clk      = 1'b0;
  logic        apb_clk       = 1'b0;
  logic        core_rst_n    = 1'b0;
  logic        apb_rst_n     = 1'b0;
  logic        mbist_en      = 1'b0;
  logic        s_axis_tvalid = 1'b0;
  logic [63:0] s_axis_tdata  = '0;
  logic        s_axis_tlast  = 1'b0;
  logic [1:0]  s_axis_tdest  = '0;
  logic [13:0] s_axis_tuser  = '0;
  logic        m_axis_tready = 1'b1;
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
    .test_mode     (1'b0),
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

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #3.1;
    forever #(APB_PERIOD / 2.0) apb_clk = ~apb_clk;
  end

  // ========================================================================
  // Control outputs
  // ========================================================================
  bit checking = 1'b0;
  int unknown  = 0;

  wire [28:0] controls = {s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tdest, apb_pready, apb_pslverr,
                          mbist_done, mbist_fail, scan_out};

  function automatic string unknown_names();
    string names = "";
    if ($isunknown(s_axis_tready)) names = {names, " s_axis_tready"};
    if ($isunknown(m_axis_tvalid)) names = {names, " m_axis_tvalid"};
    if ($isunknown(m_axis_tlast))  names = {names, " m_axis_tlast"};
    if ($isunknown(m_axis_tdest))  names = {names, " m_axis_tdest"};
    if ($isunknown(apb_pready))    names = {names, " apb_pready"};
    if ($isunknown(apb_pslverr))   names = {names, " apb_pslverr"};
    if ($isunknown(mbist_done))    names = {names, " mbist_done"};
    if ($isunknown(mbist_fail))    names = {names, " mbist_fail"};
    for (int bit_index = 0; bit_index < 20; bit_index++)
      if ($isunknown(scan_out[bit_index])) names = {names, $sformatf(" scan_out[%0d]", bit_index)};
    return names;
  endfunction

  always @(negedge core_clk) begin
    if (checking && $isunknown(controls)) begin
      unknown++;
      if (unknown <= 10) $display("UNKNOWN at %0.3f ns:%s", $realtime, unknown_names());
    end
  end

  // ========================================================================
  // APB access
  // ========================================================================
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data);
    int waited = 0;
    @(negedge apb_clk);
    apb_psel    = 1'b1;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = data;
    apb_pstrb   = write ? 4'hF : 4'h0;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    do begin
      @(posedge apb_clk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < 50);
    @(negedge apb_clk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  // ========================================================================
  // Sequence
  // ========================================================================
  initial begin
    core_cycles(8);
    apb_rst_n  = 1'b1;
    core_rst_n = 1'b1;
    checking   = 1'b1;
    core_cycles(4);

    // Register reads and a write across the clock boundary
    apb_access(1'b0, 12'h000, 32'h0);
    apb_access(1'b0, 12'h008, 32'h0);
    apb_access(1'b1, 12'h004, 32'h0);
    apb_access(1'b0, 12'h0FC, 32'h0);

    // A segment for a disabled channel is dropped
    for (int beat = 0; beat < 4; beat++) begin
      s_axis_tvalid = 1'b1;
      s_axis_tdata  = {8{8'(beat)}};
      s_axis_tlast  = (beat == 3);
      s_axis_tuser  = 14'd16 << 3;
      do core_cycles(1); while (!s_axis_tready);
    end
    s_axis_tvalid = 1'b0;
    s_axis_tlast  = 1'b0;
    core_cycles(50);

    // One BIST run
    mbist_en = 1'b1;
    for (int cycle = 0; cycle < CYCLES && mbist_done !== 1'b1; cycle++) core_cycles(1);
    if (mbist_done !== 1'b1) begin
      unknown++;
      $display("UNKNOWN at %0.3f ns: mbist_done did not rise", $realtime);
    end
    core_cycles(20);
    mbist_en = 1'b0;
    core_cycles(50);
    apb_access(1'b0, 12'h030, 32'h0);
    core_cycles(20);

    if (unknown == 0) $display("XPROP PASS");
    else $display("XPROP FAIL: %0d cycles with an unknown control output", unknown);
    $finish;
  end

  initial begin
    #200_000;
    $display("XPROP FAIL: watchdog expired");
    $finish;
  end

endmodule
