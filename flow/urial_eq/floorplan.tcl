# ==========================================================================
# floorplan.tcl
# Die, partition row, output buffers and ports
# ==========================================================================

source [file join [file dirname [info script]] common.tcl]

read_lef $::env(URIAL_TECH_LEF)
read_lef $::env(URIAL_CELL_LEF)
foreach lef $::env(URIAL_SRAM_LEFS) {
  read_lef $lef
}
read_lef $::env(URIAL_CHANNEL_LEF)
read_timing_views
read_verilog $::env(URIAL_NETLIST)
link_design urial_eq
read_constraints

# --------------------------------------------------------------------------
# Outline
# --------------------------------------------------------------------------
# Every partition origin sits on a multiple of both track pitches in x and
# of the row height in y, so the partitions' pins land on the top's tracks.
proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}
proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}

set grid_x $::env(URIAL_GRID_X)
set grid_y $::env(URIAL_GRID_Y)
set margin $::env(URIAL_DIE_MARGIN)

set channel [[ord::get_db] findMaster eq_channel]
set channel_width [microns [$channel getWidth]]
set channel_height [microns [$channel getHeight]]
set channel_pitch [snap_down [expr {$channel_width + $::env(URIAL_CHANNEL_GAP)}] $grid_x]
set partitions [instances_of eq_channel]
set row_width [expr {($channel_pitch * ([llength $partitions] - 1)) + $channel_width}]

set row_x [snap_up $margin $grid_x]
set row_y [snap_up $margin $grid_y]
set band_bottom [expr {$row_y + $channel_height}]
set die_width [expr {2 * $row_x + $row_width}]
set die_height [snap_up [expr {$band_bottom + $::env(URIAL_BAND_HEIGHT) + $margin}] $grid_y]

initialize_floorplan -site $::env(URIAL_PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $row_x $row_y [expr {$die_width - $row_x}] [expr {$die_height - $row_y}]]

# Tracks on the cells' own grid up to Metal5, as in the partition
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $::env(URIAL_TRACK_PITCH_X) \
    -y_offset 0 -y_pitch $::env(URIAL_TRACK_PITCH_Y)
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Standard cells live in the band alone
set block [ord::get_db_block]
set band_rows [dbu [expr {$band_bottom + $::env(URIAL_ROW_CLEARANCE)}]]
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] < $band_rows} {
    odb::dbRow_destroy $row
  }
}

# --------------------------------------------------------------------------
# Output buffers
# --------------------------------------------------------------------------
# Both buffers stand unrotated at the north-east of the band, so their
# pins on the south edge face the merge logic below them.
set buffers [instances_of $::env(URIAL_BUFFER_MASTER) $::env(URIAL_BUFFER_OWNER)]
if {[llength $buffers] != 2} {
  error "expected two output buffers under $::env(URIAL_BUFFER_OWNER), found [llength $buffers]"
}
set halo $::env(URIAL_BUFFER_HALO)
set buffer_master [[lindex $buffers 0] getMaster]
set buffer_width [microns [$buffer_master getWidth]]
set buffer_height [microns [$buffer_master getHeight]]
set buffer_y [snap_down [expr {$die_height - $margin - $buffer_height}] $grid_y]
set buffer_x [snap_down [expr {$die_width - $row_x - $buffer_width}] $grid_x]
foreach buffer [lreverse $buffers] {
  $buffer setOrient R0
  $buffer setLocation [dbu $buffer_x] [dbu $buffer_y]
  $buffer setPlacementStatus FIRM
  set buffer_x [snap_down [expr {$buffer_x - 2 * $halo - $buffer_width}] $grid_x]
}
cut_rows -halo_width_x $halo -halo_width_y $halo

# --------------------------------------------------------------------------
# Partitions
# --------------------------------------------------------------------------
set x $row_x
foreach partition $partitions {
  $partition setOrient R0
  $partition setLocation [dbu $x] [dbu $row_y]
  $partition setPlacementStatus FIRM
  set x [expr {$x + $channel_pitch}]
}
check_macros

# --------------------------------------------------------------------------
# Boundary register fences
# --------------------------------------------------------------------------
# The scheduler's channel register and the merge's near stage of each
# channel are held in a strip above their partition, so that the
# ready-to-valid turn and the sample path cross only about 100 um of the
# top. Other cells may share the strip.
set fence_bottom [dbu [expr {$band_bottom + $::env(URIAL_ROW_CLEARANCE)}]]
set fence_top [dbu [expr {$band_bottom + $::env(URIAL_ROW_CLEARANCE) + $::env(URIAL_FENCE_HEIGHT)}]]
set index 0
foreach partition $partitions {
  set box [$partition getBBox]
  set region [odb::dbRegion_create $block fence_$index]
  odb::dbBox_create $region [$box xMin] $fence_bottom [$box xMax] $fence_top
  set group [odb::dbGroup_create $region fence_$index]
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    foreach entry $::env(URIAL_FENCE_CELLS) {
      lassign [split $entry :] module register
      if {[string first "$module\[$index\].$register" $name] == 0} {
        $group addInst $inst
      }
    }
  }
  incr index
}

# --------------------------------------------------------------------------
# Ports
# --------------------------------------------------------------------------
foreach group $::env(URIAL_PIN_GROUPS) {
  set side $::env(URIAL_PIN_SIDE_$group)
  if {$side in {left right}} {
    set span [format "%.2f-%.2f" [expr {$band_bottom + $halo}] [expr {$die_height - $margin}]]
  } else {
    lassign $::env(URIAL_PIN_SPAN_$group) start end
    set span [format "%.2f-%.2f" [expr {$start * $die_width}] [expr {$end * $die_width}]]
  }
  set_io_pin_constraint -region $side:$span -pin_names [get_ports $::env(URIAL_PINS_$group)]
}
place_pins -hor_layers $::env(URIAL_PIN_LAYER_HOR) -ver_layers $::env(URIAL_PIN_LAYER_VER)

# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------
set report [open $build/reports/floorplan.txt w]
puts $report [format "die            %.2f x %.2f um" $die_width $die_height]
puts $report [format "partition      %.2f x %.2f um, pitch %.2f um, channel %.2f um" \
  $channel_width $channel_height $channel_pitch [expr {$channel_pitch - $channel_width}]]
puts $report [format "band           %.2f um high from y %.2f" [expr {$die_height - $margin - $band_bottom}] $band_bottom]
foreach inst [concat $partitions $buffers] {
  set box [$inst getBBox]
  puts $report [format "%-40s %-6s %9.2f %9.2f" [$inst getName] [$inst getOrient] \
    [microns [$box xMin]] [microns [$box yMin]]]
}
foreach group [$block getGroups] {
  puts $report [format "%-40s %d registers" [$group getName] [llength [$group getInsts]]]
}
close $report

save_stage 1_floorplan
