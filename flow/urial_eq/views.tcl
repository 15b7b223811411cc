# ==========================================================================
# views.tcl
# Top-level LEF and one corner's timing view
# ==========================================================================

source [file join [file dirname [info script]] common.tcl]

set corner $::env(URIAL_VIEW_CORNER)
set out $::env(URIAL_VIEW_DIR)
file mkdir $out

# Libraries of the corner, the partition's own view of it included
foreach lib $::env(URIAL_VIEW_LIBS) {
  read_liberty $lib
}
read_liberty $::env(URIAL_VIEW_CHANNEL_LIB)
read_db $::env(URIAL_VIEW_DB)

# The constraints without their port drivers, which name the slow library
# and would put its buffer into every boundary arc of every corner
set source [open $::env(URIAL_SDC)]
set text [read $source]
close $source
set copy [open $out/urial_eq_views.sdc w]
foreach line [split $text "\n"] {
  if {![regexp {^\s*set_driving_cell\s} $line]} {
    puts $copy $line
  }
}
close $copy

set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $out/urial_eq_views.sdc
read_spef $::env(URIAL_VIEW_SPEF)

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/urial_eq.lef
}
write_timing_model -library_name urial_eq_$corner $out/urial_eq_$corner.lib
