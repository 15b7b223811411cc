# ==========================================================================
# check_sram_lead.tcl
# Output buffer clock lead over the facing flops
# ==========================================================================

source [file join [file dirname [info script]] common.tcl]

set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_timing_views
read_db $::env(URIAL_LEAD_DB)
read_constraints
read_spef $::env(URIAL_LEAD_SPEF)

proc sram_clock_pins {inst} {
  set pins {}
  foreach name $::env(URIAL_SRAM_CLOCK_PINS) {
    lappend pins [$inst findITerm $name]
  }
  return $pins
}

proc is_cell_pin {pin} {
  set inst [[ord::get_db_block] findInst [get_full_name [get_property $pin instance]]]
  return [expr {$inst ne "NULL" && ![[$inst getMaster] isBlock]}]
}

# Registers that face a buffer: those that capture its read data and those
# that launch into its inputs, as their clock pins. A partition pin ends or
# starts no such path.
proc facing_clock_pins {inst} {
  set name [$inst getName]
  set outputs {}
  set inputs {}
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"
        || $pin in $::env(URIAL_SRAM_CLOCK_PINS)} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      lappend outputs [get_pins $name/$pin]
    } elseif {[$iterm isInputSignal]} {
      lappend inputs [get_pins $name/$pin]
    }
  }
  set clock_pins {}
  foreach end [get_fanout -from $outputs -endpoints_only] {
    if {[get_property $end is_port] || ![is_cell_pin $end]} {
      continue
    }
    set capture [get_pins -quiet [get_full_name [get_property $end instance]]/CLK]
    if {[llength $capture]} {
      lappend clock_pins [get_full_name $capture]
    }
  }
  foreach start [get_fanin -to $inputs -startpoints_only] {
    if {![get_property $start is_port] && [get_property $start is_register_clock] && [is_cell_pin $start]} {
      lappend clock_pins [get_full_name $start]
    }
  }
  return [lsort -unique $clock_pins]
}

# Lead of the buffer's clock over each facing register at the slow corner,
# as {count minimum mean maximum} in ns
proc sram_lead {inst} {
  set macro_arrival 0.0
  foreach iterm [sram_clock_pins $inst] {
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    set macro_arrival [expr {max($macro_arrival, [get_property $pin arrival_max_rise])}]
  }
  set leads {}
  foreach name [facing_clock_pins $inst] {
    lappend leads [expr {[get_property [get_pins $name] arrival_max_rise] - $macro_arrival}]
  }
  if {![llength $leads]} {
    error "no register faces [$inst getName]"
  }
  set sum 0.0
  foreach lead $leads {
    set sum [expr {$sum + $lead}]
  }
  set leads [lsort -real $leads]
  return [list [llength $leads] [lindex $leads 0] [expr {$sum / [llength $leads]}] [lindex $leads end]]
}

proc output_buffers {} {
  set found [instances_of $::env(URIAL_BUFFER_MASTER) $::env(URIAL_BUFFER_OWNER)]
  if {![llength $found]} {
    error "no output buffer of $::env(URIAL_BUFFER_MASTER) under $::env(URIAL_BUFFER_OWNER)"
  }
  return $found
}

# Prints the lead table and returns the buffers outside the window.
proc check_sram_leads {} {
  set misses {}
  puts [format "%-44s %6s %8s %8s %8s" buffer flops min mean max]
  foreach inst [output_buffers] {
    lassign [sram_lead $inst] count least mean most
    set name [string map {\\ {}} [$inst getName]]
    puts [format "%-44s %6d %8.3f %8.3f %8.3f" $name $count $least $mean $most]
    if {$least < $::env(URIAL_LEAD_MIN) || $most > $::env(URIAL_LEAD_MAX)} {
      lappend misses $name
    }
  }
  return $misses
}

set misses [check_sram_leads]
if {[llength $misses]} {
  puts "FAIL: lead outside $::env(URIAL_LEAD_MIN) to $::env(URIAL_LEAD_MAX) ns at [join $misses {, }]"
  exit 1
}
puts "PASS: every output buffer clock leads its facing flops by $::env(URIAL_LEAD_MIN) to $::env(URIAL_LEAD_MAX) ns"

# --------------------------------------------------------------------------
# Self-test
# --------------------------------------------------------------------------
# Each buffer's clock is hung on the leaf net of one of its capture flops,
# as a tree without the branch would leave it. The copy is extracted as the
# final top is and must then fail.
if {$::env(URIAL_LEAD_SELF_TEST)} {
  set block [ord::get_db_block]
  foreach inst [output_buffers] {
    set flop [lindex [facing_clock_pins $inst] 0]
    set flop_name [string range $flop 0 [expr {[string last / $flop] - 1}]]
    set leaf_net [[[$block findInst $flop_name] findITerm CLK] getNet]
    foreach iterm [sram_clock_pins $inst] {
      $iterm disconnect
      $iterm connect $leaf_net
    }
  }

  set copy $::env(URIAL_LEAD_SCRATCH)/check_lead_copy
  write_def $copy.def
  set ::env(URIAL_EXTRACT_DEF) $copy.def
  set ::env(URIAL_EXTRACT_SPEF) $copy.spef
  exec $::env(URIAL_LEAD_EXTRACT_TOOL) -threads $::env(URIAL_LEAD_EXTRACT_THREADS) -no_splash -exit \
    [file join [file dirname [info script]] extract_corner.tcl] > $copy.log 2>@1
  read_spef $copy.spef
  file delete $copy.def $copy.spef

  set caught [check_sram_leads]
  if {[llength $caught] != [llength [output_buffers]]} {
    puts "FAIL: self-test, a buffer on a leaf net passed the check"
    exit 1
  }
  puts "PASS: self-test, every buffer on a leaf net fails the check"
}
