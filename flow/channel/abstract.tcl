# Partition views for the top, one corner a session
# The Makefile runs this once per corner with CORNERS set to that corner alone.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set corner $::env(CORNERS)

read_db $::env(RESULTS_DIR)/3_place.odb

# Without set_driving_cell, which write_timing_model would count into every arc
set ::abstract_view 1
read_sdc $::env(ABSTRACT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# The top applies its own derates to these arcs.
unset_timing_derate
set_clock_latency -source 0 [all_clocks]

write_timing_model -scene $corner $::env(ABSTRACT_DIR)/mce_channel_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/mce_channel.lef
}
