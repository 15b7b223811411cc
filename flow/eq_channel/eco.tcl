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
proc clear_markers {report} {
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
  reroute_marker_nets $report
}

# Markers that moving cells left in place go once the wires of their nets
# are taken out and routed again with more iterations.
proc reroute_marker_nets {report} {
  if {![llength [marker_pairs $report]]} {
    return
  }
  set block [ord::get_db_block]
  global_route -start_incremental
  foreach pair [marker_pairs $report] {
    foreach name [lindex $pair 1] {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental
  route_detail $report -droute_end_iter $::env(CHANNEL_ECO_ROUTE_ITERATIONS)
}

clear_markers $report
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

# --------------------------------------------------------------------------
# Area for the spares
# --------------------------------------------------------------------------
# Sized last, on the database after antenna and hold repair: cells that
# keep the setup slack floor at the slow corner are downsized until the
# utilization, spares included, reaches its target. Downsizing alone held
# no more than 18 groups, so nearby tie cells are merged first. Where that
# is not enough, whole spare groups are taken out, down to the least count.
# The nets of every changed cell are routed again.
set target_area [expr {$::env(CHANNEL_UTILIZATION_TARGET) / 100.0 * [core_area]}]
remove_fillers
global_route -start_incremental
read_spef $build/9_eco.spef
set tie_before [placed_cell_area]
lassign [merge_tie_cells $::env(CHANNEL_TIE_CELLS) $::env(CHANNEL_TIE_FANOUT) $::env(CHANNEL_TIE_REACH)] \
  ties_removed rerouted
set tie_after [placed_cell_area]
# Sign-off allows 1 ns of slew on its slow wires, 12% heavier than these,
# and downsized cells read up to 1.054 ns there, so the swaps keep under a
# tighter limit.
set_max_transition $::env(CHANNEL_DOWNSIZE_MAX_SLEW) [current_design]
lassign [recover_area $target_area $::env(CHANNEL_DOWNSIZE_SLACK) $::env(CHANNEL_DONT_USE_CELLS) \
  $build/reports/9_eco.area.txt] area_before area_after swaps
set channel [open $build/reports/9_eco.area.txt a]
puts $channel [format "tie cells merged: %d removed, cell area %.1f to %.1f um2" $ties_removed $tie_before $tie_after]
close $channel
lappend rerouted {*}[remove_spare_groups $target_area $::env(CHANNEL_SPARE_GROUPS_MIN)]
set channel [open $build/reports/9_eco.area.txt a]
foreach entry $::spare_unchained {
  lassign $entry flop source loads
  puts $channel "spare flop $flop left its chain: $source now drives [join $loads]"
}
close $channel
foreach inst $::recovered_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend rerouted $net
    }
  }
}
foreach net [lsort -unique $rerouted] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
detailed_placement
global_route -end_incremental
filler_placement $::env(CHANNEL_FILL_CELLS)
global_connect
route_detail $report
route_antennas $report

# The router's repair above runs only on nets over the kit's ratio of 200,
# and the stricter deck read up to 199.8 on partition nets. Nets above the
# ratio less the margin get metal bridges, which add no cell.
repair_antennas $::env(CHANNEL_DIODE_CELL) -ratio_margin $::env(CHANNEL_ANTENNA_MARGIN) -jumper_only
route_detail $report
clear_markers $report
route_antennas $report
reroute_marker_nets $report
route_antennas $report
extract_design $build/9_eco.spef
set channel [open $build/reports/9_eco.area.txt a]
puts $channel [format "utilization %.3f%% of %.1f um2 core, target %.3f%%; spare groups %d; nets routed again %d" \
  [expr {100.0 * [placed_cell_area] / [core_area]}] [core_area] $::env(CHANNEL_UTILIZATION_TARGET) \
  [dict size [spare_groups]] [llength [lsort -unique $rerouted]]]
close $channel
report_corner_summary 9_eco_area

check_placement -verbose
check_antennas -report_file $build/reports/9_eco.antenna.rpt
global_connect
check_supplies
report_scan_chains $build/reports/9_eco.scan_chains.txt

save_stage 9_eco
