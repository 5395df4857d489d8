# Extraction of the routed database for the ECO stage, in a session of its own
# extract_parasitics rewrites the wires it reads. In a session that then routes again, the
# router found 1,345,257 markers on nets that the ECO had not touched (all Min Area on the
# rewritten wires), and on a cropped window the same extraction alone raised a clean
# reroute to 138,401. The ECO session therefore reads this SPEF and never extracts
# before it writes its database.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_start.odb 5_eco_start.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_eco_start.spef
