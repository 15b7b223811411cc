# ==========================================================================
# scan_stitch.tcl
# Scan chains of the top stitched by location
# ==========================================================================

set block [ord::get_db_block]

# Clock port of a register, traced back through buffers and clock gates
proc clock_root {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return {}
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver {}
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq {}} {
      return {}
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm A]
    }
    if {$iterm eq "NULL"} {
      return {}
    }
  }
}

# The buffer that synthesis put between a tie cell and a scan output is
# kept and fed from the chain instead.
proc drive_scan_out {bit net} {
  set port [[ord::get_db_block] findBTerm "$::env(URIAL_SCAN_OUT)\[$bit\]"]
  set port_net [$port getNet]
  if {$port_net eq $net} {
    return
  }
  foreach iterm [$port_net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set input [[$iterm getInst] findITerm A]
    set source [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    if {$source eq "NULL" || ![string match *tie* [constant_driver $source]]} {
      error "$::env(URIAL_SCAN_OUT)\[$bit\] is driven by logic, not by a tied buffer"
    }
    $input disconnect
    $input connect $net
    return
  }
  error "$::env(URIAL_SCAN_OUT)\[$bit\] has no driver"
}

proc constant_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[[$iterm getInst] getMaster] getName]
    }
  }
  return {}
}

proc output_net {flop} {
  set q [$flop findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan"]
    $q connect $net
  }
  return $net
}

# --------------------------------------------------------------------------
# Partition chains
# --------------------------------------------------------------------------
# Chain c of partition p runs from scan_in[4p + c] to scan_out[4p + c]. The
# inputs come wired from the netlist, and the outputs are joined here.
set joined 0
foreach partition [instances_of eq_channel] {
  for {set chain 0} {$chain < $::env(URIAL_CHANNEL_CHAINS)} {incr chain} {
    set input_net [[$partition findITerm "$::env(URIAL_SCAN_IN)\[$chain\]"] getNet]
    set port {}
    if {$input_net ne "NULL"} {
      foreach bterm [$input_net getBTerms] {
        set port [$bterm getName]
      }
    }
    if {![regexp "^$::env(URIAL_SCAN_IN)\\\[(\\d+)\\\]\$" $port -> bit]} {
      error "[$partition getName] $::env(URIAL_SCAN_IN)\[$chain\] is not wired to a scan input port"
    }
    set output_iterm [$partition findITerm "$::env(URIAL_SCAN_OUT)\[$chain\]"]
    set output [$output_iterm getNet]
    if {$output eq "NULL"} {
      set output [odb::dbNet_create $block "[$partition getName]_scan_out_$chain"]
      $output_iterm connect $output
    }
    drive_scan_out $bit $output
    incr joined
  }
}

# --------------------------------------------------------------------------
# Top chains
# --------------------------------------------------------------------------
set scan_masters {}
foreach pair $::env(URIAL_SCAN_FLOP_MAP) {
  lappend scan_masters [lindex [split $pair :] 1]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if {$root eq {}} {
    error "[$inst getName] has no clock port behind it"
  }
  lappend flops($root) $inst
}

foreach entry $::env(URIAL_SCAN_CHAINS) {
  lassign [split $entry :] clock bit
  lappend chain_bits($clock) $bit
}
foreach clock [array names flops] {
  if {![info exists chain_bits($clock)]} {
    error "[llength $flops($clock)] scan flops on $clock have no chain"
  }
}

set strip [dbu $::env(URIAL_SCAN_STRIP)]
set report [open $build/reports/scan_chains.txt w]
puts $report [format "%-8s %-10s %6s  %s" chain clock flops "first .. last"]
foreach clock [lsort [array names chain_bits]] {
  # West to east, an equal share of the clock's flops for each chain
  set ordered [lsort -integer -index 1 [lmap flop $flops($clock) {
    list $flop [lindex [$flop getLocation] 0] [lindex [$flop getLocation] 1]
  }]]
  set bits $chain_bits($clock)
  set share [expr {int(ceil(double([llength $ordered]) / [llength $bits]))}]
  set bottom [dbu 0]
  foreach entry $ordered {
    set y [lindex $entry 2]
    if {$bottom == 0 || $y < $bottom} {
      set bottom $y
    }
  }

  foreach bit $bits {
    set group [lrange $ordered 0 [expr {$share - 1}]]
    set ordered [lrange $ordered $share end]

    # Serpentine over horizontal strips
    set keyed {}
    foreach entry $group {
      lassign $entry flop x y
      set row [expr {($y - $bottom) / $strip}]
      lappend keyed [list $flop $row [expr {$row % 2 ? -$x : $x}]]
    }
    set chain [lmap entry [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {lindex $entry 0}]

    # A synchronizer's first stage never ends a chain
    while {[llength $chain] > 1 && [string match $::env(URIAL_SYNC_FIRST) [[lindex $chain end] getName]]} {
      set chain [linsert [lrange $chain 0 end-1] 0 [lindex $chain end]]
    }

    set port [$block findBTerm "$::env(URIAL_SCAN_IN)\[$bit\]"]
    set previous [$port getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "$::env(URIAL_SCAN_IN)\[$bit\]"]
      $port connect $previous
    }
    foreach flop $chain {
      set data [$flop findITerm SCD]
      $data disconnect
      $data connect $previous
      set previous [output_net $flop]
    }
    drive_scan_out $bit $previous
    puts $report [format "%-8s %-10s %6d  %s .. %s" $bit $clock [llength $chain] \
      [[lindex $chain 0] getName] [[lindex $chain end] getName]]
  }
}
puts $report "partition chains joined: $joined"
close $report
