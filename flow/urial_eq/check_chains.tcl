# ==========================================================================
# check_chains.tcl
# Trace of every scan chain from port to port
# ==========================================================================

# Next chain element behind a net, looked for through repair buffers and
# inverter pairs
proc next_in_chain {net depth} {
  foreach bterm [$net getBTerms] {
    if {[string match "$::env(URIAL_SCAN_OUT)\\\[*" [$bterm getName]]} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD"} {
      return [list flop [$iterm getInst]]
    }
    if {[[[$iterm getInst] getMaster] isBlock] && [string match "$::env(URIAL_SCAN_IN)\\\[*" $pin]} {
      return [list partition $iterm]
    }
  }
  if {$depth > 40} {
    return {}
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|inv)} [[$inst getMaster] getName]]} {
      continue
    }
    set output [$inst findITerm [expr {[$inst findITerm X] eq "NULL" ? "Y" : "X"}]]
    set found [next_in_chain [$output getNet] [expr {$depth + 1}]]
    if {$found ne {}} {
      return $found
    }
  }
  return {}
}

set block [ord::get_db_block]
set report [open $build/reports/scan_trace.txt w]
set broken {}
set chained {}
foreach bterm [lsort -dictionary [lmap term [$block getBTerms] {$term getName}]] {
  if {![regexp "^$::env(URIAL_SCAN_IN)\\\[(\\d+)\\\]\$" $bterm -> bit]} {
    continue
  }
  set net [[$block findBTerm $bterm] getNet]
  set flops 0
  set spares 0
  set partitions 0
  set end {}
  set steps [llength [$block getInsts]]
  while {$net ne "NULL" && [incr steps -1] > 0} {
    lassign [next_in_chain $net 0] kind element
    if {$kind eq "port"} {
      set end $element
      break
    } elseif {$kind eq "flop"} {
      incr flops
      if {[string match spare_g* [$element getName]]} {
        incr spares
        dict set chained [$element getName] $bit
      }
      set net [[$element findITerm Q] getNet]
    } elseif {$kind eq "partition"} {
      incr partitions
      set pin [string map [list $::env(URIAL_SCAN_IN) $::env(URIAL_SCAN_OUT)] [[$element getMTerm] getName]]
      set net [[[$element getInst] findITerm $pin] getNet]
    } else {
      break
    }
  }
  if {$end ne "$::env(URIAL_SCAN_OUT)\[$bit\]"} {
    lappend broken $bterm
  }
  puts $report [format "%-14s %-14s %6d flops %3d spares %d partitions" $bterm $end $flops $spares $partitions]
}

# Every spare flop of the top stands in a chain
set loose {}
set spare_flops 0
foreach inst [$block getInsts] {
  if {[string match spare_g* [$inst getName]] && [$inst findITerm SCD] ne "NULL"} {
    incr spare_flops
    if {![dict exists $chained [$inst getName]]} {
      lappend loose [$inst getName]
    }
  }
}
puts $report "spare flops on chains: [dict size $chained] of $spare_flops"
close $report
if {[llength $broken]} {
  error "scan chains broken: $broken"
}
if {[llength $loose]} {
  error "spare flops on no chain: $loose"
}
