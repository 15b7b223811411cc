# ==========================================================================
# power.tcl
# Power of urial_eq from one run's activity
# ==========================================================================

foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_verilog $::env(POWER_CHANNEL_NETLIST)
read_verilog $::env(POWER_TOP_NETLIST)
link_design urial_eq

set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)

if {$::env(POWER_TOP_SPEF) ne ""} {
  read_spef $::env(POWER_TOP_SPEF)
  foreach instance {u_chan0 u_chan1 u_chan2 u_chan3} {
    read_spef -path $instance $::env(POWER_CHANNEL_SPEF)
  }
}

read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)

puts "POWER report begin"
report_power -digits 6
puts "POWER report end"
