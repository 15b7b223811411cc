# ==========================================================================
# eco.tcl
# Timing ECO on the routed database
# ==========================================================================

source [file join [file dirname [info script]] common.tcl]

# A second round starts from the first one's database and parasitics, since
# the buffers that a round adds are timed without wires until they are
# routed and extracted.
set from $::env(URIAL_ECO_FROM)
load_routed_stage $from
set_propagated_clock [all_clocks]
set_dont_use $::env(URIAL_DONT_USE)
foreach corner {slow fast} {
  read_spef -corner $corner $build/${from}_$corner.spef
}

set reports $build/reports
set block [ord::get_db_block]
set round $::env(URIAL_ECO_TO)

# --------------------------------------------------------------------------
# Violations on extracted wires
# --------------------------------------------------------------------------
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  return [regexp -all {VIOLATED} [sta::redirect_string_end]]
}

set setup_ends [llength [find_timing_paths -path_delay max -group_path_count 10000 -endpoint_path_count 1 \
  -slack_max $::env(URIAL_ECO_SETUP_MARGIN)]]
set hold_ends [llength [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 \
  -slack_max $::env(URIAL_ECO_HOLD_MARGIN)]]
set report [open $reports/${round}_summary.txt w]
puts $report [format "%-36s %6s" item before]
puts $report [format "%-36s %6d" "setup ends under $::env(URIAL_ECO_SETUP_MARGIN) ns" $setup_ends]
puts $report [format "%-36s %6d" "hold ends under $::env(URIAL_ECO_HOLD_MARGIN) ns" $hold_ends]
set slew_ends [slew_violators]
puts $report [format "%-36s %6d" "slew and load violations" $slew_ends]

# --------------------------------------------------------------------------
# Edits
# --------------------------------------------------------------------------
# Cells that stand keep their places, so only new and resized cells move.
# Slew keeps a margin for sign-off's heavier extraction, and its buffers can
# cost setup, so timing is repaired behind them.
set standing {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend standing [list [$inst getName] [[$inst getMaster] getName]]
  }
}
set cells_before [llength [$block getInsts]]

global_route -start_incremental

# --------------------------------------------------------------------------
# Partition clock pins
# --------------------------------------------------------------------------
# On extracted wires each partition's delay is chosen again, so that the
# mean of its flops stays on the top's registers at both corners.
source [file join [file dirname [info script]] balance.tcl]
foreach entry [balance_partitions $::env(URIAL_BALANCE_CELLS) 0] {
  lassign $entry name chain slow fast
  puts $report [format "%-36s %-44s %7.3f slow %7.3f fast" "clock delay $name" [chain_label $chain] $slow $fast]
}

# --------------------------------------------------------------------------
# Output buffers
# --------------------------------------------------------------------------
# Hold repair on global routes made some output buffers delay cells. On
# extracted wires each is made smaller while its hold slack stays above the
# given figure, since its delay counts against the output budget, and timed
# flat the reference pin shares less of the tree with the launching flop.
proc hold_through {pin} {
  set worst {}
  foreach corner {slow fast} {
    foreach path [find_timing_paths -through $pin -path_delay min -corner $corner] {
      set slack [get_property $path slack]
      if {$worst eq {} || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

set shrunk {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set original $master
  if {![string match output* $name] || [lsearch -exact $::env(URIAL_OUTPUT_SHRINK) $master] < 0} {
    continue
  }
  foreach smaller [lrange $::env(URIAL_OUTPUT_SHRINK) [expr {[lsearch -exact $::env(URIAL_OUTPUT_SHRINK) $master] + 1}] end] {
    replace_cell [get_cells $name] $smaller
    set hold [hold_through [get_pins $name/X]]
    if {$hold ne {} && $hold < $::env(URIAL_OUTPUT_HOLD_KEEP)} {
      replace_cell [get_cells $name] $master
      break
    }
    set master $smaller
  }
  if {$master ne $original} {
    lappend shrunk $name $master
  }
}
puts $report [format "%-36s %s" "output buffers made smaller" $shrunk]

repair_design_rules -slew_margin $::env(URIAL_ECO_SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(URIAL_ECO_SETUP_MARGIN) -skip_cell_moves

# Timed flat, the register nearest the mean arrival can lie in a partition,
# whose early arrival ran 0.09 ns ahead of the top's reference, and stream
# inputs then missed hold by 0.026 ns. The core clock's inputs are repaired
# against a minimum delay that much earlier, and set back after.
set core_reference [at_mean_arrival core_clk]
set core_inputs [get_ports $::env(URIAL_CORE_INPUTS)]
set_input_delay {*}$core_reference -min [expr {-$::env(URIAL_ECO_INPUT_HOLD_MARGIN)}] $core_inputs
repair_timing -hold -hold_margin $::env(URIAL_ECO_HOLD_MARGIN) -skip_cell_moves
set_input_delay {*}$core_reference -min 0.0 $core_inputs

# Capture hold from scan_en
# In capture scan_en is free, with a minimum input delay of 0 against both
# clocks, and two of its paths to scan selects missed hold by up to 9 ps
# at sign-off. This session times mode func, where scan_en is held at 0,
# so the capture case is set up here for the hold repair alone. No
# maximum delay is given, so no setup path from scan_en is added.
unset_case_analysis [get_ports $::env(URIAL_SCAN_ENABLE)]
set_input_delay -min 0 -clock core_clk [get_ports $::env(URIAL_SCAN_ENABLE)]
set_input_delay -min 0 -clock apb_clk -add_delay [get_ports $::env(URIAL_SCAN_ENABLE)]
repair_timing -hold -hold_margin $::env(URIAL_ECO_HOLD_MARGIN) -skip_cell_moves
set_case_analysis 0 [get_ports $::env(URIAL_SCAN_ENABLE)]
# Output buffer branches
# The branch was tuned on placement estimates, and on the extracted wires
# the lead of one buffer ran 0.15 ns short and the other's 0.04 ns long,
# where sizing the branch cell moved it by 0.04 ns at most. The branch is
# therefore aimed long, and a delay cell at the clock pins centres the lead
# in the upper half of the window here, where the read path keeps margin.
# The delay cells are placed once, in the first round.
source [file join [file dirname [info script]] lead.tcl]
if {[$block findInst sram_trim_0] eq "NULL" && [$block findInst sram_trim_1] eq "NULL"} {
  set trimmed [trim_branches $::env(URIAL_SRAM_AIM_MIN) $::env(URIAL_SRAM_AIM_MAX) $::env(URIAL_BRANCH_TRIM_CELLS)]
  puts $report [format "%-36s %s" "branch delay cells" $trimmed]
}

set locked {}
foreach entry $standing {
  lassign $entry name master
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [[$inst getMaster] getName] eq $master} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect
global_route -end_incremental

# Diodes go in on the global routes of the edits, since on detailed routes
# the repair only bridges: after the ECO one net of a slew buffer stayed at
# a ratio of 183, which no bridge could lower and where no diode went in.
# The global routes read lower than the detailed ones, so the margin here
# is wider.
repair_antennas $::env(URIAL_DIODE) -ratio_margin $::env(URIAL_GRT_ANTENNA_MARGIN)
foreach inst $locked {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect

# --------------------------------------------------------------------------
# Routing of the edits
# --------------------------------------------------------------------------
detailed_route -output_drc $reports/${round}_drc.rpt \
  -bottom_routing_layer $::env(URIAL_MIN_LAYER) -top_routing_layer $::env(URIAL_MAX_LAYER) \
  -droute_end_iter $::env(URIAL_ROUTE_ITERATIONS) -verbose 1
# The repair runs on the routed wires whatever the check without margin
# says, and inserts diodes only on nets above the ratio less the margin.
# Release 1.1 repaired only when that check found a violation, which left
# routed nets at ratios up to 199.
set cells_routed [llength [[ord::get_db_block] getInsts]]
repair_antennas $::env(URIAL_DIODE) -ratio_margin $::env(URIAL_ANTENNA_MARGIN)
set antennas [check_antennas -report_file $reports/${round}_antennas.txt]
if {$antennas > 0 || [llength [[ord::get_db_block] getInsts]] > $cells_routed} {
  detailed_placement
  global_connect
  detailed_route -output_drc $reports/${round}_drc.rpt \
    -bottom_routing_layer $::env(URIAL_MIN_LAYER) -top_routing_layer $::env(URIAL_MAX_LAYER) \
    -droute_end_iter $::env(URIAL_ROUTE_ITERATIONS) -verbose 1
  set antennas [check_antennas -report_file $reports/${round}_antennas.txt]
}
puts $report [format "%-36s %6d" "cells added" [expr {[llength [$block getInsts]] - $cells_before}]]
puts $report [format "%-36s %6d" "antenna violations after" $antennas]
close $report

check_placement -verbose
check_supply_pins
save_stage $round
