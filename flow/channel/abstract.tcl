# Partition views for the top, one corner a session
# The Makefile runs this once per corner with CORNERS set to that corner alone.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set corner $::env(CORNERS)
set source $::env(ABSTRACT_SOURCE)

read_db $::env(RESULTS_DIR)/$source.odb

# Without set_driving_cell, which write_timing_model would count into every arc
set ::abstract_view 1
if {$source ne "3_place"} {
  set ::clock_tree_built 1
}
read_sdc $::env(ABSTRACT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Parasitics
# A routed partition is extracted here, with the corner alone loaded. A
# placed one gives estimates, for the early top runs.
if {$source in {3_place 4_cts}} {
  estimate_parasitics -placement
} else {
  source [file join [file dirname [info script]] .. common via_rc.tcl]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  # The timer sees the extraction only once its SPEF is read back. Without
  # this, the views of run r07 had no wire delay, and their clock latency
  # read 104 ps at FF where the partition's flops sit 161 ps behind the pin.
  set spef $::env(ABSTRACT_DIR)/mce_channel_$corner.spef
  write_spef $spef
  read_spef $spef
}

# The top applies its own derates to these arcs.
unset_timing_derate
set_clock_latency -source 0 [get_clocks clk_core]

write_timing_model -scene $corner $::env(ABSTRACT_DIR)/mce_channel_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/mce_channel.lef
}
