# ==========================================================================
# place_detail.tcl
# Repair, legal placement and timing after placement
# ==========================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage 4_gpl

set_routing_layers -signal $::env(URIAL_MIN_LAYER)-$::env(URIAL_MAX_LAYER)

# The stitched chains moved no cell, so placement goes on from the first
# pass and only pulls the chain ends together.
global_placement -incremental -density $::env(URIAL_PLACE_DENSITY) -random_seed $::env(URIAL_PLACE_SEED)

# --------------------------------------------------------------------------
# Spare groups
# --------------------------------------------------------------------------
# Most groups stand beside the registers of the APB registers unit, the
# scheduler and the merge, the rest spread along the band above the
# partitions. Each flop's clock is the port clock of its nearest
# register's domain.
source [file join [file dirname [info script]] .. spares.tcl]

proc band_box {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set top 0
  foreach partition [instances_of eq_channel] {
    set top [expr {max($top, [[$partition getBBox] yMax])}]
  }
  set clearance [dbu $::env(URIAL_SPARE_BAND_CLEARANCE)]
  return [list [$core xMin] [expr {$top + $clearance}] [$core xMax] [$core yMax]]
}

set targets {}
foreach entry $::env(URIAL_SPARE_UNITS) {
  lassign [split $entry :] unit count
  lappend targets {*}[spare_unit_targets $unit $count]
}
lappend targets {*}[spare_grid_targets [band_box] $::env(URIAL_SPARE_EVEN)]
spare_place_groups $targets [band_box] {} $build/reports/spares.txt

# Each spare flop goes into the chain of its clock ahead of the nearest
# register of that clock. The repair below buffers the new loads.
spare_join_chains {} $build/reports/spare_chains.txt

# The reset synchronizers also feed some 4,000 flops of the band, whose
# buffer chain arrived too late at the far partitions. Each reset pin of the
# partitions gets a net of its own from the synchronizer instead.
foreach pin $::env(URIAL_PARTITION_RESETS) {
  set loads [lmap partition [instances_of eq_channel] {get_full_name [get_pins [$partition getName]/$pin]}]
  insert_buffer -buffer_cell $::env(URIAL_RESET_BUFFER) -load_pins [get_pins $loads] \
    -buffer_name partition_$pin -net_name partition_$pin
}

# Port buffers and design rules, then setup
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design_rules
detailed_placement

repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose

# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------
estimate_parasitics -placement
check_constrained
source [file join [file dirname [info script]] check_chains.tcl]

set reports $build/reports
report_worst_slack -max > $reports/place_slack.txt
report_worst_slack -min >> $reports/place_slack.txt
report_tns >> $reports/place_slack.txt
report_wns >> $reports/place_slack.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/place_slack.txt
report_checks -path_delay max -group_path_count $::env(URIAL_REPORT_PATHS) \
  -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $reports/place_paths.txt
report_checks -path_delay min -group_path_count 3 -digits 3 > $reports/place_hold.txt
report_design_area > $reports/place_area.txt

report_utilization $reports/place_utilization.txt

save_stage 5_dpl
