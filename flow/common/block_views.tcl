# Timing and abstract views of a routed level for the chip, one corner a session
# The Makefile runs this once per corner with CORNERS set to that corner alone.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set corner $::env(CORNERS)

read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Without input drivers, which write_timing_model would count into every arc
set_drive 0 [all_inputs]

# The timer sees the extraction only once its SPEF is read back.
source [file join [file dirname [info script]] via_rc.tcl]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/views_$corner.spef
write_spef $spef
read_spef $spef

# The chip applies its own derates to these arcs.
unset_timing_derate

write_timing_model -scene $corner $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef
}
