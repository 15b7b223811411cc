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
# figures come from the files shipped with its views, measured with the
# same buffer driving its pin.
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

# The buffer that drives a partition's clock pin
proc partition_driver {partition} {
  set net [[$partition findITerm $::env(URIAL_CLOCK)] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[$inst findITerm A] eq "NULL"} {
        error "balance: [$inst getName] drives the clock of [$partition getName] and is no buffer"
      }
      return $inst
    }
  }
  error "balance: nothing drives the clock of [$partition getName]"
}

# Delay cells at a partition's pin, nearest the tap first
proc delay_cell_name {partition index} {
  set name [$partition getName]_clock_delay
  return [expr {$index == 0 ? $name : "${name}_[expr {$index + 1}]"}]
}

# The net that feeds the driver, back through the delay cells in use
proc partition_tap {partition} {
  set block [ord::get_db_block]
  set net [[[partition_driver $partition] findITerm A] getNet]
  for {set index $::delay_chain_max} {$index >= 0} {incr index -1} {
    set cell [$block findInst [delay_cell_name $partition $index]]
    if {$cell ne "NULL" && $net eq [[$cell findITerm X] getNet]} {
      set net [[$cell findITerm A] getNet]
    }
  }
  return $net
}

# Feeds the driver from the tap through a chain of delay cells of the
# given masters, or straight for {}. Cells are made on first use, stacked
# above the driver, and a cell left out of the chain is disconnected.
set ::delay_chain_max 1
proc set_partition_delay {partition tap masters estimate} {
  set block [ord::get_db_block]
  set driver [partition_driver $partition]
  set input [$driver findITerm A]
  lassign [$driver getLocation] x y
  set feed $tap
  set index 0
  foreach master $masters {
    set name [delay_cell_name $partition $index]
    set cell [$block findInst $name]
    if {$cell eq "NULL"} {
      set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
      $cell setLocation $x [expr {$y + ($index + 1) * [[$cell getMaster] getHeight]}]
      $cell setPlacementStatus PLACED
      set delay_net [odb::dbNet_create $block ${name}_clk]
      $delay_net setSigType CLOCK
      [$cell findITerm X] connect $delay_net
    }
    set cell_input [$cell findITerm A]
    if {[$cell_input getNet] ne $feed} {
      if {[$cell_input getNet] ne "NULL"} {
        $cell_input disconnect
      }
      $cell_input connect $feed
    }
    if {[[$cell getMaster] getName] ne $master} {
      replace_cell [get_cells $name] $master
    }
    set feed [[$cell findITerm X] getNet]
    incr index
  }
  for {} {$index <= $::delay_chain_max} {incr index} {
    set cell [$block findInst [delay_cell_name $partition $index]]
    if {$cell ne "NULL" && [[$cell findITerm A] getNet] ne "NULL"} {
      [$cell findITerm A] disconnect
    }
  }
  if {[$input getNet] ne $feed} {
    $input disconnect
    $input connect $feed
  }
  if {$estimate} {
    estimate_parasitics -placement
  }
}

# Takes out the delay cells that the chain does not use
proc drop_partition_delay {partition} {
  set block [ord::get_db_block]
  for {set index 0} {$index <= $::delay_chain_max} {incr index} {
    set cell [$block findInst [delay_cell_name $partition $index]]
    if {$cell ne "NULL" && [[$cell findITerm A] getNet] eq "NULL"} {
      set delay_net [[$cell findITerm X] getNet]
      odb::dbInst_destroy $cell
      odb::dbNet_destroy $delay_net
    }
  }
}

# Chains of one cell, then of two, the slower cell nearer the tap
proc delay_chains {masters} {
  set chains [lmap master $masters {list $master}]
  for {set first 0} {$first < [llength $masters]} {incr first} {
    for {set second 0} {$second <= $first} {incr second} {
      lappend chains [list [lindex $masters $first] [lindex $masters $second]]
    }
  }
  return $chains
}

# Imbalance of each delay option on one tap, none first, as
# {master {slow fast}}
proc delay_options {partition tap masters estimate top_late top_early} {
  set options {}
  foreach chain [concat [list {}] $masters] {
    set_partition_delay $partition $tap $chain $estimate
    set imbalance [partition_imbalance $partition $top_late $top_early]
    puts [format "balance %s %s %s: %.3f slow, %.3f fast" [$partition getName] [$tap getName] \
      [chain_label $chain] {*}$imbalance]
    lappend options [list $chain $imbalance]
  }
  return $options
}

proc chain_label {chain} {
  return [expr {[llength $chain] ? [join $chain +] : "none"}]
}

proc best_option {options} {
  set best {}
  foreach option $options {
    if {$best eq {} || [worse_corner [lindex $option 1]] < [worse_corner [lindex $best 1]]} {
      set best $option
    }
  }
  return $best
}

# On extracted wires each partition's delay is chosen again on the tap
# chosen before routing, from chains of one or two cells, since one cell
# steps by up to 0.3 ns there. Returns {partition chain slow fast} for
# each, chain {} where none is kept.
proc balance_partitions {masters estimate} {
  lassign [top_clock_means] top_late top_early
  set kept {}
  foreach partition [instances_of eq_channel] {
    set tap [partition_tap $partition]
    set best [best_option [delay_options $partition $tap [delay_chains $masters] $estimate $top_late $top_early]]
    set_partition_delay $partition $tap [lindex $best 0] $estimate
    drop_partition_delay $partition
    lappend kept [list [$partition getName] [lindex $best 0] {*}[lindex $best 1]]
  }
  return $kept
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

# Before routing, the tap that feeds each partition's driver is chosen too,
# and the driver takes the master that the partition's figures assume. A
# later tap adds delay with the ratio of the top's own tree between the
# corners, a delay cell with that of a single cell. Every tap and cell is
# first judged from the arrivals alone, and the best few are then tried
# with parasitics estimated again. Needs tree_taps.
proc balance_partitions_with_taps {masters tries reach} {
  lassign [top_clock_means] top_late top_early
  set kept {}
  foreach partition [instances_of eq_channel] {
    set name [$partition getName]
    set driver [partition_driver $partition]
    if {[[$driver getMaster] getName] ne $::env(URIAL_PARTITION_CLOCK_DRIVER)} {
      replace_cell [get_cells [$driver getName]] $::env(URIAL_PARTITION_CLOCK_DRIVER)
    }
    set home [partition_tap $partition]
    set options [delay_options $partition $home $masters 1 $top_late $top_early]
    set_partition_delay $partition $home {} 1

    set driver_pin [get_pins [$driver getName]/A]
    set home_late [get_property $driver_pin arrival_max_rise]
    set home_early [get_property $driver_pin arrival_min_rise]
    lassign [$driver getLocation] driver_x driver_y

    # Judged from arrivals
    set guesses {}
    foreach tap [tree_taps] {
      lassign $tap net late tap_x tap_y early
      if {$net eq $home || abs($tap_x - $driver_x) + abs($tap_y - $driver_y) > $reach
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
    set best [best_option $options]
    set best [list $home {*}$best]
    foreach guess [lrange $guesses 0 [expr {$tries - 1}]] {
      lassign $guess miss net master predicted
      set_partition_delay $partition $net $master 1
      set imbalance [partition_imbalance $partition $top_late $top_early]
      puts [format "balance %s tap %s %s: %.3f slow, %.3f fast, judged %.3f and %.3f" $name [$net getName] \
        [expr {$master eq {} ? "none" : $master}] {*}$imbalance {*}$predicted]
      if {[worse_corner $imbalance] < [worse_corner [lindex $best 2]]} {
        set best [list $net $master $imbalance]
      }
    }
    lassign $best net master imbalance
    set_partition_delay $partition $net $master 1
    drop_partition_delay $partition
    lappend kept [list $name [$net getName] $master {*}$imbalance]
  }
  return $kept
}
