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

# --------------------------------------------------------------------------
# Breakdown by level and group
# --------------------------------------------------------------------------

# A cell counts as clock network when every output carries a clock, which
# is how the group report above sorts its Clock group.
proc power_group {cell} {
  if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
    return sram
  }
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  if {![llength $outputs]} {
    return logic
  }
  foreach pin $outputs {
    if {[get_property $pin clocks] eq ""} {
      return logic
    }
  }
  return clock
}

array set sums {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} {
    continue
  }
  set level urial_eq
  regexp {^(u_chan\d+)/} [get_full_name $cell] -> level
  set key "$level [power_group $cell]"
  if {![info exists sums($key)]} {
    set sums($key) {0 0 0 0}
  }
  set added {}
  foreach sum $sums($key) value [sta::instance_power $cell] {
    lappend added [expr {$sum + $value}]
  }
  set sums($key) $added
}

puts "POWER levels begin"
foreach key [lsort [array names sums]] {
  puts "$key [join $sums($key)]"
}
puts "POWER levels end"
