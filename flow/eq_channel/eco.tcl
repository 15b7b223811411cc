# ==========================================================================
# eco.tcl
# Router markers and extracted timing repair of eq_channel
# ==========================================================================

source [file join [file dirname [info script]] common.tcl]

load_built_stage 8_route
set_dont_use $::env(CHANNEL_DONT_USE_CELLS)

set block [ord::get_db_block]
set report $build/reports/9_eco.drc.rpt
file copy -force $build/reports/8_route.drc.rpt $report

# Signal nets named by the markers of a router report
proc marker_nets {report} {
  set nets {}
  set channel [open $report]
  foreach line [split [read $channel] \n] {
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
      if {$name ni {VDD VSS}} {
        lappend nets $name
      }
    }
  }
  close $channel
  return [lsort -unique $nets]
}

proc worst_slack {min_max} {
  set worst {}
  foreach corner $::env(CHANNEL_CORNERS) {
    lappend worst [expr {1e9 * [sta::worst_slack_scene [sta::find_scene $corner] $min_max]}]
  }
  return [tcl::mathfunc::min {*}$worst]
}

# --------------------------------------------------------------------------
# Router markers
# --------------------------------------------------------------------------
# The nets at a marker that the router left lose their wires and are
# routed first, so that their neighbours give way. The last markers sit at
# SRAM pins that miss the Metal3 tracks, so wires may leave the tracks here.
set marked [marker_nets $report]
if {[llength $marked]} {
  puts "rerouting [llength $marked] nets at router markers: $marked"
  foreach name $marked {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  route_detail $report -first_nets $marked -spread_off_track
}

extract_parasitics -ext_model_file $::env(CHANNEL_RC_RULES)
report_corner_summary 9_eco_before

# --------------------------------------------------------------------------
# Timing repair
# --------------------------------------------------------------------------
# The tool settings may name a repair of the router's own, which works on
# extracted values. Otherwise a round of plain repair runs, where the
# extracted values are written out and read back, since an incremental
# route drops them. Fill makes way for the new cells either way.
proc repair_round {} {
  set spef $::build/9_eco_round.spef
  write_spef $spef
  remove_fillers
  global_route -start_incremental
  read_spef $spef
  if {[worst_slack max] < 0} {
    repair_timing -setup -setup_margin 0 -skip_pin_swap
  }
  repair_timing -hold -hold_margin $::env(CHANNEL_ECO_HOLD_MARGIN)
  detailed_placement
  global_route -end_incremental
  filler_placement $::env(CHANNEL_FILL_CELLS)
  global_connect
  route_detail $::build/reports/9_eco.drc.rpt
}

if {[worst_slack max] < 0 || [worst_slack min] < 0} {
  puts [format "ECO: setup %.3f ns, hold %.3f ns" [worst_slack max] [worst_slack min]]
  if {[info exists ::env(CHANNEL_ECO_HOOK)] && $::env(CHANNEL_ECO_HOOK) ne ""} {
    source $::env(CHANNEL_ECO_HOOK)
  } else {
    repair_round
  }
  route_antennas $report
  extract_parasitics -ext_model_file $::env(CHANNEL_RC_RULES)
  report_corner_summary 9_eco_after
}

check_placement -verbose
check_antennas -report_file $build/reports/9_eco.antenna.rpt
global_connect
check_supplies

save_stage 9_eco
