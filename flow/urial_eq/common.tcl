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

proc compare_names {a b} {
  return [string compare [$a getName] [$b getName]]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# --------------------------------------------------------------------------
# Checks that stop a stage
# --------------------------------------------------------------------------
# An endpoint reached only from an asynchronous port under set_max_delay
# and a hold false path reads as unconstrained, though its setup is bound.
# Such endpoints are listed and let through. Any other stops the stage.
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
