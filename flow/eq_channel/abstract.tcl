# ==========================================================================
# abstract.tcl
# Partition LEF and one corner's timing view
# ==========================================================================

source [file join [file dirname [info script]] common.tcl]

set corner $::env(CHANNEL_ABSTRACT_CORNER)
set out $::env(CHANNEL_ABSTRACT)
file mkdir $out

# One corner a session, since a session with several gives every view the
# slow clock-to-output. The port drivers are left out of the constraints,
# or each boundary arc would carry a cell of one corner.
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
set ::sdc_port_drivers 0
read_libraries $corner
read_db $::env(CHANNEL_ABSTRACT_DB)
read_constraints

read_spef $::env(CHANNEL_ABSTRACT_SPEF)

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/eq_channel.lef
}
write_timing_model -library_name eq_channel_$corner $out/eq_channel_$corner.lib

# The top balances its tree against the mean arrival of these flops, which
# the timing view does not carry.
source [file join [file dirname [info script]] .. .. scripts clock_mean.tcl]
set_driving_cell -lib_cell $::env(CHANNEL_CLOCK_DRIVER) -pin X [get_ports $::env(CHANNEL_CLOCK)]
set pins [clock_mean_pins $::env(CHANNEL_CLOCK) {} {} $::env(CHANNEL_ROOT_GATE)]
write_clock_mean $out/eq_channel_${corner}_clock.txt $corner $::env(CHANNEL_CLOCK) $pins
