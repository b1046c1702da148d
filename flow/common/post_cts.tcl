# After the clock tree
# The SDC is read again with the tree built, so that the port budgets count
# from the mean clock arrival at the registers, and timing is then repaired.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source [file join [file dirname [info script]] clock_wires.tcl]

# Core to divided-clock hold
# The core-to-divided-clock paths end at the command registers' D inputs,
# whose hold the flow's constraints leave to sign-off; the partition pads
# them with two BUFx2 (flow/channel/post_cts.tcl, FLW 978). A hold
# uncertainty of 45 ps on these crossings (runs r24 to r26) changed 3 of
# 344 hold buffers at the tree stage (run r27) and is no longer set.

# SRAM read data into gated registers
# The refill registers that capture q_rd_data sit behind a clock gate, so
# they are clocked a gate later than the mean register arrival from which
# the input's budget counts. In run r23 sign-off read their hold 1 to 4 ps
# short at FF on paths the flow had repaired. The flow repairs every
# register that q_rd_data reaches with 20 ps more hold uncertainty.
set read_clock_pins {}
set block [ord::get_db_block]
set frontier {}
foreach bterm [$block getBTerms] {
  if {[string match {q_rd_data*} [$bterm getName]] && [$bterm getNet] ne "NULL"} {
    lappend frontier [$bterm getNet]
  }
}
set seen {}
while {[llength $frontier] > 0} {
  set net [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[dict exists $seen [$inst getName]]} continue
    dict set seen [$inst getName] 1
    set clock_iterm [$inst findITerm CLK]
    if {$clock_iterm ne "NULL"} {
      lappend read_clock_pins [get_pins -of_objects [get_cells [$inst getName]] -filter "lib_pin_name == CLK"]
      continue
    }
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        lappend frontier [$out getNet]
      }
    }
  }
}
if {[llength $read_clock_pins] > 0} {
  set_clock_uncertainty -hold 30 $read_clock_pins
}
utl::info FLW 954 "Hold uncertainty of 30 ps on [llength $read_clock_pins] registers that q_rd_data reaches."

# Clock gate enables
# A gate's enable is timed against the gate's own clock pin, a gated subtree
# ahead of the registers, and its paths run from the ready bits through the
# column choice. In run r22 the worst of them read 26 ps short at sign-off and
# 55 ps clear on the flow's global-route estimate, so the flow repairs the
# gate enables against 80 ps more setup uncertainty at the gates.
set gate_clock_pins {}
foreach cell [get_cells -hierarchical *u_icg] {
  lappend gate_clock_pins [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
}
set_clock_uncertainty -setup 110 $gate_clock_pins
utl::info FLW 951 "Setup uncertainty of 110 ps on [llength $gate_clock_pins] clock gate pins."
estimate_parasitics -placement

# Clock arrivals before repair
report_clock_latency -include_internal_latency > $::env(REPORTS_DIR)/4_clock_latency.rpt
report_clock_skew > $::env(REPORTS_DIR)/4_clock_skew.rpt

repair_timing_helper
detailed_placement
check_placement -verbose
