# Brocket-MCE flat functional mode: mce_top with its eight partitions as netlists (ps, fF)
source /opt/signoff/sdc.tcl

set channels {0 1 2 3 4 5 6 7}

# clk_core
create_clock -name clk_core -period 1250 [get_ports clk_core]

# Mode
# test_mode 0 makes the root mux pass clk_core and every partition run its own dividers.
set_case_analysis 0 [get_ports test_mode]
# scan_enable 0 selects functional data at every scan flop.
set_case_analysis 0 [get_ports scan_enable]

# Divided clocks of each partition
# Each is created on the test mux output behind its divider register, as in the partition's
# own constraints, and named as at the top. Its latency then runs from the clk_core port
# through the divider's clock-to-output.
foreach n $channels {
  create_generated_clock -name clk_col_$n -source [get_ports clk_core] -divide_by 2 \
    [get_pins u_channel_$n/u_clock_divider.u_col_mux.u_ao/Y]
  create_generated_clock -name clk_row_$n -source [get_ports clk_core] -divide_by 4 \
    [get_pins u_channel_$n/u_clock_divider.u_row_mux.u_ao/Y]
}

# Forwarded clocks at the outer edge
foreach n $channels {
  create_generated_clock -name clk_col_${n}_out -divide_by 1 \
    -source [get_pins u_channel_$n/u_clock_divider.u_col_mux.u_ao/Y] [get_ports col_clk_$n]
  create_generated_clock -name clk_row_${n}_out -divide_by 1 \
    -source [get_pins u_channel_$n/u_clock_divider.u_row_mux.u_ao/Y] [get_ports row_clk_$n]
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

# Request streams
set core_edge [at_mean_arrival clk_core]
set request_inputs [get_ports {req0_valid req0_data[*] req1_valid req1_data[*]}]
set_input_delay {*}$core_edge -max 560 $request_inputs
set_input_delay {*}$core_edge -min 0 $request_inputs
set_output_delay {*}$core_edge -max 500 [get_ports {req0_ready req1_ready}]
set_output_delay {*}$core_edge -min 0 [get_ports {req0_ready req1_ready}]

# Sync pulse
set_input_delay {*}$core_edge -max 560 [get_ports div_sync]
set_input_delay {*}$core_edge -min 0 [get_ports div_sync]

# Reset
# rst_n is asynchronous and reaches only the two-flop synchronizer. Its delay is bounded to one
# core period so that an assertion lands within a cycle, and it has no hold check.
set_max_delay 1250 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Channel commands
# The full budgets of the block, from the mean arrival of each partition's own divided clock.
foreach n $channels {
  set column_ports [get_ports "col_cmd_${n}[*] col_tag_${n}[*]"]
  set column_edge [at_mean_arrival clk_col_$n]
  set_output_delay {*}$column_edge -max 1000 $column_ports
  set_output_delay {*}$column_edge -min 0 $column_ports

  set row_ports [get_ports "row_cmd_${n}[*]"]
  set row_edge [at_mean_arrival clk_row_$n]
  set_output_delay {*}$row_edge -max 2000 $row_ports
  set_output_delay {*}$row_edge -min 0 $row_ports
}

# Scan ports
# Nothing shifts in this mode, but the chain ports keep the request budgets so that
# every port is timed.
set_input_delay {*}$core_edge -max 560 [get_ports {scan_in[*]}]
set_input_delay {*}$core_edge -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_edge -max 500 [get_ports {scan_out[*]}]
set_output_delay {*}$core_edge -min 0 [get_ports {scan_out[*]}]
