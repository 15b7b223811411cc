# ==========================================================================
# cts.tcl
# Clock tree, SRAM clock branches and timing repair
# ==========================================================================

source [file join [file dirname [info script]] common.tcl]

set ::SIGNOFF_MODE $::env(CHANNEL_REPAIR_MODE)
load_stage 5_dpl $::env(CHANNEL_CORNERS)
set_dont_use $::env(CHANNEL_DONT_USE_CELLS)

set block [ord::get_db_block]
set gate [$block findInst $::env(CHANNEL_ROOT_GATE)]
if {$gate eq "NULL"} {
  error "root clock gate $::env(CHANNEL_ROOT_GATE) not found"
}
set gated_net [[$gate findITerm GCLK] getNet]

# --------------------------------------------------------------------------
# SRAM clock pins off the tree
# --------------------------------------------------------------------------
# Each macro clock gets a net of its own, so the tree builder does not
# balance the macro against its flops. The branch is built afterwards.
set branch_nets {}
foreach inst [sram_macros] {
  set unit [lindex [split [$inst getName] .] 0]
  set net [odb::dbNet_create $block "sram_clock_[string range $unit 2 end]"]
  $net setSigType CLOCK
  foreach iterm [sram_clock_pins $inst] {
    if {[$iterm getNet] ne $gated_net} {
      error "[$inst getName]/[[$iterm getMTerm] getName] is not on the gated clock"
    }
    $iterm disconnect
    $iterm connect $net
  }
  dict set branch_nets [$inst getName] $net
}

# --------------------------------------------------------------------------
# Register tree
# --------------------------------------------------------------------------
clock_tree_synthesis -sink_clustering_size $::env(CHANNEL_CTS_CLUSTER_SIZE) \
  -max_skew $::env(CHANNEL_CTS_MAX_SKEW) -apply_ndr none

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# --------------------------------------------------------------------------
# SRAM branches
# --------------------------------------------------------------------------
# A branch is a chain of equal cells on a straight line from its source
# toward its sink, the first beside the source.
proc branch_build {source_net sink_net count master from to} {
  set block [ord::get_db_block]
  set cells {}
  lassign $from x0 y0
  lassign $to x1 y1
  set net $source_net
  for {set index 1} {$index <= $count} {incr index} {
    set name "[$sink_net getName]_buffer_$index"
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set x [expr {round($x0 + ($x1 - $x0) * ($index - 1) / double($count))}]
    set y [expr {round($y0 + ($y1 - $y0) * ($index - 1) / double($count))}]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
    if {$index < $count} {
      set net [odb::dbNet_create $block "${name}_net"]
      $net setSigType CLOCK
    } else {
      set net $sink_net
    }
    [$cell findITerm X] connect $net
    lappend cells $cell
  }
  return $cells
}

proc branch_remove {cells} {
  set nets {}
  foreach cell $cells {
    lappend nets [[$cell findITerm X] getNet]
    odb::dbInst_destroy $cell
  }
  foreach net $nets {
    if {![llength [$net getITerms]]} {
      odb::dbNet_destroy $net
    }
  }
}

proc pin_location {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Tries each chain of the list and keeps the one whose measure, a command
# prefix taking no argument, comes nearest the target.
proc tune_branch {source_net sink_net from to choices measure target} {
  set best {}
  foreach choice $choices {
    lassign [split $choice :] count master
    set cells [branch_build $source_net $sink_net $count $master $from $to]
    estimate_parasitics -placement
    set value [{*}$measure]
    puts [format "branch %s %s: %.3f ns against %.3f" [$sink_net getName] $choice $value $target]
    if {![llength $best] || abs($value - $target) < [lindex $best 1]} {
      set best [list $choice [expr {abs($value - $target)}]]
    }
    branch_remove $cells
  }
  lassign [split [lindex $best 0] :] count master
  set cells [branch_build $source_net $sink_net $count $master $from $to]
  foreach cell $cells {
    set_dont_touch [get_cells [$cell getName]]
  }
  puts "branch [$sink_net getName]: $count x $master"
}

proc mean_lead {inst} {
  return [lindex [sram_lead $inst] 2]
}

set gate_location [pin_location [$gate findITerm GCLK]]
foreach inst [sram_macros] {
  set pin_at [pin_location [lindex [sram_clock_pins $inst] 0]]
  tune_branch $gated_net [dict get $branch_nets [$inst getName]] $gate_location $pin_at \
    $::env(CHANNEL_SRAM_BRANCHES) [list mean_lead $inst] $::env(CHANNEL_SRAM_LEAD)
}

# --------------------------------------------------------------------------
# Root gate enable register
# --------------------------------------------------------------------------
# The tree builder clocks the register that enables the root gate from the
# gate's input, 0.61 ns ahead of the flops behind the gate at the slow
# corner, and sign-off holds every register on a port path within 0.5 ns of
# their mean. A delay cell at its clock pin, of the master that comes
# nearest, brings it toward the mean of the other flops.
source [file join [file dirname [info script]] .. .. scripts clock_mean.tcl]
lassign [clock_mean_figures [clock_mean_pins $::env(CHANNEL_CLOCK) {} {} $::env(CHANNEL_ROOT_GATE)]] \
  count flop_early flop_late
set index 0
foreach start [get_fanin -to [get_pins $::env(CHANNEL_ROOT_GATE)/GATE] -startpoints_only -flat] {
  if {[get_property $start is_port]} {
    continue
  }
  set register [$block findInst [get_full_name [get_property $start instance]]]
  set clock_pin [$register findITerm CLK]
  set tree_net [$clock_pin getNet]
  set name "enable_clock_delay_$index"
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $::env(CHANNEL_ENABLE_DELAY_CELLS) 0]] $name]
  lassign [$register getLocation] x y
  $cell setLocation $x [expr {$y + [[$cell getMaster] getHeight]}]
  $cell setPlacementStatus PLACED
  set delay_net [odb::dbNet_create $block "${name}_clk"]
  $delay_net setSigType CLOCK
  [$cell findITerm A] connect $tree_net
  [$cell findITerm X] connect $delay_net
  $clock_pin disconnect
  $clock_pin connect $delay_net

  set pin [get_pins [$register getName]/CLK]
  set best {}
  foreach master [concat [list {}] $::env(CHANNEL_ENABLE_DELAY_CELLS)] {
    if {$master eq {}} {
      $clock_pin disconnect
      $clock_pin connect $tree_net
    } else {
      if {[$clock_pin getNet] ne $delay_net} {
        $clock_pin disconnect
        $clock_pin connect $delay_net
      }
      replace_cell [get_cells $name] $master
    }
    estimate_parasitics -placement
    set offset [expr {[get_property $pin arrival_max_rise] - $flop_late}]
    puts [format "enable register %s %s: %.3f ns from the flops' mean" [$register getName] \
      [expr {$master eq {} ? "none" : $master}] $offset]
    if {$best eq {} || abs($offset) < abs([lindex $best 1])} {
      set best [list $master $offset]
    }
  }
  if {[lindex $best 0] eq {}} {
    $clock_pin disconnect
    $clock_pin connect $tree_net
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $delay_net
  } else {
    if {[$clock_pin getNet] ne $delay_net} {
      $clock_pin disconnect
      $clock_pin connect $delay_net
    }
    replace_cell [get_cells $name] [lindex $best 0]
    set_dont_touch [get_cells $name]
  }
  puts [format "enable register %s kept %s" [$register getName] [expr {[lindex $best 0] eq {} ? "none" : [lindex $best 0]}]]
  incr index
}

detailed_placement
estimate_parasitics -placement

# --------------------------------------------------------------------------
# Constraints with the tree
# --------------------------------------------------------------------------
set ::clock_tree_built 1
read_constraints

# --------------------------------------------------------------------------
# Ports and repair
# --------------------------------------------------------------------------
buffer_ports -buffer_cell $::env(CHANNEL_PORT_BUFFER)
repair_design
detailed_placement
estimate_parasitics -placement

repair_timing -setup -setup_margin $::env(CHANNEL_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(CHANNEL_HOLD_MARGIN)
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
global_connect
check_constrained
check_supplies

set misses [check_sram_leads]
if {[llength $misses]} {
  error "SRAM clock lead outside $::env(CHANNEL_SRAM_LEAD_MIN) to $::env(CHANNEL_SRAM_LEAD_MAX) ns: $misses"
}

report_clock_latency
report_timing_summary 6_cts
report_corner_summary 6_cts

save_stage 6_cts
