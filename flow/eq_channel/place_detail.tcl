# ==========================================================================
# place_detail.tcl
# Detailed placement and placed timing of eq_channel
# ==========================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage 4_gpl

detailed_placement
optimize_mirroring
check_placement -verbose

check_macros
check_constrained
check_supplies

estimate_parasitics -placement
report_timing_summary 5_dpl

save_stage 5_dpl
