// ==========================================================================
// gls_port_trace.sv
// Ports at each reference edge, for runs with delays
// ==========================================================================
`timescale 1ns / 1ps

module gls_port_trace (
    input logic        core_reference,
    input logic        apb_reference,
    input var real     core_bench,
    input var real     apb_bench,
    input logic        core_rst_n,
    input logic        apb_rst_n,
    input logic        s_axis_tvalid,
    input logic        s_axis_tready,
    input logic [63:0] s_axis_tdata,
    input logic        s_axis_tlast,
    input logic [1:0]  s_axis_tdest,
    input logic [13:0] s_axis_tuser,
    input logic        m_axis_tvalid,
    input logic        m_axis_tready,
    input logic [63:0] m_axis_tdata,
    input logic        m_axis_tlast,
    input logic [1:0]  m_axis_tdest,
    input logic        apb_psel,
    input logic        apb_penable,
    input logic        apb_pwrite,
    input logic [11:0] apb_paddr,
    input logic [31:0] apb_pwdata,
    input logic [3:0]  apb_pstrb,
    input logic [31:0] apb_prdata,
    input logic        apb_pready,
    input logic        apb_pslverr,
    input logic        test_mode,
    input logic        scan_en,
    input logic [19:0] scan_in,
    input logic [19:0] scan_out,
    input logic        mbist_en,
    input logic        mbist_done,
    input logic        mbist_fail
);

    // ----------------------------------------------------------------------
    // Trace file
    // ----------------------------------------------------------------------
    string path;
    int    handle = 0;

    initial
        if ($value$plusargs("gls_trace=%s", path)) begin
            handle = $fopen(path, "w");
            if (handle == 0) $display("GLS_TRACE cannot write %s", path);
            else $fdisplay(handle, "# inputs core_rst_n apb_rst_n test_mode mbist_en scan_en scan_in s_axis_tvalid ",
                           "s_axis_tdata s_axis_tlast s_axis_tdest s_axis_tuser m_axis_tready apb_psel apb_penable ",
                           "apb_pwrite apb_paddr apb_pwdata apb_pstrb; outputs s_axis_tready m_axis_tvalid ",
                           "m_axis_tdata m_axis_tlast m_axis_tdest apb_prdata apb_pready apb_pslverr mbist_done ",
                           "mbist_fail scan_out");
        end

    // ----------------------------------------------------------------------
    // Values just before each reference edge
    // ----------------------------------------------------------------------
    // The inputs are the bench's, as the registers take them at the edge,
    // and the outputs those of the cycle that the edge ends.
    `define GLS_TRACE_INPUTS {core_rst_n, apb_rst_n, test_mode, mbist_en, scan_en, scan_in, s_axis_tvalid, \
                              s_axis_tdata, s_axis_tlast, s_axis_tdest, s_axis_tuser, m_axis_tready, apb_psel, \
                              apb_penable, apb_pwrite, apb_paddr, apb_pwdata, apb_pstrb}
    `define GLS_TRACE_OUTPUTS {s_axis_tready, m_axis_tvalid, m_axis_tdata, m_axis_tlast, m_axis_tdest, apb_prdata, \
                               apb_pready, apb_pslverr, mbist_done, mbist_fail, scan_out}

    // Each line also gives the bench's edge that the reference edge stands
    // for, so that runs whose reference edges lie apart can be aligned.
    clocking core_edge @(posedge core_reference);
        default input #1step;
        input core_bench;
        input core_inputs = `GLS_TRACE_INPUTS;
        input core_outputs = `GLS_TRACE_OUTPUTS;
    endclocking

    clocking apb_edge @(posedge apb_reference);
        default input #1step;
        input apb_bench;
        input apb_inputs = `GLS_TRACE_INPUTS;
        input apb_outputs = `GLS_TRACE_OUTPUTS;
    endclocking

    always @(core_edge)
        if (handle != 0)
            $fdisplay(handle, "%0d C %0d %b %b", longint'($realtime * 1000.0),
                      core_edge.core_bench < 0.0 ? longint'($realtime * 1000.0) : longint'(core_edge.core_bench * 1000.0),
                      core_edge.core_inputs, core_edge.core_outputs);

    always @(apb_edge)
        if (handle != 0)
            $fdisplay(handle, "%0d A %0d %b %b", longint'($realtime * 1000.0),
                      apb_edge.apb_bench < 0.0 ? longint'($realtime * 1000.0) : longint'(apb_edge.apb_bench * 1000.0),
                      apb_edge.apb_inputs, apb_edge.apb_outputs);

    final
        if (handle != 0) begin
            $fdisplay(handle, "# end %0d", longint'($realtime * 1000.0));
            $fclose(handle);
        end

    `undef GLS_TRACE_INPUTS
    `undef GLS_TRACE_OUTPUTS

endmodule
