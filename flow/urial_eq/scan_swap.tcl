# ==========================================================================
# scan_swap.tcl
# Scan flops and clock gate test enables
# ==========================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage 1_floorplan

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet $::env(URIAL_SCAN_ENABLE)]

# --------------------------------------------------------------------------
# Flop swap
# --------------------------------------------------------------------------
foreach pair $::env(URIAL_SCAN_FLOP_MAP) {
  lassign [split $pair :] plain scan
  set scan_master($plain) [$db findMaster $scan]
  if {$scan_master($plain) eq "NULL"} {
    error "scan master $scan is not in the libraries"
  }
}

# The scan flop has two pins more than its plain twin, which the database's
# own swap refuses, so each flop is rebuilt under its own name. The scan
# data pins stay open until the chains are stitched after global placement.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {![info exists scan_master($master_name)]} {
    if {[$master findMTerm CLK] ne "NULL" && ![$master isBlock]
        && ![string match sg13g2_sdf* $master_name] && $master_name ne $::env(URIAL_CLOCK_GATE)} {
      error "register [$inst getName] ($master_name) has no scan twin"
    }
    continue
  }
  set name [$inst getName]
  set group [$inst getGroup]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master($master_name) $name]
  foreach {pin net} $pins {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SCE] connect $scan_enable
  if {$group ne "NULL"} {
    $group addInst $flop
  }
  incr swapped
}

# --------------------------------------------------------------------------
# Clock gates
# --------------------------------------------------------------------------
# Synthesis ties the test enable of an inferred gate low, which would stop
# its registers in shift. Every gate takes scan_en instead.
set gates 0
foreach inst [instances_of $::env(URIAL_CLOCK_GATE)] {
  set test_enable [$inst findITerm SCE]
  if {[$test_enable getNet] ne $scan_enable} {
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr gates
  }
}

set report [open $build/reports/scan_swap.txt w]
puts $report "flops swapped        $swapped"
puts $report "gates moved to $::env(URIAL_SCAN_ENABLE)  $gates"
close $report

save_stage 2_scan
