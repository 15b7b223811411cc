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

source [file join [file dirname [info script]] lead.tcl]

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
