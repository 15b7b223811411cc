# ==========================================================================
# picture.tcl
# Picture of the placed urial_eq from its DEF
# ==========================================================================

read_lef $::env(URIAL_TECH_LEF)
read_lef $::env(URIAL_CELL_LEF)
foreach lef $::env(URIAL_SRAM_LEFS) {
  read_lef $lef
}
read_lef $::env(URIAL_CHANNEL_LEF)
read_def $::env(URIAL_PICTURE_DEF)

# Supply straps hide the band's cells at this scale, so they are left out.
save_image -resolution 3.0 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(URIAL_PICTURE)
