// ==========================================================================
// eq_fir.v
// Channel-response FIR with shadow tap registers
// ==========================================================================

module eq_fir #(
    parameter TAPS = 11
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        sram_rst_n,

    input  wire        in_valid,
    input  wire [15:0] in_data,
    input  wire        in_payload,
    input  wire        in_first,
    input  wire        in_last,

    output reg         out_valid,
    output reg  [31:0] out_data,
    output reg         out_payload,
    output reg         out_last,
    output wire        active,

    input  wire        taps_load,
    input  wire [5:0]  taps_set,
    output reg         taps_full,
    output reg         taps_busy,

    input  wire        cfg_req,
    input  wire        cfg_write,
    input  wire [7:0]  cfg_addr,
    input  wire [47:0] cfg_wdata,
    output reg         cfg_ack,
    output reg  [47:0] cfg_rdata,

    input  wire        bist_mode,
    input  wire        bist_men,
    input  wire        bist_wen,
    input  wire        bist_ren,
    input  wire [7:0]  bist_addr,
    input  wire        bist_data,
    input  wire        bist_clear,
    output wire        bist_fail
);

    localparam       WORDS     = (TAPS + 3) / 4;
    localparam       GROUPS    = WORDS;
    localparam [2:0] WORD_END  = WORDS[2:0];
    localparam [1:0] WORD_LAST = WORDS[1:0] - 2'd1;

    integer i;
    genvar  k;

    // ----------------------------------------------------------------------
    // Coefficient memory
    // ----------------------------------------------------------------------

    wire        load_issue;
    wire        cfg_start;
    wire [7:0]  load_addr;
    wire [47:0] memory_rdata;

    wire       memory_enable = load_issue | cfg_start;
    wire       memory_read   = load_issue | (cfg_start & ~cfg_write);
    wire       memory_write  = cfg_start & cfg_write;
    wire [7:0] memory_addr   = load_issue ? load_addr : cfg_addr;

    eq_sram #(
        .WIDTH (48)
    ) u_sram (
        .clk        (clk),
        .rst_n      (sram_rst_n),
        .men        (memory_enable),
        .wen        (memory_write),
        .ren        (memory_read),
        .addr       (memory_addr),
        .din        (cfg_wdata),
        .rdata      (memory_rdata),
        .bist_mode  (bist_mode),
        .bist_men   (bist_men),
        .bist_wen   (bist_wen),
        .bist_ren   (bist_ren),
        .bist_addr  (bist_addr),
        .bist_data  (bist_data),
        .bist_clear (bist_clear),
        .bist_fail  (bist_fail)
    );

    // ----------------------------------------------------------------------
    // Shadow tap loading
    // ----------------------------------------------------------------------

    reg [5:0] load_set;
    reg [2:0] issue_count;
    reg       fetch_valid;
    reg [1:0] fetch_word;
    reg       return_valid;
    reg [1:0] return_word;

    // The swap waits for a complete shadow, so a first sample that arrives
    // during a load keeps the previous taps instead of a half-loaded set.
    wire tap_swap = in_valid & in_first & taps_full;

    wire load_start = taps_load & ~taps_full & ~taps_busy;
    wire load_done  = return_valid & (return_word == WORD_LAST);

    assign load_issue = taps_busy & (issue_count != WORD_END);
    assign load_addr  = {load_set, issue_count[1:0]};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            load_set     <= 6'd0;
            issue_count  <= 3'd0;
            fetch_valid  <= 1'b0;
            fetch_word   <= 2'd0;
            return_valid <= 1'b0;
            return_word  <= 2'd0;
            taps_busy    <= 1'b0;
            taps_full    <= 1'b0;
        end else begin
            if (load_start) begin
                load_set    <= taps_set;
                issue_count <= 3'd0;
            end else if (load_issue) begin
                issue_count <= issue_count + 3'd1;
            end

            fetch_valid  <= load_issue;
            fetch_word   <= issue_count[1:0];
            return_valid <= fetch_valid;
            return_word  <= fetch_word;

            if (load_start)
                taps_busy <= 1'b1;
            else if (load_done)
                taps_busy <= 1'b0;

            if (load_done)
                taps_full <= 1'b1;
            else if (tap_swap)
                taps_full <= 1'b0;
        end
    end

    // Shadow and active taps
    reg [11:0] shadow_tap  [0:TAPS-1];
    reg [11:0] current_tap [0:TAPS-1];

    always @(posedge clk) begin
        for (i = 0; i < TAPS; i = i + 1) begin
            if (return_valid && return_word == i[3:2])
                shadow_tap[i] <= memory_rdata[12 * (i % 4) +: 12];
            if (tap_swap)
                current_tap[i] <= shadow_tap[i];
        end
    end

    // ----------------------------------------------------------------------
    // Coefficient access port
    // ----------------------------------------------------------------------

    reg cfg_read_issued;
    reg cfg_read_return;

    assign cfg_start = cfg_req & ~cfg_ack & ~cfg_read_issued & ~cfg_read_return & ~load_issue;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_read_issued <= 1'b0;
            cfg_read_return <= 1'b0;
            cfg_ack         <= 1'b0;
        end else begin
            cfg_read_issued <= cfg_start & ~cfg_write;
            cfg_read_return <= cfg_read_issued;

            if ((cfg_start & cfg_write) | cfg_read_return)
                cfg_ack <= 1'b1;
            else if (!cfg_req)
                cfg_ack <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (cfg_read_return)
            cfg_rdata <= memory_rdata;
    end

    // ----------------------------------------------------------------------
    // Delay line and tap multipliers
    // ----------------------------------------------------------------------

    reg [15:0] history [0:TAPS-1];

    always @(posedge clk) begin
        if (in_valid) begin
            history[0] <= in_data;
            for (i = 1; i < TAPS; i = i + 1)
                history[i] <= history[i-1];
        end
    end

    // Each 16x12 product is split at tap bit 6 over two stages
    wire signed [21:0] low_product  [0:TAPS-1];
    wire signed [21:0] high_product [0:TAPS-1];

    generate
        for (k = 0; k < TAPS; k = k + 1) begin : tap
            wire signed [15:0] sample   = history[k];
            wire signed [6:0]  tap_low  = {1'b0, current_tap[k][5:0]};
            wire signed [5:0]  tap_high = current_tap[k][11:6];

            assign low_product[k]  = sample * tap_low;
            assign high_product[k] = sample * tap_high;
        end
    endgenerate

    // Stages after the delay line load every cycle, as their inputs hold
    // between samples
    reg [21:0] partial_low  [0:TAPS-1];
    reg [21:0] partial_high [0:TAPS-1];
    reg [27:0] product      [0:TAPS-1];

    always @(posedge clk) begin
        for (i = 0; i < TAPS; i = i + 1) begin
            partial_low[i]  <= low_product[i];
            partial_high[i] <= high_product[i];
            product[i]      <= {partial_high[i], 6'd0} + {{6{partial_low[i][21]}}, partial_low[i]};
        end
    end

    // ----------------------------------------------------------------------
    // Adder tree
    // ----------------------------------------------------------------------

    wire [29:0] product_term [0:4*GROUPS-1];
    wire [29:0] group_sum    [0:GROUPS-1];
    reg  [29:0] group_total  [0:GROUPS-1];
    wire [31:0] group_term   [0:3];

    generate
        for (k = 0; k < 4 * GROUPS; k = k + 1) begin : product_pad
            if (k < TAPS) begin : used
                assign product_term[k] = {{2{product[k][27]}}, product[k]};
            end else begin : unused
                assign product_term[k] = 30'd0;
            end
        end

        for (k = 0; k < GROUPS; k = k + 1) begin : group
            assign group_sum[k] = product_term[4*k] + product_term[4*k+1] + product_term[4*k+2] + product_term[4*k+3];
        end

        for (k = 0; k < 4; k = k + 1) begin : group_pad
            if (k < GROUPS) begin : used
                assign group_term[k] = {{2{group_total[k][29]}}, group_total[k]};
            end else begin : unused
                assign group_term[k] = 32'd0;
            end
        end
    endgenerate

    always @(posedge clk) begin
        for (i = 0; i < GROUPS; i = i + 1)
            group_total[i] <= group_sum[i];

        out_data <= group_term[0] + group_term[1] + group_term[2] + group_term[3];
    end

    // ----------------------------------------------------------------------
    // Sample flags
    // ----------------------------------------------------------------------

    reg [4:1] valid;
    reg [4:1] payload;
    reg [4:1] last;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid       <= 4'd0;
            payload     <= 4'd0;
            last        <= 4'd0;
            out_valid   <= 1'b0;
            out_payload <= 1'b0;
            out_last    <= 1'b0;
        end else begin
            valid       <= {valid[3:1], in_valid};
            payload     <= {payload[3:1], in_valid & in_payload};
            last        <= {last[3:1], in_valid & in_last};
            out_valid   <= valid[4];
            out_payload <= payload[4];
            out_last    <= last[4];
        end
    end

    assign active = (|valid) | out_valid;

endmodule
