# ==========================================================================
# pdn.tcl
# Top grid, partition joins and feed points
# ==========================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage 2_scan

# --------------------------------------------------------------------------
# Supply nets
# --------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# --------------------------------------------------------------------------
# Band grid and die straps
# --------------------------------------------------------------------------
# The TopMetal1 pairs of the band repeat a whole number of times along the
# partition pitch, placed half a pitch away from the middle of each
# channel, so that none stands in a channel. Each channel holds one wide
# pair of its own instead. The channel pairs carry the band's current up
# from the feed points, since the partitions join TopMetal2 only at their
# own pins and no TopMetal2 strap reaches both a partition's straps and the
# band's. With 4 um channel straps the band dropped 0.755% at full load,
# almost all of it along these straps.
set partitions [instances_of eq_channel]
set channel_pitch [expr {[lindex [[lindex $partitions 1] getLocation] 0] - [lindex [[lindex $partitions 0] getLocation] 0]}]
set tm1_pitch [microns [expr {$channel_pitch / $::env(URIAL_TM1_PER_CHANNEL)}]]
set pair_width [expr {2 * $::env(URIAL_TM1_WIDTH) + $::env(URIAL_TM1_SPACING)}]
set channel_middle [microns [expr {([lindex [outline_of [lindex $partitions 0]] 2] + [lindex [[lindex $partitions 1] getLocation] 0]) / 2}]]
set core_left [microns [[[ord::get_db_block] getCoreArea] xMin]]
set tm1_offset [expr {fmod($channel_middle + $tm1_pitch / 2 - $pair_width / 2 - $core_left, $tm1_pitch)}]
set channel_pair [expr {2 * $::env(URIAL_CHANNEL_TM1_WIDTH) + $::env(URIAL_TM1_SPACING)}]
# A stripe's offset places its centre line
set channel_offset [expr {fmod($channel_middle - $channel_pair / 2 + $::env(URIAL_CHANNEL_TM1_WIDTH) / 2.0 - $core_left, [microns $channel_pitch])}]

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width $::env(URIAL_RAIL_WIDTH) -followpins
foreach net {VSS VDD} {
  add_pdn_stripe -grid core -layer TopMetal1 -nets $net -width $::env(URIAL_TM1_WIDTH) \
    -pitch $tm1_pitch -offset $tm1_offset
  set tm1_offset [expr {$tm1_offset + $::env(URIAL_TM1_WIDTH) + $::env(URIAL_TM1_SPACING)}]
  add_pdn_stripe -grid core -layer TopMetal1 -nets $net -width $::env(URIAL_CHANNEL_TM1_WIDTH) \
    -pitch [microns $channel_pitch] -offset $channel_offset
  set channel_offset [expr {$channel_offset + $::env(URIAL_CHANNEL_TM1_WIDTH) + $::env(URIAL_TM1_SPACING)}]
}
add_pdn_stripe -grid core -layer TopMetal2 -width $::env(URIAL_TM2_WIDTH) \
  -pitch $::env(URIAL_TM2_PITCH) -offset $::env(URIAL_TM2_OFFSET) -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns $::env(URIAL_RAIL_VIA_COLUMNS)
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Metal5 runs parallel to the rails, so its straps form a grid of their
# own, joined to TopMetal1 alone.
define_pdn_grid -name straps -voltage_domains CORE
add_pdn_stripe -grid straps -layer Metal5 -width $::env(URIAL_M5_WIDTH) \
  -pitch $::env(URIAL_M5_PITCH) -offset $::env(URIAL_M5_OFFSET)
add_pdn_connect -grid straps -layers {Metal5 TopMetal1}

# --------------------------------------------------------------------------
# Partitions
# --------------------------------------------------------------------------
# The partitions' supply pins are their TopMetal1 straps. The die straps
# on TopMetal2 cross them and only the vias are added here.
define_pdn_grid -name partitions -macro -cells eq_channel -grid_over_boundary -voltage_domains CORE
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

# --------------------------------------------------------------------------
# Output buffers
# --------------------------------------------------------------------------
# Unrotated, the buffers' supply pins run upright on Metal4. Metal5 straps
# of their own cross every pin and reach the band's TopMetal1 straps.
define_pdn_grid -name buffers -macro -cells $::env(URIAL_BUFFER_MASTER) -voltage_domains CORE
add_pdn_stripe -grid buffers -layer Metal5 -width $::env(URIAL_M5_WIDTH) \
  -pitch $::env(URIAL_BUFFER_M5_PITCH) -offset [expr {$::env(URIAL_BUFFER_M5_PITCH) / 2}]
add_pdn_connect -grid buffers -layers {Metal4 Metal5}
add_pdn_connect -grid buffers -layers {Metal5 TopMetal1}

pdngen

check_supply_pins
check_power_grid -net VDD
check_power_grid -net VSS

# --------------------------------------------------------------------------
# Feed points
# --------------------------------------------------------------------------
# Each rail is fed at points spread evenly along the partition row, on the
# TopMetal2 strap of that rail nearest the row's middle.
set block [ord::get_db_block]
set partitions [instances_of eq_channel]
set row_left [[[lindex $partitions 0] getBBox] xMin]
set row_right [[[lindex $partitions end] getBBox] xMax]
set row_box [[lindex $partitions 0] getBBox]
set row_middle [expr {([$row_box yMin] + [$row_box yMax]) / 2}]
set count $::env(URIAL_FEED_POINTS)
set grid [[ord::get_db_tech] getManufacturingGrid]

set report [open $build/reports/feed_points.txt w]
puts $report "\[power\]"
foreach net_name {VDD VSS} {
  set strap {}
  set distance {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "TopMetal2"} {
        continue
      }
      set centre [expr {([$wire yMin] + [$wire yMax]) / 2}]
      if {$distance eq {} || abs($centre - $row_middle) < $distance} {
        set distance [expr {abs($centre - $row_middle)}]
        set strap $wire
      }
    }
  }
  if {$strap eq {}} {
    error "no TopMetal2 strap on $net_name"
  }
  set y [expr {([$strap yMin] + [$strap yMax]) / 2}]
  set points {}
  for {set i 0} {$i < $count} {incr i} {
    set x [expr {$row_left + ($i + 0.5) * ($row_right - $row_left) / $count}]
    set x [expr {round($x / $grid) * $grid}]
    if {$x < [$strap xMin] || $x > [$strap xMax]} {
      error "feed point $x of $net_name lies off its strap"
    }
    lappend points [format {["TopMetal2", %.3f, %.3f]} [microns $x] [microns $y]]
  }
  puts $report "sources.$net_name = \[[join $points {, }]\]"
}
close $report

save_stage 3_pdn
