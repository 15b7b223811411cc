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

# Markers as {y nets}, y at the marker center in database units
proc marker_pairs {report} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set pairs {}
  set nets {}
  set channel [open $report]
  foreach line [split [read $channel] \n] {
    if {[regexp {srcs:} $line]} {
      set nets [lmap {match name} [regexp -all -inline {net:(\S+)} $line] {set name}]
    }
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line match x0 y0 x1 y1]} {
      lappend pairs [list [expr {round(($y0 + $y1) / 2.0 * $units)}] $nets]
    }
  }
  close $channel
  return $pairs
}

# Center height of a net's macro pin
proc macro_pin_y {net} {
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set box [$iterm getBBox]
      return [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  return {}
}

# The two nets at a marker leave neighbouring macro pins. The cells of the
# net on the lower pin move below the marker and those of the other above
# it, so that the two exits turn apart.
proc spread_marker_pins {report rows} {
  set block [ord::get_db_block]
  set row [[[lindex [$block getRows] 0] getSite] getHeight]
  set shift [expr {$rows * $row}]
  set moves {}
  foreach pair [marker_pairs $report] {
    lassign $pair y names
    if {[llength $names] != 2} {
      continue
    }
    set nets [lmap name $names {$block findNet $name}]
    set ys [lmap net $nets {macro_pin_y $net}]
    if {"" in $ys} {
      continue
    }
    if {[lindex $ys 0] > [lindex $ys 1]} {
      set nets [lreverse $nets]
    }
    foreach net $nets target [list [expr {$y - $shift}] [expr {$y + $shift}]] {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
          continue
        }
        set x [lindex [$inst getLocation] 0]
        $inst setLocation $x $target
        $inst setPlacementStatus PLACED
        lappend moves [$inst getName]
      }
    }
  }
  return $moves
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
# The markers that the router leaves sit between the exits of two
# neighbouring SRAM pins, which miss the Metal3 tracks. Each round moves
# the cells of the two nets further apart and routes the changed nets.
set rounds 0
while {[llength [marker_pairs $report]] && $rounds < $::env(CHANNEL_ECO_SPREAD_ROUNDS)} {
  incr rounds
  remove_fillers
  global_route -start_incremental
  set moved [spread_marker_pins $report [expr {$rounds * $::env(CHANNEL_ECO_SPREAD_ROWS)}]]
  puts "marker round $rounds: moved [llength $moved] cells"
  detailed_placement
  global_route -end_incremental
  filler_placement $::env(CHANNEL_FILL_CELLS)
  global_connect
  route_detail $report
}
route_antennas $report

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
