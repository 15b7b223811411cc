# ==========================================================================
# common.tcl
# Shared steps of the metal-only ECO of both levels
# ==========================================================================

set eco_out $::env(ECO_OUT)
file mkdir $eco_out

# New nets take this prefix, which must name no net of the start database
set eco_prefix [expr {[info exists ::env(ECO_NET_PREFIX)] ? $::env(ECO_NET_PREFIX) : "eco_"}]

# --------------------------------------------------------------------------
# Wiring queries
# --------------------------------------------------------------------------
# Shapes of a net's routed wire as {rect LAYER x0 y0 x1 y1} and
# {via VIA x y}, the via at its origin
proc eco_wire_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set shapes {}
  set iterator [odb::dbWireShapeItr]
  $iterator begin $wire
  set shape [odb::dbShape]
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        error "net [$net getName]: a block via in its wire"
      }
      set box [$via getBBox]
      lappend shapes [list via $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}]]
    } else {
      lappend shapes [list rect [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $shapes
}

# Layer names that a net's wire touches, cut layers of its vias included
proc eco_wire_layers {net} {
  set layers {}
  foreach shape [eco_wire_shapes $net] {
    if {[lindex $shape 0] eq "rect"} {
      lappend layers [[lindex $shape 1] getName]
    } else {
      foreach box [[lindex $shape 1] getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
  }
  return [lsort -unique $layers]
}

# --------------------------------------------------------------------------
# Patch
# --------------------------------------------------------------------------
set ::eco_edited {}
set ::eco_roles [dict create]

proc eco_block {} {
  return [ord::get_db_block]
}

proc eco_inst {name} {
  set inst [[eco_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

proc eco_pin_net {inst_name pin} {
  set iterm [[eco_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "$inst_name/$pin has no net"
  }
  return [$iterm getNet]
}

# The cell that drives a net, checked against the master expected
proc eco_driver {net master} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] ne $master} {
        error "[$net getName] is driven by [[$inst getMaster] getName], not $master"
      }
      return [$inst getName]
    }
  }
  error "[$net getName] has no cell driver"
}

# Names of the RTL registers are kept by synthesis; gate and net names are
# not, so the rest is reached from the registers. The database escapes the
# brackets of a name.
proc eco_register {name} {
  set found {}
  foreach inst [[eco_block] getInsts] {
    if {[string first "$name\$" [string map {\\ {}} [$inst getName]]] == 0} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] != 1} {
    error "register $name: [llength $found] matches"
  }
  return [lindex $found 0]
}

proc eco_role {role net} {
  dict set ::eco_roles $role $net
}

proc eco_role_net {role} {
  if {![dict exists $::eco_roles $role]} {
    set net [odb::dbNet_create [eco_block] $::eco_prefix$role]
    if {$net eq "NULL"} {
      error "net $::eco_prefix$role exists already"
    }
    dict set ::eco_roles $role $net
  }
  return [dict get $::eco_roles $role]
}

proc eco_mark {net} {
  if {$net ne "NULL" && [lsearch -exact $::eco_edited [$net getName]] < 0} {
    lappend ::eco_edited [$net getName]
  }
}

# Moves one pin of an instance from its net to the net of a role. Spare
# cells and ties are dont_touch, which is lifted for the move alone.
proc eco_connect {inst_name pin role} {
  set iterm [[eco_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "$inst_name has no pin $pin"
  }
  set net [eco_role_net $role]
  set inst [eco_inst $inst_name]
  set keep [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  eco_mark $old
  if {$old ne "NULL"} {
    set old_keep [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_keep
  }
  set net_keep [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $net_keep
  $inst setDoNotTouch $keep
  eco_mark $net
}

# --------------------------------------------------------------------------
# Spare groups
# --------------------------------------------------------------------------
# Centre of each spare group, from its cells, as {group x y} in microns
proc eco_spare_groups {} {
  set block [eco_block]
  set units [$block getDbUnitsPerMicron]
  set sums [dict create]
  foreach inst [$block getInsts] {
    if {![regexp {^spare_g(\d+)_} [$inst getName] -> group]} {
      continue
    }
    lassign [$inst getLocation] x y
    dict update sums $group entry {
      lassign [expr {[info exists entry] ? $entry : {0 0 0}}] sx sy count
      set entry [list [expr {$sx + $x}] [expr {$sy + $y}] [expr {$count + 1}]]
    }
  }
  set groups {}
  dict for {group entry} $sums {
    lassign $entry sx sy count
    lappend groups [list $group [expr {$sx / $count / $units}] [expr {$sy / $count / $units}]]
  }
  return $groups
}

# Groups by distance from a point in microns, nearest first, less those named
proc eco_nearest_groups {x y {skip {}}} {
  set ranked {}
  foreach entry [eco_spare_groups] {
    lassign $entry group gx gy
    if {$group in $skip} {
      continue
    }
    lappend ranked [list $group [expr {abs($gx - $x) + abs($gy - $y)}]]
  }
  return [lmap entry [lsort -real -index 1 $ranked] {lindex $entry 0}]
}

# Centre of a list of instances, in microns
proc eco_centre {names} {
  set units [[eco_block] getDbUnitsPerMicron]
  set sx 0.0
  set sy 0.0
  foreach name $names {
    lassign [[eco_inst $name] getLocation] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  return [list [expr {$sx / [llength $names] / $units}] [expr {$sy / [llength $names] / $units}]]
}

# A spare cell of a group, its inputs still on the group's ties. The flop's
# clock, reset and scan pins are live from the start.
proc eco_spare {group master index} {
  set name spare_g${group}_${master}_$index
  set inst [eco_inst $name]
  foreach iterm [$inst getITerms] {
    if {$master eq "sg13g2_sdfrbpq_1" && [[$iterm getMTerm] getName] in {CLK RESET_B SCD SCE}} {
      continue
    }
    if {[$iterm isInputSignal] && ![string match spare_g${group}_lo_* [[$iterm getNet] getName]]} {
      error "$name/[[$iterm getMTerm] getName] is not on a tie of its group"
    }
  }
  return $name
}

# --------------------------------------------------------------------------
# Patch table and report
# --------------------------------------------------------------------------
# The report names each used cell first, which the floorplan check reads
# to let exactly those spares leave their ties.
proc eco_report_open {file} {
  set ::eco_report [open $file w]
  puts $::eco_report [format "%-36s %s" cell pins]
}

proc eco_report_close {} {
  close $::eco_report
}

proc eco_report_cell {cell pins} {
  set text [lmap {pin role} $pins {string cat $pin=[[eco_role_net $role] getName]}]
  puts $::eco_report [format "%-36s %s" $cell [join $text " "]]
}

# A patch table holds group, master, index and {pin role ...} for each
# spare cell, and every pin is moved to the net of its role.
proc eco_use_spares {patch} {
  foreach {group master index pins} $patch {
    set cell [eco_spare $group $master $index]
    foreach {pin role} $pins {
      eco_connect $cell $pin $role
    }
    eco_report_cell $cell $pins
  }
}

# One pin of a cell that stays in its place moved to the net of a role
proc eco_rewire {inst_name pin role} {
  eco_connect $inst_name $pin $role
  eco_report_cell $inst_name [list $pin $role]
}

# --------------------------------------------------------------------------
# Held layers of the touched nets
# --------------------------------------------------------------------------
# Each net with the layers of its wire in the start database, and the
# entries of those that reach a held layer
proc eco_layer_table {channel nets held} {
  set blocked {}
  foreach net $nets {
    set role -
    dict for {key value} $::eco_roles {
      if {$value eq $net} {
        set role $key
      }
    }
    set layers [eco_wire_layers $net]
    puts $channel [format "%-40s %-24s %5d  %s" [$net getName] $role [llength [$net getITerms]] [join $layers " "]]
    set reached {}
    foreach layer $layers {
      if {$layer in $held} {
        lappend reached $layer
      }
    }
    if {[llength $reached]} {
      lappend blocked "[$net getName] ([join $reached { }])"
    }
  }
  return $blocked
}

# Every edited net that existed before the patch. A net with wire on a held
# layer stops the patch, since routing it again would change that layer.
proc eco_touched_table {file held} {
  set nets {}
  foreach name $::eco_edited {
    if {![string match $::eco_prefix* $name]} {
      lappend nets [[eco_block] findNet $name]
    }
  }
  set channel [open $file w]
  puts $channel [format "%-40s %-24s %5s  %s" net role pins layers]
  set blocked [eco_layer_table $channel $nets $held]
  close $channel
  return $blocked
}

proc eco_write_edited {file} {
  set channel [open $file w]
  puts $channel [join $::eco_edited \n]
  close $channel
}

# --------------------------------------------------------------------------
# Routing of the edited nets alone
# --------------------------------------------------------------------------
# Every other net with a wire becomes special, its shapes special wires, so
# that the router sees them as fixed and can neither move nor reroute them.
proc eco_hold_other_nets {edited} {
  set held 0
  foreach net [[eco_block] getNets] {
    if {[$net isSpecial] || [$net getName] in $edited} {
      continue
    }
    set shapes [eco_wire_shapes $net]
    $net setSpecial
    incr held
    if {![llength $shapes]} {
      continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape $shapes {
      if {[lindex $shape 0] eq "via"} {
        lassign $shape kind via x y
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        lassign $shape kind layer x0 y0 x1 y1
        odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 NONE
      }
    }
    odb::dbWire_destroy [$net getWire]
  }
  return $held
}

proc eco_read_list {file} {
  set channel [open $file]
  set names [lsearch -all -inline -not [split [read $channel] \n] {}]
  close $channel
  return $names
}

# The held nets lose their special wires again before the DEF is written,
# since the DEF has no form for some of the router's patches as special
# wire. Only the edited nets are taken from that DEF.
proc eco_release_held {edited} {
  foreach net [[eco_block] getNets] {
    if {![$net isSpecial] || [$net getName] in $edited || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
  }
}

# Markers in a router report, as its count of violations
proc eco_marker_count {report} {
  if {![file exists $report]} {
    error "no router report $report"
  }
  set channel [open $report]
  set count [regexp -all -line {^violation type:} [read $channel]]
  close $channel
  return $count
}
