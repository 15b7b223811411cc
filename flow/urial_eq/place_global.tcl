# ==========================================================================
# place_global.tcl
# First global placement and scan stitching
# ==========================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage 3_pdn

set_routing_layers -signal $::env(URIAL_MIN_LAYER)-$::env(URIAL_MAX_LAYER)

global_placement -density $::env(URIAL_PLACE_DENSITY) -random_seed $::env(URIAL_PLACE_SEED)

source [file join [file dirname [info script]] scan_stitch.tcl]

check_constrained

save_stage 4_gpl
