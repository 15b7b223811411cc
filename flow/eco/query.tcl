# ==========================================================================
# query.tcl
# Layers of named nets in a start database
# ==========================================================================

source [file join [file dirname [info script]] common.tcl]

read_db $::env(ECO_START_DB)

# A net is named as itself or as INSTANCE/PIN, or as REGISTER:PIN for a
# register kept by synthesis under its RTL name.
set nets {}
foreach name $::env(ECO_QUERY_NETS) {
  if {[regexp {^(.+):([^:]+)$} $name -> register pin]} {
    lappend nets [eco_pin_net [eco_register $register] $pin]
  } elseif {[regexp {^(.+)/([^/]+)$} $name -> inst pin] && [[eco_block] findInst $inst] ne "NULL"} {
    lappend nets [eco_pin_net $inst $pin]
  } else {
    set net [[eco_block] findNet $name]
    if {$net eq "NULL"} {
      error "no net $name"
    }
    lappend nets $net
  }
}

set channel [open $eco_out/query.rpt w]
puts $channel [format "%-40s %-24s %5s  %s" net role pins layers]
set blocked [eco_layer_table $channel $nets $::env(ECO_HELD_LAYERS)]
puts $channel "\nnets on held layers: [llength $blocked] of [llength $nets]"
foreach entry $blocked {
  puts $channel "  $entry"
}
close $channel
