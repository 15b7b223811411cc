// ==========================================================================
// gls_sync_log.sv
// Data of a reset synchronizer stage at its releases
// ==========================================================================

`timescale 1ps/1ps

// Writes the data that the stage takes (D, or SCD while SCE is high) at
// the last rising edge before each change of RESET_B and at the first
// edge after it, which are the edges of its removal and recovery checks.
module gls_sync_probe #(
    parameter string PATH = ""
) (
    input wire clk,
    input wire reset_b,
    input wire d,
    input wire scd,
    input wire sce
);

    int   file;
    logic data;
    logic edge_data;
    longint edge_time = -1;
    bit   changed;

    assign data = sce ? scd : d;

    task automatic write(longint time_ps, logic value);
        file = gls_log::sync_log();
        if (file)
            $fwrite(file, "%0d %s D %b\n", time_ps, PATH, value);
    endtask

    always @(posedge clk) begin
        edge_time = $time;
        edge_data = data;
        if (changed)
            write(edge_time, edge_data);
        changed = 0;
    end

    always @(reset_b) begin
        if (!changed && edge_time >= 0)
            write(edge_time, edge_data);
        changed = 1;
    end

endmodule
