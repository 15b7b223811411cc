# ==========================================================================
# common.tcl
# Shared loading, checking and saving of eq_channel stages
# ==========================================================================

set build $::env(EQ_CHANNEL_BUILD)
set channel_flow [file dirname [info script]]
file mkdir $build/reports

proc read_libraries {{corners slow}} {
  read_lef $::env(CHANNEL_TECH_LEF)
  read_lef $::env(CHANNEL_CELL_LEF)
  foreach lef $::env(CHANNEL_MACRO_LEFS) {
    read_lef $lef
  }
  if {[llength $corners] == 1} {
    foreach lib $::env(CHANNEL_[string toupper $corners]_LIBS) {
      read_liberty $lib
    }
    return
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib $::env(CHANNEL_[string toupper $corner]_LIBS) {
      read_liberty -corner $corner $lib
    }
  }
}

# Unmatched objects only warn in read_sdc, so the text is captured and any
# such warning stops the stage.
proc read_constraints {} {
  sta::redirect_string_begin
  set status [catch {read_sdc $::env(CHANNEL_SDC_FILE)} message]
  set log [sta::redirect_string_end]
  puts -nonewline $log
  if {$status} {
    error "constraints: $message"
  }
  set misses [regexp -all -line -inline {^.*(?:not found|does nothing|matches nothing|no objects).*$} $log]
  if {[llength $misses]} {
    error "constraints match nothing: [join $misses {; }]"
  }
  source $::env(CHANNEL_RC_SETTINGS)
  set_via_resistance
}

# The platform's RC settings give every via 2 ohm a cut, a tenth of the
# kit's value, which made the estimates and the extraction disagree on the
# SRAM clock branches by up to 0.15 ns. Both take the kit's values instead.
proc set_via_resistance {} {
  set tech [ord::get_db_tech]
  foreach {layer ohms} $::env(CHANNEL_VIA_RESISTANCE) {
    [$tech findLayer $layer] setResistance $ohms
    if {$layer ne "Cont"} {
      set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
    }
  }
}

proc load_stage {name {corners slow}} {
  read_libraries $corners
  read_db $::env(EQ_CHANNEL_BUILD)/$name.odb
  read_constraints
}

# Stages after the tree time the merged mode with propagated clocks, so
# that shift paths get hold repair and port budgets follow the tree.
proc load_built_stage {name} {
  set ::SIGNOFF_MODE $::env(CHANNEL_REPAIR_MODE)
  set ::clock_tree_built 1
  load_stage $name $::env(CHANNEL_CORNERS)
}

proc save_stage {name} {
  write_db $::env(EQ_CHANNEL_BUILD)/$name.odb
  write_def $::env(EQ_CHANNEL_BUILD)/$name.def
}

proc sram_instances {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return $found
}

# --------------------------------------------------------------------------
# Checks that stop a stage
# --------------------------------------------------------------------------
proc check_constrained {} {
  sta::redirect_string_begin
  set clean [check_setup -unconstrained_endpoints -no_clock -loops -generated_clocks]
  set log [sta::redirect_string_end]
  puts -nonewline $log
  if {!$clean || [regexp -nocase {unconstrained|unclocked|no clock|loop} $log]} {
    report_checks -unconstrained -format end -group_path_count 20
    error "timing setup is incomplete"
  }
}

proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    set llx [$box xMin]
    set lly [$box yMin]
    set urx [$box xMax]
    set ury [$box yMax]
    if {![$inst isFixed]} {
      error "macro $name is not fixed"
    }
    if {$llx < [$core xMin] || $lly < [$core yMin] || $urx > [$core xMax] || $ury > [$core yMax]} {
      error "macro $name lies outside the core"
    }
    if {$llx % $grid || $lly % $grid} {
      error "macro $name is off the manufacturing grid"
    }
    foreach other $boxes {
      lassign $other other_name ollx olly ourx oury
      if {$llx < $ourx && $ollx < $urx && $lly < $oury && $olly < $ury} {
        error "macros $name and $other_name overlap"
      }
    }
    lappend boxes [list $name $llx $lly $urx $ury]
  }
  if {![llength $boxes]} {
    error "no macro found"
  }
  puts "macros: [llength $boxes] fixed, inside the core, on grid, apart"
}

proc check_supplies {args} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
        incr open
        if {$open <= 10} {
          puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  if {$open} {
    error "$open supply pins are unconnected"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net {*}$args
  }
}

# --------------------------------------------------------------------------
# Timing summary
# --------------------------------------------------------------------------
proc report_timing_summary {stage} {
  set file $::env(EQ_CHANNEL_BUILD)/reports/$stage.timing.rpt
  report_tns > $file
  report_wns >> $file
  report_worst_slack -max >> $file
  report_worst_slack -min >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  report_checks -path_delay max -group_path_count $::env(CHANNEL_REPORT_PATHS) -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 3 >> $file
  report_checks -path_delay min -digits 3 >> $file
  report_design_area >> $file
  report_tns
  report_wns
}

# --------------------------------------------------------------------------
# Figures by corner
# --------------------------------------------------------------------------
proc report_corner_summary {stage} {
  set file $::env(EQ_CHANNEL_BUILD)/reports/$stage.corners.rpt
  set channel [open $file w]
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / pow([$block getDbUnitsPerMicron], 2)}]
  set cell_area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER" || [string match sg13g2_fill* [$master getName]]} {
      continue
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / pow([$block getDbUnitsPerMicron], 2)}]
    incr cells
  }
  puts $channel [format "%-12s %10.0f um2" "cell area" $cell_area]
  puts $channel [format "%-12s %10d" "cells" $cells]
  puts $channel [format "%-12s %10.1f %%" "utilization" [expr {100.0 * $cell_area / $core_area}]]
  foreach corner $::env(CHANNEL_CORNERS) {
    foreach min_max {max min} check {setup hold} {
      set worst [expr {1e9 * [sta::worst_slack_scene [sta::find_scene $corner] $min_max]}]
      set total [expr {1e9 * [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] $min_max]}]
      puts $channel [format "%-12s %-5s WNS %8.3f ns  TNS %10.3f ns" $corner $check $worst $total]
    }
  }
  close $channel
  set channel [open $file]
  puts -nonewline [read $channel]
  close $channel
}

# --------------------------------------------------------------------------
# SRAM clock lead
# --------------------------------------------------------------------------
proc sram_clock_pins {inst} {
  set pins {}
  foreach name $::env(CHANNEL_SRAM_CLOCK_PINS) {
    lappend pins [$inst findITerm $name]
  }
  return $pins
}

# Registers that face a macro: those that capture its read data and those
# that launch into its inputs, as their clock pins.
proc facing_clock_pins {inst} {
  set name [$inst getName]
  set outputs {}
  set inputs {}
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"
        || $pin in $::env(CHANNEL_SRAM_CLOCK_PINS)} {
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
    set capture [get_pins -quiet [get_full_name [get_property $end instance]]/CLK]
    if {[llength $capture]} {
      lappend clock_pins [get_full_name $capture]
    }
  }
  foreach start [get_fanin -to $inputs -startpoints_only] {
    if {[get_property $start is_register_clock]} {
      lappend clock_pins [get_full_name $start]
    }
  }
  return [lsort -unique $clock_pins]
}

# Lead of the macro clock over each facing register at the slow corner, as
# {count minimum mean maximum} in ns.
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

proc sram_macros {} {
  set found {}
  foreach master $::env(CHANNEL_SRAM_MASTERS) {
    lappend found {*}[sram_instances $master]
  }
  return $found
}

# Prints the lead table and returns the macros outside the window.
proc check_sram_leads {} {
  set low $::env(CHANNEL_SRAM_LEAD_MIN)
  set high $::env(CHANNEL_SRAM_LEAD_MAX)
  set misses {}
  puts [format "%-40s %6s %8s %8s %8s" macro flops min mean max]
  foreach inst [sram_macros] {
    lassign [sram_lead $inst] count least mean most
    puts [format "%-40s %6d %8.3f %8.3f %8.3f" [$inst getName] $count $least $mean $most]
    if {$least < $low || $most > $high} {
      lappend misses [$inst getName]
    }
  }
  return $misses
}

# --------------------------------------------------------------------------
# Detailed routing with antenna repair
# --------------------------------------------------------------------------
proc route_detail {report args} {
  set_routing_layers -signal $::env(CHANNEL_MIN_ROUTING_LAYER)-$::env(CHANNEL_MAX_ROUTING_LAYER) \
    -clock $::env(CHANNEL_MIN_CLOCK_LAYER)-$::env(CHANNEL_MAX_ROUTING_LAYER)
  detailed_route -output_drc $report -verbose 1 \
    -bottom_routing_layer $::env(CHANNEL_MIN_ROUTING_LAYER) -top_routing_layer $::env(CHANNEL_MAX_ROUTING_LAYER) {*}$args
}

# Diodes need free sites, so the fill is taken out around each repair.
proc route_antennas {report} {
  set rounds 0
  while {[check_antennas] && $rounds < $::env(CHANNEL_ANTENNA_ROUNDS)} {
    incr rounds
    remove_fillers
    repair_antennas $::env(CHANNEL_DIODE_CELL) -ratio_margin $::env(CHANNEL_ANTENNA_MARGIN)
    detailed_placement
    filler_placement $::env(CHANNEL_FILL_CELLS)
    global_connect
    route_detail $report
  }
}

# --------------------------------------------------------------------------
# Extraction
# --------------------------------------------------------------------------
# The router's own extraction put the SRAM clocks up to 0.6 ns earlier, and
# their lead over the flops 0.15 ns shorter, than sign-off does on the same
# layout. The design is therefore extracted from a DEF in a separate
# OpenROAD session, as sign-off does, and the SPEF read back.
proc extract_design {spef {def ""}} {
  set written [expr {$def eq ""}]
  if {$written} {
    set def [file rootname $spef].def
    write_def $def
  }
  set ::env(CHANNEL_EXTRACT_DEF) $def
  set ::env(CHANNEL_EXTRACT_SPEF) $spef
  exec $::env(CHANNEL_EXTRACT_TOOL) -threads $::env(CHANNEL_EXTRACT_THREADS) -no_splash -exit \
    [file join $::channel_flow extract.tcl] > [file rootname $spef].log 2>@1
  if {$written} {
    file delete $def
  }
  read_spef $spef
}

# --------------------------------------------------------------------------
# Area recovery
# --------------------------------------------------------------------------
# Cell area of the core as the utilization counts it: every placed cell but
# fill, macros included, in um2
proc placed_cell_area {} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER" || [string match sg13g2_fill* [$master getName]]} {
      continue
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
  }
  return $area
}

proc core_area {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  return [expr {double([$core dx]) * [$core dy] / pow([$block getDbUnitsPerMicron], 2)}]
}

# The next smaller drive of a cell's family (sg13g2_buf_8 to sg13g2_buf_4),
# or {} where there is none or it may not be used
proc smaller_master {name dont_use} {
  if {![regexp {^(.*_)(\d+)$} $name -> family drive]} {
    return {}
  }
  set db [ord::get_db]
  set master [$db findMaster $name]
  for {set smaller [expr {$drive - 1}]} {$smaller >= 1} {incr smaller -1} {
    set candidate $family$smaller
    if {$candidate in $dont_use} {
      continue
    }
    set other [$db findMaster $candidate]
    if {$other ne "NULL" && [$other getHeight] == [$master getHeight] && [$other getWidth] < [$master getWidth]} {
      return $other
    }
  }
  return {}
}

# Worst setup slack at the slow corner over a cell's pins, in ns
proc cell_setup_slack {name} {
  set worst 1e9
  foreach pin [get_pins -quiet $name/*] {
    if {[get_property $pin direction] eq "output"} {
      set slack [get_property $pin slack_max]
      if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

# Slew, capacitance and fanout limits broken anywhere, as one count
proc limit_violations {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]
                + [sta::max_fanout_violation_count]}]
}

# Candidates for one step down in drive: no macro, clock cell, cell that
# may not be touched or spare, as {instance smaller_master saving_um2}
proc downsizing_candidates {dont_use} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set candidates {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isDoNotTouch] || [string match spare_* $name]
        || [string match sg13g2_fill* [$master getName]]} {
      continue
    }
    set clock 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        set clock 1
      }
    }
    if {$clock || [llength [get_pins -quiet $name/GCLK]]} {
      continue
    }
    set smaller [smaller_master [$master getName] $dont_use]
    if {$smaller eq {}} {
      continue
    }
    set saving [expr {double([$master getWidth] - [$smaller getWidth]) * [$master getHeight] / $units / $units}]
    lappend candidates [list $inst $smaller $saving]
  }
  return [lsort -real -decreasing -index 2 $candidates]
}

# Downsizes cells whose setup slack at the slow corner stays at least the
# given floor, largest saving first, one drive step a pass, until the cell
# area reaches the target or a pass changes nothing. A swap is taken back
# when it costs the floor, worsens hold below zero or breaks a slew,
# capacitance or fanout limit. Returns {area_before area_after swaps}.
proc recover_area {target_area floor dont_use report_file} {
  set before [placed_cell_area]
  set area $before
  set report [open $report_file w]
  puts $report [format "cell area before %.1f um2, target %.1f um2, setup slack floor %.3f ns" \
    $before $target_area $floor]
  set ::recovered_cells {}
  set swaps 0
  set hold_floor [expr {min(0.0, [sta::worst_slack_cmd min])}]
  set limit_floor [limit_violations]
  for {set pass 1} {$area > $target_area} {incr pass} {
    set candidates [downsizing_candidates $dont_use]
    set pass_swaps 0
    set kept 0
    foreach candidate $candidates {
      if {$area <= $target_area} {
        break
      }
      lassign $candidate inst smaller saving
      set name [$inst getName]
      if {[cell_setup_slack $name] < $floor} {
        continue
      }
      set old [$inst getMaster]
      replace_cell [get_cells $name] [$smaller getName]
      if {[cell_setup_slack $name] < $floor || [sta::worst_slack_cmd min] < $hold_floor
          || [limit_violations] > $limit_floor} {
        replace_cell [get_cells $name] [$old getName]
        incr kept
        continue
      }
      set area [expr {$area - $saving}]
      lappend ::recovered_cells $inst
      incr pass_swaps
      puts $report [format "%-60s %-18s -> %-18s %6.2f um2" $name [$old getName] [$smaller getName] $saving]
    }
    puts $report [format "pass %d: %d candidates, %d downsized, %d taken back, cell area %.1f um2" \
      $pass [llength $candidates] $pass_swaps $kept $area]
    incr swaps $pass_swaps
    if {!$pass_swaps} {
      break
    }
  }
  set ::recovered_cells [lsort -unique $::recovered_cells]
  puts $report [format "cell area after %.1f um2, %d swaps on %d cells" $area $swaps [llength $::recovered_cells]]
  close $report
  return [list $before $area $swaps]
}

# --------------------------------------------------------------------------
# Spare groups
# --------------------------------------------------------------------------
proc spare_groups {} {
  set groups {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(spare_g\d+)_} [$inst getName] -> group]} {
      dict lappend groups $group $inst
    }
  }
  return $groups
}

# Centre of a group's cells in database units
proc spare_group_centre {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [$inst getLocation] ix iy
    incr x $ix
    incr y $iy
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# Closes the chain around a spare flop that is about to go: whatever its
# output drove (the next scan input, or the hold buffers ahead of it) moves
# to the net on its scan input. Returns the output net, which is then
# empty, or {} for a cell that is no chained flop.
proc unchain_spare_flop {inst} {
  set scan_in [$inst findITerm SCD]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
    return {}
  }
  set source [$scan_in getNet]
  set output [[$inst findITerm Q] getNet]
  if {$output eq "NULL"} {
    error "spares: [$inst getName] is on a chain but drives nothing"
  }
  if {[llength [$output getBTerms]]} {
    error "spares: [$inst getName] drives a port and cannot leave its chain"
  }
  set moved {}
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $inst} {
      continue
    }
    $iterm disconnect
    $iterm connect $source
    lappend moved "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  lappend ::spare_unchained [list [$inst getName] [$source getName] $moved]
  return $output
}

# Removes whole spare groups until the cell area reaches the target, each
# time the group nearest another, so that those left stay spread. A removed
# spare flop leaves its chain closed behind it. Returns the nets whose wires
# must be routed again.
proc remove_spare_groups {target_area minimum} {
  set nets {}
  set ::spare_unchained {}
  set groups [spare_groups]
  while {[placed_cell_area] > $target_area} {
    if {[dict size $groups] <= $minimum} {
      error "spares: [dict size $groups] groups left and the cell area still above the target"
    }
    set crowded {}
    dict for {group insts} $groups {
      lassign [spare_group_centre $insts] x y
      set nearest {}
      dict for {other others} $groups {
        if {$other eq $group} {
          continue
        }
        lassign [spare_group_centre $others] ox oy
        set distance [expr {abs($ox - $x) + abs($oy - $y)}]
        if {$nearest eq {} || $distance < $nearest} {
          set nearest $distance
        }
      }
      if {$crowded eq {} || $nearest < [lindex $crowded 1]} {
        set crowded [list $group $nearest]
      }
    }
    set group [lindex $crowded 0]
    foreach net [[ord::get_db_block] getNets] {
      if {[string match "${group}_*" [$net getName]]} {
        $net setDoNotTouch 0
      }
    }
    foreach inst [dict get $groups $group] {
      $inst setDoNotTouch 0
      set emptied [unchain_spare_flop $inst]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && $net ne $emptied && [$net getSigType] ni {POWER GROUND}
            && ![string match "${group}_*" [$net getName]]} {
          lappend nets $net
        }
      }
      odb::dbInst_destroy $inst
      if {$emptied ne {}} {
        odb::dbNet_destroy $emptied
      }
    }
    foreach net [[ord::get_db_block] getNets] {
      if {[string match "${group}_*" [$net getName]]} {
        odb::dbNet_destroy $net
      }
    }
    dict unset groups $group
    puts "spares: removed $group, [dict size $groups] groups left"
  }
  return [lsort -unique $nets]
}

# --------------------------------------------------------------------------
# Scan chains
# --------------------------------------------------------------------------
# Scan inputs and scan output ports that a net reaches through repair and
# hold buffers and the inverter pairs of repair, as {kind element} pairs
proc chain_successors {net} {
  set found {}
  set seen {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[string match "$::env(CHANNEL_SCAN_OUT)\\\[*" [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^sg13g2_(buf|dlygate|inv)} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm [expr {[$inst findITerm X] eq "NULL" ? "Y" : "X"}]] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      }
    }
  }
  return $found
}

# Traces every chain from its scan input port to its scan output port and
# writes the lengths and the place of each spare flop. A broken chain, or a
# scan flop on none, stops the stage.
proc report_scan_chains {file} {
  set block [ord::get_db_block]
  set on_chain {}
  set broken {}
  set spares {}
  set report [open $file w]
  puts $report [format "%-6s %6s %7s  %s" chain flops spares "last flop"]
  for {set chain 0} {$chain < $::env(CHANNEL_SCAN_CHAINS)} {incr chain} {
    set net [[$block findBTerm "$::env(CHANNEL_SCAN_IN)\[$chain\]"] getNet]
    set flops 0
    set spare_count 0
    set last {}
    set end {}
    while {$net ne "NULL"} {
      set next [chain_successors $net]
      if {[llength $next] != 1} {
        break
      }
      lassign [lindex $next 0] kind element
      if {$kind eq "port"} {
        set end $element
        break
      }
      set name [$element getName]
      if {[dict exists $on_chain $name]} {
        break
      }
      dict set on_chain $name $chain
      incr flops
      if {[string match spare_g* $name]} {
        incr spare_count
        lappend spares [list $name $chain $flops]
      }
      set last $name
      set net [[$element findITerm Q] getNet]
    }
    if {$end ne "$::env(CHANNEL_SCAN_OUT)\[$chain\]"} {
      lappend broken $chain
    }
    puts $report [format "%-6d %6d %7d  %s" $chain $flops $spare_count $last]
  }
  set missing {}
  set spare_flops 0
  foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL" || [$inst findITerm CLK] eq "NULL"} {
      continue
    }
    if {[string match spare_g* [$inst getName]]} {
      incr spare_flops
    }
    if {![dict exists $on_chain [$inst getName]]} {
      lappend missing [$inst getName]
    }
  }
  puts $report ""
  puts $report [format "%-34s %6s %9s" spare chain position]
  foreach spare [lsort -index 0 $spares] {
    puts $report [format "%-34s %6d %9d" {*}$spare]
  }
  puts $report "spare flops on chains: [llength $spares] of $spare_flops"
  close $report
  if {[llength $broken]} {
    error "scan: chains $broken do not reach their scan output"
  }
  if {[llength $missing]} {
    error "scan: [llength $missing] scan flops on no chain, such as [lindex $missing 0]"
  }
  puts "scan: every chain traced, [llength $spares] spare flops on them"
}

# --------------------------------------------------------------------------
# Tie cells
# --------------------------------------------------------------------------
# Placement gives almost every constant pin a tie cell of its own (292 tie
# cells for some 300 pins). Ties of one kind within the reach of each other
# are merged into one of them, up to the fanout, so that the spares can
# take their place. Returns {removed nets}, the nets to route again.
proc merge_tie_cells {masters fanout reach_um} {
  set block [ord::get_db_block]
  set reach [expr {round($reach_um * [$block getDbUnitsPerMicron])}]
  set removed 0
  set nets {}
  foreach name $masters {
    set ties {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq $name && ![string match spare_* [$inst getName]]
          && ![$inst isDoNotTouch]} {
        lassign [$inst getLocation] x y
        lappend ties [list $inst $x $y]
      }
    }
    set ties [lsort -integer -index 1 $ties]
    set gone {}
    foreach keeper $ties {
      lassign $keeper keep kx ky
      if {[dict exists $gone $keep]} {
        continue
      }
      set keep_net [tie_output_net $keep]
      if {$keep_net eq "NULL"} {
        continue
      }
      foreach other $ties {
        lassign $other inst x y
        if {$inst eq $keep || [dict exists $gone $inst] || abs($x - $kx) + abs($y - $ky) > $reach} {
          continue
        }
        set net [tie_output_net $inst]
        if {$net eq "NULL"} {
          continue
        }
        set loads [tie_loads $net]
        if {[llength [tie_loads $keep_net]] + [llength $loads] > $fanout || [$net getBTerms] ne ""} {
          continue
        }
        foreach iterm $loads {
          $iterm disconnect
          $iterm connect $keep_net
        }
        lappend nets $keep_net
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        dict set gone $inst 1
        incr removed
      }
    }
  }
  return [list $removed [lsort -unique $nets]]
}

proc tie_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc tie_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}
