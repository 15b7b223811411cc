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
# SRAM leads
# --------------------------------------------------------------------------
# The cell that drives a macro's clock pins
proc sram_branch_driver {inst} {
  set net [[lindex [sram_clock_pins $inst] 0] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "no cell drives the clock of [$inst getName]"
}

# Room of a macro's lead in a window, the least distance to either edge.
# A lead within the guard of the window's upper limit ranks below every
# other, since routing the new cell can lengthen it a little.
proc sram_lead_room {inst low high} {
  lassign [sram_lead $inst] count least mean most
  set room [expr {min($least - $low, $high - $most)}]
  if {$most > $::env(CHANNEL_SRAM_LEAD_MAX) - $::env(CHANNEL_SRAM_TRIM_GUARD)} {
    set room [expr {$room - 1.0}]
  }
  return [list $room $least $most]
}

# On extracted wires a branch's lead can land up to 0.1 ns from its
# estimate either way. A delay cell at the macro's clock pins, of the
# master that centres the lead best in the window, takes back a lead that
# came out long. Returns the nets whose pins changed.
proc trim_sram_branches {low high masters} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set changed {}
  set index 0
  foreach inst [sram_macros] {
    lassign [sram_lead_room $inst $low $high] room least most
    puts [format "trim %s none: lead %.3f to %.3f ns" [$inst getName] $least $most]
    set best [list {} $room]

    set branch_net [[lindex [sram_clock_pins $inst] 0] getNet]
    lassign [[sram_branch_driver $inst] getLocation] x y
    set name "sram_trim_$index"
    set cell [odb::dbInst_create $block [$db findMaster [lindex $masters 0]] $name]
    $cell setLocation $x [expr {$y + [[$cell getMaster] getHeight]}]
    $cell setPlacementStatus PLACED
    set trim_net [odb::dbNet_create $block "${name}_clk"]
    $trim_net setSigType CLOCK
    foreach iterm [sram_clock_pins $inst] {
      $iterm disconnect
      $iterm connect $trim_net
    }
    [$cell findITerm A] connect $branch_net
    [$cell findITerm X] connect $trim_net
    foreach master $masters {
      replace_cell [get_cells $name] $master
      lassign [sram_lead_room $inst $low $high] room least most
      puts [format "trim %s %s: lead %.3f to %.3f ns" [$inst getName] $master $least $most]
      if {$room > [lindex $best 1]} {
        set best [list $master $room]
      }
    }

    if {[lindex $best 0] eq {}} {
      foreach iterm [sram_clock_pins $inst] {
        $iterm disconnect
        $iterm connect $branch_net
      }
      odb::dbInst_destroy $cell
      odb::dbNet_destroy $trim_net
    } else {
      replace_cell [get_cells $name] [lindex $best 0]
      lappend changed $branch_net $trim_net
    }
    puts [format "trim %s kept %s" [$inst getName] [expr {[lindex $best 0] eq {} ? "none" : [lindex $best 0]}]]
    incr index
  }
  return $changed
}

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

# SRAM leads, in the upper half of the window
set trimmed [trim_sram_branches $::env(CHANNEL_SRAM_AIM_MIN) $::env(CHANNEL_SRAM_AIM_MAX) $::env(CHANNEL_SRAM_TRIM_CELLS)]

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
lappend rerouted {*}$trimmed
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
