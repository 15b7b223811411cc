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

# Boxes of the markers in a router report, in database units
proc marker_boxes {report} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set boxes {}
  set channel [open $report]
  foreach line [split [read $channel] \n] {
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line match x0 y0 x1 y1]} {
      lappend boxes [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $units)}}]
    }
  }
  close $channel
  return $boxes
}

# Signal nets on macro pins within a margin of any of the boxes
proc nets_near {boxes margin} {
  set block [ord::get_db_block]
  set reach [expr {round($margin * [$block getDbUnitsPerMicron])}]
  set nets {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [$iterm getBBox]
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {[$pin xMax] >= $x0 - $reach && [$pin xMin] <= $x1 + $reach
            && [$pin yMax] >= $y0 - $reach && [$pin yMin] <= $y1 + $reach} {
          lappend nets [$net getName]
          break
        }
      }
    }
  }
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
# The markers that the router leaves sit at SRAM pins crowded by their
# neighbours. Every net on a macro pin near a marker loses its wires and is
# routed first, so that the other nets give way.
set boxes [marker_boxes $report]
if {[llength $boxes]} {
  set nets [nets_near $boxes $::env(CHANNEL_ECO_RIPUP)]
  puts "rerouting [llength $nets] nets near [llength $boxes] router markers"
  foreach name $nets {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  route_detail $report -first_nets $nets
}

extract_design $build/9_eco.spef
report_corner_summary 9_eco_before

# --------------------------------------------------------------------------
# Timing repair
# --------------------------------------------------------------------------
# An incremental route drops the parasitics, so the extracted ones are read
# again inside the session. Fill makes way for the new cells.
set rounds 0
while {([worst_slack max] < 0 || [worst_slack min] < 0) && $rounds < $::env(CHANNEL_ECO_ROUNDS)} {
  incr rounds
  puts [format "ECO round %d: setup %.3f ns, hold %.3f ns" $rounds [worst_slack max] [worst_slack min]]
  remove_fillers
  global_route -start_incremental
  read_spef $build/9_eco.spef
  if {[worst_slack max] < 0} {
    repair_timing -setup -setup_margin 0 -skip_pin_swap
  }
  repair_timing -hold -hold_margin $::env(CHANNEL_ECO_HOLD_MARGIN)
  detailed_placement
  global_route -end_incremental
  filler_placement $::env(CHANNEL_FILL_CELLS)
  global_connect
  route_detail $report
  route_antennas $report
  extract_design $build/9_eco.spef
  report_corner_summary 9_eco_round_$rounds
}
puts "ECO rounds: $rounds"

check_placement -verbose
check_antennas -report_file $build/reports/9_eco.antenna.rpt
global_connect
check_supplies

save_stage 9_eco
