# ==========================================================================
# floorplan.tcl
# Outline, macro strips, rows and pins of eq_channel
# ==========================================================================

source [file join [file dirname [info script]] common.tcl]

read_libraries
read_verilog $::env(CHANNEL_NETLIST)
link_design $::env(CHANNEL_DESIGN)
read_constraints
set_dont_use $::env(CHANNEL_DONT_USE_CELLS)

# --------------------------------------------------------------------------
# Outline and tracks
# --------------------------------------------------------------------------
initialize_floorplan -die_area $::env(CHANNEL_DIE_AREA) -core_area $::env(CHANNEL_CORE_AREA) -site $::env(CHANNEL_PLACE_SITE)

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $::env(CHANNEL_TRACK_PITCH_X) -y_offset 0 -y_pitch $::env(CHANNEL_TRACK_PITCH_Y)
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

set_routing_layers -signal $::env(CHANNEL_MIN_ROUTING_LAYER)-$::env(CHANNEL_MAX_ROUTING_LAYER)

# --------------------------------------------------------------------------
# SRAM strips
# --------------------------------------------------------------------------
proc place_strip {master side orient} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set insts [sram_instances $master]
  if {[llength $insts] != 1} {
    error "expected one instance of $master, found [llength $insts]"
  }
  set inst [lindex $insts 0]
  set master_obj [$inst getMaster]
  # Turned a quarter, the strip is as wide as the macro is tall.
  set width [$master_obj getHeight]
  set height [$master_obj getWidth]
  switch $side {
    west       { set x [$core xMin]; set y [expr {[$core yMax] - $height}] }
    east_north { set x [expr {[$core xMax] - $width}]; set y [expr {[$core yMax] - $height}] }
    east_south { set x [expr {[$core xMax] - $width}]; set y [$core yMin] }
  }
  set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  puts "placed [$inst getName] ($master) $orient at [expr {$x / 1000.0}] [expr {$y / 1000.0}]"
}

place_strip $::env(CHANNEL_MACRO_WEST) west R90
place_strip $::env(CHANNEL_MACRO_EAST_NORTH) east_north R270
place_strip $::env(CHANNEL_MACRO_EAST_SOUTH) east_south R270
check_macros

# --------------------------------------------------------------------------
# Rows around the macros
# --------------------------------------------------------------------------
cut_rows -halo_width_x $::env(CHANNEL_MACRO_HALO) -halo_width_y $::env(CHANNEL_MACRO_HALO)

# Global placement ignores cut rows, so each keep-out is also a blockage.
set block [ord::get_db_block]
set halo [expr {round($::env(CHANNEL_MACRO_HALO) * [$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    odb::dbBlockage_create $block \
      [expr {max([$box xMin] - $halo, [$core xMin])}] [expr {max([$box yMin] - $halo, [$core yMin])}] \
      [expr {min([$box xMax] + $halo, [$core xMax])}] [expr {min([$box yMax] + $halo, [$core yMax])}]
  }
}

# --------------------------------------------------------------------------
# Pins on the north edge
# --------------------------------------------------------------------------
foreach group $::env(CHANNEL_PIN_GROUPS) {
  set ports {}
  foreach pattern $::env(CHANNEL_PINS_$group) {
    foreach port [get_ports $pattern] {
      lappend ports [get_full_name $port]
    }
  }
  lassign $::env(CHANNEL_PIN_SPAN_$group) begin end
  set_io_pin_constraint -pin_names $ports -region top:$begin-$end
}

place_pins -hor_layers $::env(CHANNEL_PIN_LAYER_HOR) -ver_layers $::env(CHANNEL_PIN_LAYER_VER) \
  -exclude left:* -exclude right:* -exclude bottom:*

save_stage 1_floorplan
