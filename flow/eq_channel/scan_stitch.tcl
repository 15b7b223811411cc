# ==========================================================================
# scan_stitch.tcl
# Scan chains of eq_channel stitched by location
# ==========================================================================

set block [ord::get_db_block]
set chains $::env(CHANNEL_SCAN_CHAINS)
set strip [expr {int($::env(CHANNEL_SCAN_STRIP_HEIGHT) * [$block getDbUnitsPerMicron])}]

set scan_masters {}
foreach pair $::env(CHANNEL_SCAN_FLOP_MAP) {
  lappend scan_masters [lindex [split $pair :] 1]
}

# Serpentine through strips of the given height, top down or bottom up
proc serpentine {flops strip downward} {
  set rows {}
  foreach flop $flops {
    lassign $flop inst x y
    dict lappend rows [expr {$y / $strip}] $flop
  }
  set keys [lsort -integer [dict keys $rows]]
  if {$downward} {
    set keys [lreverse $keys]
  }
  set order {}
  set eastward 1
  foreach key $keys {
    set row [lsort -integer -index 1 [dict get $rows $key]]
    if {!$eastward} {
      set row [lreverse $row]
    }
    lappend order {*}$row
    set eastward [expr {!$eastward}]
  }
  return $order
}

# --------------------------------------------------------------------------
# Collect flops
# --------------------------------------------------------------------------
set root_net [[$block findBTerm $::env(CHANNEL_SCAN_ROOT_CLOCK)] getNet]
set root_flops {}
set gated_flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} {
    continue
  }
  set box [$inst getBBox]
  set flop [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {[[$inst findITerm CLK] getNet] eq $root_net} {
    lappend root_flops $flop
  } else {
    lappend gated_flops $flop
  }
}
puts "scan: [llength $root_flops] flops on the root clock, [llength $gated_flops] behind clock gates"

# --------------------------------------------------------------------------
# Order chains
# --------------------------------------------------------------------------
# Each chain takes a column of the logic, runs down its west half and back
# up its east half, so that both ends lie near the ports on the north edge.
set gated_flops [lsort -integer -index 1 $gated_flops]
set total [llength $gated_flops]
set orders {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $total / $chains}]
  set last [expr {($chain + 1) * $total / $chains - 1}]
  set column [lrange $gated_flops $first $last]
  set half [expr {[llength $column] / 2}]
  set order [concat [serpentine [lrange $column 0 [expr {$half - 1}]] $strip 1] \
                    [serpentine [lrange $column $half end] $strip 0]]
  lappend orders $order
}

# The root-clock registers lead chain 0, so no shift path runs from a
# gated flop into them.
lset orders 0 [concat $root_flops [lindex $orders 0]]

# No chain may end on the first stage of a synchronizer.
for {set chain 0} {$chain < $chains} {incr chain} {
  set order [lindex $orders $chain]
  set index [expr {[llength $order] - 1}]
  while {$index >= 0 && [string match $::env(CHANNEL_SCAN_SYNC_FIRST) [[lindex $order $index 0] getName]]} {
    incr index -1
  }
  if {$index < 0} {
    error "chain $chain holds only synchronizer first stages"
  }
  set tail [lindex $order $index]
  lset orders $chain [concat [lreplace $order $index $index] [list $tail]]
}

# --------------------------------------------------------------------------
# Connect chains
# --------------------------------------------------------------------------
for {set chain 0} {$chain < $chains} {incr chain} {
  set net [[$block findBTerm "$::env(CHANNEL_SCAN_IN)\[$chain\]"] getNet]
  foreach flop [lindex $orders $chain] {
    set inst [lindex $flop 0]
    [$inst findITerm SCD] connect $net
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_[$inst getName]_q"]
      $q connect $net
    }
  }

  # The port was tied low until now; its buffer and tie go if nothing else
  # uses them.
  set port [$block findBTerm "$::env(CHANNEL_SCAN_OUT)\[$chain\]"]
  set old_net [$port getNet]
  $port disconnect
  $port connect $net
  foreach iterm [$old_net getITerms] {
    set driver [$iterm getInst]
    set input_net [[lindex [lmap it [$driver getITerms] {expr {[$it isInputSignal] ? $it : [continue]}}] 0] getNet]
    odb::dbInst_destroy $driver
    if {$input_net ne "NULL" && [llength [$input_net getITerms]] == 1} {
      set tie [[lindex [$input_net getITerms] 0] getInst]
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $input_net
    }
  }
  odb::dbNet_destroy $old_net
  puts "scan: chain $chain, [llength [lindex $orders $chain]] flops, ends at [[lindex $orders $chain end 0] getName]"
}
