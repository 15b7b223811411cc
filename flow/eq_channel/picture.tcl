# ==========================================================================
# picture.tcl
# Picture of eq_channel from its DEF
# ==========================================================================

read_lef $::env(CHANNEL_TECH_LEF)
read_lef $::env(CHANNEL_CELL_LEF)
foreach lef $::env(CHANNEL_MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(CHANNEL_PICTURE_DEF)

# Display controls need the GUI, which writes no image offscreen, so the
# picture shows the default layers at a coarse scale to stay small.
save_image -resolution 3.0 $::env(CHANNEL_PICTURE_FILE)
