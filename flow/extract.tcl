source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(EXTRACT_ODB) $::env(EXTRACT_SDC)

# The extractor leaves the database unfit for the detailed router (DRT-0206 on unchanged nets), so it runs in
# a session of its own and writes only the SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$::env(EXTRACT_SPEF)
utl::info FLW 957 "wrote $::env(EXTRACT_SPEF)"
