# Extraction in a session of its own: extract_parasitics drops the router's
# patches from the database in memory, so nothing is saved here.
source flow/common.tcl
load_checkpoint $::env(EXTRACT_DB)
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$::env(EXTRACT_SPEF)
