# EXTRACTION FOR THE ECO
# Extracts the routed and filled database with the platform's OpenRCX rules and writes
# 5_4_eco_routed.spef for flow/eco.tcl. This runs in a session of its own and writes no
# database: extraction rewrites the wires' encoding, and a detailed route in the same session
# then breaks nets that it was not asked to touch.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco_routed.spef
