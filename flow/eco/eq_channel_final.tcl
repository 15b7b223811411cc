# ==========================================================================
# eq_channel_final.tcl
# Final database, netlist and timing of the partition ECO
# ==========================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] .. eq_channel common.tcl]

set ::SIGNOFF_MODE $::env(CHANNEL_REPAIR_MODE)
set ::clock_tree_built 1
read_libraries $::env(CHANNEL_CORNERS)
read_def $eco_out/spliced.def
read_constraints

set final $eco_out/final
file mkdir $final
write_db $final/eq_channel.odb
write_def $final/eq_channel.def
write_verilog $final/eq_channel.v
write_verilog -include_pwr_gnd $final/eq_channel_supplies.v

# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------
detailed_route -check_only -output_drc $build/reports/eco.drc.rpt -verbose 0
set markers [eco_marker_count $build/reports/eco.drc.rpt]
if {$markers} {
  error "$markers router markers on the ECO database"
}
if {[check_antennas -report_file $build/reports/eco.antenna.rpt]} {
  error "antenna violations on the ECO database"
}
check_placement -verbose
check_supplies

# --------------------------------------------------------------------------
# Timing
# --------------------------------------------------------------------------
extract_design $final/eq_channel.spef $final/eq_channel.def
check_constrained
report_timing_summary eco_final
report_corner_summary eco_final
report_clock_latency > $build/reports/eco_final.latency.rpt

set misses [check_sram_leads]
if {[llength $misses]} {
  error "SRAM clock lead outside $::env(CHANNEL_SRAM_LEAD_MIN) to $::env(CHANNEL_SRAM_LEAD_MAX) ns: $misses"
}
