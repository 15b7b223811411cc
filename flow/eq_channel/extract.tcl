# ==========================================================================
# extract.tcl
# Parasitic extraction of an eq_channel DEF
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
write_spef $::env(CHANNEL_EXTRACT_SPEF)
