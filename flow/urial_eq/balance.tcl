# ==========================================================================
# balance.tcl
# Partition clock pins balanced against the top's registers
# ==========================================================================

source [file join [file dirname [info script]] .. .. scripts clock_mean.tcl]

# Imbalance of a partition's flops against the top's registers, partition
# less top, as {slow fast} in ns midway between early and late. With both
# corners loaded, late arrivals are the slow corner's and early ones the
# fast corner's, and the derates of the constraints scale them back to the
# midway figures that the port budgets count from. The partition's own
# figures come from the files shipped with its views.
proc partition_imbalance {partition top_late top_early} {
  set pin [get_pins [$partition getName]/$::env(URIAL_CLOCK)]
  set flop_late [read_clock_mean $::env(URIAL_CHANNEL_CLOCK_slow) late_mean]
  set flop_early [read_clock_mean $::env(URIAL_CHANNEL_CLOCK_fast) early_mean]
  return [list [expr {([get_property $pin arrival_max_rise] + $flop_late - $top_late) / $::env(URIAL_LATE_DERATE)}] \
               [expr {([get_property $pin arrival_min_rise] + $flop_early - $top_early) / $::env(URIAL_EARLY_DERATE)}]]
}

proc worse_corner {imbalance} {
  return [tcl::mathfunc::max {*}[lmap value $imbalance {expr {abs($value)}}]]
}

proc top_clock_means {} {
  lassign [clock_mean_figures [clock_mean_pins $::env(URIAL_CLOCK) {}]] count early late
  return [list $late $early]
}

# The delay cell at a partition's clock pin, made on first use with the
# pin straight on its branch, as {cell branch_net delay_net}
proc partition_delay_cell {partition master} {
  set block [ord::get_db_block]
  set iterm [$partition findITerm $::env(URIAL_CLOCK)]
  set name [$partition getName]_clock_delay
  set cell [$block findInst $name]
  if {$cell ne "NULL"} {
    return [list $cell [[$cell findITerm A] getNet] [[$cell findITerm X] getNet]]
  }
  set branch_net [$iterm getNet]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set box [$iterm getBBox]
  $cell setLocation [$box xMin] [expr {[lindex [outline_of $partition] 3] + [dbu $::env(URIAL_ROW_CLEARANCE)]}]
  $cell setPlacementStatus PLACED
  set delay_net [odb::dbNet_create $block ${name}_clk]
  $delay_net setSigType CLOCK
  [$cell findITerm A] connect $branch_net
  [$cell findITerm X] connect $delay_net
  return [list $cell $branch_net $delay_net]
}

# Puts the pin behind the cell of the given master, or straight on the
# branch for {}
proc set_partition_delay {partition master estimate} {
  lassign [partition_delay_cell $partition [lindex $::env(URIAL_BALANCE_CELLS) 0]] cell branch_net delay_net
  set iterm [$partition findITerm $::env(URIAL_CLOCK)]
  $iterm disconnect
  if {$master eq {}} {
    $iterm connect $branch_net
  } else {
    $iterm connect $delay_net
    if {[[$cell getMaster] getName] ne $master} {
      replace_cell [get_cells [$cell getName]] $master
    }
  }
  if {$estimate} {
    estimate_parasitics -placement
  }
}

# Takes the delay cell out where none is kept
proc drop_partition_delay {partition} {
  set block [ord::get_db_block]
  set cell [$block findInst [$partition getName]_clock_delay]
  if {$cell eq "NULL"} {
    return
  }
  set iterm [$partition findITerm $::env(URIAL_CLOCK)]
  if {[$iterm getNet] ne [[$cell findITerm X] getNet]} {
    set delay_net [[$cell findITerm X] getNet]
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $delay_net
  }
}

# Imbalance of each delay option, none first, as {master {slow fast}}
proc delay_options {partition masters estimate top_late top_early} {
  set options {}
  foreach master [concat [list {}] $masters] {
    set_partition_delay $partition $master $estimate
    set imbalance [partition_imbalance $partition $top_late $top_early]
    puts [format "balance %s %s: %.3f slow, %.3f fast" [$partition getName] \
      [expr {$master eq {} ? "none" : $master}] {*}$imbalance]
    lappend options [list $master $imbalance]
  }
  return $options
}

# Nets of the partitions' branches, which no other branch may hang from
proc partition_clock_net {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || [string match *_clock_delay [$inst getName]]} {
      return 1
    }
  }
  return 0
}

# Each partition's clock pin gets the delay cell of the list, or none, that
# brings the worse corner's imbalance closest to zero. A cell left by an
# earlier stage is sized again or taken out, so that the choice can go
# either way on extracted wires. Returns {partition cell slow fast} for
# each, cell {} where none is kept.
proc balance_partitions {masters estimate} {
  lassign [top_clock_means] top_late top_early
  set kept {}
  foreach partition [instances_of eq_channel] {
    set best {}
    foreach option [delay_options $partition $masters $estimate $top_late $top_early] {
      lassign $option master imbalance
      if {$best eq {} || [worse_corner $imbalance] < [worse_corner [lindex $best 1]]} {
        set best $option
      }
    }
    set_partition_delay $partition [lindex $best 0] $estimate
    drop_partition_delay $partition
    lappend kept [list [$partition getName] [lindex $best 0] {*}[lindex $best 1]]
  }
  return $kept
}

# Before routing, the tap that feeds the buffer driving each partition's
# pin is chosen too. A later tap adds delay with the ratio of the top's own
# tree between the corners, a delay cell with that of a single cell, and
# the partition's flops need more at the fast corner than a cell gives.
# Every tap and cell is first judged from the arrivals alone, and the best
# few are then tried with parasitics estimated again. Needs tree_taps.
proc balance_partitions_with_taps {masters tries reach} {
  lassign [top_clock_means] top_late top_early
  set kept {}
  foreach partition [instances_of eq_channel] {
    set name [$partition getName]
    set options [delay_options $partition $masters 1 $top_late $top_early]
    set_partition_delay $partition {} 1

    # The buffer on the branch and the tap it hangs from
    set branch_net [[$partition findITerm $::env(URIAL_CLOCK)] getNet]
    set leaf {}
    foreach iterm [$branch_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set leaf [$iterm getInst]
      }
    }
    if {$leaf eq {} || [$leaf findITerm A] eq "NULL"} {
      error "balance: no buffer drives the clock pin of $name"
    }
    set leaf_input [$leaf findITerm A]
    set home [$leaf_input getNet]
    set home_pin [get_pins [$leaf getName]/A]
    set home_late [get_property $home_pin arrival_max_rise]
    set home_early [get_property $home_pin arrival_min_rise]
    lassign [$leaf getLocation] leaf_x leaf_y

    # Judged from arrivals
    set guesses {}
    foreach tap [tree_taps] {
      lassign $tap net late tap_x tap_y early
      if {$net eq $branch_net || abs($tap_x - $leaf_x) + abs($tap_y - $leaf_y) > $reach
          || [partition_clock_net $net]} {
        continue
      }
      set shift_slow [expr {($late - $home_late) / $::env(URIAL_LATE_DERATE)}]
      set shift_fast [expr {($early - $home_early) / $::env(URIAL_EARLY_DERATE)}]
      foreach option $options {
        lassign $option master imbalance
        lassign $imbalance slow fast
        set guess [list [expr {$slow + $shift_slow}] [expr {$fast + $shift_fast}]]
        lappend guesses [list [worse_corner $guess] $net $master $guess]
      }
    }
    set guesses [lsort -real -index 0 $guesses]

    # Tried
    set best {}
    foreach option $options {
      lassign $option master imbalance
      if {$best eq {} || [worse_corner $imbalance] < [worse_corner [lindex $best 2]]} {
        set best [list $home $master $imbalance]
      }
    }
    foreach guess [lrange $guesses 0 [expr {$tries - 1}]] {
      lassign $guess miss net master predicted
      $leaf_input disconnect
      $leaf_input connect $net
      set_partition_delay $partition $master 1
      set imbalance [partition_imbalance $partition $top_late $top_early]
      puts [format "balance %s tap %s %s: %.3f slow, %.3f fast, judged %.3f and %.3f" $name [$net getName] \
        [expr {$master eq {} ? "none" : $master}] {*}$imbalance {*}$predicted]
      if {[worse_corner $imbalance] < [worse_corner [lindex $best 2]]} {
        set best [list $net $master $imbalance]
      }
    }
    lassign $best net master imbalance
    $leaf_input disconnect
    $leaf_input connect $net
    set_partition_delay $partition $master 1
    drop_partition_delay $partition
    lappend kept [list $name [$net getName] $master {*}$imbalance]
  }
  return $kept
}
