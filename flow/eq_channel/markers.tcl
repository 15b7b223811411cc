# ==========================================================================
# markers.tcl
# Last router markers of eq_channel, routed again
# ==========================================================================

source [file join [file dirname [info script]] common.tcl]

# Timing is not loaded here. With the merged mode and both corners in the
# session, the router left one spacing marker between two SRAM pin exits
# after 64 iterations; without them the same nets routed clean.
read_libraries slow
read_db $build/9_eco.odb

set block [ord::get_db_block]
set report $build/reports/9_markers.drc.rpt
file copy -force $build/reports/9_eco.drc.rpt $report

proc marker_nets {report} {
  set names {}
  set channel [open $report]
  foreach line [split [read $channel] \n] {
    if {[regexp {srcs:} $line]} {
      lappend names {*}[lmap {match name} [regexp -all -inline {net:(\S+)} $line] {set name}]
    }
  }
  close $channel
  return [lsort -unique $names]
}

set nets [marker_nets $report]
puts "markers: [llength $nets] nets"
if {[llength $nets]} {
  global_route -start_incremental
  foreach name $nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  route_detail $report -droute_end_iter $::env(CHANNEL_ECO_ROUTE_ITERATIONS)
}

set left [llength [marker_nets $report]]
if {$left} {
  error "router markers left on $left nets"
}
if {[check_antennas -report_file $build/reports/9_markers.antenna.rpt]} {
  error "antenna violations after the marker route"
}
check_placement -verbose
global_connect
check_supplies

save_stage 9_markers
