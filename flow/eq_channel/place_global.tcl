# ==========================================================================
# place_global.tcl
# Global placement and scan stitching of eq_channel
# ==========================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage 3_pdn

check_macros
check_supplies -floorplanning

# --------------------------------------------------------------------------
# First placement and chains
# --------------------------------------------------------------------------
global_placement -density $::env(CHANNEL_PLACE_DENSITY) -random_seed $::env(CHANNEL_PLACE_SEED)

source [file join [file dirname [info script]] scan_stitch.tcl]

# --------------------------------------------------------------------------
# Placement with chains
# --------------------------------------------------------------------------
global_placement -incremental -timing_driven -density $::env(CHANNEL_PLACE_DENSITY) -random_seed $::env(CHANNEL_PLACE_SEED)

estimate_parasitics -placement
repair_design

check_constrained
check_supplies -floorplanning
report_timing_summary 4_gpl

save_stage 4_gpl
