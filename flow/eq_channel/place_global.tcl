# ==========================================================================
# place_global.tcl
# Global placement and scan stitching of eq_channel
# ==========================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage 3_pdn

check_macros
check_supplies -floorplanning

# --------------------------------------------------------------------------
# First placement and chains
# --------------------------------------------------------------------------
global_placement -density $::env(CHANNEL_PLACE_DENSITY) -random_seed $::env(CHANNEL_PLACE_SEED)

source [file join [file dirname [info script]] scan_stitch.tcl]

# --------------------------------------------------------------------------
# Placement with chains
# --------------------------------------------------------------------------
global_placement -incremental -timing_driven -density $::env(CHANNEL_PLACE_DENSITY) -random_seed $::env(CHANNEL_PLACE_SEED)

estimate_parasitics -placement
repair_design

# --------------------------------------------------------------------------
# Spare groups
# --------------------------------------------------------------------------
# Spread evenly over the logic between the west and east SRAM strips, each
# strip's halo left out, before the tree is built
source [file join [file dirname [info script]] .. spares.tcl]

proc logic_box {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set middle [expr {([$core xMin] + [$core xMax]) / 2}]
  set halo [expr {round($::env(CHANNEL_MACRO_HALO) * [$block getDbUnitsPerMicron])}]
  set left [$core xMin]
  set right [$core xMax]
  foreach inst [sram_macros] {
    set box [$inst getBBox]
    if {[$box xMax] < $middle} {
      set left [expr {max($left, [$box xMax] + $halo)}]
    } else {
      set right [expr {min($right, [$box xMin] - $halo)}]
    }
  }
  return [list $left [$core yMin] $right [$core yMax]]
}

set targets [spare_grid_targets [logic_box] $::env(CHANNEL_SPARE_GROUPS)]
spare_place_groups $targets [logic_box] $::env(CHANNEL_SPARE_CLOCK_STOP) $build/reports/spares.txt

# Each spare flop goes into the chain of its nearest gated flop. The reset
# and scan enable leaves then carry one load more, so the repair runs again.
spare_join_chains $::env(CHANNEL_SPARE_CLOCK_STOP) $build/reports/spare_chains.txt
estimate_parasitics -placement
repair_design
report_scan_chains $build/reports/4_gpl.scan_chains.txt

check_constrained
check_supplies -floorplanning
report_timing_summary 4_gpl

save_stage 4_gpl
