# mce_top scan shift mode (ps, fF)
source /opt/signoff/sdc.tcl

# clk_shift
create_clock -name clk_shift -period 10000 [get_ports clk_shift]

# Mode
# test_mode 1 selects clk_shift at the root mux, and each partition's divided-clock muxes
# then pass its clk_core pin, so clk_shift replaces all three clocks.
set_case_analysis 1 [get_ports test_mode]
# scan_enable 1 holds every chain in shift.
set_case_analysis 1 [get_ports scan_enable]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Port drivers and loads
# A BUFx2 stands for the neighbour's output stage. The 3 fF load is a BUFx2 input
# of the neighbour behind about 10 um of wire.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [all_outputs]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The queue SRAM has a typical view only, so it takes 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Tester budgets
# The chip's test access logic gets 40% of the shift period on either side of the block.
set shift_edge [at_mean_arrival clk_shift]
set shift_inputs [get_ports {scan_in[*] req0_valid req0_data[*] req1_valid req1_data[*] div_sync}]
set_input_delay {*}$shift_edge -max 4000 $shift_inputs
set_input_delay {*}$shift_edge -min 0 $shift_inputs
set_output_delay {*}$shift_edge -max 4000 [all_outputs]
set_output_delay {*}$shift_edge -min 0 [all_outputs]

# Reset
# rst_n is asynchronous and reaches only the two-flop synchronizer. Its delay is bounded to one
# core period so that an assertion lands within a cycle, and it has no hold check.
set_max_delay 1250 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
