# Brocket-MCE flat scan shift mode: mce_top with its eight partitions as netlists (ps, fF)
source /opt/signoff/sdc.tcl

set channels {0 1 2 3 4 5 6 7}

# clk_shift
create_clock -name clk_shift -period 10000 [get_ports clk_shift]

# Mode
# test_mode 1 selects clk_shift at the root mux, and each partition's divided-clock muxes
# then pass its clk_core pin, so clk_shift replaces all three clocks.
set_case_analysis 1 [get_ports test_mode]
# scan_enable is 1 while shifting, but it is left free here, so that its paths from the port
# to the SE pin of every scan flop and clock gate are timed against the tester budget below,
# for setup and hold. The kit's scan flops keep their D and SI checks whatever SE is, so
# nothing else changes.

# Forwarded clocks at the outer edge
# In shift the partition's test muxes pass clk_shift to col_clk and row_clk. The clocks take
# the clk_shift port as their source, because OpenSTA's search for a source on the mux output
# did not end within 40 minutes.
foreach n $channels {
  create_generated_clock -name clk_col_${n}_out -divide_by 1 -source [get_ports clk_shift] \
    [get_ports col_clk_$n]
  create_generated_clock -name clk_row_${n}_out -divide_by 1 -source [get_ports clk_shift] \
    [get_ports row_clk_$n]
}

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Port drivers and loads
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
set shift_inputs [get_ports {scan_in[*] scan_enable req0_valid req0_data[*] req1_valid req1_data[*] div_sync}]
set_input_delay {*}$shift_edge -max 4000 $shift_inputs
set_input_delay {*}$shift_edge -min 0 $shift_inputs
set data_outputs [get_ports {scan_out[*] req0_ready req1_ready row_cmd_* col_cmd_* col_tag_*}]
set_output_delay {*}$shift_edge -max 4000 $data_outputs
set_output_delay {*}$shift_edge -min 0 $data_outputs

# Reset
# rst_n is asynchronous and reaches only the two-flop synchronizer. Its delay is bounded to one
# core period so that an assertion lands within a cycle, and it has no hold check.
set_max_delay 1250 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
