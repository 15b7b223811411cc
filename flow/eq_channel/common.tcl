# ==========================================================================
# common.tcl
# Shared loading, checking and saving of eq_channel stages
# ==========================================================================

set build $::env(EQ_CHANNEL_BUILD)
file mkdir $build/reports

proc read_libraries {} {
  read_lef $::env(CHANNEL_TECH_LEF)
  read_lef $::env(CHANNEL_CELL_LEF)
  foreach lef $::env(CHANNEL_MACRO_LEFS) {
    read_lef $lef
  }
  foreach lib $::env(CHANNEL_SLOW_LIBS) {
    read_liberty $lib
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
}

proc load_stage {name} {
  read_libraries
  read_db $::env(EQ_CHANNEL_BUILD)/$name.odb
  read_constraints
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
