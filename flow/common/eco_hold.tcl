# Hold round on the routed partition (POST_DENSITY_FILL_TCL)
#
# The flow repairs hold on global-route estimates. Behind the clock gates of
# release 1.1 a gated group can spread over most of the partition, and the
# routed clock wires below its gate then differ from the estimate: in run
# r24 the copy paths from a bank's next entry to its head entry, behind two
# different gates, read up to 17.8 ps short at FF at sign-off, where the
# flow's global-route view, after its own repair to a 12 ps margin, read
# them met. This round works on the routed database with its extracted
# wires: hold repair to a margin, placement of the new cells only, and
# detailed routing of every signal net again. It writes 6_1_fill.odb, which
# the final report then reads.
#
# Sourced by ORFS's density_fill.tcl after 5_route.odb is loaded with the
# slow and fast corners (the Makefile sets CORNERS for this step). ECO_SDC
# names the level's SDC; ECO_GRT_TCL, if set, its global-route layer
# settings. KEEP_VARS = 1 keeps the routing and filler settings that the
# final stage would otherwise clear.

source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source [file join [file dirname [info script]] clock_wires.tcl]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

# Hold is repaired to this slack (ps) on the extraction below. In this
# session the hold slack reads exactly sign-off's less the SDC's 10 ps of
# hold uncertainty (run r24: -7.79 ps here against -17.79 ps at sign-off on
# the same path at FF), so the margin is those 10 ps and 6 ps more for the
# difference between this extraction and sign-off's.
set eco_hold_margin 16

source [file join [file dirname [info script]] via_rc.tcl]
define_process_corner -ext_model_index 0 X

# Extraction annotates the timer only once its SPEF is read back, and with
# two corners loaded it must be read for each: read once, the fast corner's
# hold read 6 ps off sign-off's. One set of RC rules serves both corners, as
# in sign-off.
proc eco_hold_extract {tag} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/6_eco_hold_$tag.spef
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc eco_hold_summary {tag} {
  set count 0
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 -slack_max 0.0] {
    incr count
  }
  puts "ECO hold $tag: $count endpoints with negative hold slack"
  report_worst_slack -min -digits 2
  report_worst_slack -max -digits 2
  foreach corner $::env(CORNERS) {
    puts "ECO hold $tag, corner $corner:"
    report_checks -path_delay min_max -corner $corner -format end -group_path_count 1 -digits 2
  }
}

proc eco_hold_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $state
}

eco_hold_extract before
eco_hold_summary before
report_checks -path_delay min -corner fast -format full_clock_expanded -digits 2

remove_fillers
set before [eco_hold_state]
if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
  source $::env(FASTROUTE_TCL)
} else {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}
if {[env_var_exists_and_non_empty ECO_GRT_TCL]} {
  source $::env(ECO_GRT_TCL)
}
global_route -start_incremental
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin 0 -verbose

# Only the new and resized cells are placed; the rest stay where they are
# routed.
set after [eco_hold_state]
set changed 0
set relock {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend relock $inst
    }
  } else {
    incr changed
  }
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $relock {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
puts "ECO hold: $changed new or changed cells"

# Every signal wire is routed again
# global_route -start_incremental on a database read from disk guides every
# net afresh. Detailed routing that kept the old wires beside those guides
# stood at 436,448 violations a third of the way through its first pass on
# run r24 (966,250 after the first pass of run r09), against 11,865 for the
# whole partition routed from nothing, so the old wires go and only the
# placement is kept. The new routes differ from those the repair worked on;
# the margin above covers that.
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unrouted
  }
}
puts "ECO hold: $unrouted signal wires removed"
global_route -end_incremental
# The same detailed-routing settings as the flow's routing stage.
set drt_args ""
append_env_var drt_args dbProcessNode -db_process_node 1
append_env_var drt_args OR_SEED -or_seed 1
append_env_var drt_args OR_K -or_k 1
append_env_var drt_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var drt_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var drt_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var drt_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var drt_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_hold_drc.rpt -verbose 1 {*}$drt_args

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# extract_parasitics drops the router's patches (minimum-area and end-of-line
# fills) from the wires it reads, so the database is written first: written
# after the extraction in run r25, it lost them, and sign-off's routing check
# read 6,302 minimum-area marks on M2 alone.
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
eco_hold_extract after
eco_hold_summary after
