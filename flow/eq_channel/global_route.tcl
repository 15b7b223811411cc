# ==========================================================================
# global_route.tcl
# Global routing, antenna repair and routed timing of eq_channel
# ==========================================================================

source [file join [file dirname [info script]] common.tcl]

load_built_stage 6_cts
set_dont_use $::env(CHANNEL_DONT_USE_CELLS)

# --------------------------------------------------------------------------
# Routing resources
# --------------------------------------------------------------------------
set_routing_layers -signal $::env(CHANNEL_MIN_ROUTING_LAYER)-$::env(CHANNEL_MAX_ROUTING_LAYER) \
  -clock $::env(CHANNEL_MIN_CLOCK_LAYER)-$::env(CHANNEL_MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(CHANNEL_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# The keep-out beside an SRAM holds no cells, so long vertical wires ran
# through it on Metal2 and left the pins' own exits too few tracks. The
# Metal2 capacity is cut over a strip along each macro's pin edge.
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
foreach inst [sram_macros] {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$iterm getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  set strip [expr {$::env(CHANNEL_PIN_STRIP) * $units}]
  set x0 [expr {max([tcl::mathfunc::min {*}$xs] - $strip, [$die xMin]) / $units}]
  set x1 [expr {min([tcl::mathfunc::max {*}$xs] + $strip, [$die xMax]) / $units}]
  set y0 [expr {[tcl::mathfunc::min {*}$ys] / $units}]
  set y1 [expr {[tcl::mathfunc::max {*}$ys] / $units}]
  set_global_routing_region_adjustment [list $x0 $y0 $x1 $y1] -layer Metal2 \
    -adjustment $::env(CHANNEL_PIN_STRIP_CUT)
}

# --------------------------------------------------------------------------
# Routes
# --------------------------------------------------------------------------
global_route -congestion_report_file $build/reports/7_grt.congestion.rpt -verbose

estimate_parasitics -global_routing
report_corner_summary 7_grt_initial

# --------------------------------------------------------------------------
# Repair on routed estimates
# --------------------------------------------------------------------------
# Setup is repaired only where it misses the margin. Run on met timing, the
# repair still sized 467 cells and added 289 buffers, 0.3% of the area that
# the spare groups need.
global_route -start_incremental
repair_design
set worst [expr {1e9 * [sta::worst_slack_cmd max]}]
if {$worst < $::env(CHANNEL_ROUTED_SETUP_MARGIN)} {
  repair_timing -setup -setup_margin $::env(CHANNEL_ROUTED_SETUP_MARGIN)
} else {
  puts [format "setup %.3f ns meets the margin of %.3f ns: no setup repair" $worst $::env(CHANNEL_ROUTED_SETUP_MARGIN)]
}
repair_timing -hold -hold_margin $::env(CHANNEL_HOLD_MARGIN)
detailed_placement
global_route -end_incremental

# --------------------------------------------------------------------------
# Antennas
# --------------------------------------------------------------------------
repair_antennas $::env(CHANNEL_DIODE_CELL) -ratio_margin $::env(CHANNEL_ANTENNA_MARGIN)
check_placement -verbose
check_antennas -report_file $build/reports/7_grt.antenna.rpt

global_connect
check_constrained
check_supplies

estimate_parasitics -global_routing
report_timing_summary 7_grt
report_corner_summary 7_grt

# Detailed routing starts only from a route with no overflow and timing
# within reach of an ECO.
set worst [expr {1e9 * [sta::worst_slack_scene [sta::find_scene slow] max]}]
if {$worst < $::env(CHANNEL_ROUTE_SETUP_FLOOR)} {
  error [format "setup %.3f ns at global route is below %.3f ns" $worst $::env(CHANNEL_ROUTE_SETUP_FLOOR)]
}

save_stage 7_grt
