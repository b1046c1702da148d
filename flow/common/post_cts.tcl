# After the clock tree
# The SDC is read again with the tree built, so that the port budgets count
# from the mean clock arrival at the registers, and timing is then repaired.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source [file join [file dirname [info script]] clock_wires.tcl]
estimate_parasitics -placement

# Clock arrivals before repair
report_clock_latency -include_internal_latency > $::env(REPORTS_DIR)/4_clock_latency.rpt
report_clock_skew > $::env(REPORTS_DIR)/4_clock_skew.rpt

repair_timing_helper
detailed_placement
check_placement -verbose
