# ==========================================================================
# flat_sdf.tcl
# Delays of urial_eq at one corner, flat
# ==========================================================================

foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_CHANNEL_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design urial_eq

# Constraints with test_mode and scan_en free, so that no arc is cut by a
# case value and the test mode parts of a run get their delays too
set ::SIGNOFF_MODE merged
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)

read_spef $::env(FLAT_TOP_SPEF)
foreach instance {u_chan0 u_chan1 u_chan2 u_chan3} {
  read_spef -path $instance $::env(FLAT_CHANNEL_SPEF)
}

# Delays without the derates, as a simulation sees them
# The clear-to-Q arcs are left out of timing by default and would be
# written as zero, so they are enabled and every unused arc is computed.
unset_timing_derate
set ::sta_preset_clear_arcs_enabled 1
write_sdf -divider / -digits 4 -compute_unused_arcs $::env(FLAT_SDF)

# Mean clock arrival at the registers of each clock
source [file join [file dirname [info script]] clock_mean.tcl]
set channel [open $::env(FLAT_CLOCK_MEANS) w]
foreach clock {core_clk apb_clk} {
  lassign [clock_mean_figures [clock_mean_pins $clock {}]] count early late least most
  puts $channel [format "%-8s %6d %.4f %.4f %.4f %.4f" $clock $count $early $late $least $most]
}
close $channel
