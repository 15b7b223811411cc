# ==========================================================================
# extract.tcl
# Parasitics and timing of a routed stage
# ==========================================================================

source [file join [file dirname [info script]] common.tcl]

set stage $::env(URIAL_EXTRACT_STAGE)
read_corner_views
read_db $::env(URIAL_EXTRACT_DB)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# The database is not written here, because extraction drops the router's
# patches from it.
foreach {layer ohms} $::env(URIAL_CUT_RESISTANCES) {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
extract_parasitics -ext_model_file $::env(URIAL_RC_RULES)
write_spef $::env(URIAL_EXTRACT_SPEF)

# Timing in the extracting session gave the slow corner fast cell delays,
# so both corners are annotated again from the written file.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(URIAL_EXTRACT_SPEF)
}

set reports $build/reports
report_corners $reports/${stage}_corners.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_drv.txt
report_checks -path_delay max -group_path_count $::env(URIAL_REPORT_PATHS) \
  -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $reports/${stage}_paths.txt
report_checks -path_delay min -group_path_count $::env(URIAL_REPORT_PATHS) \
  -format full_clock_expanded -digits 3 > $reports/${stage}_hold.txt
report_clock_skew > $reports/${stage}_skew.txt
report_clock_latency >> $reports/${stage}_skew.txt
