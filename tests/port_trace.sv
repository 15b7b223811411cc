// ==========================================================================
// port_trace.sv
// Every urial_eq port at each clock edge
// ==========================================================================
`timescale 1ns / 1ps

module port_trace (
    input logic        core_clk,
    input logic        core_rst_n,
    input logic        apb_clk,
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
    // Port order of every line
    // ----------------------------------------------------------------------
    `define PORT_TRACE_TEXT(list) `"list`"
    `define PORT_TRACE_RESETS core_clk, core_rst_n, apb_clk, apb_rst_n
    `define PORT_TRACE_SOURCE s_axis_tvalid, s_axis_tready, s_axis_tdata, s_axis_tlast, s_axis_tdest, s_axis_tuser
    `define PORT_TRACE_SINK   m_axis_tvalid, m_axis_tready, m_axis_tdata, m_axis_tlast, m_axis_tdest
    `define PORT_TRACE_APB    apb_psel, apb_penable, apb_pwrite, apb_paddr, apb_pwdata, apb_pstrb
    `define PORT_TRACE_REPLY  apb_prdata, apb_pready, apb_pslverr
    `define PORT_TRACE_TEST   test_mode, scan_en, scan_in, scan_out, mbist_en, mbist_done, mbist_fail
    `define PORT_TRACE_PORTS  `PORT_TRACE_RESETS, `PORT_TRACE_SOURCE, `PORT_TRACE_SINK, `PORT_TRACE_APB, \
                              `PORT_TRACE_REPLY, `PORT_TRACE_TEST

    // ----------------------------------------------------------------------
    // Trace file
    // ----------------------------------------------------------------------
    string path;
    int    handle = 0;

    initial begin
        if (!$value$plusargs("port_trace=%s", path)) begin
            $display("PORT_TRACE no +port_trace file given");
        end else begin
            handle = $fopen(path, "w");
            if (handle == 0) $display("PORT_TRACE cannot write %s", path);
            else $fdisplay(handle, "# ports %s, %s, %s, %s, %s, %s", `PORT_TRACE_TEXT(`PORT_TRACE_RESETS),
                           `PORT_TRACE_TEXT(`PORT_TRACE_SOURCE), `PORT_TRACE_TEXT(`PORT_TRACE_SINK),
                           `PORT_TRACE_TEXT(`PORT_TRACE_APB), `PORT_TRACE_TEXT(`PORT_TRACE_REPLY),
                           `PORT_TRACE_TEXT(`PORT_TRACE_TEST));
        end
    end

    // ----------------------------------------------------------------------
    // Sampling
    // ----------------------------------------------------------------------
    // The values are those just before the edge (input skew #1step), which
    // the flops sample. Read at the edge itself they would race with the
    // register updates of the same time step.
    clocking core_edge @(posedge core_clk);
        default input #1step;
        input core_values = {`PORT_TRACE_PORTS};
    endclocking

    clocking apb_edge @(posedge apb_clk);
        default input #1step;
        input apb_values = {`PORT_TRACE_PORTS};
    endclocking

    always @(core_edge)
        if (handle != 0)
            $fdisplay(handle, "%0d core_clk %b", longint'($realtime * 1000.0), core_edge.core_values);

    always @(apb_edge)
        if (handle != 0)
            $fdisplay(handle, "%0d apb_clk %b", longint'($realtime * 1000.0), apb_edge.apb_values);

    final
        if (handle != 0) begin
            $fdisplay(handle, "# end %0d", longint'($realtime * 1000.0));
            $fclose(handle);
        end

    `undef PORT_TRACE_PORTS
    `undef PORT_TRACE_RESETS
    `undef PORT_TRACE_SOURCE
    `undef PORT_TRACE_SINK
    `undef PORT_TRACE_APB
    `undef PORT_TRACE_REPLY
    `undef PORT_TRACE_TEST
    `undef PORT_TRACE_TEXT

endmodule

bind urial_eq port_trace u_port_trace (.*);
