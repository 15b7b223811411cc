# ==========================================================================
# patch.tcl
# Applies a level's ECO patch script to its start database
# ==========================================================================

source [file join [file dirname [info script]] common.tcl]

read_db $::env(ECO_START_DB)

# --------------------------------------------------------------------------
# Patch
# --------------------------------------------------------------------------
# The patch script finds its nets from the kept register names, takes its
# spare groups and calls eco_use_spares and eco_rewire.
eco_report_open $eco_out/patch.rpt
source $::env(ECO_PATCH)
eco_report_close

if {![llength $::eco_edited]} {
  error "the patch script $::env(ECO_PATCH) edits no net"
}

# --------------------------------------------------------------------------
# Touched nets and held layers
# --------------------------------------------------------------------------
set blocked [eco_touched_table $eco_out/touched_nets.rpt $::env(ECO_HELD_LAYERS)]
puts "edited nets: [llength $::eco_edited]"
if {[llength $blocked]} {
  error "touched nets with wire on held layers: $blocked"
}
eco_write_edited $eco_out/edited_nets.txt

# Each edited net loses its whole wire and is routed again.
foreach name $::eco_edited {
  set net [[eco_block] findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

write_db $eco_out/patched.odb
write_def $eco_out/patched.def
