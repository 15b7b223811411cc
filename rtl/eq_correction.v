// ==========================================================================
// eq_correction.v
// Interleave-mismatch offset, gain and skew correction
// ==========================================================================

module eq_correction (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        sram_rst_n,

    input  wire        in_valid,
    input  wire [7:0]  in_sample,
    input  wire [2:0]  in_phase,
    input  wire [4:0]  in_range,
    input  wire        in_payload,
    input  wire        in_first,
    input  wire        in_last,

    output reg         out_valid,
    output reg  [15:0] out_data,
    output reg         out_payload,
    output reg         out_first,
    output reg         out_last,
    output wire        active,

    input  wire        cfg_req,
    input  wire        cfg_write,
    input  wire [7:0]  cfg_addr,
    input  wire [63:0] cfg_wdata,
    output reg         cfg_ack,
    output reg  [63:0] cfg_rdata,

    input  wire        bist_mode,
    input  wire        bist_men,
    input  wire        bist_wen,
    input  wire        bist_ren,
    input  wire [7:0]  bist_addr,
    input  wire        bist_data,
    input  wire        bist_clear,
    output wire        bist_fail
);

    // ----------------------------------------------------------------------
    // Coefficient memory
    // ----------------------------------------------------------------------

    wire        cfg_start;
    wire [63:0] word;

    wire       memory_enable = in_valid | cfg_start;
    wire       memory_read   = in_valid | (cfg_start & ~cfg_write);
    wire       memory_write  = cfg_start & cfg_write;
    wire [7:0] memory_addr   = in_valid ? {in_range, in_phase} : cfg_addr;

    eq_sram #(
        .WIDTH (64)
    ) u_sram (
        .clk        (clk),
        .rst_n      (sram_rst_n),
        .men        (memory_enable),
        .wen        (memory_write),
        .ren        (memory_read),
        .addr       (memory_addr),
        .din        (cfg_wdata),
        .rdata      (word),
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
    // Coefficient access port
    // ----------------------------------------------------------------------

    reg cfg_read_issued;
    reg cfg_read_return;

    // Sample reads take priority over the access port
    assign cfg_start = cfg_req & ~cfg_ack & ~cfg_read_issued & ~cfg_read_return & ~in_valid;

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
            cfg_rdata <= word;
    end

    // ----------------------------------------------------------------------
    // Control pipeline
    // ----------------------------------------------------------------------

    reg [7:1] valid;
    reg [7:1] payload;
    reg [7:1] first;
    reg [7:1] last;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid       <= 7'd0;
            payload     <= 7'd0;
            first       <= 7'd0;
            last        <= 7'd0;
            out_valid   <= 1'b0;
            out_payload <= 1'b0;
            out_first   <= 1'b0;
            out_last    <= 1'b0;
        end else begin
            valid       <= {valid[6:1], in_valid};
            payload     <= {payload[6:1], in_valid & in_payload};
            first       <= {first[6:1], in_valid & in_first};
            last        <= {last[6:1], in_valid & in_last};
            out_valid   <= valid[7];
            out_payload <= payload[7];
            out_first   <= first[7];
            out_last    <= last[7];
        end
    end

    assign active = (|valid) | out_valid;

    // ----------------------------------------------------------------------
    // Offset and gain
    // ----------------------------------------------------------------------

    // Only the sample register and the g history hold between samples. The
    // other stages load every cycle from inputs that are then stable.
    reg [7:0] sample_held;
    reg [7:0] sample_aligned;

    always @(posedge clk) begin
        if (in_valid)
            sample_held <= in_sample;

        sample_aligned <= sample_held;
    end

    wire signed [9:0]  offset = word[9:0];
    wire signed [10:0] scaled = {sample_aligned[7], sample_aligned, 2'b00};
    wire signed [10:0] s_next = scaled + offset;

    reg signed [10:0] s;
    reg        [13:0] gain;
    reg        [39:0] taps_pipe [3:5];

    always @(posedge clk) begin
        s            <= s_next;
        gain         <= word[23:10];
        taps_pipe[3] <= word[63:24];
    end

    // Gain split at bit 7 over two stages
    wire signed [7:0]  gain_low       = {1'b0, gain[6:0]};
    wire signed [7:0]  gain_high      = {1'b0, gain[13:7]};
    wire signed [17:0] gain_low_part  = s * gain_low;
    wire signed [17:0] gain_high_part = s * gain_high;

    reg signed [17:0] gain_low_product;
    reg signed [17:0] gain_high_product;

    always @(posedge clk) begin
        gain_low_product  <= gain_low_part;
        gain_high_product <= gain_high_part;
        taps_pipe[4]    <= taps_pipe[3];
    end

    wire [13:0] gained;
    wire [10:0] gained_fraction_unused;

    assign {gained, gained_fraction_unused} = {gain_high_product, 7'd0} + {{7{gain_low_product[17]}}, gain_low_product};

    reg signed [13:0] g;

    always @(posedge clk) begin
        g            <= gained;
        taps_pipe[5] <= taps_pipe[4];
    end

    // ----------------------------------------------------------------------
    // Skew filter
    // ----------------------------------------------------------------------

    // History holds g of the previous samples and is never flushed
    reg signed [13:0] g_history [1:3];

    always @(posedge clk) begin
        if (valid[5]) begin
            g_history[1] <= g;
            g_history[2] <= g_history[1];
            g_history[3] <= g_history[2];
        end
    end

    wire signed [13:0] skew_input [0:3];

    assign skew_input[0] = g;
    assign skew_input[1] = g_history[1];
    assign skew_input[2] = g_history[2];
    assign skew_input[3] = g_history[3];

    // Taps split at bit 5 over two stages
    wire signed [18:0] skew_low_part  [0:3];
    wire signed [18:0] skew_high_part [0:3];

    genvar k;

    generate
        for (k = 0; k < 4; k = k + 1) begin : skew_tap
            wire        [9:0] tap       = taps_pipe[5][10*k +: 10];
            wire signed [5:0] tap_low   = {1'b0, tap[4:0]};
            wire signed [4:0] tap_high  = tap[9:5];

            assign skew_low_part[k]  = skew_input[k] * tap_low;
            assign skew_high_part[k] = skew_input[k] * tap_high;
        end
    endgenerate

    reg signed [18:0] skew_low  [0:3];
    reg signed [18:0] skew_high [0:3];
    wire       [24:0] skew_term [0:7];

    integer i;

    always @(posedge clk) begin
        for (i = 0; i < 4; i = i + 1) begin
            skew_low[i]  <= skew_low_part[i];
            skew_high[i] <= skew_high_part[i];
        end
    end

    generate
        for (k = 0; k < 4; k = k + 1) begin : skew_extend
            assign skew_term[2*k]   = {skew_high[k][18], skew_high[k], 5'd0};
            assign skew_term[2*k+1] = {{6{skew_low[k][18]}}, skew_low[k]};
        end
    endgenerate

    wire [24:0] skew_pair_sum [0:1];

    assign skew_pair_sum[0] = skew_term[0] + skew_term[1] + skew_term[2] + skew_term[3];
    assign skew_pair_sum[1] = skew_term[4] + skew_term[5] + skew_term[6] + skew_term[7];

    reg [24:0] skew_pair [0:1];

    always @(posedge clk) begin
        skew_pair[0] <= skew_pair_sum[0];
        skew_pair[1] <= skew_pair_sum[1];
    end

    wire [17:0] z_wide;
    wire [7:0]  z_fraction_unused;

    assign {z_wide, z_fraction_unused} = {skew_pair[0][24], skew_pair[0]} + {skew_pair[1][24], skew_pair[1]};

    wire positive_overflow = ~z_wide[17] & (z_wide[16] | z_wide[15]);
    wire negative_overflow = z_wide[17] & ~(z_wide[16] & z_wide[15]);

    always @(posedge clk) begin
        if (positive_overflow)
            out_data <= 16'h7fff;
        else if (negative_overflow)
            out_data <= 16'h8000;
        else
            out_data <= z_wide[15:0];
    end

endmodule
