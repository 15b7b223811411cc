// ==========================================================================
// delayed_top.sv
// Netlist top for runs with delays, with port budget monitors
// ==========================================================================
`timescale 1ns / 1ps

// ==========================================================================
// Shared report file
// ==========================================================================
package gls_report;

    int handle = 0;
    bit opened = 1'b0;
    int breaches = 0;

    function automatic void write(string line);
        string path;
        if (!opened) begin
            opened = 1'b1;
            if ($value$plusargs("gls_report=%s", path)) handle = $fopen(path, "w");
            if (handle == 0) $display("GLS_REPORT no +gls_report file written");
        end
        if (handle != 0) $fdisplay(handle, "%s", line);
    endfunction

    function automatic void breach(string line);
        breaches++;
        write(line);
    endfunction

endpackage

// ==========================================================================
// Input window
// ==========================================================================
// The netlist sees the input unknown from each reference edge to the end
// of the input budget, and the bench's value outside that window. A bench
// change outside the window is counted, since the budget does not cover it.
module gls_input_window #(
    parameter int    WIDTH = 1,
    parameter string NAME  = "input"
) (
    input  logic             reference,
    input  logic             active,
    input  var real          budget,
    input  logic [WIDTH-1:0] bench,
    output logic [WIDTH-1:0] netlist
);

    real  window  = 0.0;
    int   open    = 0;
    int   late    = 0;
    real  first_late = -1.0;
    logic is_open;
    string widened;

    initial
        if ($value$plusargs("gls_widen=%s", widened)) begin
            int split = -1;
            for (int index = 0; index < widened.len(); index++)
                if (widened[index] == "=") split = index;
            if (split > 0 && widened.substr(0, split - 1) == NAME) begin
                window = widened.substr(split + 1, widened.len() - 1).atoreal();
                gls_report::write($sformatf("widened %s to %0.3f ns", NAME, window));
            end
        end

    bit started = 1'b0;

    always @(posedge reference)
        if (active) begin
            real length;
            started = 1'b1;
            length = window > 0.0 ? window : budget;
            open++;
            fork
                begin
                    #(length);
                    open--;
                end
            join_none
        end

    assign is_open = open > 0;
    assign netlist = is_open ? 'x : bench;

    always @(bench)
        if (!is_open && active && started) begin
            if (late == 0) first_late = $realtime;
            late++;
        end

    final
        if (late > 0)
            gls_report::write($sformatf("late %s %0d first %0d", NAME, late, longint'(first_late * 1000.0)));

endmodule

// ==========================================================================
// Output stability
// ==========================================================================
// Each change must come after the hold requirement of the edge that caused
// it and before the end of the output budget of the cycle. The cycle's last
// change is judged at the next reference edge, so the period need not be
// known in advance. Changes while the domain's reset is asserted, or within
// the reset bound after it falls, are left to the reset checks.
module gls_output_check #(
    parameter int    WIDTH   = 1,
    parameter string NAME    = "output",
    parameter bit    CONTROL = 1'b0
) (
    input logic             reference,
    input logic             active,
    input logic             in_reset,
    input logic             known_from,
    input var real          budget,
    input var real          hold,
    input logic [WIDTH-1:0] value
);

    real     last_edge   = -1.0;
    real     last_change = -1.0;
    longint  cycle       = 0;
    bit      exempt      = 1'b0;
    int      unknown     = 0;

    always @(value)
        if (!in_reset) last_change = $realtime;

    always @(posedge reference) begin
        if (active && !exempt && last_edge >= 0.0 && last_change > last_edge &&
            last_change > $realtime - budget) begin
            gls_report::breach($sformatf("stability %0d %s cycle %0d changed %0d ps after its edge, budget ends at %0d",
                                         longint'(last_change * 1000.0), NAME, cycle,
                                         longint'((last_change - last_edge) * 1000.0),
                                         longint'(($realtime - budget - last_edge) * 1000.0)));
        end
        if (active && !exempt && last_edge >= 0.0 && last_change >= last_edge && last_change <= last_edge + hold &&
            last_change >= 0.0) begin
            gls_report::breach($sformatf("hold %0d %s cycle %0d changed at its edge", longint'(last_change * 1000.0),
                                         NAME, cycle));
        end
        last_edge = $realtime;
        exempt    = in_reset;
        cycle++;
    end

    always @(in_reset) if (in_reset) exempt = 1'b1;

    // Unknown control outputs after the first reset release, outside test
    // mode, in which they carry the chains' contents
    if (CONTROL) begin : known
        always @(value or known_from)
            if (known_from && $isunknown(value)) begin
                if (unknown < 20)
                    gls_report::breach($sformatf("unknown %0d %s cycle %0d value %b", longint'($realtime * 1000.0),
                                                 NAME, cycle, value));
                unknown++;
            end

        final
            if (unknown > 0) gls_report::write($sformatf("unknown-count %s %0d", NAME, unknown));
    end

endmodule

// ==========================================================================
// Netlist top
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
    // Settings
    // ----------------------------------------------------------------------
    // The registers see each edge at the mean clock arrival after the pin.
    // Each clock pin is delayed so that this arrival, the reference edge,
    // falls a fixed shift after the bench's edge, and every budget counts
    // from there. The runner sets 1.25 ns in functional mode: the bench
    // drives at the falling edge and reads the stream at three quarters of
    // the core period, so the shift must exceed 3.125 - 2.9 = 0.225 ns for
    // the stream inputs to be known when their window closes, and 10 - 9 = 1 ns
    // on the APB side, and stay within 4.6875 - 3.35 = 1.3375 ns for
    // s_axis_tready to settle before the bench reads it. At the 50 ns tester
    // clock it sets 10 ns, so that scan_in and scan_en, driven at the falling
    // edge, are known when their 20 ns windows close. It also takes the
    // bench's APB lag off the APB pin in test mode, so that both reference
    // edges fall together, as the tester's clocks do.
    real core_delay      = 0.0;
    real apb_delay       = 0.0;
    real core_test_delay = 0.0;
    real apb_test_delay  = 0.0;
    real core_arrival    = 0.0;
    real apb_arrival     = 0.0;
    real core_period     = 6.25;
    real apb_period      = 20.0;
    real tester_period   = 50.0;
    real reset_bound     = 10.0;

    initial begin
        void'($value$plusargs("core_clock_delay_ns=%f", core_delay));
        void'($value$plusargs("apb_clock_delay_ns=%f", apb_delay));
        void'($value$plusargs("core_test_delay_ns=%f", core_test_delay));
        void'($value$plusargs("apb_test_delay_ns=%f", apb_test_delay));
        void'($value$plusargs("core_arrival_ns=%f", core_arrival));
        void'($value$plusargs("apb_arrival_ns=%f", apb_arrival));
        void'($value$plusargs("period_ns=%f", core_period));
        void'($value$plusargs("tester_period_ns=%f", tester_period));
        gls_report::write($sformatf("settings core delay %0.4f test %0.4f arrival %0.4f, apb delay %0.4f test %0.4f arrival %0.4f",
                                    core_delay, core_test_delay, core_arrival, apb_delay, apb_test_delay, apb_arrival));
    end

    // ----------------------------------------------------------------------
    // Clock pins and reference edges
    // ----------------------------------------------------------------------
    // Each bench edge is carried over with the delay of the mode it falls
    // in. A mode change while edges are still on their way could swap two
    // of them, which is reported and fails the run.
    logic core_pin = 1'b0;
    logic apb_pin  = 1'b0;
    logic core_reference = 1'b0;
    logic apb_reference  = 1'b0;
    real  core_due = 0.0;
    real  apb_due  = 0.0;
    real  core_bench_edge = -1.0;
    real  apb_bench_edge  = -1.0;

    // The bench edge that a reference edge stands for is the last one
    // before it, whether or not the delay wrapped past a period.
    always @(posedge core_clk) core_bench_edge = $realtime;
    always @(posedge apb_clk) apb_bench_edge = $realtime;

    always @(core_clk) begin
        real delay;
        delay = test_mode === 1'b1 ? core_test_delay : core_delay;
        if ($realtime + delay < core_due)
            gls_report::breach($sformatf("clock %0d core_clk edge overtakes an earlier one", longint'($realtime * 1000.0)));
        core_due = $realtime + delay;
        core_pin <= #(delay) core_clk;
        core_reference <= #(delay + core_arrival) core_clk;

    end

    always @(apb_clk) begin
        real delay;
        delay = test_mode === 1'b1 ? apb_test_delay : apb_delay;
        if ($realtime + delay < apb_due)
            gls_report::breach($sformatf("clock %0d apb_clk edge overtakes an earlier one", longint'($realtime * 1000.0)));
        apb_due = $realtime + delay;
        apb_pin <= #(delay) apb_clk;
        apb_reference <= #(delay + apb_arrival) apb_clk;

    end

    // ----------------------------------------------------------------------
    // Input budgets
    // ----------------------------------------------------------------------
    real core_now, apb_now;
    assign core_now = test_mode === 1'b1 ? tester_period : core_period;
    assign apb_now  = test_mode === 1'b1 ? tester_period : apb_period;

    wire        netlist_s_axis_tvalid;
    wire [63:0] netlist_s_axis_tdata;
    wire        netlist_s_axis_tlast;
    wire [1:0]  netlist_s_axis_tdest;
    wire [13:0] netlist_s_axis_tuser;
    wire        netlist_m_axis_tready;
    wire        netlist_apb_psel;
    wire        netlist_apb_penable;
    wire        netlist_apb_pwrite;
    wire [11:0] netlist_apb_paddr;
    wire [31:0] netlist_apb_pwdata;
    wire [3:0]  netlist_apb_pstrb;
    wire        netlist_scan_en;
    wire [19:0] netlist_scan_in;

    gls_input_window #(1, "s_axis_tvalid") u_s_axis_tvalid (core_reference, 1'b1, 2.9, s_axis_tvalid,
                                                             netlist_s_axis_tvalid);
    gls_input_window #(64, "s_axis_tdata") u_s_axis_tdata (core_reference, 1'b1, 2.9, s_axis_tdata,
                                                           netlist_s_axis_tdata);
    gls_input_window #(1, "s_axis_tlast") u_s_axis_tlast (core_reference, 1'b1, 2.9, s_axis_tlast,
                                                          netlist_s_axis_tlast);
    gls_input_window #(2, "s_axis_tdest") u_s_axis_tdest (core_reference, 1'b1, 2.9, s_axis_tdest,
                                                          netlist_s_axis_tdest);
    gls_input_window #(14, "s_axis_tuser") u_s_axis_tuser (core_reference, 1'b1, 2.9, s_axis_tuser,
                                                           netlist_s_axis_tuser);
    gls_input_window #(1, "m_axis_tready") u_m_axis_tready (core_reference, 1'b1, 3.6, m_axis_tready,
                                                            netlist_m_axis_tready);
    gls_input_window #(1, "apb_psel") u_apb_psel (apb_reference, 1'b1, 9.0, apb_psel, netlist_apb_psel);
    gls_input_window #(1, "apb_penable") u_apb_penable (apb_reference, 1'b1, 9.0, apb_penable,
                                                        netlist_apb_penable);
    gls_input_window #(1, "apb_pwrite") u_apb_pwrite (apb_reference, 1'b1, 9.0, apb_pwrite, netlist_apb_pwrite);
    gls_input_window #(12, "apb_paddr") u_apb_paddr (apb_reference, 1'b1, 9.0, apb_paddr, netlist_apb_paddr);
    gls_input_window #(32, "apb_pwdata") u_apb_pwdata (apb_reference, 1'b1, 9.0, apb_pwdata, netlist_apb_pwdata);
    gls_input_window #(4, "apb_pstrb") u_apb_pstrb (apb_reference, 1'b1, 9.0, apb_pstrb, netlist_apb_pstrb);

    // scan_en is held by case analysis in functional mode and has a budget
    // only at the tester clock, where both clocks are one.
    gls_input_window #(1, "scan_en") u_scan_en (core_reference, test_mode === 1'b1, 0.4 * tester_period, scan_en,
                                                netlist_scan_en);
    gls_input_window #(19, "scan_in") u_scan_in (core_reference, 1'b1, 0.4 * core_now, scan_in[18:0],
                                                 netlist_scan_in[18:0]);
    gls_input_window #(1, "scan_in[19]") u_scan_in_19 (apb_reference, 1'b1, 0.4 * apb_now, scan_in[19],
                                                       netlist_scan_in[19]);

    // ----------------------------------------------------------------------
    // Netlist
    // ----------------------------------------------------------------------
    urial_eq_netlist u_netlist (
        .core_clk      (core_pin),
        .core_rst_n    (core_rst_n),
        .apb_clk       (apb_pin),
        .apb_rst_n     (apb_rst_n),
        .s_axis_tvalid (netlist_s_axis_tvalid),
        .s_axis_tready (s_axis_tready),
        .s_axis_tdata  (netlist_s_axis_tdata),
        .s_axis_tlast  (netlist_s_axis_tlast),
        .s_axis_tdest  (netlist_s_axis_tdest),
        .s_axis_tuser  (netlist_s_axis_tuser),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tready (netlist_m_axis_tready),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tlast  (m_axis_tlast),
        .m_axis_tdest  (m_axis_tdest),
        .apb_psel      (netlist_apb_psel),
        .apb_penable   (netlist_apb_penable),
        .apb_pwrite    (netlist_apb_pwrite),
        .apb_paddr     (netlist_apb_paddr),
        .apb_pwdata    (netlist_apb_pwdata),
        .apb_pstrb     (netlist_apb_pstrb),
        .apb_prdata    (apb_prdata),
        .apb_pready    (apb_pready),
        .apb_pslverr   (apb_pslverr),
        .test_mode     (test_mode),
        .scan_en       (netlist_scan_en),
        .scan_in       (netlist_scan_in),
        .scan_out      (scan_out),
        .mbist_en      (mbist_en),
        .mbist_done    (mbist_done),
        .mbist_fail    (mbist_fail)
    );

    // ----------------------------------------------------------------------
    // Resets as the output checks see them
    // ----------------------------------------------------------------------
    // A domain counts as in reset from its pin's fall to its release, and
    // for the reset bound after a fall. Control outputs must be known from
    // the first release of both resets on.
    logic core_held = 1'b1;
    logic apb_held  = 1'b1;
    wire  released;
    bit   core_once = 1'b0;
    bit   apb_once  = 1'b0;
    int   core_falls = 0;
    int   apb_falls  = 0;
    real  core_held_until = 0.0;
    real  apb_held_until  = 0.0;

    always @(core_rst_n)
        if (core_rst_n === 1'b1) begin
            core_once = 1'b1;
            if ($realtime >= core_held_until) core_held = 1'b0;
        end else begin
            core_held = 1'b1;
            core_falls++;
            gls_report::write($sformatf("fall core %0d", longint'($realtime * 1000.0)));
            core_held_until = $realtime + reset_bound;
            fork
                begin
                    #(reset_bound);
                    if (core_rst_n === 1'b1 && $realtime >= core_held_until) core_held = 1'b0;
                end
            join_none
        end

    always @(apb_rst_n)
        if (apb_rst_n === 1'b1) begin
            apb_once = 1'b1;
            if ($realtime >= apb_held_until) apb_held = 1'b0;
        end else begin
            apb_held = 1'b1;
            apb_falls++;
            apb_held_until = $realtime + reset_bound;
            fork
                begin
                    #(reset_bound);
                    if (apb_rst_n === 1'b1 && $realtime >= apb_held_until) apb_held = 1'b0;
                end
            join_none
        end

    assign released = core_once && apb_once && test_mode !== 1'b1;

    always @(test_mode) gls_sram_report::testing = test_mode === 1'b1;

    // ----------------------------------------------------------------------
    // Output budgets
    // ----------------------------------------------------------------------
    real core_hold = 0.0;
    real apb_hold  = 0.0;
    logic testing;
    assign testing = test_mode === 1'b1;

    gls_output_check #(1, "s_axis_tready", 1) u_check_s_axis_tready (core_reference, 1'b1, core_held, released,
                                                                     2.9, core_hold, s_axis_tready);
    gls_output_check #(1, "m_axis_tvalid", 1) u_check_m_axis_tvalid (core_reference, 1'b1, core_held, released,
                                                                      3.6, core_hold, m_axis_tvalid);
    gls_output_check #(64, "m_axis_tdata", 0) u_check_m_axis_tdata (core_reference, 1'b1, core_held, released,
                                                                     3.6, core_hold, m_axis_tdata);
    gls_output_check #(1, "m_axis_tlast", 1) u_check_m_axis_tlast (core_reference, 1'b1, core_held, released,
                                                                    3.6, core_hold, m_axis_tlast);
    gls_output_check #(2, "m_axis_tdest", 1) u_check_m_axis_tdest (core_reference, 1'b1, core_held, released,
                                                                    3.6, core_hold, m_axis_tdest);
    gls_output_check #(32, "apb_prdata", 0) u_check_apb_prdata (apb_reference, 1'b1, apb_held, released,
                                                                 9.0, apb_hold, apb_prdata);
    gls_output_check #(1, "apb_pready", 1) u_check_apb_pready (apb_reference, 1'b1, apb_held, released,
                                                                9.0, apb_hold, apb_pready);
    gls_output_check #(1, "apb_pslverr", 1) u_check_apb_pslverr (apb_reference, 1'b1, apb_held, released,
                                                                  9.0, apb_hold, apb_pslverr);
    gls_output_check #(1, "mbist_done", 1) u_check_mbist_done (core_reference, 1'b1, core_held, released,
                                                                0.4 * core_now, core_hold, mbist_done);
    gls_output_check #(1, "mbist_fail", 1) u_check_mbist_fail (core_reference, 1'b1, core_held, released,
                                                                0.4 * core_now, core_hold, mbist_fail);

    // scan_out is timed only in shift, at the tester clock
    gls_output_check #(19, "scan_out", 0) u_check_scan_out (core_reference, testing, 1'b0, 1'b0,
                                                             0.4 * tester_period, core_hold, scan_out[18:0]);
    gls_output_check #(1, "scan_out[19]", 0) u_check_scan_out_19 (apb_reference, testing, 1'b0, 1'b0,
                                                                   0.4 * tester_period, apb_hold, scan_out[19]);

    // ----------------------------------------------------------------------
    // Port trace
    // ----------------------------------------------------------------------
    gls_port_trace u_trace (.core_reference(core_reference), .apb_reference(apb_reference),
                            .core_bench(core_bench_edge), .apb_bench(apb_bench_edge), .*);

    // ----------------------------------------------------------------------
    // BIST entry
    // ----------------------------------------------------------------------
    // E is the reference edge at which u_mbist.func_hold rises. The time of
    // each entry goes to the classes of the timing check violations.
    real core_edge_time = 0.0;

    always @(posedge core_reference) core_edge_time = $realtime;

    always @(posedge u_netlist.\u_mbist.func_hold )
        if (test_mode === 1'b0) gls_report::write($sformatf("entry %0d %0d", longint'(core_edge_time * 1000.0), longint'($realtime * 1000.0)));

    final begin
        gls_report::write($sformatf("resets core %0d apb %0d", core_falls, apb_falls));
        gls_report::write($sformatf("end %0d breaches %0d", longint'($realtime * 1000.0), gls_report::breaches));
    end

endmodule
