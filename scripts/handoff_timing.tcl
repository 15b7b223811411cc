# ==========================================================================
# handoff_timing.tcl
# Port slacks of one level, mode and corner
# ==========================================================================

foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)

# The parasitics come before the constraints, because the committed SDC
# picks its reference pins from the clock arrivals while it is read.
read_spef $::env(HANDOFF_SPEF)

# Only the committed SDC gets the mode and the built tree. A hand-off SDC
# is read as an integrator reads it, with neither.
if {$::env(HANDOFF_MODE) ne ""} {
  set ::SIGNOFF_MODE $::env(HANDOFF_MODE)
  set ::clock_tree_built 1
}

sta::redirect_string_begin
set status [catch {read_sdc $::env(HANDOFF_SDC)} message]
set log [sta::redirect_string_end]
foreach line [split $log \n] {
  if {[string trim $line] ne ""} {
    puts "SDC $line"
  }
}
if {$status} {
  puts "SDC error: $message"
  exit 1
}
puts "PROCEDURE [expr {[llength [info commands at_mean_arrival]] ? {loaded} : {absent}}]"

# Constraints as read
write_sdc $::env(HANDOFF_WRITTEN)

if {!$::env(HANDOFF_SLACKS)} {
  puts "DONE"
  exit 0
}

# --------------------------------------------------------------------------
# Slacks
# --------------------------------------------------------------------------

proc worst_of {paths} {
  set worst none
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "none" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc figure {command} {
  sta::redirect_string_begin
  {*}$command
  set text [string trim [sta::redirect_string_end]]
  if {[regexp {(-?[0-9.]+(?:e[-+]?[0-9]+)?)$} $text -> value]} {
    return $value
  }
  if {[regexp -nocase {no paths|inf} $text]} {
    return none
  }
  error "no figure in: $text"
}

puts "WORST setup [figure {report_worst_slack -max -digits 6}] hold [figure {report_worst_slack -min -digits 6}]"

# A port's worst path starts at an input and ends at an output.
foreach port [lsort -dictionary [lmap object [get_ports *] {get_full_name $object}]] {
  set object [get_ports $port]
  set direction [get_property $object direction]
  set ends [expr {$direction eq "input" ? "-from" : "-to"}]
  set slacks {}
  foreach delay {max min} {
    lappend slacks [worst_of [find_timing_paths $ends $object -path_delay $delay -group_path_count 1 \
                                -endpoint_path_count 1]]
  }
  puts "PORT $port $direction [join $slacks { }]"
}
puts "DONE"
