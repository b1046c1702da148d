# Extraction of the partition after the clock-leaf ECO, in a session of its own
read_db $::env(RESULTS_DIR)/6_1_fill.odb
source [file join [file dirname [info script]] .. common via_rc.tcl]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_eco_after.spef
