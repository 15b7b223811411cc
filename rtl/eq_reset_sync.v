// ==========================================================================
// eq_reset_sync.v
// Reset synchronizer with scan bypass
// ==========================================================================

module eq_reset_sync (
    input  wire clk,
    input  wire arst_n,
    input  wire test_mode,
    input  wire test_rst_n,
    output wire rst_n
);

    reg first_stage;
    reg second_stage;

    // Asynchronous assert, release on the second edge
    always @(posedge clk or negedge arst_n) begin
        if (!arst_n) begin
            first_stage  <= 1'b0;
            second_stage <= 1'b0;
        end else begin
            first_stage  <= 1'b1;
            second_stage <= first_stage;
        end
    end

    // The scan tester must control every reset pin directly.
    assign rst_n = test_mode ? test_rst_n : second_stage;

endmodule
