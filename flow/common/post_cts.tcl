# After the clock tree
# The SDC is read again with the tree built, so that the port budgets count
# from the mean clock arrival at the registers, and timing is then repaired.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source [file join [file dirname [info script]] clock_wires.tcl]

# Core to divided-clock hold
# The divided clocks leave a tap on the clk_core trunk through a wire that
# scales less from SS to FF than the buffered clk_core tree. In run r22 the
# command registers read hold 8 to 11 ps short at sign-off on paths the flow
# had repaired, so the flow repairs these crossings with 16 ps more.
if {[llength [get_clocks -quiet {clk_col clk_row}]] == 2} {
  set_clock_uncertainty -hold 26 -from [get_clocks clk_core] -to [get_clocks {clk_col clk_row}]
}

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
