# ==========================================================================
# clock_mean.tcl
# Mean clock arrival of a level's flops
# ==========================================================================

# Clock pins of the rising-edge flops of a clock whose names start with the
# prefix and with none of the excluded prefixes. Macros and clock gates are
# no sinks of the tree, and the registers that drive the enable of a root
# gate (an instance name under the prefix) run on the ungated clock, so
# they are left out too.
proc clock_mean_pins {clock prefix {excluded {}} {root_gate {}}} {
  set skip {}
  if {$root_gate ne {}} {
    set gate [get_cells -quiet $prefix$root_gate]
    if {![llength $gate]} {
      error "clock mean: no root gate $prefix$root_gate"
    }
    set enable [get_pins -quiet $prefix$root_gate/GATE]
    if {![llength $enable]} {
      error "clock mean: root gate $prefix$root_gate has no GATE pin"
    }
    foreach start [get_fanin -to $enable -startpoints_only -flat] {
      if {![get_property $start is_port]} {
        lappend skip [get_full_name $start]
      }
    }
  }
  set pins {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    set cell [get_property $pin instance]
    if {![string match $prefix* $name] || $name in $skip || [get_property $cell is_macro]} {
      continue
    }
    set out_of_level 0
    foreach other $excluded {
      if {[string match $other* $name]} {
        set out_of_level 1
      }
    }
    set gates_clock 0
    foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
      if {[sta::is_clock $output]} {
        set gates_clock 1
      }
    }
    if {!$out_of_level && !$gates_clock} {
      lappend pins $pin
    }
  }
  return $pins
}

# {count early_mean late_mean least most} of the pins' rise arrivals in ns.
# With one corner loaded, early and late are that corner's; with slow and
# fast loaded, late is the slow corner's and early the fast corner's.
proc clock_mean_figures {pins} {
  if {![llength $pins]} {
    error "clock mean: no flops"
  }
  set early 0.0
  set late 0.0
  set least {}
  set most {}
  foreach pin $pins {
    set low [get_property $pin arrival_min_rise]
    set high [get_property $pin arrival_max_rise]
    set early [expr {$early + $low}]
    set late [expr {$late + $high}]
    if {$least eq {} || $low < $least} {
      set least $low
    }
    if {$most eq {} || $high > $most} {
      set most $high
    }
  }
  set count [llength $pins]
  return [list $count [expr {$early / $count}] [expr {$late / $count}] $least $most]
}

# One corner's figures of a partition, shipped with its views
proc write_clock_mean {file corner clock pins} {
  lassign [clock_mean_figures $pins] count early late least most
  set channel [open $file w]
  puts $channel "# Clock arrival of the partition's flops after its clock pin, $corner corner (ns)"
  puts $channel [format "%-16s %s" corner $corner]
  puts $channel [format "%-16s %s" clock $clock]
  puts $channel [format "%-16s %d" flops $count]
  puts $channel [format "%-16s %.4f" early_mean $early]
  puts $channel [format "%-16s %.4f" late_mean $late]
  puts $channel [format "%-16s %.4f" mean [expr {($early + $late) / 2}]]
  puts $channel [format "%-16s %.4f" earliest $least]
  puts $channel [format "%-16s %.4f" latest $most]
  close $channel
}

# A figure of such a file
proc read_clock_mean {file key} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp -line "^$key\\s+(\\S+)\\s*$" $text -> value]} {
    error "clock mean: no $key in $file"
  }
  return $value
}
