# ==========================================================================
# eq_channel.tcl
# Symmetric saturation patched onto the partition's spare gates
# ==========================================================================

source [file join [file dirname [info script]] common.tcl]

read_db $::env(ECO_START_DB)

# --------------------------------------------------------------------------
# Nets of the saturation stage
# --------------------------------------------------------------------------
# Data inputs of the output register, ahead of its clock gate
set outputs {}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend outputs [eco_register "u_round.smp_data\[$bit\]"]
}
for {set bit 0} {$bit <= 13} {incr bit} {
  eco_role d$bit [eco_pin_net [lindex $outputs $bit] D]
}

# Sign of the rounded value, which bit 15 loads unchanged
set sign [eco_pin_net [eco_register "u_round.round_data\[22\]"] Q]
if {[eco_pin_net [lindex $outputs 15] D] ne $sign} {
  error "smp_data\[15\] does not load the sign of round_data"
}
eco_role sign $sign

# Bit 14 is reached through its terms. The bit-8 gate gives the inverted
# negative-overflow flag, as output = round_data[8] & ~overflow | positive.
set bit8 [eco_driver [eco_role_net d8] sg13g2_a21o_1]
if {[eco_pin_net $bit8 A1] ne [eco_pin_net [eco_register "u_round.round_data\[8\]"] Q]} {
  error "$bit8 does not take round_data\[8\] on A1"
}
eco_role not_overflow [eco_pin_net $bit8 A2]
eco_role r14 [eco_pin_net [eco_register "u_round.round_data\[14\]"] Q]

# --------------------------------------------------------------------------
# Spare groups
# --------------------------------------------------------------------------
# Saturation gates sit near the rounding registers, the output register
# further on. One group serves each end, and the next one nearest the
# output register takes the last two gates.
set drivers {}
for {set bit 1} {$bit <= 13} {incr bit} {
  foreach iterm [[eco_role_net d$bit] getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [[$iterm getInst] getName]
    }
  }
}
set low [lindex [eco_nearest_groups {*}[eco_centre $drivers]] 0]
set high [lindex [eco_nearest_groups {*}[eco_centre [lrange $outputs 0 13]]] 0]
set third [lindex [eco_nearest_groups {*}[eco_centre [lrange $outputs 0 13]] [list $low $high]] 0]
puts "spare groups: $low at the saturation gates, $high at the output register, $third beside it"

# --------------------------------------------------------------------------
# Patch
# --------------------------------------------------------------------------
# New bit 0 = d0 | (sign & ~d1 & ... & ~d13 & ~(not_overflow & r14)),
# so a rounded -32768 or less loads 0x8001. With the sign set, ~d14 equals
# overflow | ~r14, which the last term gives without tapping d14, whose 1.2
# wire has Metal5. A mux2 with A1 low is an AND with one input inverted,
# and an o21ai with A2 low a NAND.
#   cell  group  master           index  pins
set patch [list \
  $low   sg13g2_nor2_1   0 {A d1 B d2 Y zero_1_2} \
  $low   sg13g2_nor2_1   1 {A d3 B d4 Y zero_3_4} \
  $low   sg13g2_a21oi_1  0 {A1 d5 A2 d5 B1 d6 Y zero_5_6} \
  $low   sg13g2_nand2_1  0 {A zero_1_2 B zero_3_4 Y some_1_4} \
  $low   sg13g2_nand2_1  1 {A not_overflow B r14 Y low_14} \
  $low   sg13g2_mux2_1   0 {S d13 A0 sign X low_13} \
  $low   sg13g2_o21ai_1  0 {A1 low_14 B1 low_13 Y some_13_14} \
  $high  sg13g2_nor2_1   0 {A d7 B d8 Y zero_7_8} \
  $high  sg13g2_nor2_1   1 {A d9 B d10 Y zero_9_10} \
  $high  sg13g2_a21oi_1  0 {A1 d11 A2 d11 B1 d12 Y zero_11_12} \
  $high  sg13g2_nand2_1  0 {A zero_5_6 B zero_7_8 Y some_5_8} \
  $high  sg13g2_nand2_1  1 {A zero_9_10 B zero_11_12 Y some_9_12} \
  $high  sg13g2_inv_1    0 {A d0 Y d0_n} \
  $high  sg13g2_o21ai_1  0 {A1 some_1_4 A2 some_5_8 B1 d0_n Y clip_1_8} \
  $third sg13g2_o21ai_1  0 {A1 some_9_12 A2 some_13_14 B1 d0_n Y clip_9_14} \
  $third sg13g2_mux2_1   0 {S clip_1_8 A1 clip_9_14 X clip_d0} \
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
eco_connect [lindex $outputs 0] D clip_d0
puts $report [format "%-36s %s" [lindex $outputs 0] "D=[[eco_role_net clip_d0] getName]"]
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

# Each edited net loses its whole wire and is routed again.
foreach name $::eco_edited {
  set net [[eco_block] findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

write_db $eco_out/patched.odb
write_def $eco_out/patched.def
