# ==========================================================================
# scan_swap.tcl
# Scan flop swap of eq_channel before the grid
# ==========================================================================

source [file join [file dirname [info script]] common.tcl]

# The swap must run ahead of the power grid, which makes it crash on IHP.
load_stage 1_floorplan

set db [ord::get_db]
set block [ord::get_db_block]

set scan_master {}
foreach pair $::env(CHANNEL_SCAN_FLOP_MAP) {
  lassign [split $pair :] plain scan
  set master [$db findMaster $scan]
  if {$master eq "NULL"} {
    error "scan master $scan is not in the libraries"
  }
  dict set scan_master $plain $master
}

set enable_net [[$block findBTerm $::env(CHANNEL_SCAN_ENABLE)] getNet]

# --------------------------------------------------------------------------
# Swap flops
# --------------------------------------------------------------------------
# The scan flop has two more pins than its plain twin, which the database's
# own swap refuses, so each flop is rebuilt under its name.
proc swap_to_scan {inst master enable_net} {
  set block [ord::get_db_block]
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $master $name]
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SCE] connect $enable_net
}

set swapped 0
set scan_names [lmap master [dict values $scan_master] {$master getName}]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[dict exists $scan_master $name]} {
    swap_to_scan $inst [dict get $scan_master $name] $enable_net
    incr swapped
  } elseif {[[$inst getMaster] findMTerm CLK] ne "NULL" && ![[$inst getMaster] isBlock]
             && $name ni $scan_names && ![string match *lgcp* $name]} {
    error "register [$inst getName] ($name) has no scan equivalent"
  }
}
puts "scan: $swapped flops swapped to scan flops"

# --------------------------------------------------------------------------
# Clock gates
# --------------------------------------------------------------------------
# Synthesis ties the test enable of an inferred gate low, which would stop
# its registers in shift. Every gate takes scan_en instead.
set gates 0
foreach inst [$block getInsts] {
  set test_enable [$inst findITerm SCE]
  if {[string match *lgcp* [[$inst getMaster] getName]] && $test_enable ne "NULL"
      && [$test_enable getNet] ne $enable_net} {
    $test_enable disconnect
    $test_enable connect $enable_net
    incr gates
  }
}
puts "scan: $gates clock gates moved to $::env(CHANNEL_SCAN_ENABLE)"

save_stage 2_scan
