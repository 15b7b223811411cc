// ==========================================================================
// budget_trace.sv
// Stream handshakes sampled at their port budgets
// ==========================================================================
`timescale 1ns / 1ps

module budget_trace (
    input logic       core_clk,
    input logic       core_rst_n,
    input logic       mbist_en,
    input logic       s_axis_tready,
    input logic       m_axis_tvalid,
    input logic       m_axis_tlast,
    input logic [1:0] m_axis_tdest
);

    // ----------------------------------------------------------------------
    // Budgets
    // ----------------------------------------------------------------------
    // Both count from the bench's rising edge, at which a netlist run with
    // delays must place the mean clock arrival of the registers.
    real input_budget  = 3.135;
    real output_budget = 2.435;

    string path;
    int    handle = 0;

    initial begin
        void'($value$plusargs("input_budget_ns=%f", input_budget));
        void'($value$plusargs("output_budget_ns=%f", output_budget));
        if (!$value$plusargs("budget_trace=%s", path)) begin
            $display("BUDGET_TRACE no +budget_trace file given");
        end else begin
            handle = $fopen(path, "w");
            if (handle == 0) $display("BUDGET_TRACE cannot write %s", path);
            else $fdisplay(handle, "# budgets %0.3f %0.3f ns, columns edge ps core_rst_n,mbist_en budget settled",
                           input_budget, output_budget);
        end
    end

    // ----------------------------------------------------------------------
    // Values just before each edge
    // ----------------------------------------------------------------------
    // The inputs as the flops sample them, and the ports as the cycle that
    // the edge ends left them.
    clocking edge_values @(posedge core_clk);
        default input #1step;
        input inputs = {core_rst_n, mbist_en};
        input ports  = {s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tdest};
    endclocking

    // ----------------------------------------------------------------------
    // Budget samples of one cycle
    // ----------------------------------------------------------------------
    logic [3:0] output_sample;
    logic       ready_sample;
    bit         sampling = 1'b0;

    task automatic sample_budgets();
        sampling = 1'b1;
        #(output_budget);
        output_sample = {m_axis_tvalid, m_axis_tlast, m_axis_tdest};
        #(input_budget - output_budget);
        ready_sample = s_axis_tready;
        sampling = 1'b0;
    endtask

    // ----------------------------------------------------------------------
    // One line a cycle, written at the edge that ends it
    // ----------------------------------------------------------------------
    longint     count = 0;
    longint     start_ps;
    logic [1:0] cycle_inputs;

    always @(edge_values) begin
        if (count > 0 && handle != 0) begin
            if (sampling) $display("BUDGET_TRACE cycle %0d ended before its budget samples", count - 1);
            $fdisplay(handle, "%0d %0d %b %b %b", count - 1, start_ps, cycle_inputs,
                      {ready_sample, output_sample}, edge_values.ports);
        end
        cycle_inputs = edge_values.inputs;
        start_ps     = longint'($realtime * 1000.0);
        count++;
        fork
            sample_budgets();
        join_none
    end

    // ----------------------------------------------------------------------
    // Port changes while the core reset is asserted
    // ----------------------------------------------------------------------
    // Each fall of core_rst_n, the power-on one from time 0 included, ends in
    // a line with the ports' values at the release and, for each port, the
    // time from the fall to its last change before the release.
    logic [4:0] ports, last_ports;
    realtime    changed [5];
    realtime    fall_time;
    bit         holding = 1'b0;

    assign ports = {s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tdest};

    always @(ports) begin
        for (int index = 0; index < 5; index++)
            if (ports[index] !== last_ports[index]) changed[index] = $realtime;
        last_ports = ports;
    end

    function automatic void write_reset(realtime release_time);
        string settle = "";
        for (int index = 4; index >= 0; index--)
            settle = {settle, $sformatf(" %0d", changed[index] > fall_time ?
                                        longint'((changed[index] - fall_time) * 1000.0) : 0)};
        if (handle != 0)
            $fdisplay(handle, "reset %0d %0d %b%s", longint'(fall_time * 1000.0),
                      release_time < 0.0 ? -1 : longint'(release_time * 1000.0), ports, settle);
    endfunction

    initial forever begin
        wait (core_rst_n === 1'b0);
        fall_time = $realtime;
        holding = 1'b1;
        wait (core_rst_n !== 1'b0);
        holding = 1'b0;
        write_reset($realtime);
    end

    final
        if (handle != 0) begin
            if (holding) write_reset(-1.0);
            $fdisplay(handle, "# end %0d cycles %0d", longint'($realtime * 1000.0), count - 1);
            $fclose(handle);
        end

endmodule

bind urial_eq budget_trace u_budget_trace (.*);
