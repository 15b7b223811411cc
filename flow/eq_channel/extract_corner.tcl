# ==========================================================================
# extract_corner.tcl
# Parasitics of the final eq_channel DEF at one RC corner
# ==========================================================================

read_lef $::env(CHANNEL_TECH_LEF)
read_lef $::env(CHANNEL_CELL_LEF)
foreach lef $::env(CHANNEL_MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(CHANNEL_EXTRACT_DEF)

set tech [ord::get_db_tech]
foreach {layer ohms} $::env(CHANNEL_VIA_RESISTANCE) {
  [$tech findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(CHANNEL_RC_RULES)

# Corner scaling
# The kit's rules hold one nominal model. Sign-off derives its slow and fast
# corners by scaling every capacitance, coupling included, and keeps the
# resistance, so the same factor is applied here before writing.
set scale $::env(CHANNEL_CAP_SCALE)
adjust_rc -res_factor 1.0 -cc_factor $scale -gndc_factor $scale
write_spef $::env(CHANNEL_EXTRACT_SPEF)
