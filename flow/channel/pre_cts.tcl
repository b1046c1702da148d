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

# Clock gate clones
# A gate is placed by the global placer among its enable logic, and its
# registers may lie across the partition: in run r28 the 44 registers of
# u_bank_head.gen_bank[8].u_head_gate spanned 18.7 x 92.9 um, and the tree
# builder drove them through one BUFx8 across that span and then a leaf
# level, 124 ps from the gate's output to the latest register at SS against
# 66 ps under the configuration registers' gate. Those subtrees set the
# partition's latest leaves (384.5 ps against 292.7 ps for the earliest
# gated one), and the leaf spread was 92.7 ps against the 80 ps limit.
# So the registers of a gate whose sinks span more than gate_clone_um (half
# perimeter of their box) are cut in two at the median of the box's longer
# side, again until every group spans gate_clone_um or less, while each
# group keeps gate_clone_min registers or more (a gate pays for itself from
# four, specification "Clock gating"). Each group gets its own copy of the
# gate at its centroid, on the same clock, enable and scan enable, so every
# register keeps its enable and the tree builder sees short gated nets.
# On r28's placement at global route (run r30, SS, the partition's leaves
# from its clock port without the divider flops): no copies 106.9 ps of
# leaf spread and 63.2% utilization; 40 um 149 copies, 78.5 ps, 64.9%;
# 60 um 87 copies, 65.6 ps, 64.0%; 80 um 57 copies, 66.0 ps, 63.8%.
# The bank head registers of every bank share one band about 20 x 90 um, so
# at 80 um the lower halves of all 48 head and next gates get their copies
# at nearly one point, and so do the upper halves. With the 5-bit epochs
# each gate has 49 or 50 registers, and the tree builder put 528 BUFx8 on
# the trees of these gates. Detailed routing of runs r33 and r34 stalled at
# about 100 violations, every one in the 7 x 7 um around the lower cluster
# (12 gates and 27 BUFx8). At 60 um each of these gates is cut in four, so
# the copies are spread over four points with a quarter of the registers
# each.
set gate_clone_um 60.0
set gate_clone_min 8
set dbu [$block getDbUnitsPerMicron]

proc clone_span {sinks} {
  set xs {}
  set ys {}
  foreach sink $sinks {
    lappend xs [lindex $sink 1]
    lappend ys [lindex $sink 2]
  }
  return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
               [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

proc clone_groups {sinks limit minimum} {
  lassign [clone_span $sinks] dx dy
  if {[llength $sinks] < 2 * $minimum || $dx + $dy <= $limit} {
    return [list $sinks]
  }
  set sinks [lsort -integer -index [expr {$dx >= $dy ? 1 : 2}] $sinks]
  set half [expr {[llength $sinks] / 2}]
  return [concat [clone_groups [lrange $sinks 0 [expr {$half - 1}]] $limit $minimum] \
                 [clone_groups [lrange $sinks $half end] $limit $minimum]]
}

set cloned_gates 0
set gate_clones 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set gclk [[$gate findITerm GCLK] getNet]
  if {$gclk eq "NULL" || [llength [$gclk getBTerms]] > 0} continue
  set sinks {}
  set plain 1
  foreach iterm [$gclk getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![[$inst getMaster] isSequential] || [string match ICG* [[$inst getMaster] getName]]} {
      set plain 0
      break
    }
    set box [$inst getBBox]
    lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  if {!$plain || [llength $sinks] < 2 * $gate_clone_min} continue
  set groups [clone_groups $sinks [expr {$gate_clone_um * $dbu}] $gate_clone_min]
  if {[llength $groups] < 2} continue
  set index 0
  foreach group $groups {
    if {$index == 0} {
      set copy $gate
    } else {
      set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_clone$index]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set copy_net [odb::dbNet_create $block [$gclk getName]_clone$index]
      $copy_net setSigType CLOCK
      [$copy findITerm GCLK] connect $copy_net
      foreach sink $group {
        [lindex $sink 0] disconnect
        [lindex $sink 0] connect $copy_net
      }
      incr gate_clones
    }
    set sx 0
    set sy 0
    foreach sink $group {
      incr sx [lindex $sink 1]
      incr sy [lindex $sink 2]
    }
    $copy setLocation [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]
    $copy setPlacementStatus PLACED
    incr index
  }
  incr cloned_gates
}
utl::info FLW 979 "$cloned_gates clock gates over [format %.0f $gate_clone_um] um cloned, $gate_clones copies added."
global_connect

detailed_placement
