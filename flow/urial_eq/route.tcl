# ==========================================================================
# route.tcl
# Global and detailed routing with antenna repair
# ==========================================================================

source [file join [file dirname [info script]] common.tcl]

load_routed_stage 6_cts
set_propagated_clock [all_clocks]
set_dont_use $::env(URIAL_DONT_USE)
set reports $build/reports

# --------------------------------------------------------------------------
# Partition keep-outs
# --------------------------------------------------------------------------
# The partition view leaves a strip under its north edge open, which its
# own routing fills once it is routed. Top signals are kept out of every
# partition but for the pins' own edge.
set pin_edge [dbu $::env(URIAL_PIN_EDGE)]
foreach partition [instances_of eq_channel] {
  lassign [outline_of $partition] x_min y_min x_max y_max
  foreach layer $::env(URIAL_KEEPOUT_LAYERS) {
    odb::dbObstruction_create [ord::get_db_block] [[ord::get_db_tech] findLayer $layer] \
      $x_min $y_min $x_max [expr {$y_max - $pin_edge}]
  }
}

# --------------------------------------------------------------------------
# Global route
# --------------------------------------------------------------------------
set_routing_layers -signal $::env(URIAL_MIN_LAYER)-$::env(URIAL_MAX_LAYER) \
  -clock $::env(URIAL_MIN_LAYER)-$::env(URIAL_MAX_LAYER)
foreach {layer share} $::env(URIAL_ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $share
}

# Total overflow of a full global route, from its congestion table
proc route_globally {} {
  utl::teeStringBegin
  global_route -congestion_report_file $::reports/route_congestion.rpt -verbose
  set log [utl::teeStringEnd]
  if {![regexp -line {^Total(?:\s+\S+){3}\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $log -> overflow]} {
    error "global route printed no congestion table"
  }
  return $overflow
}

set first_overflow [route_globally]

estimate_parasitics -global_routing
report_corners $reports/route_global_before.txt

# Repair on global routes only what the tree stage left or the wires
# added, then update the routes of the cells that moved.
global_route -start_incremental
repair_design_rules -slew_margin $::env(URIAL_SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(URIAL_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(URIAL_HOLD_MARGIN)
detailed_placement
global_route -end_incremental

# The routes are made afresh on the repaired placement, and detailed
# routing starts only from one without overflow and with setup at the slow
# corner within the limit.
set overflow [route_globally]
estimate_parasitics -global_routing
report_corners $reports/route_global.txt

set file [open $reports/route_global.txt]
regexp -line {^slow\s+(\S+)} [read $file] -> setup_wns
close $file
if {$overflow > 0} {
  error "global route overflows by $overflow tracks"
}
if {$setup_wns < -$::env(URIAL_ROUTE_SETUP_LIMIT)} {
  error "setup at global route is $setup_wns ns"
}

# --------------------------------------------------------------------------
# Antennas
# --------------------------------------------------------------------------
# Diodes can go in only on global routes, which read lower ratios than the
# detailed ones, so the margin here is wider: one net left at 25% read 183
# on its detailed route, where no bridge could lower it.
repair_antennas $::env(URIAL_DIODE) -ratio_margin $::env(URIAL_GRT_ANTENNA_MARGIN)
detailed_placement
check_placement -verbose
global_connect

# --------------------------------------------------------------------------
# Detailed route
# --------------------------------------------------------------------------
detailed_route -output_drc $reports/route_drc.rpt \
  -bottom_routing_layer $::env(URIAL_MIN_LAYER) -top_routing_layer $::env(URIAL_MAX_LAYER) \
  -droute_end_iter $::env(URIAL_ROUTE_ITERATIONS) -verbose 1

# The repair runs on the routed wires whatever the check without margin
# says, and inserts diodes only on nets above the ratio less the margin.
# Release 1.1 repaired only when that check found a violation, which left
# routed nets at ratios up to 199.
set cells_routed [llength [[ord::get_db_block] getInsts]]
repair_antennas $::env(URIAL_DIODE) -ratio_margin $::env(URIAL_ANTENNA_MARGIN)
set antennas [check_antennas -report_file $reports/route_antennas.txt]
if {$antennas > 0 || [llength [[ord::get_db_block] getInsts]] > $cells_routed} {
  detailed_placement
  global_connect
  detailed_route -output_drc $reports/route_drc.rpt \
    -bottom_routing_layer $::env(URIAL_MIN_LAYER) -top_routing_layer $::env(URIAL_MAX_LAYER) \
    -droute_end_iter $::env(URIAL_ROUTE_ITERATIONS) -verbose 1
  set antennas [check_antennas -report_file $reports/route_antennas.txt]
}

# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------
set markers 0
if {[file exists $reports/route_drc.rpt]} {
  set file [open $reports/route_drc.rpt]
  set markers [llength [regexp -all -inline -line {^\s*violation type} [read $file]]]
  close $file
}
set report [open $reports/route_summary.txt w]
puts $report "overflow, first route   $first_overflow"
puts $report "overflow, last route    $overflow"
puts $report "router markers          $markers"
puts $report "antenna violations      $antennas"
close $report

save_stage 7_route
