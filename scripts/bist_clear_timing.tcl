# ==========================================================================
# bist_clear_timing.tcl
# Functional clear at BIST entry into every endpoint
# ==========================================================================

foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_CHANNEL_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design urial_eq

set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)

read_spef $::env(FLAT_TOP_SPEF)
foreach instance {u_chan0 u_chan1 u_chan2 u_chan3} {
  read_spef -path $instance $::env(FLAT_CHANNEL_SPEF)
}

# The clear reaches the endpoints only through clear-to-Q arcs, which the
# timer leaves out unless asked for them.
set ::sta_preset_clear_arcs_enabled 1

set corner $::env(FLAT_CORNER)

# --------------------------------------------------------------------------
# Start and reset trees
# --------------------------------------------------------------------------

# Output or clock pin of the one register of an RTL name, whatever suffix
# synthesis gave the cell
proc register_pin {name pin} {
  set pattern "^[regsub -all {[][$.\\^*+?(){}|]} $name {\\&}](\\$.*)?$"
  set found {}
  foreach cell [get_cells *] {
    if {[get_property $cell is_sequential] && [regexp $pattern [get_full_name $cell]]} {
      lappend found $cell
    }
  }
  if {[llength $found] != 1} {
    puts "CLEAR_MISSING $::corner register $name"
    return {}
  }
  return [get_pins -of_objects $found -filter "lib_pin_name == $pin"]
}

set hold_clock [register_pin $::env(CLEAR_HOLD) CLK]
set hold_output [register_pin $::env(CLEAR_HOLD) Q]
set sync_outputs {}
foreach stage $::env(CLEAR_SYNC_STAGES) {
  lappend sync_outputs {*}[register_pin $stage Q]
}

# Flops cleared by each reset tree, as the timer's fanout of the
# synchronizer's last stage finds them
foreach {tree stage} $::env(CLEAR_TREES) {
  set output [register_pin $stage Q]
  if {$output eq {}} {
    continue
  }
  set count 0
  foreach pin [get_fanout -from $output -endpoints_only -flat] {
    if {[get_property $pin lib_pin_name] eq "RESET_B"} {
      puts "CLEAR_TREE $corner $tree [get_full_name [get_property $pin instance]]"
      incr count
    }
  }
  puts "CLEAR_TREE_COUNT $corner $tree $count"
}

if {$hold_clock eq {} || $hold_output eq {} || [llength $sync_outputs] != [llength $::env(CLEAR_SYNC_STAGES)]} {
  puts "CLEAR_STOP $corner"
  return
}

puts [format "CLEAR_LAUNCH %s %s %.4f %.4f" $corner [get_full_name $hold_output] \
  [get_property $hold_clock arrival_max_rise] [get_property $hold_clock arrival_min_rise]]

# --------------------------------------------------------------------------
# Endpoints of the clear
# --------------------------------------------------------------------------

# Kind of an endpoint pin: port, sram, gate, clear (a flop's own clear
# input) or flop
proc endpoint_kind {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  set cell [get_property $pin instance]
  if {[get_property $cell is_macro] || [get_property $cell is_memory] || [string match RM_* [get_property $cell ref_name]]} {
    return sram
  }
  if {[get_property $cell is_clock_gate]} {
    lappend ::clear_gates $cell
    return gate
  }
  if {[get_property $pin lib_pin_name] eq "RESET_B"} {
    return clear
  }
  return flop
}

proc figure {value} {
  if {[string is double -strict $value] && $value == $value} {
    return [format "%.4f" $value]
  }
  return nan
}

proc endpoint_clock_arrival {path side} {
  set pin [get_property $path endpoint_clock_pin]
  if {$pin eq "" || [get_property [get_property $path endpoint] is_port]} {
    return nan
  }
  return [get_property $pin arrival_${side}_rise]
}

# The last flop clear that the path passes and the clear's arrival there
proc path_clear {path} {
  set via {}
  set arrival nan
  foreach point [get_property $path points] {
    if {[catch {get_property $point pin} pin] || $pin eq ""} {
      continue
    }
    if {![get_property $pin is_port] && [get_property $pin lib_pin_name] eq "RESET_B"} {
      set via [get_full_name [get_property $pin instance]]
      set arrival [get_property $point arrival]
    }
  }
  return [list $via $arrival]
}

# Case values that hold from E to E+1 alone. They are set for the setup
# paths into E+1 only, since at the hold of E they have not yet taken effect.
# A pin is named as INSTANCE/PIN or as REGISTER:PIN by the RTL name.
set entry_cases {}
if {[info exists ::env(CLEAR_ENTRY_CASES)]} {
  foreach {name value} $::env(CLEAR_ENTRY_CASES) {
    if {[regexp {^([^/]*):(\w+)$} $name -> register lib_pin]} {
      set pin [register_pin $register $lib_pin]
    } else {
      set pin [get_pins -quiet $name]
    }
    if {[llength $pin] != 1} {
      puts "CLEAR_MISSING $corner case pin $name"
      continue
    }
    lappend entry_cases $pin $value
    puts "CLEAR_CASE $corner [get_full_name $pin] $value"
  }
}

set clear_gates {}
set limit 1000000
foreach side {max min} {
  foreach {pin value} $entry_cases {
    if {$side eq "max"} {
      set_case_analysis $value $pin
    } else {
      unset_case_analysis $pin
    }
  }
  set paths [find_timing_paths -path_delay $side -from $hold_output -through $sync_outputs \
               -group_path_count $limit -endpoint_path_count 1 -unique_paths_to_endpoint]
  puts "CLEAR_PATHS $corner $side [llength $paths]"
  foreach path $paths {
    set pin [get_property $path endpoint]
    set kind [endpoint_kind $pin]
    set master port
    if {$kind ne "port"} {
      set master [get_property [get_property $pin instance] ref_name]
    }
    lassign [path_clear $path] via clear
    set clock_side [expr {$side eq "max" ? "min" : "max"}]
    puts "CLEAR_END $corner $side $kind [get_full_name $pin] $master [figure [get_property $path slack]]\
 [figure [get_property $path arrival]] [figure [endpoint_clock_arrival $path $clock_side]] [figure $clear]\
 [expr {$via eq {} ? {none} : $via}]"
  }
}

# Every endpoint in the fanout of the cleared flops' outputs, whether timed
# or not, so that an endpoint the paths miss shows up
set cleared $sync_outputs
foreach pin [get_fanout -from $sync_outputs -flat -endpoints_only] {
  if {![get_property $pin is_port] && [get_property $pin lib_pin_name] eq "RESET_B"} {
    lappend cleared {*}[get_pins -of_objects [get_property $pin instance] -filter "direction == output"]
  }
}
set fanout 0
foreach pin [get_fanout -from $cleared -flat -endpoints_only] {
  set master port
  if {![get_property $pin is_port]} {
    set master [get_property [get_property $pin instance] ref_name]
  }
  puts "CLEAR_FANOUT $corner [get_full_name $pin] $master"
  incr fanout
}
puts "CLEAR_FANOUT_COUNT $corner [llength $cleared] $fanout"

# --------------------------------------------------------------------------
# Sinks of the clock gates that the clear reaches
# --------------------------------------------------------------------------

# Clock pins that a gate's output reaches through buffers, inverters and
# further gates
proc gate_sinks {cell} {
  set sinks {}
  set pending [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set instance [get_property $load instance]
      if {[get_property $instance is_hierarchical]} {
        set inner [get_nets -quiet [get_full_name $load]]
        if {![llength $inner]} {
          puts "CLEAR_MISSING $::corner net [get_full_name $load]"
        }
        lappend pending {*}$inner
        continue
      }
      if {[get_property $instance is_buffer] || [get_property $instance is_inverter]} {
        lappend pending {*}[get_nets -of_objects [get_pins -of_objects $instance -filter "direction == output"]]
      } elseif {[get_property $instance is_clock_gate] && [get_property $load lib_pin_name] eq "CLK"} {
        lappend sinks $load
        lappend pending {*}[get_nets -of_objects [get_pins -of_objects $instance -filter "direction == output"]]
      } else {
        lappend sinks $load
      }
    }
  }
  return $sinks
}

foreach cell [lsort -unique $::clear_gates] {
  foreach sink [gate_sinks $cell] {
    puts "CLEAR_GATED $corner [get_full_name $cell] [get_full_name $sink] [get_property [get_property $sink instance] ref_name]"
  }
}
puts "CLEAR_DONE $corner"
