# ==========================================================================
# urial_eq.tcl
# Metal revision of the ID register patched onto top spares
# ==========================================================================

source [file join [file dirname [info script]] common.tcl]

read_db $::env(ECO_START_DB)

# --------------------------------------------------------------------------
# Nets of the read data
# --------------------------------------------------------------------------
# Bit 0 of the read data register takes the new ID bit. Bit 8, already set
# in the ID, shows the terms: its local read data is gated by the strobe of
# a local read, and one term of that data is the ID word's decode.
set bit0 [eco_register "u_regs.apb_prdata\[0\]"]
eco_role d0 [eco_pin_net $bit0 D]

set bit8 [eco_register "u_regs.apb_prdata\[8\]"]
set next8 [eco_driver [eco_pin_net $bit8 D] sg13g2_o21ai_1]
set select8 [eco_driver [eco_pin_net $next8 B1] sg13g2_a22oi_1]
eco_role read_strobe [eco_pin_net $select8 A2]
set local8 [eco_driver [eco_pin_net $select8 A1] sg13g2_nand3_1]
set id_term [eco_driver [eco_pin_net $local8 C] sg13g2_a21oi_1]
eco_role id_word [eco_pin_net $id_term B1]
eco_driver [eco_role_net id_word] sg13g2_and3_2

# --------------------------------------------------------------------------
# Spare group
# --------------------------------------------------------------------------
set group [lindex [eco_nearest_groups {*}[eco_centre [list $bit0]]] 0]
puts "spare group: $group at the read data register"

# --------------------------------------------------------------------------
# Patch
# --------------------------------------------------------------------------
# New bit 0 = d0 | (id_word & read_strobe): a local read of the ID word
# returns 0x4551_0101.
#   cell  group  master           index  pins
set patch [list \
  $group sg13g2_a21oi_1  0 {A1 id_word A2 read_strobe B1 d0 Y id_n} \
  $group sg13g2_inv_1    0 {A id_n Y id_d0} \
]

set report [open $eco_out/patch.rpt w]
puts $report [format "%-36s %s" cell pins]
foreach {group master index pins} $patch {
  set cell [eco_spare $group $master $index]
  foreach {pin role} $pins {
    eco_connect $cell $pin $role
  }
  puts $report [format "%-36s %s" $cell [join [lmap {pin role} $pins {string cat $pin=[[eco_role_net $role] getName]}] " "]]
}
eco_connect $bit0 D id_d0
puts $report [format "%-36s %s" $bit0 "D=[[eco_role_net id_d0] getName]"]
close $report

# --------------------------------------------------------------------------
# Touched nets and held layers
# --------------------------------------------------------------------------
set blocked [eco_touched_table $eco_out/touched_nets.rpt $::env(ECO_HELD_LAYERS)]
puts "edited nets: [llength $::eco_edited]"
if {[llength $blocked]} {
  error "touched nets with wire on held layers: $blocked"
}
eco_write_edited $eco_out/edited_nets.txt

foreach name $::eco_edited {
  set net [[eco_block] findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

write_db $eco_out/patched.odb
write_def $eco_out/patched.def
