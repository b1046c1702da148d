# Extraction of the routed top for eco_vt.tcl, in a session of its own
read_db $::env(RESULTS_DIR)/5_route.odb
source [file join [file dirname [info script]] .. common via_rc.tcl]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_eco_vt.spef
