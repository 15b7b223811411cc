# ==========================================================================
# check_sram_lead.tcl
# SRAM clock lead over the facing flops
# ==========================================================================

source [file join [file dirname [info script]] common.tcl]

set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_libraries slow
read_db $::env(CHANNEL_LEAD_DB)
read_constraints

# A routed database is extracted as the slow corner's SPEF is, a placed one
# estimated.
proc parasitics {} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      set copy $::build/check_lead
      write_def $copy.def
      set ::env(CHANNEL_EXTRACT_DEF) $copy.def
      set ::env(CHANNEL_EXTRACT_SPEF) $copy.spef
      exec $::env(CHANNEL_EXTRACT_TOOL) -threads $::env(CHANNEL_EXTRACT_THREADS) -no_splash -exit \
        [file join $::channel_flow extract_corner.tcl] > $copy.log 2>@1
      file delete $copy.def
      read_spef $copy.spef
      return
    }
  }
  estimate_parasitics -placement
}

parasitics

set misses [check_sram_leads]
if {[llength $misses]} {
  puts "FAIL: lead outside $::env(CHANNEL_SRAM_LEAD_MIN) to $::env(CHANNEL_SRAM_LEAD_MAX) ns at [join $misses {, }]"
  exit 1
}
puts "PASS: every SRAM clock leads its facing flops by $::env(CHANNEL_SRAM_LEAD_MIN) to $::env(CHANNEL_SRAM_LEAD_MAX) ns"

# --------------------------------------------------------------------------
# Self-test
# --------------------------------------------------------------------------
# Each macro clock is hung on the leaf net of one of its capture flops, as
# a tree without the branches would leave it, and must then fail.
if {$::env(CHANNEL_LEAD_SELF_TEST)} {
  set block [ord::get_db_block]
  foreach inst [sram_macros] {
    set flop [lindex [facing_clock_pins $inst] 0]
    set flop_name [string range $flop 0 [expr {[string last / $flop] - 1}]]
    set leaf_net [[[$block findInst $flop_name] findITerm CLK] getNet]
    foreach iterm [sram_clock_pins $inst] {
      $iterm disconnect
      $iterm connect $leaf_net
    }
  }
  parasitics
  set caught [check_sram_leads]
  if {[llength $caught] != [llength [sram_macros]]} {
    puts "FAIL: self-test, a macro on a leaf net passed the check"
    exit 1
  }
  puts "PASS: self-test, every macro on a leaf net fails the check"
}
