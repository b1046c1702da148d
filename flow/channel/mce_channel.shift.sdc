# mce_channel scan shift mode (ps, fF)

source /opt/signoff/sdc.tcl

# clk_shift
# The partition has no clk_shift port. The top's test mux puts the shift
# clock on clk_core, and the divided-clock muxes pass it to every flop.
create_clock -name clk_shift -period 10000 [get_ports clk_core]

# Forwarded clocks
# In shift the test muxes pass clk_shift to col_clk and row_clk, so each port
# is a clock of its own, as in functional mode.
create_generated_clock -name clk_col_out -source [get_ports clk_core] -divide_by 1 \
  [get_ports col_clk]
create_generated_clock -name clk_row_out -source [get_ports clk_core] -divide_by 1 \
  [get_ports row_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Mode
# test_mode is 1 in shift, so the divided-clock muxes select clk_core.
set_case_analysis 1 [get_ports test_mode]
# scan_enable is 1 while shifting.
set_case_analysis 1 [get_ports scan_enable]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
# As in functional mode, and left out of the views written for the top.
if {![info exists ::abstract_view]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Scan ports
# The chains run from the top's test ports across the spine, and the top
# and the partition each take half the shift cycle.
set_input_delay {*}[at_mean_arrival clk_shift] -max 5000 [get_ports {scan_in[*]}]
set_input_delay {*}[at_mean_arrival clk_shift] -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}[at_mean_arrival clk_shift] -max 5000 [get_ports {scan_out[*]}]
set_output_delay {*}[at_mean_arrival clk_shift] -min 0 [get_ports {scan_out[*]}]

# Functional ports
# They still reach flops on clk_shift, and keep the same half-cycle split.
set functional_inputs [get_ports {rst_n channel_id[*] sync_pulse q_push_valid q_push_bank[*]
                                  q_rd_data[*] act_grant cfg_valid cfg_addr[*] cfg_data[*]}]
set_input_delay {*}[at_mean_arrival clk_shift] -max 5000 $functional_inputs
set_input_delay {*}[at_mean_arrival clk_shift] -min 0 $functional_inputs
set functional_outputs [get_ports {q_rd_en q_rd_addr[*] q_pop_valid q_pop_bank[*] seq_hold act_req
                                   row_cmd[*] col_cmd[*] col_tag[*]}]
set_output_delay {*}[at_mean_arrival clk_shift] -max 5000 $functional_outputs
set_output_delay {*}[at_mean_arrival clk_shift] -min 0 $functional_outputs
