// ==========================================================================
// gls_sram_check.sv
// SRAM control pins against their setup and hold windows
// ==========================================================================
`timescale 1ns / 1ps

// ==========================================================================
// Shared report file
// ==========================================================================
package gls_sram_report;

    int handle   = 0;
    bit opened   = 1'b0;
    bit testing  = 1'b0;
    int breaches = 0;
    int edges    = 0;

    function automatic void write(string line);
        string path;
        if (!opened) begin
            opened = 1'b1;
            if ($value$plusargs("sram_check=%s", path)) handle = $fopen(path, "w");
            if (handle == 0) $display("GLS_SRAM no +sram_check file written");
        end
        if (handle != 0) $fdisplay(handle, "%s", line);
    endfunction

endpackage

// ==========================================================================
// Checker
// ==========================================================================
// The model checks its enables only while the enable is high at the clock
// edge, so a late fall of A_MEN is never seen. Here every pin is checked
// at every rising clock edge against the windows of the corner, whatever
// the enables are. A_BIST_EN has no window in the Liberty and takes the
// widest enable window of its macro. A pin unknown at an edge counts
// outside test mode, since scan shift carries unknown chain contents.
module gls_sram_check #(
    parameter string MASTER = ""
) (
    input logic             A_CLK,
    input logic             A_MEN,
    input logic             A_WEN,
    input logic             A_REN,
    input logic             A_BIST_CLK,
    input logic             A_BIST_EN,
    input logic             A_BIST_MEN,
    input logic             A_BIST_WEN,
    input logic             A_BIST_REN
);

    localparam int PINS = 7;
    localparam string NAMES [PINS] = '{"A_MEN", "A_WEN", "A_REN", "A_BIST_MEN", "A_BIST_WEN", "A_BIST_REN",
                                       "A_BIST_EN"};

    real  setup_rise [PINS];
    real  setup_fall [PINS];
    real  hold_rise  [PINS];
    real  hold_fall  [PINS];
    real  changed    [PINS];
    bit   rose       [PINS];
    real  edge_time  [PINS];
    real  setup_worst [PINS];
    real  hold_worst  [PINS];
    logic pins       [PINS];
    logic last_pins  [PINS];

    string where;

    initial begin
        where = $sformatf("%m");
        where = where.substr(0, where.len() - 18);
        for (int pin = 0; pin < PINS; pin++) begin
            setup_rise[pin] = gls_sram_windows::limit(MASTER, NAMES[pin], 1, 1);
            setup_fall[pin] = gls_sram_windows::limit(MASTER, NAMES[pin], 1, 0);
            hold_rise[pin]  = gls_sram_windows::limit(MASTER, NAMES[pin], 0, 1);
            hold_fall[pin]  = gls_sram_windows::limit(MASTER, NAMES[pin], 0, 0);
            changed[pin]    = -1.0;
            edge_time[pin]  = -1.0;
            setup_worst[pin] = 1.0e6;
            hold_worst[pin]  = 1.0e6;
        end
        gls_sram_report::write($sformatf("checker %s %s MEN setup %0.4f %0.4f hold %0.4f %0.4f", where, MASTER,
                                         setup_rise[0], setup_fall[0], hold_rise[0], hold_fall[0]));
    end

    assign pins = '{A_MEN, A_WEN, A_REN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN, A_BIST_EN};

    function automatic void report(int pin, string check, real window, real margin);
        gls_sram_report::breaches++;
        gls_sram_report::write($sformatf("sram %0d %s %s %s %s window %0d margin %0d", longint'($realtime * 1000.0),
                                         where, NAMES[pin], check, rose[pin] ? "rise" : "fall", longint'(window * 1000.0),
                                         longint'(margin * 1000.0)));
    endfunction

    // ----------------------------------------------------------------------
    // Changes and hold
    // ----------------------------------------------------------------------
    always @(A_MEN, A_WEN, A_REN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN, A_BIST_EN)
        for (int pin = 0; pin < PINS; pin++)
            if (pins[pin] !== last_pins[pin]) begin
                real now;
                now = $realtime;
                rose[pin]      = pins[pin] === 1'b1;
                changed[pin]   = now;
                last_pins[pin] = pins[pin];
                if (edge_time[pin] >= 0.0) begin
                    real window, margin;
                    window = rose[pin] ? hold_rise[pin] : hold_fall[pin];
                    margin = now - edge_time[pin] - window;
                    if (margin < hold_worst[pin]) hold_worst[pin] = margin;
                    if (margin < 0.0) report(pin, "hold", window, margin);
                end
            end

    // ----------------------------------------------------------------------
    // Setup at each edge
    // ----------------------------------------------------------------------
    task automatic clock_edge(int first, int last);
        gls_sram_report::edges++;
        for (int pin = first; pin <= last; pin++) begin
            if (changed[pin] >= 0.0) begin
                real window, margin;
                window = rose[pin] ? setup_rise[pin] : setup_fall[pin];
                margin = $realtime - changed[pin] - window;
                if (margin < setup_worst[pin]) setup_worst[pin] = margin;
                if (margin < 0.0) report(pin, "setup", window, margin);
            end
            if ($isunknown(pins[pin]) && $realtime > 0.0 && !gls_sram_report::testing)
                report(pin, "unknown", 0.0, 0.0);
            edge_time[pin] = $realtime;
        end
    endtask

    always @(posedge A_CLK) begin
        clock_edge(0, 2);
        clock_edge(6, 6);
    end

    always @(posedge A_BIST_CLK) clock_edge(3, 5);

    // Least margins of the run, for the record
    final
        for (int pin = 0; pin < PINS; pin++)
            if (setup_worst[pin] < 1.0e6 || hold_worst[pin] < 1.0e6)
                gls_sram_report::write($sformatf("margin %s %s setup %0d hold %0d", where, NAMES[pin],
                                                 longint'(setup_worst[pin] * 1000.0),
                                                 longint'(hold_worst[pin] * 1000.0)));

endmodule

bind RM_IHPSG13_1P_256x32_c2_bm_bist gls_sram_check #("RM_IHPSG13_1P_256x32_c2_bm_bist") u_gls_sram_check (.*);
bind RM_IHPSG13_1P_256x48_c2_bm_bist gls_sram_check #("RM_IHPSG13_1P_256x48_c2_bm_bist") u_gls_sram_check (.*);
bind RM_IHPSG13_1P_256x64_c2_bm_bist gls_sram_check #("RM_IHPSG13_1P_256x64_c2_bm_bist") u_gls_sram_check (.*);

// ==========================================================================
// Read data time
// ==========================================================================
// Seen from outside the macro, behind its path delays, the first read
// whose data differs from the output before it gives the time from the
// clock pin to A_DOUT. A module bound into the macro would see the model's
// data before the path delays.
module gls_sram_read #(
    parameter string PATH  = "",
    parameter int    WIDTH = 32
) (
    input logic             clock,
    input logic             enable,
    input logic             read,
    input logic             write,
    input logic             bist,
    input logic             bist_enable,
    input logic             bist_read,
    input logic             bist_write,
    input logic [WIDTH-1:0] data
);

    bit  measured = 1'b0;
    real read_at  = -1.0;

    always @(posedge clock)
        if (!measured && ((bist === 1'b0 && enable === 1'b1 && read === 1'b1 && write === 1'b0) ||
                          (bist === 1'b1 && bist_enable === 1'b1 && bist_read === 1'b1 && bist_write === 1'b0)))
            read_at = $realtime;

    always @(data)
        if (!measured && read_at >= 0.0 && $realtime - read_at < 10.0 && !$isunknown(data)) begin
            measured = 1'b1;
            gls_sram_report::write($sformatf("dout %0d %s read %0d ps", longint'($realtime * 1000.0), PATH,
                                             longint'(($realtime - read_at) * 1000.0)));
        end

endmodule
