// ==========================================================================
// eq_channel.v
// Hardened channel partition with its root clock gate
// ==========================================================================

module eq_channel (
    input  wire        core_clk,
    input  wire        core_rst_n,
    input  wire        func_rst_n,
    input  wire        test_mode,
    input  wire        scan_en,
    input  wire [3:0]  scan_in,
    output wire [3:0]  scan_out,

    input  wire        seg_valid,
    output wire        seg_ready,
    input  wire [63:0] seg_data,
    input  wire        seg_first,
    input  wire        seg_last,
    input  wire [2:0]  seg_phase,
    input  wire [5:0]  seg_discard,
    input  wire [5:0]  seg_set,
    input  wire [4:0]  seg_range,

    input  wire        wake,
    output reg         busy,

    output wire        smp_valid,
    output wire [15:0] smp_data,
    output wire        smp_last,
    input  wire        smp_credit,

    input  wire        cfg_req,
    input  wire        cfg_write,
    input  wire        cfg_mem,
    input  wire [7:0]  cfg_addr,
    input  wire [63:0] cfg_wdata,
    output wire        cfg_ack,
    output wire [63:0] cfg_rdata,

    input  wire        bist_mode,
    input  wire        bist_men,
    input  wire        bist_wen,
    input  wire        bist_ren,
    input  wire [7:0]  bist_addr,
    input  wire        bist_data,
    input  wire        bist_clear,
    output wire [2:0]  bist_fail
);

    // Chains are stitched at scan insertion
    assign scan_out = 4'b0000;

    wire        clk;
    wire        activity;

    wire        unpacker_active;
    wire        correction_active;
    wire        fir_active;
    wire        round_active;

    wire        issue_valid;
    wire [7:0]  issue_sample;
    wire [2:0]  issue_phase;
    wire [4:0]  issue_range;
    wire        issue_payload;
    wire        issue_first;
    wire        issue_last;

    wire        taps_load;
    wire [5:0]  taps_set;
    wire        taps_full;
    wire        taps_busy;

    wire        corrected_valid;
    wire [15:0] corrected_data;
    wire        corrected_payload;
    wire        corrected_first;
    wire        corrected_last;

    wire        filtered_valid;
    wire [31:0] filtered_data;
    wire        filtered_payload;
    wire        filtered_last;

    wire        correction_ack;
    wire [63:0] correction_rdata;
    wire        fir_ack;
    wire [47:0] fir_rdata;

    // ----------------------------------------------------------------------
    // Root clock gate
    // ----------------------------------------------------------------------

    // The enable register runs on the ungated clock and the core reset, so
    // wake reaches it while the partition is stopped or held in reset.
    reg clock_enable;

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n)
            clock_enable <= 1'b0;
        else
            clock_enable <= wake | activity | bist_mode;
    end

    eq_clock_gate u_clock_gate (
        .clk         (core_clk),
        .enable      (clock_enable),
        .test_enable (scan_en),
        .gclk        (clk)
    );

    // ----------------------------------------------------------------------
    // Coefficient command register
    // ----------------------------------------------------------------------

    // The command is registered before it reaches the SRAM pins: straight
    // from the ports it would need about 1 ns of hold delay per pin.
    reg        cfg_request;
    reg        cfg_command_write;
    reg        cfg_command_memory;
    reg [7:0]  cfg_command_addr;
    reg [63:0] cfg_command_wdata;

    always @(posedge clk or negedge func_rst_n) begin
        if (!func_rst_n)
            cfg_request <= 1'b0;
        else
            cfg_request <= cfg_req;
    end

    always @(posedge clk) begin
        if (cfg_req) begin
            cfg_command_write  <= cfg_write;
            cfg_command_memory <= cfg_mem;
            cfg_command_addr   <= cfg_addr;
            cfg_command_wdata  <= cfg_wdata;
        end
    end

    // ----------------------------------------------------------------------
    // Activity and busy
    // ----------------------------------------------------------------------

    assign activity = unpacker_active
                    | correction_active
                    | fir_active
                    | round_active
                    | taps_busy
                    | taps_full
                    | cfg_req
                    | cfg_request
                    | cfg_ack;

    always @(posedge clk or negedge func_rst_n) begin
        if (!func_rst_n)
            busy <= 1'b0;
        else
            busy <= activity;
    end

    // ----------------------------------------------------------------------
    // Unpacker
    // ----------------------------------------------------------------------

    eq_unpacker u_unpacker (
        .clk           (clk),
        .rst_n         (func_rst_n),
        .sram_rst_n    (core_rst_n),
        .clock_on      (clock_enable),
        .seg_valid     (seg_valid),
        .seg_ready     (seg_ready),
        .seg_data      (seg_data),
        .seg_first     (seg_first),
        .seg_last      (seg_last),
        .seg_phase     (seg_phase),
        .seg_discard   (seg_discard),
        .seg_set       (seg_set),
        .seg_range     (seg_range),
        .smp_credit    (smp_credit),
        .issue_valid   (issue_valid),
        .issue_sample  (issue_sample),
        .issue_phase   (issue_phase),
        .issue_range   (issue_range),
        .issue_payload (issue_payload),
        .issue_first   (issue_first),
        .issue_last    (issue_last),
        .taps_load     (taps_load),
        .taps_set      (taps_set),
        .taps_full     (taps_full),
        .taps_busy     (taps_busy),
        .active        (unpacker_active),
        .bist_mode     (bist_mode),
        .bist_men      (bist_men),
        .bist_wen      (bist_wen),
        .bist_ren      (bist_ren),
        .bist_addr     (bist_addr),
        .bist_data     (bist_data),
        .bist_clear    (bist_clear),
        .bist_fail     (bist_fail[0])
    );

    // ----------------------------------------------------------------------
    // Interleave-mismatch correction
    // ----------------------------------------------------------------------

    eq_correction u_correction (
        .clk         (clk),
        .rst_n       (func_rst_n),
        .sram_rst_n  (core_rst_n),
        .in_valid    (issue_valid),
        .in_sample   (issue_sample),
        .in_phase    (issue_phase),
        .in_range    (issue_range),
        .in_payload  (issue_payload),
        .in_first    (issue_first),
        .in_last     (issue_last),
        .out_valid   (corrected_valid),
        .out_data    (corrected_data),
        .out_payload (corrected_payload),
        .out_first   (corrected_first),
        .out_last    (corrected_last),
        .active      (correction_active),
        .cfg_req     (cfg_request & ~cfg_command_memory),
        .cfg_write   (cfg_command_write),
        .cfg_addr    (cfg_command_addr),
        .cfg_wdata   (cfg_command_wdata),
        .cfg_ack     (correction_ack),
        .cfg_rdata   (correction_rdata),
        .bist_mode   (bist_mode),
        .bist_men    (bist_men),
        .bist_wen    (bist_wen),
        .bist_ren    (bist_ren),
        .bist_addr   (bist_addr),
        .bist_data   (bist_data),
        .bist_clear  (bist_clear),
        .bist_fail   (bist_fail[1])
    );

    // ----------------------------------------------------------------------
    // Channel-response FIR
    // ----------------------------------------------------------------------

    eq_fir #(
        .TAPS (11)
    ) u_fir (
        .clk         (clk),
        .rst_n       (func_rst_n),
        .sram_rst_n  (core_rst_n),
        .in_valid    (corrected_valid),
        .in_data     (corrected_data),
        .in_payload  (corrected_payload),
        .in_first    (corrected_first),
        .in_last     (corrected_last),
        .out_valid   (filtered_valid),
        .out_data    (filtered_data),
        .out_payload (filtered_payload),
        .out_last    (filtered_last),
        .active      (fir_active),
        .taps_load   (taps_load),
        .taps_set    (taps_set),
        .taps_full   (taps_full),
        .taps_busy   (taps_busy),
        .cfg_req     (cfg_request & cfg_command_memory),
        .cfg_write   (cfg_command_write),
        .cfg_addr    (cfg_command_addr),
        .cfg_wdata   (cfg_command_wdata[47:0]),
        .cfg_ack     (fir_ack),
        .cfg_rdata   (fir_rdata),
        .bist_mode   (bist_mode),
        .bist_men    (bist_men),
        .bist_wen    (bist_wen),
        .bist_ren    (bist_ren),
        .bist_addr   (bist_addr),
        .bist_data   (bist_data),
        .bist_clear  (bist_clear),
        .bist_fail   (bist_fail[2])
    );

    // ----------------------------------------------------------------------
    // Rounding
    // ----------------------------------------------------------------------

    eq_round u_round (
        .clk         (clk),
        .rst_n       (func_rst_n),
        .in_valid    (filtered_valid),
        .in_data     (filtered_data),
        .in_payload  (filtered_payload),
        .in_last     (filtered_last),
        .smp_valid   (smp_valid),
        .smp_data    (smp_data),
        .smp_last    (smp_last),
        .active      (round_active)
    );

    // ----------------------------------------------------------------------
    // Coefficient access return
    // ----------------------------------------------------------------------

    // Only the selected memory ever acknowledges, so the acks are merged
    // without a select.
    assign cfg_ack   = correction_ack | fir_ack;
    assign cfg_rdata = fir_ack ? {16'd0, fir_rdata} : correction_rdata;

endmodule
