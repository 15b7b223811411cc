# ==========================================================================
# final.tcl
# Final database, DEF, netlist and reports of eq_channel
# ==========================================================================

source [file join [file dirname [info script]] common.tcl]

load_built_stage 9_markers

set final $build/final
file mkdir $final

# Extraction drops the router's patches, so everything is written first.
write_db $final/eq_channel.odb
write_def $final/eq_channel.def
write_verilog $final/eq_channel.v
write_verilog -include_pwr_gnd $final/eq_channel_supplies.v

extract_design $final/eq_channel.spef $final/eq_channel.def

check_constrained
report_timing_summary 9_final
report_corner_summary 9_final
report_clock_latency > $build/reports/9_final.latency.rpt

set misses [check_sram_leads]
if {[llength $misses]} {
  error "SRAM clock lead outside $::env(CHANNEL_SRAM_LEAD_MIN) to $::env(CHANNEL_SRAM_LEAD_MAX) ns: $misses"
}
