# ==========================================================================
# write_netlist.tcl
# Write the Verilog netlist of a layout checkpoint
# ==========================================================================

read_db $::env(NETLIST_DB)

# Physical-only cells have no function and stay out of the netlist
write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp} $::env(NETLIST_FILE)
