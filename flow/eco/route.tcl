# ==========================================================================
# route.tcl
# Routes only the edited nets, every other wire held
# ==========================================================================

source [file join [file dirname [info script]] common.tcl]

# The scratch session reads the DEF, since a database with wires turned
# special in it stopped the router.
foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $eco_out/patched.def

set edited [eco_read_list $eco_out/edited_nets.txt]
puts "held nets: [eco_hold_other_nets $edited]"

# --------------------------------------------------------------------------
# Routes
# --------------------------------------------------------------------------
# The edited nets stay below the held layers. Antennas are cured by metal
# alone, as no cell may be added.
set_routing_layers -signal $::env(ECO_MIN_LAYER)-$::env(ECO_MAX_LAYER)
global_route -verbose
detailed_route -output_drc $eco_out/route.drc.rpt -verbose 1 -no_timing -bridge_antennas \
  -bottom_routing_layer $::env(ECO_MIN_LAYER) -top_routing_layer $::env(ECO_MAX_LAYER) \
  -or_seed $::env(ECO_ROUTE_SEED)

detailed_route -check_only -output_drc $eco_out/check.drc.rpt -verbose 0 \
  -bottom_routing_layer $::env(ECO_MIN_LAYER) -top_routing_layer $::env(ECO_MAX_LAYER)
set markers [eco_marker_count $eco_out/check.drc.rpt]
puts "router markers: $markers"
if {$markers} {
  error "$markers router markers after the ECO route"
}

foreach name $edited {
  set net [[eco_block] findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    error "edited net $name has no wire"
  }
}

eco_release_held $edited
write_def $eco_out/routed_scratch.def
