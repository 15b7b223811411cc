// ==========================================================================
// eq_sram.v
// Single-port 256-word SRAM with BIST compare
// ==========================================================================

module eq_sram #(
    parameter WIDTH = 64
) (
    input  wire             clk,
    input  wire             rst_n,

    input  wire             men,
    input  wire             wen,
    input  wire             ren,
    input  wire [7:0]       addr,
    input  wire [WIDTH-1:0] din,
    output wire [WIDTH-1:0] rdata,

    input  wire             bist_mode,
    input  wire             bist_men,
    input  wire             bist_wen,
    input  wire             bist_ren,
    input  wire [7:0]       bist_addr,
    input  wire             bist_data,
    input  wire             bist_clear,
    output reg              bist_fail
);

    // --------------------------------------------------------------------
    // BIST operation register
    // --------------------------------------------------------------------
    reg       bist_enable;
    reg       bist_memory_enable;
    reg       bist_write;
    reg       bist_read;
    reg [7:0] bist_address;
    reg       bist_background;
    reg       bist_clear_hold;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_enable        <= 1'b0;
            bist_memory_enable <= 1'b0;
            bist_write         <= 1'b0;
            bist_read          <= 1'b0;
            bist_address       <= 8'd0;
            bist_background    <= 1'b0;
            bist_clear_hold    <= 1'b0;
        end else begin
            bist_enable        <= bist_mode;
            bist_memory_enable <= bist_mode & bist_men;
            bist_write         <= bist_mode & bist_wen;
            bist_read          <= bist_mode & bist_ren;
            bist_address       <= bist_mode ? bist_addr : 8'd0;
            bist_background    <= bist_mode & bist_data;
            bist_clear_hold    <= bist_clear;
        end
    end

    // --------------------------------------------------------------------
    // Macro pins
    // --------------------------------------------------------------------
    wire             macro_enable = men & (wen | ren);
    wire [WIDTH-1:0] bist_word    = {WIDTH{bist_background}};
    wire [WIDTH-1:0] mask         = {WIDTH{1'b1}};
    wire [WIDTH-1:0] macro_dout;

    generate
        if (WIDTH == 32) begin : g_macro
            RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
                .A_CLK       (clk),
                .A_MEN       (macro_enable),
                .A_WEN       (wen),
                .A_REN       (ren),
                .A_ADDR      (addr),
                .A_DIN       (din),
                .A_DLY       (1'b1),
                .A_DOUT      (macro_dout),
                .A_BM        (mask),
                .A_BIST_CLK  (clk),
                .A_BIST_EN   (bist_enable),
                .A_BIST_MEN  (bist_memory_enable),
                .A_BIST_WEN  (bist_write),
                .A_BIST_REN  (bist_read),
                .A_BIST_ADDR (bist_address),
                .A_BIST_DIN  (bist_word),
                .A_BIST_BM   (mask)
            );
        end else if (WIDTH == 48) begin : g_macro
            RM_IHPSG13_1P_256x48_c2_bm_bist u_macro (
                .A_CLK       (clk),
                .A_MEN       (macro_enable),
                .A_WEN       (wen),
                .A_REN       (ren),
                .A_ADDR      (addr),
                .A_DIN       (din),
                .A_DLY       (1'b1),
                .A_DOUT      (macro_dout),
                .A_BM        (mask),
                .A_BIST_CLK  (clk),
                .A_BIST_EN   (bist_enable),
                .A_BIST_MEN  (bist_memory_enable),
                .A_BIST_WEN  (bist_write),
                .A_BIST_REN  (bist_read),
                .A_BIST_ADDR (bist_address),
                .A_BIST_DIN  (bist_word),
                .A_BIST_BM   (mask)
            );
        end else begin : g_macro
            RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
                .A_CLK       (clk),
                .A_MEN       (macro_enable),
                .A_WEN       (wen),
                .A_REN       (ren),
                .A_ADDR      (addr),
                .A_DIN       (din),
                .A_DLY       (1'b1),
                .A_DOUT      (macro_dout),
                .A_BM        (mask),
                .A_BIST_CLK  (clk),
                .A_BIST_EN   (bist_enable),
                .A_BIST_MEN  (bist_memory_enable),
                .A_BIST_WEN  (bist_write),
                .A_BIST_REN  (bist_read),
                .A_BIST_ADDR (bist_address),
                .A_BIST_DIN  (bist_word),
                .A_BIST_BM   (mask)
            );
        end
    endgenerate

    // --------------------------------------------------------------------
    // Read capture
    // --------------------------------------------------------------------
    // A_DOUT changes only after a read, so the flops load only in the cycle
    // after one. The enable is taken from a flop to let synthesis turn it into
    // a clock gate, because the macro's clock-to-output leaves under 2 ns of
    // the cycle at the slow corner and no logic may stand before the D pins.
    reg             read_done;
    reg [WIDTH-1:0] read_word;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_done <= 1'b0;
        end else begin
            read_done <= (men & ren) | (bist_memory_enable & bist_read);
        end
    end

    always @(posedge clk) begin
        if (read_done) begin
            read_word <= macro_dout;
        end
    end

    assign rdata = read_word;

    // --------------------------------------------------------------------
    // BIST compare
    // --------------------------------------------------------------------
    reg bist_read_done;
    reg bist_compare;
    reg bist_expected_done;
    reg bist_expected;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_read_done     <= 1'b0;
            bist_compare       <= 1'b0;
            bist_expected_done <= 1'b0;
            bist_expected      <= 1'b0;
        end else begin
            bist_read_done     <= bist_memory_enable & bist_read & ~bist_write;
            bist_compare       <= bist_read_done;
            bist_expected_done <= bist_background;
            bist_expected      <= bist_expected_done;
        end
    end

    wire bist_mismatch = |(read_word ^ {WIDTH{bist_expected}});

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_fail <= 1'b0;
        end else if (bist_clear_hold) begin
            bist_fail <= 1'b0;
        end else if (bist_compare & bist_mismatch) begin
            bist_fail <= 1'b1;
        end
    end

endmodule
