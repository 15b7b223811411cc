// ==========================================================================
// aligned_clocks.sv
// Netlist top with its clock pins moved onto the bench's edges
// ==========================================================================
`timescale 1ns / 1ps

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
    // Clock delays
    // ----------------------------------------------------------------------
    // The port budgets count from the mean clock arrival at the registers.
    // Each clock pin is delayed by its period less that arrival, so the
    // registers see the bench's edges and the bench drives and samples the
    // pins as the budgets assume.
    real core_delay = 0.0;
    real apb_delay  = 0.0;

    logic core_clk_late = 1'b0;
    logic apb_clk_late  = 1'b0;

    initial begin
        void'($value$plusargs("core_clock_delay_ns=%f", core_delay));
        void'($value$plusargs("apb_clock_delay_ns=%f", apb_delay));
    end

    always @(core_clk) core_clk_late <= #(core_delay) core_clk;
    always @(apb_clk) apb_clk_late <= #(apb_delay) apb_clk;

    // ----------------------------------------------------------------------
    // Netlist
    // ----------------------------------------------------------------------
    urial_eq_netlist u_netlist (
        .core_clk (core_clk_late),
        .apb_clk  (apb_clk_late),
        .*
    );

endmodule
