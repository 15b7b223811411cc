# ==========================================================================
# flat_timing.tcl
# One mode and corner of urial_eq timed flat
# ==========================================================================

foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_CHANNEL_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design urial_eq

# Constraints of the mode, with clocks propagated through the final trees
set ::SIGNOFF_MODE $::env(FLAT_MODE)
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)

# Parasitics of the top, then of each partition under its instance
if {$::env(FLAT_TOP_SPEF) ne ""} {
  read_spef $::env(FLAT_TOP_SPEF)
  foreach instance {u_chan0 u_chan1 u_chan2 u_chan3} {
    read_spef -path $instance $::env(FLAT_CHANNEL_SPEF)
  }
}

# Figures
proc worst_scan_en_slack {side pins} {
  set path [lindex [find_timing_paths -path_delay $side -from [get_ports scan_en] -through $pins] 0]
  if {$path eq ""} {
    error "no $side path from scan_en through the partition pins"
  }
  return [format "%.3f" [get_property $path slack]]
}

proc figure {command} {
  sta::redirect_string_begin
  {*}$command
  set text [sta::redirect_string_end]
  if {![regexp {(-?[0-9.]+(?:e[-+]?[0-9]+)?)\s*$} [string trim $text] -> value]} {
    error "no figure in: $text"
  }
  return $value
}

puts [format "FLAT %s %s setup_wns %s setup_tns %s hold_wns %s hold_tns %s" $::env(FLAT_MODE) $::env(FLAT_CORNER) \
  [figure {report_worst_slack -max -digits 3}] [figure {report_tns -max -digits 3}] \
  [figure {report_worst_slack -min -digits 3}] [figure {report_tns -min -digits 3}]]

report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 3
report_checks -path_delay min -group_path_count 3 -digits 3

# Clock balance across the hierarchy
# The mean arrival of the top's registers against each partition's flops,
# midway between early and late, as the port budgets count them
if {$::env(FLAT_MODE) eq "func"} {
  source [file join [file dirname [info script]] clock_mean.tcl]
  set partitions {u_chan0 u_chan1 u_chan2 u_chan3}
  set excluded [lmap partition $partitions {string cat $partition /}]
  lassign [clock_mean_figures [clock_mean_pins core_clk {} $excluded]] count early late
  set line [format "FLAT_CLOCK %s %s top %d %.4f" $::env(FLAT_MODE) $::env(FLAT_CORNER) $count [expr {($early + $late) / 2}]]
  foreach partition $partitions {
    lassign [clock_mean_figures [clock_mean_pins core_clk $partition/ {} $::env(FLAT_ROOT_GATE)]] count early late
    append line [format " %s %d %.4f" $partition $count [expr {($early + $late) / 2}]]
  }
  puts $line
}

# scan_en into the partitions
# The top's sign-off times the partitions by views without scan arcs, so
# in capture, where scan_en is free, its paths into them are timed here.
if {$::env(FLAT_MODE) eq "capture"} {
  set partition_pins [get_pins {u_chan*/scan_en}]
  puts [format "FLAT_SCAN_EN %s %s setup_wns %s hold_wns %s" $::env(FLAT_MODE) $::env(FLAT_CORNER) \
    [worst_scan_en_slack max $partition_pins] \
    [worst_scan_en_slack min $partition_pins]]
  report_checks -path_delay max -from [get_ports scan_en] -through $partition_pins -fields {fanout cap slew} -digits 3
  report_checks -path_delay min -from [get_ports scan_en] -through $partition_pins -fields {fanout cap slew} -digits 3
}
