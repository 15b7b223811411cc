# ==========================================================================
# extract_corner.tcl
# Parasitics of the final urial_eq DEF at one RC corner
# ==========================================================================

read_lef $::env(URIAL_TECH_LEF)
read_lef $::env(URIAL_CELL_LEF)
foreach lef [concat $::env(URIAL_SRAM_LEFS) $::env(URIAL_CHANNEL_LEF)] {
  read_lef $lef
}
read_def $::env(URIAL_EXTRACT_DEF)

set tech [ord::get_db_tech]
foreach {layer ohms} $::env(URIAL_CUT_RESISTANCES) {
  [$tech findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(URIAL_RC_RULES)

# Corner scaling
# The kit's rules hold one nominal model. Sign-off derives its slow and fast
# corners by scaling every capacitance, coupling included, and keeps the
# resistance, so the same factor is applied here before writing.
set scale $::env(URIAL_CAP_SCALE)
adjust_rc -res_factor 1.0 -cc_factor $scale -gndc_factor $scale
write_spef $::env(URIAL_EXTRACT_SPEF)
