# ==========================================================================
# pdn.tcl
# Power grid of eq_channel with SRAM strap crossings
# ==========================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage 2_scan

# --------------------------------------------------------------------------
# Supply nets
# --------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# --------------------------------------------------------------------------
# Core grid
# --------------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE -pins $::env(CHANNEL_PDN_PIN_LAYER)
add_pdn_stripe -grid core -layer Metal1 -width $::env(CHANNEL_PDN_RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(CHANNEL_PDN_TM1_WIDTH) \
  -pitch $::env(CHANNEL_PDN_TM1_PITCH) -offset $::env(CHANNEL_PDN_TM1_OFFSET) -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Metal5 runs parallel to the rails, and in the rails' own grid the grid
# builder takes every rail between two Metal5 straps for an open channel.
# The straps therefore form a second grid, joined to TopMetal1 alone.
define_pdn_grid -name straps -voltage_domains CORE
add_pdn_stripe -grid straps -layer Metal5 -width $::env(CHANNEL_PDN_M5_WIDTH) \
  -pitch $::env(CHANNEL_PDN_M5_PITCH) -offset $::env(CHANNEL_PDN_M5_OFFSET)
add_pdn_connect -grid straps -layers {Metal5 TopMetal1}

# --------------------------------------------------------------------------
# SRAM strips
# --------------------------------------------------------------------------
# Turned a quarter, the macros' Metal4 supply pins run east to west, under
# the core's Metal5 straps. The TopMetal1 straps cross them and drop via
# stacks onto every pin they pass.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -grid_over_boundary -voltage_domains CORE
add_pdn_connect -grid sram -layers {Metal4 TopMetal1}
add_pdn_connect -grid sram -layers {Metal4 Metal5}

pdngen

check_supplies -floorplanning

save_stage 3_pdn
