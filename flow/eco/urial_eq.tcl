# ==========================================================================
# urial_eq.tcl
# Register unit held at BIST entry and exit
# ==========================================================================

# The unique load of a net on a cell of the given master, and pin if named
proc load_of {net master {pin {}}} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    if {$pin ne {} && [[$iterm getMTerm] getName] ne $pin} {
      continue
    }
    lappend found [$inst getName]
  }
  if {[llength $found] != 1} {
    error "[$net getName]: [llength $found] loads on $master $pin"
  }
  return [lindex $found 0]
}

# --------------------------------------------------------------------------
# Nets of the entry condition
# --------------------------------------------------------------------------
# func_hold loads ~hold_entry through an o21ai. Its other load, the nor2
# that gives func_entry to the stream units, reaches Metal5, so func_entry is
# formed again from ~hold_entry and a test_mode buffer net without held
# layers.
set func_hold [eco_register u_mbist.func_hold]
set hold_next [eco_driver [eco_pin_net $func_hold D] sg13g2_o21ai_1]
eco_role hold_entry_n [eco_pin_net $hold_next B1]
eco_driver [eco_role_net hold_entry_n] sg13g2_nand3b_1

# The leaf of a reset tree nearest a point that has room for one more load
# under the fanout limit and no wire on a held layer. The tree runs from the
# synchronizer's last stage through buffers and the test-mode multiplexer.
proc reset_leaf_net {sync x y held limit} {
  set units [[eco_block] getDbUnitsPerMicron]
  set best {}
  set pending [list [eco_pin_net [eco_register $sync.second_stage] Q]]
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[$net getName] in $seen} {
      continue
    }
    lappend seen [$net getName]
    set clears 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "RESET_B"} {
        incr clears
      } elseif {[string match sg13g2_buf_* $master] && $pin eq "A"} {
        lappend pending [[$inst findITerm X] getNet]
      } elseif {[string match sg13g2_mux2_* $master] && $pin in {A0 A1}} {
        lappend pending [[$inst findITerm X] getNet]
      }
    }
    set loads [expr {[llength [$net getITerms]] - 1}]
    if {!$clears || $loads >= $limit} {
      continue
    }
    set reached 0
    foreach layer [eco_wire_layers $net] {
      if {$layer in $held} {
        set reached 1
      }
    }
    if {$reached} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] ne "RESET_B"} {
        continue
      }
      lassign [[$iterm getInst] getLocation] ix iy
      set distance [expr {abs($ix / double($units) - $x) + abs($iy / double($units) - $y)}]
      if {$best eq {} || $distance < [lindex $best 1]} {
        set best [list $net $distance]
      }
    }
  }
  if {$best eq {}} {
    error "no $sync net with room for a load"
  }
  return [lindex $best 0]
}

proc test_mode_net {x y held} {
  set units [[eco_block] getDbUnitsPerMicron]
  set best {}
  set pending [list [[eco_block] findNet test_mode]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || ![$iterm isInputSignal]} {
        continue
      }
      set out [[$inst findITerm X] getNet]
      lappend pending $out
      set reached 0
      foreach layer [eco_wire_layers $out] {
        if {$layer in $held} {
          set reached 1
        }
      }
      if {$reached} {
        continue
      }
      lassign [$inst getLocation] ix iy
      set distance [expr {abs($ix / double($units) - $x) + abs($iy / double($units) - $y)}]
      if {$best eq {} || $distance < [lindex $best 1]} {
        set best [list $out $distance]
      }
    }
  }
  if {$best eq {}} {
    error "no test_mode buffer net without held layers"
  }
  return [lindex $best 0]
}

# --------------------------------------------------------------------------
# Nets of the core handshake
# --------------------------------------------------------------------------
# take = nor2(~req_sync, ~(idle & core_armed)). The synchronizer's last
# stage holds ~req_sync, since its reset value is 1.
set req_stage [eco_register u_regs.u_req_sync.second_stage]
eco_role req_sync_n [eco_pin_net $req_stage Q]
set take_gate [load_of [eco_role_net req_sync_n] sg13g2_nor2_2 A]
set idle_armed [eco_driver [eco_pin_net $take_gate B] sg13g2_nand3_1]
if {[eco_pin_net $idle_armed B] ne [eco_pin_net [eco_register u_regs.core_armed] Q]} {
  error "$take_gate does not take core_armed through $idle_armed"
}

# The busy bits reach the CORE_ACK decision through an a21oi beside take,
# into an o21ai whose other inputs give a value that does not depend on it
# once take is 0. The a21oi's A2 input, a decode of the held command with
# 3.5 ns of slack, is held at 0, so that the timer sees no path from the
# busy bits there. The busy path itself had 0.93 ns, which a spare gate in
# its way used up.
set take_idle [load_of [eco_pin_net $take_gate Y] sg13g2_nor2b_1 A]
set ack_decision [load_of [eco_pin_net $take_idle Y] sg13g2_o21ai_1 A2]
set busy_gate [eco_driver [eco_pin_net $ack_decision A1] sg13g2_a21oi_1]
eco_role busy_select [eco_pin_net $busy_gate A2]

# The exit from CORE_RELEASE is nand4(~cfg_answer, ~state[2], state[0],
# state[1]). Its state[1] input, with over 3 ns of slack, is held at 0, so
# CORE_RELEASE waits at E+1.
# cfg_answer itself is left alone: it comes from u_chan3 on a path with
# 0.32 ns of slack, which a spare gate 100 um away overran by 0.67 ns.
set state1 [eco_pin_net [eco_register u_regs.core_state\[1\]] Q]
eco_role state1 $state1
set release_exit [load_of $state1 sg13g2_nand4_1 D]
set ack0 [load_of [eco_pin_net u_chan0 cfg_ack] sg13g2_buf_1]
set answer_low [load_of [eco_pin_net $ack0 X] sg13g2_a22oi_1 B2]
set answer [load_of [eco_pin_net $answer_low Y] sg13g2_nand2_1 A]
set answer_inverter [load_of [eco_pin_net $answer Y] sg13g2_inv_4 A]
if {[eco_pin_net $release_exit A] ne [eco_pin_net $answer_inverter Y]} {
  error "$release_exit does not take ~cfg_answer from $answer_inverter"
}

# --------------------------------------------------------------------------
# Nets of the BIST exit
# --------------------------------------------------------------------------
# entry_settle also loads ~(func_reset_next | hold_next): the functional
# reset synchronizer's first stage and func_hold's data input.
eco_role reset_next [eco_pin_net [eco_register u_func_reset_sync.first_stage] Q]
eco_role hold_next [eco_pin_net $func_hold D]

# --------------------------------------------------------------------------
# Nets of the ID
# --------------------------------------------------------------------------
# Bit 1 of the read data register takes the new ID bit. Bit 8, already set
# in the ID, shows the terms: its local read data is enabled by the strobe
# of a local read, and holds the ID word's decode through an a21oi.
set bit1 [eco_register u_regs.apb_prdata\[1\]]
eco_role d1 [eco_pin_net $bit1 D]
set bit8 [eco_register u_regs.apb_prdata\[8\]]
set next8 [eco_driver [eco_pin_net $bit8 D] sg13g2_o21ai_1]
set select8 [eco_driver [eco_pin_net $next8 B1] sg13g2_a22oi_1]
eco_role read_strobe [eco_pin_net $select8 A2]
set local8 [eco_driver [eco_pin_net $select8 A1] sg13g2_nand3_1]
set id_term [eco_driver [eco_pin_net $local8 C] sg13g2_a21oi_1]
eco_role id_word [eco_pin_net $id_term B1]
eco_driver [eco_role_net id_word] sg13g2_and3_2

# --------------------------------------------------------------------------
# Spare groups
# --------------------------------------------------------------------------
# The flop goes into the core clock group nearest func_hold, with the busy
# and release holds. The take hold, whose path had 0.83 ns, goes into the
# group nearest the take gate. A flop output that also ran to a third group
# cost the take path 0.3 ns.
set flop_group [lindex [eco_nearest_groups {*}[eco_centre [list $func_hold]]] 0]
set take_group [lindex [eco_nearest_groups {*}[eco_centre [list $take_gate]] [list $flop_group]] 0]
set id_group [lindex [eco_nearest_groups {*}[eco_centre [list $bit1]] [list $flop_group $take_group]] 0]
foreach {role group} [list flop $flop_group take $take_group id $id_group] {
  puts "spare group $role: $group"
}
if {![string match *core_clk* [[eco_pin_net spare_g${flop_group}_sg13g2_sdfrbpq_1_0 CLK] getName]]} {
  error "spare group $flop_group is not on the core clock"
}
eco_role test_mode [test_mode_net {*}[eco_centre [list spare_g${flop_group}_sg13g2_nor2_1_0]] $::env(ECO_HELD_LAYERS)]
eco_role settle [eco_pin_net spare_g${flop_group}_sg13g2_sdfrbpq_1_0 Q]

# func_hold's own reset net has the fanout limit of loads already.
eco_role core_reset [reset_leaf_net u_core_reset_sync {*}[eco_centre [list spare_g${flop_group}_sg13g2_sdfrbpq_1_0]] \
  $::env(ECO_HELD_LAYERS) $::env(SPARE_NET_FANOUT)]

# --------------------------------------------------------------------------
# Patch
# --------------------------------------------------------------------------
# g12's first inverter is left out: its output pin beside the chained
# register u_merge.tag_row[21][9] kept a Metal1 spacing marker with any seed.
# entry_settle is high from E to E+1 alone. Its clear moves from the
# functional reset, which falls at E, to the core reset. Its Q
# stays on the scan chain. mux2 with A1 on settle gives A0 | settle, and
# with A1 on its tie gives A0 & ~settle. entry_settle loads
# func_entry | ~(reset_next | hold_next) from an o21ai whose B1 is
# ~func_entry, from a nand2 with both inputs on func_entry. The new bit 1
# is d1 | (id_word & read_strobe), so a local read of ID returns
# 0x4551_0302.
#   group          master           index  pins
eco_use_spares [list \
  $flop_group   sg13g2_nor2_1     0 {A hold_entry_n B test_mode Y func_entry} \
  $flop_group   sg13g2_nand2_1    0 {A func_entry B func_entry Y func_entry_n} \
  $flop_group   sg13g2_o21ai_1    0 {A1 reset_next A2 hold_next B1 func_entry_n Y settle_next} \
  $flop_group   sg13g2_sdfrbpq_1  0 {D settle_next RESET_B core_reset} \
  $take_group   sg13g2_mux2_1     0 {A0 req_sync_n A1 settle S settle X take_block} \
  $flop_group   sg13g2_mux2_1     0 {A0 busy_select S settle X busy_select_held} \
  $flop_group   sg13g2_inv_1      1 {A state1 Y state1_n} \
  $flop_group   sg13g2_nor2_1     1 {A state1_n B settle Y release_held} \
  $id_group     sg13g2_a21oi_1    0 {A1 id_word A2 read_strobe B1 d1 Y id_n} \
  $id_group     sg13g2_inv_1      0 {A id_n Y id_d1} \
]
eco_rewire $take_gate A take_block
eco_rewire $busy_gate A2 busy_select_held
eco_rewire $release_exit D release_held
eco_rewire $bit1 D id_d1
