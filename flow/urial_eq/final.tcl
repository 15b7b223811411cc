# ==========================================================================
# final.tcl
# Fill, final database, DEF and netlist
# ==========================================================================

source [file join [file dirname [info script]] common.tcl]

load_routed_stage 8_eco_2
set reports $build/reports
set final $build/final
file mkdir $final

# Plain fill only, as decap cells break Metal1 spacing here
filler_placement $::env(URIAL_FILL_CELLS)
global_connect
check_placement -verbose
check_supply_pins
report_utilization $reports/final_utilization.txt

write_db $final/urial_eq.odb
write_def $final/urial_eq.def
write_verilog $final/urial_eq.v
write_verilog -include_pwr_gnd -remove_cells $::env(URIAL_FILL_CELLS) $final/urial_eq_power.v
