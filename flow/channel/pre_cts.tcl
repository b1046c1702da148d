# Before the clock tree
source [file join [file dirname [info script]] .. common clock_wires.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set site_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc driver_inst {net_name} {
  set net [[ord::get_db_block] findNet $net_name]
  if {$net eq "NULL"} {
    utl::error FLW 930 "No net $net_name."
  }
  return [[$net getFirstOutput] getInst]
}

# Command registers at the outer edge
# The row and column command registers are placed under their pins, so the
# two divided-clock trees stay a few microns across and the ports see only
# the wire from one flop.
set command_flops {}
foreach inst [$block getInsts] {
  if {[regexp {^u_command_out\.(row_cmd|col_cmd|col_tag)\\?\[} [$inst getName]]} {
    lappend command_flops $inst
  }
}
set top_y [expr {[[$block getCoreArea] yMax] - 2 * $site_height}]

# The port behind a register, through up to three buffers or inverters
proc port_x {net depth} {
  foreach bterm [$net getBTerms] {
    return [[[lindex [$bterm getBPins] 0] getBBox] xMin]
  }
  if {$depth == 0} {
    return ""
  }
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set out [[$term getInst] findITerm Y]
    if {$out eq "NULL" || [$out getNet] eq "NULL"} continue
    set x [port_x [$out getNet] [expr {$depth - 1}]]
    if {$x ne ""} {
      return $x
    }
  }
  return ""
}

set xs {}
foreach inst $command_flops {
  set x [port_x [[$inst findITerm QN] getNet] 3]
  if {$x eq ""} {
    utl::error FLW 932 "No port found behind [$inst getName]."
  }
  $inst setLocation $x $top_y
  lappend xs $x
}

# Divider cluster
# The divider flops, the inverters behind them and the test muxes sit
# together next to the command registers, with drive enough that the
# divided clocks leave the cluster sharp.
set col_inverter [driver_inst u_clock_divider.col_div_q]
set row_inverter [driver_inst u_clock_divider.row_div_q]
set col_flop [[[$col_inverter findITerm A] getNet] getFirstOutput]
set row_flop [[[$row_inverter findITerm A] getNet] getFirstOutput]
set cluster [list [$col_flop getInst] [$row_flop getInst] $col_inverter $row_inverter \
  [$block findInst u_clock_divider.u_col_mux.u_ao] [$block findInst u_clock_divider.u_row_mux.u_ao]]
set sizes {SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L INVx2_ASAP7_75t_L INVx2_ASAP7_75t_L
           AO22x2_ASAP7_75t_L AO22x2_ASAP7_75t_L}
set cluster_x [expr {int(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2)}]
set cluster_y [expr {$top_y - 3 * $site_height}]
foreach inst $cluster size $sizes {
  $inst swapMaster [$db findMaster $size]
  $inst setLocation $cluster_x $cluster_y
}
set ::divider_flops [lrange $cluster 0 1]
set ::divider_cluster $cluster

# Static test input
# test_mode reaches the divider cluster across the partition, and buffer_ports
# leaves it alone because case analysis holds it. Driven by the port's BUFx2
# alone, the wire reached the test muxes with a 336 ps edge at SS (limit 320).
# A buffer beside the port drives it instead.
set test_port [$block findBTerm test_mode]
set test_port_net [$test_port getNet]
set test_net [odb::dbNet_create $block test_mode_buffered]
foreach iterm [$test_port_net getITerms] {
  $iterm disconnect
  $iterm connect $test_net
}
set test_buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_L] test_mode_port_buffer]
[$test_buffer findITerm A] connect $test_port_net
[$test_buffer findITerm Y] connect $test_net
set test_pin_box [[lindex [$test_port getBPins] 0] getBBox]
set core [$block getCoreArea]
set test_x [expr {min(max([$test_pin_box xMin], [$core xMin]), [$core xMax] - [[$test_buffer getMaster] getWidth])}]
set test_y [expr {min(max([$test_pin_box yMin], [$core yMin]), [$core yMax] - $site_height)}]
$test_buffer setLocation $test_x $test_y
$test_buffer setPlacementStatus PLACED

detailed_placement
