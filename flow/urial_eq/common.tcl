# ==========================================================================
# common.tcl
# Shared loading and saving of urial_eq stages
# ==========================================================================

set build $::env(URIAL_BUILD)
file mkdir $build/reports

proc read_timing_views {} {
  foreach lib $::env(URIAL_SLOW_LIBS) {
    read_liberty $lib
  }
  read_liberty $::env(URIAL_CHANNEL_LIB)
}

# Unmatched objects only warn in read_sdc, so any such warning stops the
# stage here.
proc read_constraints {} {
  sta::redirect_string_begin
  set status [catch {read_sdc $::env(URIAL_SDC)} message]
  set log [sta::redirect_string_end]
  puts -nonewline $log
  if {$status} {
    error "constraints: $message"
  }
  set misses [regexp -all -line -inline {^.*(not found|matches nothing|no objects).*$} $log]
  if {[llength $misses]} {
    error "constraints match nothing: [join $misses {; }]"
  }
  source $::env(URIAL_RC_SETTINGS)
}

proc load_stage {name} {
  read_timing_views
  read_db $::env(URIAL_BUILD)/$name.odb
  read_constraints
}

proc save_stage {name} {
  write_db $::env(URIAL_BUILD)/$name.odb
  write_def $::env(URIAL_BUILD)/$name.def
}

proc instances_of {master {owner *}} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $owner* [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command compare_names $found]
}

# Outline of an instance from its master's size. The database's box of a
# partition instance ends at the view's obstructions.
proc outline_of {inst} {
  lassign [$inst getLocation] x y
  set master [$inst getMaster]
  return [list $x $y [expr {$x + [$master getWidth]}] [expr {$y + [$master getHeight]}]]
}

proc compare_names {a b} {
  return [string compare [$a getName] [$b getName]]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# Design rule repair that also reaches the nets of the test ports, which
# case analysis would leave with all their loads. The flow times the
# functional mode, so the ports return to 0.
proc repair_design_rules {args} {
  unset_case_analysis [get_ports $::env(URIAL_CASE_PORTS)]
  repair_design {*}$args
  set_case_analysis 0 [get_ports $::env(URIAL_CASE_PORTS)]
}

# Slow and fast corners, for the stages behind the clock tree
proc read_corner_views {} {
  define_corners slow fast
  foreach lib $::env(URIAL_SLOW_LIBS) {
    read_liberty -corner slow $lib
  }
  read_liberty -corner slow $::env(URIAL_CHANNEL_LIB)
  foreach lib $::env(URIAL_FAST_LIBS) {
    read_liberty -corner fast $lib
  }
  read_liberty -corner fast $::env(URIAL_CHANNEL_FAST_LIB)
}

proc load_routed_stage {name} {
  read_corner_views
  read_db $::env(URIAL_BUILD)/$name.odb
  set ::clock_tree_built 1
  read_constraints
  add_sram_hold_margin
}

# Extra hold margin at the output buffers' clock pins
proc add_sram_hold_margin {} {
  foreach sram [instances_of $::env(URIAL_BUFFER_MASTER) $::env(URIAL_BUFFER_OWNER)] {
    foreach pin $::env(URIAL_SRAM_CLOCK_PINS) {
      set_clock_uncertainty -hold $::env(URIAL_SRAM_HOLD_UNCERTAINTY) [get_pins "[$sram getName]/$pin"]
    }
  }
}

# Worst slack and total negative slack of each corner, one line each
proc report_corners {file} {
  set report [open $file w]
  puts $report [format "%-6s %10s %10s %10s %10s %8s" corner setup_wns setup_tns hold_wns hold_tns failing]
  foreach corner {slow fast} {
    set values {}
    set failing 0
    foreach delay {max min} {
      set worst {}
      foreach path [find_timing_paths -corner $corner -path_delay $delay -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq {} || $slack < $worst} {
          set worst $slack
        }
      }
      set total 0.0
      foreach path [find_timing_paths -corner $corner -path_delay $delay -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max 0] {
        set total [expr {$total + [get_property $path slack]}]
        incr failing
      }
      lappend values $worst $total
    }
    puts $report [format "%-6s %10.3f %10.3f %10.3f %10.3f %8d" $corner {*}$values $failing]
  }
  close $report
}

# Standard-cell utilization of the band rows, fill left out
proc report_utilization {file} {
  set block [ord::get_db_block]
  set row_area 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
  }
  set cell_area 0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} {
      continue
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    incr cells
  }
  set units [expr {double([[ord::get_db_tech] getDbUnitsPerMicron]) ** 2}]
  set report [open $file w]
  puts $report [format "standard cells   %d" $cells]
  puts $report [format "cell area        %.0f um2" [expr {$cell_area / $units}]]
  puts $report [format "row area         %.0f um2" [expr {$row_area / $units}]]
  puts $report [format "utilization      %.1f %%" [expr {100 * $cell_area / $row_area}]]
  close $report
}

# --------------------------------------------------------------------------
# Checks that stop a stage
# --------------------------------------------------------------------------
# An endpoint reached only from an asynchronous port under set_max_delay
# and a hold false path reads as unconstrained, though its setup is bound.
# Such endpoints are listed and let through, as are input ports that
# drive nothing. Any other stops the stage.
proc check_constrained {} {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
  set log [sta::redirect_string_end]
  puts -nonewline $log
  set open {}
  foreach line [split $log \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} {
      continue
    }
    set pins [get_pins -quiet $name]
    if {[llength $pins] == 1 && [llength [find_timing_paths -to $pins -path_delay max]]} {
      puts "setup bound only: $name"
      continue
    }
    set port [[ord::get_db_block] findBTerm $name]
    if {$port ne "NULL" && [$port getIoType] eq "INPUT" && ![llength [[$port getNet] getITerms]]} {
      puts "input without a load: $name"
      continue
    }
    lappend open $name
  }
  if {[llength $open] || [regexp -nocase {unclocked|no clock|loop} $log]} {
    error "timing setup is incomplete: [lrange $open 0 9]"
  }
}

proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set die [$block getDieArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isFixed]} {
      error "macro $name is not fixed"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] \
          || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      error "macro $name lies outside the die"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      error "macro $name is off the manufacturing grid"
    }
    foreach other $boxes {
      lassign $other other_name other_box
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        error "macros $name and $other_name overlap"
      }
    }
    lappend boxes [list $name $box]
  }
}

proc check_supply_pins {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  if {[llength $open]} {
    error "[llength $open] supply pins are unconnected, such as [lindex $open 0]"
  }
}
