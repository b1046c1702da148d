# After the clock tree
set block [ord::get_db_block]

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
# to a tap of their own on the trunk of the clk_core tree, at the buffer
# nearest the divider cluster among those within the first 40% of the
# insertion delay. The divided clocks then start early, from a buffered
# trunk at every corner, and their trees end beside the clk_core leaves.
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] .. common clock_wires.tcl]
estimate_parasitics -placement

set flop_box [[lindex $::divider_flops 0] getBBox]
# The insertion delay is the mean arrival at the clk_core registers. The leaf
# buffers alone no longer give it, because the leaves that drive clock gates
# arrive a gated subtree early.
set leaf_arrivals {}
foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
  lappend leaf_arrivals [get_property $pin arrival_max_rise]
}
set leaf_mean [expr {[tcl::mathop::+ {*}$leaf_arrivals] / [llength $leaf_arrivals]}]
set best ""
foreach inst [$block getInsts] {
  if {![regexp {^clkbuf_[0-9_]+(_f)?_clk_core$} [$inst getName]]} continue
  set arrival [get_property [get_pins [$inst getName]/Y] arrival_max_rise]
  if {$arrival > 0.4 * $leaf_mean} continue
  set box [$inst getBBox]
  set distance [expr {abs([$box xMin] - [$flop_box xMin]) + abs([$box yMin] - [$flop_box yMin])}]
  if {$best eq "" || $distance < [lindex $best 1]} {
    set best [list $inst $distance $arrival]
  }
}
if {$best eq ""} {
  utl::error FLW 933 "No clk_core trunk buffer within 40% of the leaf arrival."
}
lassign $best trunk_buffer distance arrival
utl::info FLW 934 "Divider tap on [$trunk_buffer getName], [format %.1f [expr {double($distance) / [$block getDbUnitsPerMicron]}]] um from the divider flops, arrival [format %.1f $arrival] ps, register mean [format %.1f $leaf_mean] ps."
set tap_net [tap_buffer clk_core_divider_tap BUFx6f_ASAP7_75t_L [[$trunk_buffer findITerm Y] getNet] \
  [$flop_box xMin] [$flop_box yMin]]
foreach flop $::divider_flops {
  move_pin [$flop findITerm CLK] $tap_net
}

# Divided-clock trees
# Each divided clock has about 25 registers in a row under the command pins.
# The tree builder gives them three levels of buffers; one strong buffer
# drives them all with less delay, which keeps them level with clk_core.
# The buffers removed are the builder's own, clkbuf_ and delaybuf_ cells;
# with delay buffers among them a walk over clkbuf_ cells alone found no
# registers (run r30, trial at 60 um).
proc collapse_tree {mux_name} {
  set block [ord::get_db_block]
  set root_net [[[$block findInst $mux_name] findITerm Y] getNet]
  set sinks {}
  set others {}
  set dummies {}
  set buffers {}
  set pending [list $root_net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master]} {
        lappend sinks $term
      } elseif {[regexp {^(clkbuf|delaybuf)_} [$inst getName]]} {
        lappend buffers $inst
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {[string match clkload* [$inst getName]]} {
        lappend dummies $inst
      } elseif {$net ne $root_net} {
        lappend others $term
      }
    }
  }
  set xs {}
  set ys {}
  foreach term $sinks {
    set box [[$term getInst] getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
    $term disconnect
  }
  foreach term $others {
    $term disconnect
  }
  # The tree builder's dummy loads balanced the levels that go.
  foreach inst $dummies {
    odb::dbInst_destroy $inst
  }
  foreach inst $buffers {
    set out [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {[llength [$out getITerms]] == 0 && [llength [$out getBTerms]] == 0} {
      odb::dbNet_destroy $out
    }
  }
  if {[llength $sinks] == 0} {
    utl::error FLW 980 "No registers found under $mux_name."
  }
  set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
  set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
  set net [tap_buffer ${mux_name}_tree BUFx16f_ASAP7_75t_L $root_net $x $y]
  foreach term $sinks {
    $term connect $net
  }
  # The forwarded clock's port buffer leaves the mux directly.
  foreach term $others {
    $term connect $root_net
  }
  utl::info FLW 935 "$mux_name drives [llength $sinks] registers through one buffer and [llength $others] other pins directly, [llength $buffers] tree buffers and [llength $dummies] dummy loads removed."
}
collapse_tree u_clock_divider.u_col_mux.u_ao
collapse_tree u_clock_divider.u_row_mux.u_ao

# Test mux tap
# In shift the divided-clock trees take clk_core through the test muxes. The
# muxes' clk_core inputs hang on the divider tap behind four buffers, which
# stand in for the divider flop and its inverter, so the trees see about the
# same latency in both modes.
set mux_box [[$block findInst u_clock_divider.u_col_mux.u_ao] getBBox]
set shift_net $tap_net
foreach stage {1 2 3 4} {
  set shift_net [tap_buffer clk_core_mux_delay_$stage BUFx2_ASAP7_75t_L $shift_net \
    [$mux_box xMin] [$mux_box yMin]]
}
foreach mux {u_clock_divider.u_col_mux.u_ao u_clock_divider.u_row_mux.u_ao} {
  move_pin [[$block findInst $mux] findITerm A2] $shift_net
}

# Wide leaves
# The global route keeps the clock layers (M4 and up) for the nets above the
# leaves only; a leaf net takes the signal layers and, across the
# partition's congested M3, detours. In run r15 the slowest leaf net of
# u_bank_head spanned a 46 um box, ran 106 um, 45 um of it on M2 and M3 up
# the partition's left edge, and read 108 ps at its register clock pins at
# TT against sign-off's 60 ps; every leaf over 45 ps spanned 36 um or more.
# So the sinks of a leaf whose registers spread more than leaf_split_um
# (half perimeter of their box) are cut in two at the median of the box's
# longer side, again until every group spans leaf_split_um or less. Each
# group gets a buffer of the leaf's size at its centroid, driven from the
# net that fed the leaf, so every sink keeps its number of stages and the
# long wires move to the net above, which keeps the clock layers. On the
# placement of run r15 this gives 187 buffers more on 129 leaves. Behind the
# clock gates of release 1.1 the tree builder also hangs registers on nets
# above its leaf level (clknet_2_2_0 of a bank head gate in run r22, 87.6 ps
# at TT), so every tree net with registers on it is split the same way.
set leaf_split_um 30.0
set dbu [$block getDbUnitsPerMicron]

proc leaf_span {sinks} {
  set xs {}
  set ys {}
  foreach sink $sinks {
    lappend xs [lindex $sink 1]
    lappend ys [lindex $sink 2]
  }
  return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
               [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

proc leaf_groups {sinks limit} {
  lassign [leaf_span $sinks] dx dy
  if {[llength $sinks] < 2 || $dx + $dy <= $limit} {
    return [list $sinks]
  }
  set sinks [lsort -integer -index [expr {$dx >= $dy ? 1 : 2}] $sinks]
  set half [expr {[llength $sinks] / 2}]
  return [concat [leaf_groups [lrange $sinks 0 [expr {$half - 1}]] $limit] \
                 [leaf_groups [lrange $sinks $half end] $limit]]
}

set leaf_splits 0
set leaf_buffers 0
foreach net [$block getNets] {
  if {![string match clknet_* [$net getName]]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set leaf [$driver getInst]
  if {![string match clkbuf_* [$leaf getName]]} continue
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![[[$iterm getInst] getMaster] isSequential]} continue
    set box [[$iterm getInst] getBBox]
    lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  if {[llength $sinks] < 4} continue
  set groups [leaf_groups $sinks [expr {$leaf_split_um * $dbu}]]
  if {[llength $groups] < 2} continue
  set parent [[$leaf findITerm A] getNet]
  set index 0
  foreach group $groups {
    if {$index == 0} {
      set buffer $leaf
    } else {
      set group_net [odb::dbNet_create $block [$net getName]_split$index]
      $group_net setSigType CLOCK
      set buffer [odb::dbInst_create $block [$leaf getMaster] [$leaf getName]_split$index]
      [$buffer findITerm A] connect $parent
      [$buffer findITerm Y] connect $group_net
      incr leaf_buffers
    }
    set sx 0
    set sy 0
    foreach sink $group {
      incr sx [lindex $sink 1]
      incr sy [lindex $sink 2]
      if {$index > 0} {
        [lindex $sink 0] disconnect
        [lindex $sink 0] connect $group_net
      }
    }
    $buffer setLocation [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]
    $buffer setPlacementStatus PLACED
    incr index
  }
  incr leaf_splits
}
utl::info FLW 937 "$leaf_splits leaf nets over [format %.0f $leaf_split_um] um split, $leaf_buffers leaf buffers added."

# Scan chains by clock leaf
# Slew and capacitance on the new links are repaired at global routing, since
# repair_design in this session stops with a segmentation fault in
# dbNetwork::findFlatDbNet once the divided-clock trees have been edited.
source [file join [file dirname [info script]] .. common scan_restitch.tcl]

# Divider outputs
# Each divider flop's QN drives its inverter in the cluster and, through one
# buffer beside the flop, every other load: divider state logic up to 45 um
# away and the next scan link. In run r12 the column divider drove those
# loads itself and took 104 ps from clock to QN at SS against the row
# divider's 58, which put the clk_col leaves 34 ps behind the latest clk_core
# leaf. The QN net is then kept from repair, so that no hold buffer lands on
# the divided clock's source.
foreach flop $::divider_flops {
  set qn_net [[$flop findITerm QN] getNet]
  set loads {}
  foreach iterm [$qn_net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[lsearch -exact $::divider_cluster [$iterm getInst]] >= 0} continue
    lappend loads $iterm
  }
  if {[llength $loads] > 0} {
    set box [$flop getBBox]
    set name [string map {. _ $ _} [$flop getName]]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] ${name}_load_buffer]
    set load_net [odb::dbNet_create $block ${name}_loads]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $load_net
    }
    [$buffer findITerm A] connect $qn_net
    [$buffer findITerm Y] connect $load_net
    $buffer setLocation [$box xMax] [$box yMin]
    $buffer setPlacementStatus PLACED
    utl::info FLW 936 "[$flop getName]: [llength $loads] loads moved behind [$buffer getName]."
  }
  set_dont_touch [get_nets [$qn_net getName]]
}
estimate_parasitics -placement

# Data into the divided-clock registers
# The flow's sessions find no timing path into the command registers on
# clk_col and clk_row (report_checks on 5_1_grt.odb of run r24: "No paths
# found"), so its repair never sees their hold. Sign-off times them from the
# clk_core staging registers, and read them 1 to 11 ps short at SS and FF in
# runs r22 to r24, whatever hold margin the flow was given. Each of these
# registers' D input therefore takes three BUFx2 in a row, about 30 ps at FF
# and 60 ps at SS; the paths have a whole clk_core cycle or more of setup.
# Two, as in run r28, left u_command_out.col_cmd[0] 2.1 ps short at FF in
# shift mode.
set divided_flops {}
foreach mux {u_clock_divider.u_col_mux.u_ao u_clock_divider.u_row_mux.u_ao} {
  set frontier [list [[[$block findInst $mux] findITerm Y] getNet]]
  while {[llength $frontier] > 0} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master]} {
        lappend divided_flops $inst
      } elseif {[string match BUF* $master] && [$iterm getMTerm] eq [[$inst getMaster] findMTerm A]} {
        lappend frontier [[$inst findITerm Y] getNet]
      }
    }
  }
}
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set delayed 0
foreach flop $divided_flops {
  set d_iterm [$flop findITerm D]
  set feed [$d_iterm getNet]
  if {$feed eq "NULL"} continue
  $d_iterm disconnect
  set location [$flop getLocation]
  foreach stage {0 1 2} {
    set name "hold_[string map {. _ \[ _ \] _ \\ _ \$ _} [$flop getName]]_$stage"
    set buffer [odb::dbInst_create $block $delay_master $name]
    set out [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $out
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    set feed $out
  }
  $d_iterm connect $feed
  incr delayed
}
if {$delayed < 40} {
  utl::error FLW 977 "Only $delayed registers found on the divided clocks, expected the command registers."
}
utl::info FLW 978 "$delayed divided-clock registers take three BUFx2 at their D input."
global_connect
estimate_parasitics -placement

global_connect
detailed_placement

if {![info exists ::env(TAP_ONLY)]} {
  source [file join [file dirname [info script]] .. common post_cts.tcl]
}
