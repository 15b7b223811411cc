// ==========================================================================
// gls_clear_log.sv
// Clear and preset pins of every flop, logged
// ==========================================================================

`timescale 1ps/1ps

// --------------------------------------------------------------------------
// Shared log files
// --------------------------------------------------------------------------

package gls_log;

    // A file stays 0 where its plusarg is not given
    int clear_file;
    int sync_file;
    bit clear_asked;
    bit sync_asked;

    function automatic int open_log(string plusarg, inout bit asked, inout int file);
        string path;
        if (!asked) begin
            asked = 1;
            if ($value$plusargs({plusarg, "=%s"}, path)) begin
                file = $fopen(path, "w");
                if (file == 0)
                    $fatal(1, "cannot write the log %s", path);
            end
        end
        return file;
    endfunction

    function automatic int clear_log();
        return open_log("clear_log", clear_asked, clear_file);
    endfunction

    function automatic int sync_log();
        return open_log("sync_log", sync_asked, sync_file);
    endfunction

    // Scope one level up
    function automatic string parent(string path);
        for (int index = path.len() - 1; index > 0; index--)
            if (path[index] == ".")
                return path.substr(0, index - 1);
        return path;
    endfunction

endpackage

// --------------------------------------------------------------------------
// Probes
// --------------------------------------------------------------------------

// Bound into a cell, so value is the pin as the cell sees it, behind the
// interconnect delay of the SDF.
module gls_clear_probe #(
    parameter string PIN = "RESET_B"
) (
    input wire value
);

    string owner;
    int    file;

    task automatic write();
        file = gls_log::clear_log();
        if (owner == "")
            owner = gls_log::parent(gls_log::parent($sformatf("%m")));
        if (file)
            $fwrite(file, "%0d %s %s %b\n", $time, owner, PIN, value);
    endtask

    initial #0 write();

    always @(value)
        write();

endmodule

module gls_level_probe #(
    parameter string PATH = "",
    parameter string PIN  = ""
) (
    input wire value
);

    int file;

    task automatic write();
        file = gls_log::clear_log();
        if (file)
            $fwrite(file, "%0d %s %s %b\n", $time, PATH, PIN, value);
    endtask

    initial #0 write();

    always @(value)
        write();

endmodule

// --------------------------------------------------------------------------
// Every kit flop and latch with a clear or preset
// --------------------------------------------------------------------------

bind sg13g2_dfrbp_1   gls_clear_probe #(.PIN("RESET_B")) u_gls_reset (.value(RESET_B));
bind sg13g2_dfrbp_2   gls_clear_probe #(.PIN("RESET_B")) u_gls_reset (.value(RESET_B));
bind sg13g2_dfrbpq_1  gls_clear_probe #(.PIN("RESET_B")) u_gls_reset (.value(RESET_B));
bind sg13g2_dfrbpq_2  gls_clear_probe #(.PIN("RESET_B")) u_gls_reset (.value(RESET_B));
bind sg13g2_dlhr_1    gls_clear_probe #(.PIN("RESET_B")) u_gls_reset (.value(RESET_B));
bind sg13g2_dlhrq_1   gls_clear_probe #(.PIN("RESET_B")) u_gls_reset (.value(RESET_B));
bind sg13g2_dllr_1    gls_clear_probe #(.PIN("RESET_B")) u_gls_reset (.value(RESET_B));
bind sg13g2_dllrq_1   gls_clear_probe #(.PIN("RESET_B")) u_gls_reset (.value(RESET_B));
bind sg13g2_sdfbbp_1  gls_clear_probe #(.PIN("RESET_B")) u_gls_reset (.value(RESET_B));
bind sg13g2_sdfbbp_1  gls_clear_probe #(.PIN("SET_B"))   u_gls_set   (.value(SET_B));
bind sg13g2_sdfrbp_1  gls_clear_probe #(.PIN("RESET_B")) u_gls_reset (.value(RESET_B));
bind sg13g2_sdfrbp_2  gls_clear_probe #(.PIN("RESET_B")) u_gls_reset (.value(RESET_B));
bind sg13g2_sdfrbpq_1 gls_clear_probe #(.PIN("RESET_B")) u_gls_reset (.value(RESET_B));
bind sg13g2_sdfrbpq_2 gls_clear_probe #(.PIN("RESET_B")) u_gls_reset (.value(RESET_B));
