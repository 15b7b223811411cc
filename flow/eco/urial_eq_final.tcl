# ==========================================================================
# urial_eq_final.tcl
# Final database and netlist of the top ECO
# ==========================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] .. urial_eq common.tcl]

foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $eco_out/spliced.def

set final $eco_out/final
file mkdir $final
write_db $final/urial_eq.odb
write_def $final/urial_eq.def
write_verilog $final/urial_eq.v
write_verilog -include_pwr_gnd -remove_cells $::env(URIAL_FILL_CELLS) $final/urial_eq_power.v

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
check_supply_pins
