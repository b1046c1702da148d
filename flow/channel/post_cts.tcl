# After the clock tree
set block [ord::get_db_block]
set root [[$block findBTerm clk_core] getNet]
set port_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]

proc tap_buffer {name master input x y} {
  set block [ord::get_db_block]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_buffer]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $net
}

# Buffers that the tree builder left without loads
proc remove_dead_chain {net} {
  while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set driver [[lindex [$net getITerms] 0] getInst]
    if {![string match BUF* [[$driver getMaster] getName]]} {
      return
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}

proc move_pin {pin net} {
  set old [$pin getNet]
  $pin disconnect
  $pin connect $net
  remove_dead_chain $old
}

# Divider tap
# The tree builder places the divider flops among the leaves. They are moved
# to a tap of their own at the clock port, so the divided clocks start early
# and their trees end beside the clk_core leaves. Two buffers carry the tap:
# one at the port, and one beside the divider flops at the far end of the
# partition, so the flops see a sharp edge.
set flop_box [[lindex $::divider_flops 0] getBBox]
set trunk [tap_buffer clk_core_divider_trunk BUFx12f_ASAP7_75t_L $root \
  [$port_box xMin] [[$block getCoreArea] yMin]]
set tap_net [tap_buffer clk_core_divider_tap BUFx6f_ASAP7_75t_L $trunk \
  [$flop_box xMin] [$flop_box yMin]]
foreach flop $::divider_flops {
  move_pin [$flop findITerm CLK] $tap_net
}

# Test mux tap
# In shift the divided-clock trees take clk_core through the test muxes. The
# muxes' clk_core inputs hang on the divider tap behind three buffers, which
# stand in for the divider flop and its inverter, so the trees see about the
# same latency in both modes.
set mux_box [[$block findInst u_clock_divider.u_col_mux.u_ao] getBBox]
set shift_net $tap_net
foreach stage {1 2 3} {
  set shift_net [tap_buffer clk_core_mux_delay_$stage BUFx2_ASAP7_75t_L $shift_net \
    [$mux_box xMin] [$mux_box yMin]]
}
foreach mux {u_clock_divider.u_col_mux.u_ao u_clock_divider.u_row_mux.u_ao} {
  move_pin [[$block findInst $mux] findITerm A2] $shift_net
}

global_connect
detailed_placement

if {![info exists ::env(TAP_ONLY)]} {
  source [file join [file dirname [info script]] .. common post_cts.tcl]
}
