# Extraction of a routed database in a session of its own. extract_parasitics
# rewrites the wires that it reads and drops the router's patches (48,893 on
# r17's routed top), so a session that goes on to route must not run it.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(EXTRACT_ODB) $::env(EXTRACT_SDC)
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$::env(EXTRACT_SPEF)
