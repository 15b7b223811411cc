# ==========================================================================
# bist_entry_timing.tcl
# Stream handshake falls at BIST entry, timed flat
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

set corner $::env(FLAT_CORNER)

# --------------------------------------------------------------------------
# Registers and their pins
# --------------------------------------------------------------------------

# Top-level registers of an RTL name, with the bit suffix of a bus if
# bits is set, and whatever suffix synthesis gave the cell
proc registers {name {bits 0}} {
  set pattern "^[regsub -all {[][$.\\^*+?(){}|]} $name {\\&}]"
  if {$bits} {
    append pattern {(\[[0-9]+\])?}
  }
  append pattern {(\$.*)?$}
  set found {}
  foreach cell [get_cells *] {
    if {[regexp $pattern [get_full_name $cell]] && [get_property $cell is_sequential]} {
      lappend found $cell
    }
  }
  return $found
}

proc cell_pin {cell name} {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] eq $name} {
      return $pin
    }
  }
  return {}
}

# --------------------------------------------------------------------------
# Figures of one reported path
# --------------------------------------------------------------------------

# {arrival edge budget pessimism slack startpoint} of the worst path, where
# edge is the capture clock's arrival at the port budgets' reference
# register and budget the period less uncertainty and output delay, or {}
proc port_path {args} {
  sta::redirect_string_begin
  report_checks -path_delay max -digits 4 {*}$args
  set text [sta::redirect_string_end]
  puts $text
  if {![regexp {(-?[0-9.]+)\s+data arrival time} $text -> arrival]} {
    return {}
  }
  regexp {(-?[0-9.]+)\s+slack} $text -> slack
  regexp {Startpoint: (\S+)} $text -> startpoint
  set latencies [regexp -all -inline {(-?[0-9.]+)\s+-?[0-9.]+\s+clock network delay} $text]
  set edges [regexp -all -inline {(-?[0-9.]+)\s+-?[0-9.]+\s+clock core_clk \(rise edge\)} $text]
  set edge [lindex $latencies end]
  set period [lindex $edges end]
  set uncertainty 0.0
  set pessimism 0.0
  set external 0.0
  regexp {(-?[0-9.]+)\s+-?[0-9.]+\s+clock uncertainty} $text -> uncertainty
  regexp {(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism} $text -> pessimism
  regexp {(-?[0-9.]+)\s+-?[0-9.]+\s+output external delay} $text -> external
  return [list [expr {$arrival - $edge}] $edge [expr {$period + $uncertainty + $external}] $pessimism $slack \
            $startpoint]
}

proc setup_path {args} {
  set path [lindex [find_timing_paths -path_delay max {*}$args] 0]
  if {$path eq ""} {
    return {}
  }
  report_checks -path_delay max -digits 4 {*}$args
  return [list [get_property $path slack] [get_full_name [get_property $path startpoint]]]
}

# --------------------------------------------------------------------------
# Sources of the entry condition
# --------------------------------------------------------------------------

set sources {}
foreach name $::env(ENTRY_SOURCES) {
  set found [registers $name 1]
  if {![llength $found]} {
    puts "ENTRY_MISSING $corner source $name"
  }
  set sources [concat $sources $found]
}
puts "ENTRY_SOURCES $corner [llength $sources] [lmap cell $sources {get_full_name $cell}]"

# --------------------------------------------------------------------------
# Into each port flop, and from it to its port
# --------------------------------------------------------------------------

set flops {}
foreach entry $::env(ENTRY_PORTS) {
  lassign [split $entry =] port name budget
  set cell [registers $name]
  if {[llength $cell] != 1} {
    puts "ENTRY_MISSING $corner flop $name"
    continue
  }
  dict set flops $port $cell
  puts "ENTRY_FLOP $corner $port [get_full_name $cell]"

  set data [cell_pin $cell D]
  if {[llength $sources] && $data ne {}} {
    set figures [setup_path -from $sources -to $data]
    if {[llength $figures]} {
      puts [format "ENTRY_SETUP %s %s %.4f %s" $corner $name {*}$figures]
    } else {
      puts "ENTRY_SETUP $corner $name none"
    }
  }

  set figures [port_path -from $cell -to [get_ports $port]]
  if {[llength $figures]} {
    puts [format "ENTRY_PORT %s %s %s %.4f %.4f %.4f %.4f %.4f" $corner $port $name {*}[lrange $figures 0 4]]
  } else {
    puts "ENTRY_PORT $corner $port $name none"
  }
}

# --------------------------------------------------------------------------
# Through the asynchronous clear
# --------------------------------------------------------------------------

# The clear's path from func_hold through the reset synchronizer, its tree
# and each port flop's clear to the port. The timer leaves clear-to-Q arcs
# out unless asked for them.
set ::sta_preset_clear_arcs_enabled 1
set hold [registers $::env(ENTRY_HOLD)]
if {[llength $hold] != 1} {
  puts "ENTRY_MISSING $corner hold $::env(ENTRY_HOLD)"
} else {
  dict for {port cell} $flops {
    set clear [cell_pin $cell RESET_B]
    set figures {}
    if {$clear ne {}} {
      set figures [port_path -from $hold -through $clear -to [get_ports $port]]
    }
    if {[llength $figures]} {
      puts [format "ENTRY_CLEAR %s %s %s %.4f %.4f %.4f %.4f %.4f" $corner $port [get_full_name $cell] \
        {*}[lrange $figures 0 4]]
    } else {
      puts "ENTRY_CLEAR $corner $port [get_full_name $cell] none"
    }
  }
}

# The same flops' clear from the core reset pin, which the reset runs of the
# testbench assert half a cycle before an edge
foreach {port cell} $flops {
  set clear [cell_pin $cell RESET_B]
  set arrival {}
  if {$clear ne {}} {
    sta::redirect_string_begin
    report_checks -path_delay max -digits 4 -unconstrained -from [get_ports core_rst_n] -through $clear \
      -to [get_ports $port]
    set text [sta::redirect_string_end]
    puts $text
    regexp {(-?[0-9.]+)\s+data arrival time} $text -> arrival
  }
  if {$arrival ne {}} {
    puts [format "ENTRY_RESET %s %s %s %.4f" $corner $port [get_full_name $cell] $arrival]
  } else {
    puts "ENTRY_RESET $corner $port [get_full_name $cell] none"
  }
}
