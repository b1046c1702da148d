# mce_channel functional mode (ps, fF)

source /opt/signoff/sdc.tcl

# clk_core
create_clock -name clk_core -period 1250 [get_ports clk_core]

# clk_col and clk_row
# Each is created on the output of the test mux behind its divider register,
# because a clock on the register's own output stops the tree builder.
create_generated_clock -name clk_col -source [get_ports clk_core] -divide_by 2 \
  [get_pins u_clock_divider.u_col_mux.u_ao/Y]
create_generated_clock -name clk_row -source [get_ports clk_core] -divide_by 4 \
  [get_pins u_clock_divider.u_row_mux.u_ao/Y]

# Forwarded clocks
# col_clk and row_clk carry the divided clocks to the bond interface, so each
# port is a clock of its own and its data count from there at the top. The
# views for the top leave them out, because a clock on an output port gives
# the Liberty model an arc from the port to itself, which loops OpenSTA's
# search for the top's generated clocks.
if {![info exists ::abstract_view]} {
  create_generated_clock -name clk_col_out -source [get_pins u_clock_divider.u_col_mux.u_ao/Y] \
    -divide_by 1 [get_ports col_clk]
  create_generated_clock -name clk_row_out -source [get_pins u_clock_divider.u_row_mux.u_ao/Y] \
    -divide_by 1 [get_ports row_clk]
}

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Mode
# test_mode is 0 in functional mode, so the divided-clock muxes pass the dividers.
set_case_analysis 0 [get_ports test_mode]
# scan_enable is 0 in functional mode. The flow leaves it free (SCAN_ENABLE_FREE)
# so that the shift paths into SI pins get hold repair.
if {![info exists ::env(SCAN_ENABLE_FREE)]} {
  set_case_analysis 0 [get_ports scan_enable]
} else {
  # Flow only: a change of scan_enable is timed in shift mode, at 10 ns, and
  # not against the core cycle. Its hold stays timed here.
  set_false_path -setup -from [get_ports scan_enable]

  # Flow only: hold into the command registers' D pins is left to sign-off.
  # With both corners loaded, the flow gives the divided clocks the slow
  # corner's latency up to the divider at the fast corner too, and reads
  # these clk_core to divided-clock paths 104 to 113 ps short of hold, where
  # the fast corner alone reads at least +19.9 ps before any repair. Repair
  # then strings about 18 hold buffers on each of the 48 paths. Sign-off
  # times them one corner at a time, without this exception.
  # The exception is made only once the scan flops are in. The scan swap
  # after the floorplan's reading replaces the flops, and an exception whose
  # pins are gone is written out as one from clk_core to everything.
  set command_d_pins {}
  foreach cell [get_cells -quiet {u_command_out.col_cmd* u_command_out.col_tag* u_command_out.row_cmd*}] {
    if {![string match SDFH* [get_property $cell ref_name]]} continue
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin lib_pin_name] eq "D"} {
        lappend command_d_pins $pin
      }
    }
  }
  if {[llength $command_d_pins] > 0} {
    set_false_path -hold -from [get_clocks clk_core] -to $command_d_pins
  }
}

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
# Inputs come from top flops and buffers of about BUFx2 strength. Outputs see
# one top buffer or flop pin and up to about 15 um of wire, about 4 fF.
# The views written for the top leave the driver out (abstract_view), because
# write_timing_model would add its delay to every arc.
if {![info exists ::abstract_view]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Inner edge inputs, registered at both ends
# The top and the partition each take half the core cycle.
set inner_inputs [get_ports {rst_n channel_id[*] sync_pulse q_push_valid q_push_bank[*]
                             act_grant cfg_valid cfg_addr[*] cfg_data[*]
                             scan_enable scan_in[*]}]
set_input_delay {*}[at_mean_arrival clk_core] -max 625 $inner_inputs
set_input_delay {*}[at_mean_arrival clk_core] -min 0 $inner_inputs

# Queue read data
# q_rd_data comes straight from the SRAM pins: 240 ps of clock-to-output
# (218 ps derated by 10%) and about 110 ps for the wire across the SRAM and
# the SRAM clock's offset from the mean flop arrival.
set_input_delay {*}[at_mean_arrival clk_core] -max 350 [get_ports {q_rd_data[*]}]
set_input_delay {*}[at_mean_arrival clk_core] -min 0 [get_ports {q_rd_data[*]}]

# Inner edge outputs, registered at both ends
set inner_outputs [get_ports {q_rd_en q_rd_addr[*] q_pop_valid q_pop_bank[*] seq_hold act_req
                              scan_out[*]}]
set_output_delay {*}[at_mean_arrival clk_core] -max 625 $inner_outputs
set_output_delay {*}[at_mean_arrival clk_core] -min 0 $inner_outputs

# Command outputs
# The block's budgets (1000 ps on clk_col, 2000 ps on clk_row) plus 40 ps for
# the top's buffer and wire from the outer edge to the block's port.
set_output_delay {*}[at_mean_arrival clk_col] -max 1040 [get_ports {col_cmd[*] col_tag[*]}]
set_output_delay {*}[at_mean_arrival clk_col] -min 0 [get_ports {col_cmd[*] col_tag[*]}]
set_output_delay {*}[at_mean_arrival clk_row] -max 2040 [get_ports {row_cmd[*]}]
set_output_delay {*}[at_mean_arrival clk_row] -min 0 [get_ports {row_cmd[*]}]
