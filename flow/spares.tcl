# ==========================================================================
# spares.tcl
# Spare cell groups for a metal-only ECO, placed after global placement
# ==========================================================================
#
# A level's placement script sources this file once its cells are globally
# placed and its chains stitched, and calls
#
#   spare_place_groups TARGETS AREA CLOCK_STOP REPORT
#   spare_join_chains CLOCK_STOP REPORT
#
# with TARGETS a list of {x y} points in database units, one for each
# group, and AREA the box {x0 y0 x1 y1} that every cell must stay in. Each
# group holds the cells of SPARE_GROUP_CELLS (master:count), with tie cells
# of SPARE_TIE_CELL, each driving at most SPARE_TIE_FANOUT inputs. Every
# gate input and the flop's data input are tied low; outputs stay open.
# The flop's clock joins the net of its domain's gated clock nearest to it:
# the clock net of the nearest functional flop, traced back through clock
# gates to CLOCK_STOP (an instance whose output ends the trace) or to a
# port. The tree is built later, so the flop becomes one more sink of it.
#
# The flop's pins in SPARE_FLOP_LIVE_PINS are left for spare_join_chains,
# which puts the flop into a scan chain of its own domain, ahead of the
# nearest chained flop of that domain, and gives it the scan enable of that
# flop and the reset that most flops of the domain take. The level repairs
# the new loads afterwards.
#
# Names: group NN has the instances spare_gNN_MASTER_K and spare_gNN_tie_K,
# and the tie nets spare_gNN_lo_K. The names are what the checks, the scan
# order and the integration notes go by. The flop's new output net is
# scan_INSTANCE_q.

# --------------------------------------------------------------------------
# Free row space
# --------------------------------------------------------------------------
# Occupied x ranges of each row, from the placed cells' boxes. Global
# placement leaves cells between rows, so a cell counts in every row that
# its box overlaps.
proc spare_row_occupancy {} {
  set block [ord::get_db_block]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
  }
  set rows [lsort -integer -index 0 $rows]
  set height [expr {[lindex $rows 0 1] - [lindex $rows 0 0]}]
  set base [lindex $rows 0 0]
  set used [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    set first [expr {max(0, ([$box yMin] - $base) / $height)}]
    set last [expr {([$box yMax] - 1 - $base) / $height}]
    for {set index $first} {$index <= $last} {incr index} {
      dict lappend used $index [list [$box xMin] [$box xMax]]
    }
  }
  return [list $rows $base $height $used]
}

# Free x ranges of one row, wider than width, inside the row's own extent
# and the area's
proc spare_free_ranges {occupancy index width area} {
  lassign $occupancy rows base height used
  if {$index < 0 || $index >= [llength $rows]} {
    return {}
  }
  lassign [lindex $rows $index] y0 y1 left right
  lassign $area area_x0 area_y0 area_x1 area_y1
  if {$y0 < $area_y0 || $y1 > $area_y1} {
    return {}
  }
  set left [expr {max($left, $area_x0)}]
  set right [expr {min($right, $area_x1)}]
  set taken {}
  if {[dict exists $used $index]} {
    set taken [lsort -integer -index 0 [dict get $used $index]]
  }
  set free {}
  set cursor $left
  foreach span $taken {
    lassign $span x0 x1
    set x0 [expr {min($x0, $right)}]
    if {$x0 - $cursor >= $width} {
      lappend free [list $cursor $x0]
    }
    set cursor [expr {max($cursor, $x1)}]
  }
  if {$right - $cursor >= $width} {
    lappend free [list $cursor $right]
  }
  return $free
}

# Nearest free place inside the area for a cell of the given width to the
# point, searched over the given number of rows either side. Returns
# {x y distance row}, or {} when no row holds the width.
proc spare_find_place {occupancy x y width reach_rows area} {
  lassign $occupancy rows base height used
  set centre [expr {($y - $base) / $height}]
  set best {}
  for {set step -$reach_rows} {$step <= $reach_rows} {incr step} {
    set index [expr {$centre + $step}]
    foreach range [spare_free_ranges $occupancy $index $width $area] {
      lassign $range x0 x1
      set place [expr {min(max($x - $width / 2, $x0), $x1 - $width)}]
      set row_y [lindex $rows $index 0]
      set distance [expr {abs($place + $width / 2 - $x) + abs($row_y - $y)}]
      if {$best eq {} || $distance < [lindex $best 2]} {
        set best [list $place $row_y $distance $index]
      }
    }
  }
  return $best
}

# Marks a placed cell's range as taken, so that the next cell looks past it
proc spare_take {occupancy_name index x0 x1} {
  upvar 1 $occupancy_name occupancy
  set used [lindex $occupancy 3]
  dict lappend used $index [list $x0 $x1]
  lset occupancy 3 $used
}

# --------------------------------------------------------------------------
# Clock
# --------------------------------------------------------------------------
proc spare_is_clock_gate {inst} {
  return [expr {[$inst findITerm GCLK] ne "NULL"}]
}

# The gated clock of a flop's domain: its clock net, traced back through
# clock gates until the stop instance's output or a net without a gate
# driver
proc spare_domain_clock {flop stop} {
  set net [[$flop findITerm CLK] getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {} || [$driver getName] eq $stop || ![spare_is_clock_gate $driver]} {
      return $net
    }
    set net [[$driver findITerm CLK] getNet]
  }
  error "clock of [$flop getName]: no domain net within 8 gates"
}

# Functional flops with their centres, spares left out
proc spare_functional_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]] || [$inst findITerm CLK] eq "NULL"
        || [$inst findITerm Q] eq "NULL" || [spare_is_clock_gate $inst]} {
      continue
    }
    if {[[$inst findITerm CLK] getNet] eq "NULL"} {
      continue
    }
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $flops
}

proc spare_nearest_flop {flops x y} {
  set best {}
  foreach flop $flops {
    lassign $flop inst fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$best eq {} || $distance < [lindex $best 1]} {
      set best [list $inst $distance]
    }
  }
  return [lindex $best 0]
}

# --------------------------------------------------------------------------
# Groups
# --------------------------------------------------------------------------
# Input pins of a master that go on a tie: supplies, the clock and a scan
# flop's live pins left out
proc spare_input_pins {master} {
  set scan [expr {[$master findMTerm SCD] ne "NULL"}]
  set pins {}
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT" || $name eq "CLK"
        || ($scan && $name in $::env(SPARE_FLOP_LIVE_PINS))} {
      continue
    }
    lappend pins $name
  }
  return $pins
}

proc spare_place_groups {targets area clock_stop report_file} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set occupancy [spare_row_occupancy]
  set flops [spare_functional_flops]
  set reach $::env(SPARE_REACH_ROWS)
  set spread [expr {round($::env(SPARE_REACH_UM) * [$block getDbUnitsPerMicron])}]
  set tie_master [$db findMaster $::env(SPARE_TIE_CELL)]
  if {$tie_master eq "NULL"} {
    error "spares: tie cell $::env(SPARE_TIE_CELL) not found"
  }
  set tie_output {}
  foreach mterm [$tie_master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
      set tie_output [$mterm getName]
    }
  }

  set report [open $report_file w]
  puts $report [format "%-6s %10s %10s %6s %6s  %s" group x_um y_um cells free clock]
  set units [$block getDbUnitsPerMicron]
  set group 0
  set total_free 0
  set total_cells 0
  foreach target $targets {
    lassign $target tx ty
    set prefix [format "spare_g%02d" $group]

    # Cells of the group, the flop first since it is the widest
    set cells {}
    foreach entry $::env(SPARE_GROUP_CELLS) {
      lassign [split $entry :] name count
      set master [$db findMaster $name]
      if {$master eq "NULL"} {
        error "spares: master $name not found"
      }
      for {set k 0} {$k < $count} {incr k} {
        lappend cells [list $master "${prefix}_${name}_$k"]
      }
    }
    set cells [lsort -decreasing -command {apply {{a b} {
      expr {[[lindex $a 0] getWidth] - [[lindex $b 0] getWidth]}}}} $cells]

    # Inputs to tie, and the ties for them
    set inputs 0
    foreach cell $cells {
      incr inputs [llength [spare_input_pins [lindex $cell 0]]]
    }
    set ties [expr {($inputs + $::env(SPARE_TIE_FANOUT) - 1) / $::env(SPARE_TIE_FANOUT)}]
    for {set k 0} {$k < $ties} {incr k} {
      lappend cells [list $tie_master "${prefix}_tie_$k"]
    }

    # Each cell goes to the nearest free range within reach of the point;
    # where there is none it goes to the point itself and detailed
    # placement makes room, so that the group stays together.
    set free 0
    set made {}
    foreach cell $cells {
      lassign $cell master name
      set inst [odb::dbInst_create $block $master $name]
      set width [$master getWidth]
      set place [spare_find_place $occupancy $tx $ty $width $reach $area]
      if {$place ne {} && [lindex $place 2] > $spread} {
        set place {}
      }
      if {$place ne {}} {
        lassign $place x y distance index
        spare_take occupancy $index $x [expr {$x + $width}]
        incr free
      } else {
        set x [expr {$tx - $width / 2}]
        set y $ty
      }
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      lappend made $inst
    }

    # Tie nets, each to at most the tie fanout
    set tie_insts {}
    foreach inst $made {
      if {[string match "${prefix}_tie_*" [$inst getName]]} {
        lappend tie_insts $inst
      }
    }
    set nets {}
    foreach tie $tie_insts {
      set net [odb::dbNet_create $block "${prefix}_lo_[llength $nets]"]
      [$tie findITerm $tie_output] connect $net
      lappend nets $net
    }
    set slot 0
    foreach inst $made {
      if {[string match "${prefix}_tie_*" [$inst getName]]} {
        continue
      }
      foreach pin [spare_input_pins [$inst getMaster]] {
        [$inst findITerm $pin] connect [lindex $nets [expr {$slot / $::env(SPARE_TIE_FANOUT)}]]
        incr slot
      }
    }

    # The flop's clock, from the nearest functional flop's domain
    set clock_names {}
    foreach inst $made {
      set clock [$inst findITerm CLK]
      if {$clock eq "NULL"} {
        continue
      }
      lassign [$inst getLocation] fx fy
      set near [spare_nearest_flop $flops $fx $fy]
      if {$near eq {}} {
        error "spares: no functional flop to take a clock from"
      }
      set net [spare_domain_clock $near $clock_stop]
      $clock connect $net
      lappend clock_names [$net getName]
    }

    # Gates and ties are kept from the repairs; the flop stays free, since
    # the tree builder stops on a flop that may not be touched.
    foreach inst $made {
      if {[$inst findITerm CLK] eq "NULL"} {
        $inst setDoNotTouch 1
      }
    }
    foreach net $nets {
      $net setDoNotTouch 1
    }

    puts $report [format "%-6s %10.2f %10.2f %6d %6d  %s" $prefix [expr {double($tx) / $units}] \
      [expr {double($ty) / $units}] [llength $made] $free [join $clock_names]]
    incr total_free $free
    incr total_cells [llength $made]
    incr group
  }
  puts $report "groups $group, cells $total_cells, placed in free row space $total_free"
  close $report
  puts "spares: $group groups, $total_cells cells, $total_free in free row space"
  global_connect
}

# --------------------------------------------------------------------------
# Scan
# --------------------------------------------------------------------------
# Buffers, and the inverter pairs that repair puts into reset and scan
# enable trees
proc spare_is_repeater {inst} {
  return [regexp {^sg13g2_(buf|dlygate|inv)} [[$inst getMaster] getName]]
}

proc spare_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return {}
}

# The net a signal starts on, ahead of the repair buffers and inverters
proc spare_net_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [spare_net_driver $net]
    if {[llength [$net getBTerms]] || $driver eq {} || ![spare_is_repeater $driver]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
  error "spares: more than 64 repeaters ahead of [$net getName]"
}

proc spare_net_constant {net} {
  set driver [spare_net_driver [spare_net_root $net]]
  return [expr {$driver ne {} && [string match sg13g2_tie* [[$driver getMaster] getName]]}]
}

# A flop whose reset a spare may take: one on a reset net, and no reset
# synchronizer stage, whose reset comes ahead of the test-mode bypass
proc spare_reset_source {inst} {
  set net [[$inst findITerm RESET_B] getNet]
  if {$net eq "NULL" || [spare_net_constant $net]} {
    return 0
  }
  foreach pattern $::env(SPARE_RESET_SKIP) {
    if {[string match $pattern [$inst getName]]} {
      return 0
    }
  }
  return 1
}

proc spare_join_chains {clock_stop report_file} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]

  # Functional scan flops with their domains and reset roots
  set flops {}
  set roots {}
  set resets {}
  foreach flop [spare_functional_flops] {
    set inst [lindex $flop 0]
    if {[$inst findITerm SCD] eq "NULL"} {
      continue
    }
    set domain [spare_domain_clock $inst $clock_stop]
    set root {}
    if {[spare_reset_source $inst]} {
      set net [[$inst findITerm RESET_B] getNet]
      if {![dict exists $roots $net]} {
        dict set roots $net [spare_net_root $net]
      }
      set root [dict get $roots $net]
      dict incr resets [list $domain $root]
    }
    lappend flops [concat $flop [list $domain $root]]
  }

  # A domain's reset is the one that most of its flops take. In the
  # partition that is the functional reset, not the core reset of the SRAM
  # interfaces, which runs on while BIST holds the functional one.
  set domain_reset {}
  dict for {pair count} $resets {
    lassign $pair domain root
    if {![dict exists $domain_reset $domain] || $count > [lindex [dict get $domain_reset $domain] 1]} {
      dict set domain_reset $domain [list $root $count]
    }
  }

  set report [open $report_file w]
  dict for {domain entry} $domain_reset {
    lassign $entry root count
    puts $report "domain [$domain getName]: reset [$root getName], taken by $count flops"
  }
  puts $report ""
  puts $report [format "%-34s %8s  %-50s %-28s %s" spare um "ahead of" "reset" "scan enable"]
  set joined 0
  foreach inst [$block getInsts] {
    if {![string match spare_g* [$inst getName]] || [$inst findITerm SCD] eq "NULL"} {
      continue
    }
    set name [$inst getName]
    set clock [[$inst findITerm CLK] getNet]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]

    if {![dict exists $domain_reset $clock]} {
      error "spares: no flop on [$clock getName] has a reset for $name"
    }
    set wanted [lindex [dict get $domain_reset $clock] 0]

    # Nearest flops of the same domain: the first on a chain, and the first
    # on the domain's reset
    set near {}
    foreach flop $flops {
      lassign $flop other fx fy domain root
      if {$domain eq $clock} {
        lappend near [list $other [expr {abs($fx - $x) + abs($fy - $y)}] $root]
      }
    }
    set successor {}
    set reset {}
    foreach entry [lsort -integer -index 1 $near] {
      lassign $entry other distance root
      if {$successor eq {} && [[$other findITerm SCD] getNet] ne "NULL"
          && [[$other findITerm SCE] getNet] ne "NULL"} {
        set successor $other
        set gap $distance
      }
      if {$reset eq {} && $root eq $wanted} {
        set reset $other
      }
      if {$successor ne {} && $reset ne {}} {
        break
      }
    }
    if {$successor eq {}} {
      error "spares: no chained flop on [$clock getName] for $name"
    }
    foreach pin $::env(SPARE_FLOP_LIVE_PINS) {
      if {[[$inst findITerm $pin] getNet] ne "NULL"} {
        error "spares: $name $pin is already connected"
      }
    }

    set reset_net [[$reset findITerm RESET_B] getNet]
    set enable_net [[$successor findITerm SCE] getNet]
    [$inst findITerm RESET_B] connect $reset_net
    [$inst findITerm SCE] connect $enable_net

    # The spare takes the successor's scan input and drives it in turn.
    set scan_in [$successor findITerm SCD]
    set source [$scan_in getNet]
    $scan_in disconnect
    [$inst findITerm SCD] connect $source
    set output [odb::dbNet_create $block "scan_${name}_q"]
    [$inst findITerm Q] connect $output
    $scan_in connect $output

    puts $report [format "%-34s %8.1f  %-50s %-28s %s" $name [expr {double($gap) / $units}] [$successor getName] \
      [[spare_net_root $reset_net] getName] [[spare_net_root $enable_net] getName]]
    incr joined
  }
  puts $report "spare flops joined to chains: $joined"
  close $report
  puts "spares: $joined flops joined to scan chains"
  return $joined
}

# --------------------------------------------------------------------------
# Targets
# --------------------------------------------------------------------------
# Centres of an even grid of count points over a box {x0 y0 x1 y1}, with
# as many columns as the box's shape asks
proc spare_grid_targets {box count} {
  lassign $box x0 y0 x1 y1
  set width [expr {double($x1 - $x0)}]
  set height [expr {double($y1 - $y0)}]
  set best {}
  for {set columns 1} {$columns <= $count} {incr columns} {
    if {$count % $columns} {
      continue
    }
    set rows [expr {$count / $columns}]
    set aspect [expr {abs(log(($width / $columns) / ($height / $rows)))}]
    if {$best eq {} || $aspect < [lindex $best 1]} {
      set best [list $columns $aspect]
    }
  }
  set columns [lindex $best 0]
  set rows [expr {$count / $columns}]
  set targets {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      lappend targets [list [expr {round($x0 + ($column + 0.5) * $width / $columns)}] \
                            [expr {round($y0 + ($row + 0.5) * $height / $rows)}]]
    }
  }
  return $targets
}

# Points beside a unit's registers: its flops sorted by x, split into count
# parts of equal size, and the median flop of each part
proc spare_unit_targets {prefix count} {
  set flops {}
  foreach flop [spare_functional_flops] {
    if {[string match "${prefix}*" [[lindex $flop 0] getName]]} {
      lappend flops $flop
    }
  }
  if {[llength $flops] < $count} {
    error "spares: unit $prefix has [llength $flops] flops for $count groups"
  }
  set flops [lsort -integer -index 1 $flops]
  set size [expr {[llength $flops] / $count}]
  set targets {}
  for {set part 0} {$part < $count} {incr part} {
    set slice [lrange $flops [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
    set slice [lsort -integer -index 2 $slice]
    set middle [lindex $slice [expr {[llength $slice] / 2}]]
    lappend targets [list [lindex [lsort -integer -index 1 $slice] [expr {[llength $slice] / 2}] 1] [lindex $middle 2]]
  }
  return $targets
}
