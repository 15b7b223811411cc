// ==========================================================================
// urial_eq.v
// Top level of the Urial-EQ readout equalizer
// ==========================================================================

module urial_eq (
    input  wire        core_clk,
    input  wire        core_rst_n,
    input  wire        apb_clk,
    input  wire        apb_rst_n,

    input  wire        s_axis_tvalid,
    output wire        s_axis_tready,
    input  wire [63:0] s_axis_tdata,
    input  wire        s_axis_tlast,
    input  wire [1:0]  s_axis_tdest,
    input  wire [13:0] s_axis_tuser,

    output wire        m_axis_tvalid,
    input  wire        m_axis_tready,
    output wire [63:0] m_axis_tdata,
    output wire        m_axis_tlast,
    output wire [1:0]  m_axis_tdest,

    input  wire        apb_psel,
    input  wire        apb_penable,
    input  wire        apb_pwrite,
    input  wire [11:0] apb_paddr,
    input  wire [31:0] apb_pwdata,
    input  wire [3:0]  apb_pstrb,
    output wire [31:0] apb_prdata,
    output wire        apb_pready,
    output wire        apb_pslverr,

    input  wire        test_mode,
    input  wire        scan_en,
    input  wire [19:0] scan_in,
    output wire [19:0] scan_out,
    input  wire        mbist_en,
    output wire        mbist_done,
    output wire        mbist_fail
);

    // ----------------------------------------------------------------------
    // Resets and BIST request
    // ----------------------------------------------------------------------
    wire core_reset_n;
    wire apb_reset_n;
    wire func_reset_n;
    wire mbist_request;
    wire func_hold;
    wire hold_entry;
    wire func_entry;

    eq_reset_sync u_core_reset_sync (
        .clk        (core_clk),
        .arst_n     (core_rst_n),
        .test_mode  (test_mode),
        .test_rst_n (core_rst_n),
        .rst_n      (core_reset_n)
    );

    eq_reset_sync u_apb_reset_sync (
        .clk        (apb_clk),
        .arst_n     (apb_rst_n),
        .test_mode  (test_mode),
        .test_rst_n (apb_rst_n),
        .rst_n      (apb_reset_n)
    );

    eq_sync u_mbist_sync (
        .clk   (core_clk),
        .rst_n (core_reset_n),
        .d     (mbist_en),
        .q     (mbist_request)
    );

    // In test mode the BIST hold is masked: func_hold is a scan flop, and
    // shifted data would otherwise clear this synchronizer mid-chain.
    eq_reset_sync u_func_reset_sync (
        .clk        (core_clk),
        .arst_n     (core_reset_n & ~(func_hold & ~test_mode)),
        .test_mode  (test_mode),
        .test_rst_n (core_rst_n),
        .rst_n      (func_reset_n)
    );

    // The stream handshakes fall at BIST entry through their D inputs, on
    // the edge at which func_hold rises, because the clear above reaches
    // them too late for the port budgets. The clear still holds them after.
    assign func_entry = hold_entry & ~test_mode;

    // ----------------------------------------------------------------------
    // Nets between the units
    // ----------------------------------------------------------------------
    wire [3:0]   seg_valid;
    wire [3:0]   seg_ready;
    wire [255:0] seg_data;
    wire [3:0]   seg_first;
    wire [3:0]   seg_last;
    wire [11:0]  seg_phase;
    wire [23:0]  seg_discard;
    wire [23:0]  seg_set;
    wire [19:0]  seg_range;

    wire [3:0]   scheduler_wake;
    wire [3:0]   scheduler_held;
    wire [3:0]   partition_busy;
    wire [3:0]   err_discard;
    wire [3:0]   err_empty;
    wire [3:0]   drop;

    wire [3:0]   smp_valid;
    wire [63:0]  smp_data;
    wire [3:0]   smp_last;
    wire [3:0]   smp_credit;

    wire [3:0]   ch_enable;
    wire [19:0]  ch_range;
    wire [3:0]   cfg_wake;
    wire [3:0]   cfg_req;
    wire         cfg_write;
    wire         cfg_mem;
    wire [7:0]   cfg_addr;
    wire [63:0]  cfg_wdata;
    wire [3:0]   cfg_ack;
    wire [255:0] cfg_rdata;

    wire         bist_wake;
    wire         bist_active;
    wire         bist_mode;
    wire         bist_men;
    wire         bist_wen;
    wire         bist_ren;
    wire [7:0]   bist_addr;
    wire         bist_data;
    wire         bist_clear;
    wire [13:0]  bist_fail_in;
    wire [13:0]  bist_flags;

    wire [15:0]  partition_scan_out;

    // ----------------------------------------------------------------------
    // Partition wake and busy
    // ----------------------------------------------------------------------
    // Reset by the core reset, not the functional reset, because BIST holds
    // the functional reset while bist_wake must reach the partitions.
    reg [3:0] partition_wake;

    always @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            partition_wake <= 4'd0;
        end else begin
            partition_wake <= scheduler_wake | cfg_wake | {4{bist_wake}};
        end
    end

    wire [3:0] ch_busy = partition_busy | scheduler_held;

    // ----------------------------------------------------------------------
    // Units
    // ----------------------------------------------------------------------
    eq_scheduler u_scheduler (
        .clk           (core_clk),
        .rst_n         (func_reset_n),
        .func_entry    (func_entry),
        .s_axis_tvalid (s_axis_tvalid),
        .s_axis_tready (s_axis_tready),
        .s_axis_tdata  (s_axis_tdata),
        .s_axis_tlast  (s_axis_tlast),
        .s_axis_tdest  (s_axis_tdest),
        .s_axis_tuser  (s_axis_tuser),
        .ch_enable     (ch_enable),
        .ch_range      (ch_range),
        .seg_valid     (seg_valid),
        .seg_ready     (seg_ready),
        .seg_data      (seg_data),
        .seg_first     (seg_first),
        .seg_last      (seg_last),
        .seg_phase     (seg_phase),
        .seg_discard   (seg_discard),
        .seg_set       (seg_set),
        .seg_range     (seg_range),
        .wake          (scheduler_wake),
        .held          (scheduler_held),
        .err_discard   (err_discard),
        .err_empty     (err_empty),
        .drop          (drop)
    );

    eq_merge u_merge (
        .clk           (core_clk),
        .rst_n         (func_reset_n),
        .sram_rst_n    (core_reset_n),
        .func_entry    (func_entry),
        .smp_valid     (smp_valid),
        .smp_data      (smp_data),
        .smp_last      (smp_last),
        .smp_credit    (smp_credit),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tready (m_axis_tready),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tlast  (m_axis_tlast),
        .m_axis_tdest  (m_axis_tdest),
        .bist_mode     (bist_mode),
        .bist_men      (bist_men),
        .bist_wen      (bist_wen),
        .bist_ren      (bist_ren),
        .bist_addr     (bist_addr),
        .bist_data     (bist_data),
        .bist_clear    (bist_clear),
        .bist_fail     (bist_fail_in[13:12])
    );

    eq_apb_regs u_regs (
        .apb_clk       (apb_clk),
        .apb_rst_n     (apb_reset_n),
        .apb_psel      (apb_psel),
        .apb_penable   (apb_penable),
        .apb_pwrite    (apb_pwrite),
        .apb_paddr     (apb_paddr),
        .apb_pwdata    (apb_pwdata),
        .apb_pstrb     (apb_pstrb),
        .apb_prdata    (apb_prdata),
        .apb_pready    (apb_pready),
        .apb_pslverr   (apb_pslverr),
        .core_clk      (core_clk),
        .core_rst_n    (core_reset_n),
        .func_rst_n    (func_reset_n),
        .ch_enable     (ch_enable),
        .ch_range      (ch_range),
        .ch_busy       (ch_busy),
        .err_discard   (err_discard),
        .err_empty     (err_empty),
        .drop          (drop),
        .cfg_wake      (cfg_wake),
        .cfg_req       (cfg_req),
        .cfg_write     (cfg_write),
        .cfg_mem       (cfg_mem),
        .cfg_addr      (cfg_addr),
        .cfg_wdata     (cfg_wdata),
        .cfg_ack       (cfg_ack),
        .cfg_rdata     (cfg_rdata),
        .bist_active   (bist_active),
        .bist_done     (mbist_done),
        .bist_fail_any (mbist_fail),
        .bist_flags    (bist_flags)
    );

    eq_mbist u_mbist (
        .clk           (core_clk),
        .rst_n         (core_reset_n),
        .mbist_request (mbist_request),
        .func_hold     (func_hold),
        .hold_entry    (hold_entry),
        .bist_wake     (bist_wake),
        .bist_active   (bist_active),
        .bist_mode     (bist_mode),
        .bist_men      (bist_men),
        .bist_wen      (bist_wen),
        .bist_ren      (bist_ren),
        .bist_addr     (bist_addr),
        .bist_data     (bist_data),
        .bist_clear    (bist_clear),
        .bist_fail_in  (bist_fail_in),
        .mbist_done    (mbist_done),
        .mbist_fail    (mbist_fail),
        .bist_flags    (bist_flags)
    );

    // ----------------------------------------------------------------------
    // Channel partitions, west to east
    // ----------------------------------------------------------------------
    eq_channel u_chan0 (
        .core_clk    (core_clk),
        .core_rst_n  (core_reset_n),
        .func_rst_n  (func_reset_n),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .scan_in     (scan_in[3:0]),
        .scan_out    (partition_scan_out[3:0]),
        .seg_valid   (seg_valid[0]),
        .seg_ready   (seg_ready[0]),
        .seg_data    (seg_data[63:0]),
        .seg_first   (seg_first[0]),
        .seg_last    (seg_last[0]),
        .seg_phase   (seg_phase[2:0]),
        .seg_discard (seg_discard[5:0]),
        .seg_set     (seg_set[5:0]),
        .seg_range   (seg_range[4:0]),
        .wake        (partition_wake[0]),
        .busy        (partition_busy[0]),
        .smp_valid   (smp_valid[0]),
        .smp_data    (smp_data[15:0]),
        .smp_last    (smp_last[0]),
        .smp_credit  (smp_credit[0]),
        .cfg_req     (cfg_req[0]),
        .cfg_write   (cfg_write),
        .cfg_mem     (cfg_mem),
        .cfg_addr    (cfg_addr),
        .cfg_wdata   (cfg_wdata),
        .cfg_ack     (cfg_ack[0]),
        .cfg_rdata   (cfg_rdata[63:0]),
        .bist_mode   (bist_mode),
        .bist_men    (bist_men),
        .bist_wen    (bist_wen),
        .bist_ren    (bist_ren),
        .bist_addr   (bist_addr),
        .bist_data   (bist_data),
        .bist_clear  (bist_clear),
        .bist_fail   (bist_fail_in[2:0])
    );

    eq_channel u_chan1 (
        .core_clk    (core_clk),
        .core_rst_n  (core_reset_n),
        .func_rst_n  (func_reset_n),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .scan_in     (scan_in[7:4]),
        .scan_out    (partition_scan_out[7:4]),
        .seg_valid   (seg_valid[1]),
        .seg_ready   (seg_ready[1]),
        .seg_data    (seg_data[127:64]),
        .seg_first   (seg_first[1]),
        .seg_last    (seg_last[1]),
        .seg_phase   (seg_phase[5:3]),
        .seg_discard (seg_discard[11:6]),
        .seg_set     (seg_set[11:6]),
        .seg_range   (seg_range[9:5]),
        .wake        (partition_wake[1]),
        .busy        (partition_busy[1]),
        .smp_valid   (smp_valid[1]),
        .smp_data    (smp_data[31:16]),
        .smp_last    (smp_last[1]),
        .smp_credit  (smp_credit[1]),
        .cfg_req     (cfg_req[1]),
        .cfg_write   (cfg_write),
        .cfg_mem     (cfg_mem),
        .cfg_addr    (cfg_addr),
        .cfg_wdata   (cfg_wdata),
        .cfg_ack     (cfg_ack[1]),
        .cfg_rdata   (cfg_rdata[127:64]),
        .bist_mode   (bist_mode),
        .bist_men    (bist_men),
        .bist_wen    (bist_wen),
        .bist_ren    (bist_ren),
        .bist_addr   (bist_addr),
        .bist_data   (bist_data),
        .bist_clear  (bist_clear),
        .bist_fail   (bist_fail_in[5:3])
    );

    eq_channel u_chan2 (
        .core_clk    (core_clk),
        .core_rst_n  (core_reset_n),
        .func_rst_n  (func_reset_n),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .scan_in     (scan_in[11:8]),
        .scan_out    (partition_scan_out[11:8]),
        .seg_valid   (seg_valid[2]),
        .seg_ready   (seg_ready[2]),
        .seg_data    (seg_data[191:128]),
        .seg_first   (seg_first[2]),
        .seg_last    (seg_last[2]),
        .seg_phase   (seg_phase[8:6]),
        .seg_discard (seg_discard[17:12]),
        .seg_set     (seg_set[17:12]),
        .seg_range   (seg_range[14:10]),
        .wake        (partition_wake[2]),
        .busy        (partition_busy[2]),
        .smp_valid   (smp_valid[2]),
        .smp_data    (smp_data[47:32]),
        .smp_last    (smp_last[2]),
        .smp_credit  (smp_credit[2]),
        .cfg_req     (cfg_req[2]),
        .cfg_write   (cfg_write),
        .cfg_mem     (cfg_mem),
        .cfg_addr    (cfg_addr),
        .cfg_wdata   (cfg_wdata),
        .cfg_ack     (cfg_ack[2]),
        .cfg_rdata   (cfg_rdata[191:128]),
        .bist_mode   (bist_mode),
        .bist_men    (bist_men),
        .bist_wen    (bist_wen),
        .bist_ren    (bist_ren),
        .bist_addr   (bist_addr),
        .bist_data   (bist_data),
        .bist_clear  (bist_clear),
        .bist_fail   (bist_fail_in[8:6])
    );

    eq_channel u_chan3 (
        .core_clk    (core_clk),
        .core_rst_n  (core_reset_n),
        .func_rst_n  (func_reset_n),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .scan_in     (scan_in[15:12]),
        .scan_out    (partition_scan_out[15:12]),
        .seg_valid   (seg_valid[3]),
        .seg_ready   (seg_ready[3]),
        .seg_data    (seg_data[255:192]),
        .seg_first   (seg_first[3]),
        .seg_last    (seg_last[3]),
        .seg_phase   (seg_phase[11:9]),
        .seg_discard (seg_discard[23:18]),
        .seg_set     (seg_set[23:18]),
        .seg_range   (seg_range[19:15]),
        .wake        (partition_wake[3]),
        .busy        (partition_busy[3]),
        .smp_valid   (smp_valid[3]),
        .smp_data    (smp_data[63:48]),
        .smp_last    (smp_last[3]),
        .smp_credit  (smp_credit[3]),
        .cfg_req     (cfg_req[3]),
        .cfg_write   (cfg_write),
        .cfg_mem     (cfg_mem),
        .cfg_addr    (cfg_addr),
        .cfg_wdata   (cfg_wdata),
        .cfg_ack     (cfg_ack[3]),
        .cfg_rdata   (cfg_rdata[255:192]),
        .bist_mode   (bist_mode),
        .bist_men    (bist_men),
        .bist_wen    (bist_wen),
        .bist_ren    (bist_ren),
        .bist_addr   (bist_addr),
        .bist_data   (bist_data),
        .bist_clear  (bist_clear),
        .bist_fail   (bist_fail_in[11:9])
    );

    // The top's own chains 16 to 19 are stitched after synthesis
    assign scan_out = {4'd0, partition_scan_out};

endmodule
