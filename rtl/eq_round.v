// ==========================================================================
// eq_round.v
// Round half to even and clip symmetrically to 16 bits
// ==========================================================================

module eq_round (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        in_valid,
    input  wire [31:0] in_data,
    input  wire        in_payload,
    input  wire        in_last,

    output reg         smp_valid,
    output reg  [15:0] smp_data,
    output reg         smp_last,
    output wire        active
);

    // ----------------------------------------------------------------------
    // Rounding
    // ----------------------------------------------------------------------

    // Ties (fraction exactly one half) round up only from an odd quotient
    wire        round_up = in_data[9] & ((|in_data[8:0]) | in_data[10]);
    wire [22:0] rounded  = {in_data[31], in_data[31:10]} + {22'd0, round_up};

    reg        round_valid;
    reg        round_last;
    reg [22:0] round_data;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            round_valid <= 1'b0;
            round_last  <= 1'b0;
        end else begin
            round_valid <= in_valid & in_payload;
            round_last  <= in_valid & in_payload & in_last;
        end
    end

    always @(posedge clk) begin
        if (in_valid & in_payload)
            round_data <= rounded;
    end

    // ----------------------------------------------------------------------
    // Clip and output register
    // ----------------------------------------------------------------------

    // The output range is -32767 to +32767, so that every output sample can
    // be negated: a rounded value above +32767 gives 0x7FFF, and one of
    // -32768 or below gives 0x8001. A negative value is in range only when
    // bits 21:15 are all ones and bits 14:0 are not all zeros.
    wire positive_clip = ~round_data[22] & (|round_data[21:15]);
    wire negative_clip = round_data[22] & ~((&round_data[21:15]) & (|round_data[14:0]));

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            smp_valid <= 1'b0;
            smp_last  <= 1'b0;
        end else begin
            smp_valid <= round_valid;
            smp_last  <= round_last;
        end
    end

    always @(posedge clk) begin
        if (round_valid) begin
            if (positive_clip)
                smp_data <= 16'h7fff;
            else if (negative_clip)
                smp_data <= 16'h8001;
            else
                smp_data <= round_data[15:0];
        end
    end

    assign active = round_valid | smp_valid;

endmodule
