# ==========================================================================
# route.tcl
# Fill and detailed routing of eq_channel
# ==========================================================================

source [file join [file dirname [info script]] common.tcl]

load_built_stage 7_grt

# Fill goes in ahead of the router, so that its rails are routed around.
# Decap cells break Metal1 spacing on this kit and are left out.
filler_placement $::env(CHANNEL_FILL_CELLS)
global_connect
check_placement -verbose

route_detail $build/reports/8_route.drc.rpt
route_antennas $build/reports/8_route.drc.rpt

check_antennas -report_file $build/reports/8_route.antenna.rpt
global_connect
check_placement -verbose
check_supplies

save_stage 8_route
