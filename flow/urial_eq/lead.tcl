# ==========================================================================
# lead.tcl
# Output buffer clock lead over the facing flops
# ==========================================================================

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

# The cell driving a buffer's clock pins
proc branch_driver {inst} {
  set clock [[lindex [sram_clock_pins $inst] 0] getNet]
  foreach iterm [$clock getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "no cell drives the clock of [$inst getName]"
}

# Room of a buffer's lead in the window, the least distance to either edge.
# A lead within the guard of the window's upper limit ranks below every
# other, since routing the new cell can lengthen it a little.
proc lead_room {inst low high} {
  lassign [sram_lead $inst] count least mean most
  set room [expr {min($least - $low, $high - $most)}]
  if {$most > $::env(CHANNEL_SRAM_LEAD_MAX) - $::env(URIAL_SRAM_TRIM_GUARD)} {
    set room [expr {$room - 1.0}]
  }
  return [list $room $least $most]
}

# Delays each output buffer's clock by one cell of the list, placed at its
# clock pins, where that centres the lead in the window better than none.
# The branch is aimed early, so that on extracted wires the lead is long
# and only delay needs adding. Returns {buffer cell} pairs, cell {} where
# none was added.
proc trim_branches {low high masters} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set kept {}
  set index 0
  foreach inst [output_buffers] {
    lassign [lead_room $inst $low $high] room least most
    puts [format "trim %s none: lead %.3f to %.3f ns" [$inst getName] $least $most]
    set best [list {} $room]

    set branch_net [[lindex [sram_clock_pins $inst] 0] getNet]
    set name "sram_trim_$index"
    set cell [odb::dbInst_create $block [$db findMaster [lindex $masters 0]] $name]
    set box [[lindex [sram_clock_pins $inst] 0] getBBox]
    set height [[$cell getMaster] getHeight]
    set halo [expr {round($::env(URIAL_BUFFER_HALO) * [$block getDbUnitsPerMicron])}]
    $cell setLocation [$box xMin] [expr {[[$inst getBBox] yMin] - $halo - 2 * $height}]
    $cell setPlacementStatus PLACED
    set trim_net [odb::dbNet_create $block "${name}_clk"]
    $trim_net setSigType CLOCK
    foreach iterm [sram_clock_pins $inst] {
      $iterm disconnect
      $iterm connect $trim_net
    }
    [$cell findITerm A] connect $branch_net
    [$cell findITerm X] connect $trim_net
    foreach master $masters {
      replace_cell [get_cells $name] $master
      lassign [lead_room $inst $low $high] room least most
      puts [format "trim %s %s: lead %.3f to %.3f ns" [$inst getName] $master $least $most]
      if {$room > [lindex $best 1]} {
        set best [list $master $room]
      }
    }
    if {[lindex $best 0] eq {}} {
      foreach iterm [sram_clock_pins $inst] {
        $iterm disconnect
        $iterm connect $branch_net
      }
      odb::dbInst_destroy $cell
      odb::dbNet_destroy $trim_net
    } else {
      replace_cell [get_cells $name] [lindex $best 0]
    }
    lappend kept [$inst getName] [lindex $best 0]
    incr index
  }
  return $kept
}
