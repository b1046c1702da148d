# Clock leaves of the partition by clock gate, for tree-stage trials
#
# Run in an ORFS session of the partition with one corner loaded, e.g.
#   make -C $FLOW_HOME DESIGN_CONFIG=$PWD/flow/channel/config.mk \
#     WORK_HOME=$PWD/build/channel CORNERS=slow NUM_CORES=4 run \
#     RUN_SCRIPT=$PWD/scripts/clock_leaf_groups.tcl REPORT_STAGE=5_1_grt \
#     RUN_LOG_NAME_STEM=leaf_groups LEAF_OUT=leaves.txt [LEAF_SPEF=SS.spef]
# With LEAF_SPEF the session reads that extraction (a routed stage); without
# it, global-route parasitics. Writes one line a clk_core register
# (clock pin, the nearest clock gate above it, "port" for a free register
# or "other:CELL" below another cell such as a divided clock's test mux,
# the net's driver, late rising arrival in ps) and one GATE line a clock gate
# (name, cell, arrival at CLK and at GCLK in ps). scripts/clock_leaf_tree.py
# summarises the file. Used for the trials of run r30; not part of the flow
# or of sign-off.
source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(REPORT_STAGE)
load_design $stage.odb $stage.sdc
if {[info exists ::env(LEAF_SPEF)]} {
  read_spef $::env(LEAF_SPEF)
} else {
  estimate_parasitics -global_routing
}
set_propagated_clock [all_clocks]
report_worst_slack -max
set block [ord::get_db_block]

proc gate_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 40} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return port
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      # The divided clocks' test muxes: their registers count as free.
      return "other:[$inst getName]"
    }
    set net [$input getNet]
  }
  utl::error FLW 981 "No clock source found above [$iterm getName]."
}

set out [open $::env(LEAF_OUT) w]
set count 0
foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  set driver [[[$iterm getNet] getFirstOutput] getInst]
  puts $out "[get_full_name $pin] [gate_of $iterm] [$driver getName] [format %.1f [get_property $pin arrival_max_rise]]"
  incr count
}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  puts $out "GATE $name [[$inst getMaster] getName] [format %.1f [get_property [get_pins $name/CLK] arrival_max_rise]] [format %.1f [get_property [get_pins $name/GCLK] arrival_max_rise]]"
}
close $out
if {$count == 0} {
  utl::error FLW 982 "No clk_core registers found."
}
