# ==========================================================================
# abstract.tcl
# Partition LEF and one corner's timing view
# ==========================================================================

set corner $::env(URIAL_ABSTRACT_CORNER)
set out $::env(URIAL_ABSTRACT)
file mkdir $out

foreach lib $::env(URIAL_ABSTRACT_LIBS) {
  read_liberty $lib
}
read_db $::env(URIAL_CHANNEL_DB)

# The views must carry no port driver, or every boundary arc would include
# a cell of one corner. The driver lines are dropped from a copy of the SDC.
set sdc_file [open $::env(URIAL_CHANNEL_SDC)]
set sdc_text [read $sdc_file]
close $sdc_file
set sdc_copy $out/eq_channel_$corner.sdc
set copy [open $sdc_copy w]
foreach line [split $sdc_text \n] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $copy $line
  }
}
close $copy

set ::clock_tree_built $::env(URIAL_CHANNEL_TREE)
read_sdc $sdc_copy
source $::env(URIAL_RC_SETTINGS)

set placed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst isPlaced]} {
    set placed 1
    break
  }
}
if {$placed} {
  estimate_parasitics -placement
}

# Layout view
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/eq_channel.lef
}

# Timing view
write_timing_model -library_name eq_channel_$corner $out/eq_channel_$corner.lib

# Mean arrival of the flops behind the clock pin, for the top's tree
source [file join [file dirname [info script]] .. .. scripts clock_mean.tcl]
set_driving_cell -lib_cell $::env(CHANNEL_CLOCK_DRIVER) -pin X [get_ports $::env(CHANNEL_CLOCK)]
write_clock_mean $out/eq_channel_${corner}_clock.txt $corner $::env(CHANNEL_CLOCK) \
  [clock_mean_pins $::env(CHANNEL_CLOCK) {} {} $::env(CHANNEL_ROOT_GATE)]
