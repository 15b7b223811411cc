# ==========================================================================
# cts.tcl
# Clock trees and timing repair at both corners
# ==========================================================================

source [file join [file dirname [info script]] common.tcl]

read_corner_views
read_db $build/5_dpl.odb
read_constraints

set block [ord::get_db_block]
set_routing_layers -signal $::env(URIAL_MIN_LAYER)-$::env(URIAL_MAX_LAYER)
set_dont_use $::env(URIAL_DONT_USE)

# --------------------------------------------------------------------------
# Trees
# --------------------------------------------------------------------------
# The output buffers leave the clock while the tree is built and get a
# branch of their own afterwards, ahead of the flops that face them.
set buffers [instances_of $::env(URIAL_BUFFER_MASTER) $::env(URIAL_BUFFER_OWNER)]
foreach sram $buffers {
  foreach pin $::env(URIAL_SRAM_CLOCK_PINS) {
    [$sram findITerm $pin] disconnect
  }
}

clock_tree_synthesis -buf_list $::env(URIAL_CTS_BUFFERS) -root_buf $::env(URIAL_CTS_ROOT_BUFFER) \
  -sink_clustering_size $::env(URIAL_CTS_CLUSTER_SIZE) -max_skew $::env(URIAL_CTS_MAX_SKEW)

# The tree builder leaves a gated clock of a few registers unbuffered.
set small_clocks {}
foreach gate [instances_of $::env(URIAL_CLOCK_GATE)] {
  set net [[$gate findITerm GCLK] getNet]
  set buffered 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] findMTerm CLK] eq "NULL"} {
      set buffered 1
    }
  }
  if {!$buffered} {
    insert_buffer -net [get_nets [$net getName]] -buffer_cell $::env(URIAL_CTS_LEAF_BUFFER) \
      -buffer_name [$gate getName]_tree
    lappend small_clocks [$net getName]
  }
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# --------------------------------------------------------------------------
# Output buffer branches
# --------------------------------------------------------------------------
proc arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Registers at the macro's pins, by their clock pins
proc facing_clock_pins {sram} {
  set pins {}
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isOutputSignal]} {
      continue
    }
    foreach load [$net getITerms] {
      set clock [[$load getInst] findITerm CLK]
      if {[$load isInputSignal] && $clock ne "NULL"} {
        lappend pins [pin_name $clock]
      }
    }
  }
  return [lsort -unique $pins]
}

# Clock buffer outputs of the core tree with a free load
proc tree_taps {} {
  set taps {}
  set nets [list [[[ord::get_db_block] findBTerm core_clk] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set fanout 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr fanout
      set inst [$iterm getInst]
      if {[string match $::env(URIAL_CTS_TREE_PATTERN) [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm X] getNet]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && $fanout < $::env(URIAL_CTS_CLUSTER_SIZE)} {
        lassign [[$iterm getInst] getLocation] x y
        set pin [pin_name $iterm]
        lappend taps [list $net [arrival $pin] $x $y [get_property [get_pins $pin] arrival_min_rise]]
      }
    }
  }
  return $taps
}

# A branch buffer at the given place drives the sinks from the tap of the
# core tree that brings them closest to the target arrival. Taps near the
# place are tried in the order of their arrival plus the branch's own
# delay, which is measured after each try, and the buffer's size trims
# what the taps leave. Returns the arrival reached at the first sink.
proc build_branch {name sinks x y target} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(URIAL_CTS_BRANCH_BUFFER)]
  set branch [odb::dbInst_create $block $master $name]
  $branch setLocation $x $y
  $branch setPlacementStatus PLACED
  set branch_net [odb::dbNet_create $block ${name}_clk]
  $branch_net setSigType CLOCK
  [$branch findITerm X] connect $branch_net
  foreach iterm $sinks {
    $iterm connect $branch_net
  }
  set sink_pin [pin_name [lindex $sinks 0]]

  set reach [dbu $::env(URIAL_BRANCH_REACH)]
  set branch_delay 0.2
  set input [$branch findITerm A]
  set tried {}
  set kept {}
  for {set try 0} {$try < $::env(URIAL_BRANCH_TRIES)} {incr try} {
    set best {}
    foreach tap [tree_taps] {
      lassign $tap net time tap_x tap_y
      if {$net eq $branch_net || $net in $tried || abs($tap_x - $x) + abs($tap_y - $y) > $reach} {
        continue
      }
      set miss [expr {abs($time + $branch_delay - $target)}]
      if {$best eq {} || $miss < [lindex $best 1]} {
        set best [list $net $miss $time]
      }
    }
    if {$best eq {}} {
      break
    }
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    lappend tried [lindex $best 0]
    $input connect [lindex $best 0]
    estimate_parasitics -placement
    set reached [arrival $sink_pin]
    set branch_delay [expr {$reached - [lindex $best 2]}]
    puts [format "%s try %d: tap at %.3f ns reaches %.3f ns against %.3f" $name $try [lindex $best 2] $reached $target]
    if {$kept eq {} || abs($reached - $target) < abs([lindex $kept 1] - $target)} {
      set kept [list [lindex $best 0] $reached]
    }
    if {abs($reached - $target) < $::env(URIAL_BRANCH_TOLERANCE)} {
      break
    }
  }
  if {$kept eq {}} {
    error "no clock tap within reach of $name"
  }
  $input disconnect
  $input connect [lindex $kept 0]

  set kept_master $master
  set kept_miss {}
  foreach size $::env(URIAL_CTS_BUFFERS) {
    $branch swapMaster [[ord::get_db] findMaster $size]
    estimate_parasitics -placement
    set miss [expr {abs([arrival $sink_pin] - $target)}]
    if {$kept_miss eq {} || $miss < $kept_miss} {
      set kept_miss $miss
      set kept_master [$branch getMaster]
    }
  }
  $branch swapMaster $kept_master
  estimate_parasitics -placement
  return [arrival $sink_pin]
}

set lead $::env(URIAL_SRAM_LEAD)
set report [open $build/reports/cts_branches.txt w]
puts $report [format "%-48s %8s %8s %8s %8s" macro facing target branch lead]
set index 0
foreach sram $buffers {
  set facing [facing_clock_pins $sram]
  if {![llength $facing]} {
    error "[$sram getName] has no facing registers"
  }
  set total 0.0
  foreach pin $facing {
    set total [expr {$total + [arrival $pin]}]
  }
  set mean [expr {$total / [llength $facing]}]
  set target [expr {$mean - $lead}]

  # Branch buffer below the clock pin, legalized later
  set pin_box [[$sram findITerm [lindex $::env(URIAL_SRAM_CLOCK_PINS) 0]] getBBox]
  set height [[[ord::get_db] findMaster $::env(URIAL_CTS_BRANCH_BUFFER)] getHeight]
  set sinks [lmap pin $::env(URIAL_SRAM_CLOCK_PINS) {$sram findITerm $pin}]
  set reached [build_branch sram_branch_$index $sinks [$pin_box xMin] \
    [expr {[[$sram getBBox] yMin] - [dbu $::env(URIAL_BUFFER_HALO)] - $height}] $target]
  puts $report [format "%-48s %8.3f %8.3f %8.3f %8.3f" [$sram getName] $mean $target $reached [expr {$mean - $reached}]]
  incr index
}

# --------------------------------------------------------------------------
# Partition clock pins
# --------------------------------------------------------------------------
# The tree builder balances a partition's pin on the latest path its view
# gives, which puts the mean of its flops early. The tap of each pin's
# buffer and a delay cell at the pin bring that mean onto the top's
# registers at both corners. The ECO sizes the cell again on extracted
# wires.
source [file join [file dirname [info script]] balance.tcl]
puts $report ""
puts $report [format "%-10s %-28s %-22s %8s %8s" partition tap "delay cell" slow fast]
foreach entry [balance_partitions_with_taps $::env(URIAL_BALANCE_CELLS) $::env(URIAL_BALANCE_TRIES) \
                 [dbu $::env(URIAL_BALANCE_REACH)]] {
  lassign $entry name tap cell slow fast
  puts $report [format "%-10s %-28s %-22s %8.3f %8.3f" $name $tap [expr {$cell eq {} ? "none" : $cell}] $slow $fast]
}
puts $report "gated clocks buffered by hand: $small_clocks"
close $report

# --------------------------------------------------------------------------
# Timing repair
# --------------------------------------------------------------------------
# Port budgets follow the tree, so the constraints are read again.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

add_sram_hold_margin

# Placement estimates read long nets far below their extracted slew, so
# design rules are repaired with a margin.
estimate_parasitics -placement
repair_design_rules -slew_margin $::env(URIAL_SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(URIAL_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(URIAL_HOLD_MARGIN)

# Shift paths are free once the scan enable and test mode lose their
# case values, so the chains get their own hold repair.
unset_case_analysis [get_ports $::env(URIAL_CASE_PORTS)]
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(URIAL_HOLD_MARGIN)
set_case_analysis 0 [get_ports $::env(URIAL_CASE_PORTS)]
detailed_placement

# --------------------------------------------------------------------------
# Antenna cells at the partitions
# --------------------------------------------------------------------------
# Nets across the partition edge meet their gates only through the
# partition's pins, so a diode is placed beside every partition input and
# beside every gate that a partition drives. Without them the stricter
# antenna deck read ratios up to 198 at the pin edges.
set diode_master [[ord::get_db] findMaster $::env(URIAL_DIODE)]
set diodes 0
proc add_diode {net x y} {
  global block diode_master diodes
  set diode [odb::dbInst_create $block $diode_master partition_diode_$diodes]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  incr diodes
}
set row_bottom [expr {[lindex [outline_of [lindex [instances_of eq_channel] 0]] 3] + [dbu $::env(URIAL_ROW_CLEARANCE)]}]
foreach partition [instances_of eq_channel] {
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      add_diode $net [[$iterm getBBox] xMin] $row_bottom
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
          lassign [[$load getInst] getLocation] x y
          add_diode $net $x $y
        }
      }
    }
  }
}
global_connect
detailed_placement
check_placement -verbose

# --------------------------------------------------------------------------
# Checks and reports
# --------------------------------------------------------------------------
# scan_en must reach its flops through a buffer tree
set scan_fanout 0
foreach iterm [[[$block findBTerm $::env(URIAL_SCAN_ENABLE)] getNet] getITerms] {
  incr scan_fanout
}
if {$scan_fanout > $::env(URIAL_CTS_CLUSTER_SIZE)} {
  error "$::env(URIAL_SCAN_ENABLE) drives $scan_fanout pins without a buffer tree"
}

estimate_parasitics -placement
check_constrained
check_supply_pins

set reports $build/reports
report_corners $reports/cts_corners.txt
report_clock_skew > $reports/cts_skew.txt
report_clock_latency >> $reports/cts_skew.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_drv.txt
report_checks -path_delay max -group_path_count $::env(URIAL_REPORT_PATHS) \
  -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $reports/cts_paths.txt
report_checks -path_delay min -group_path_count $::env(URIAL_REPORT_PATHS) \
  -format full_clock_expanded -digits 3 > $reports/cts_hold.txt
set report [open $reports/cts_cells.txt w]
puts $report "partition diodes $diodes"
puts $report "scan_en fanout   $scan_fanout"
close $report
report_utilization $reports/cts_utilization.txt

save_stage 6_cts
