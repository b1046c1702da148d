# After the clock tree of the top

# Tree nets
# Each tree net is kept with the tree net that feeds its driver, so that a flop's clock can be
# followed back to a gate or to the root.
set block [ord::get_db_block]
set parents {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[$driver getInst] getSourceType] ne "TIMING"} continue
  dict set parents [$net getName] [[[[$driver getInst] findITerm A] getNet] getName]
}

proc tree_source {parents net_name} {
  while {[dict exists $parents $net_name]} {
    set net_name [dict get $parents $net_name]
  }
  return $net_name
}

# Timing with the tree
# The SDC is read again so that the port budgets count from the propagated clock.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)

# Free-clock trunk
# The tree builder brings the register tree level with its latest macro sink, the
# partitions' pins with their view latency, and the gated flops behind their gates to
# the level of the gates. In run r22 the 268 flops on the free clock then sat 120 ps
# after the gated ones (630 against 510 ps at SS), behind 13 delay buffers, over the
# 600 ps insertion limit. Delay buffers are taken out of that trunk, nearest the root
# first, while the free flops' mean arrival is over 12.5 ps after the gated flops'.
set free_pins {}
set gated_pins {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set source [$block findNet [tree_source $parents [[[$inst findITerm CLK] getNet] getName]]]
  set driver [$source getFirstOutput]
  if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
    lappend gated_pins [get_pins -of_objects [get_cells [$inst getName]] -filter "lib_pin_name == CLK"]
  } else {
    lappend free_pins [get_pins -of_objects [get_cells [$inst getName]] -filter "lib_pin_name == CLK"]
  }
}
proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}
set trunk {}
set net [[[$block findInst clkbuf_regs_0_clk_core] findITerm A] getNet]
while {1} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match delaybuf_* [[$driver getInst] getName]]} break
  set trunk [linsert $trunk 0 [$driver getInst]]
  set net [[[$driver getInst] findITerm A] getNet]
}
set removed 0
set free_mean [mean_arrival $free_pins]
set gated_mean [mean_arrival $gated_pins]
utl::info FLW 940 [format "Free flops %d at %.1f ps, gated flops %d at %.1f ps, %d delay buffers on the free trunk" \
  [llength $free_pins] $free_mean [llength $gated_pins] $gated_mean [llength $trunk]]
foreach buffer $trunk {
  if {$free_mean - $gated_mean <= 12.5} break
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $buffer} continue
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
  incr removed
  estimate_parasitics -placement
  set free_mean [mean_arrival $free_pins]
  set gated_mean [mean_arrival $gated_pins]
}
utl::info FLW 941 [format "%d delay buffers taken out of the free trunk: free flops at %.1f ps, gated at %.1f ps" \
  $removed $free_mean $gated_mean]

# Partition clock tree
# The tree builder drives the eight partition pins from two buffers, each with four pins
# spread over 150 um of band. In run r13 the pins were reached 48 ps apart at SS, with a
# 230 ps edge at the far ones. The pins are driven instead by an H-tree of our own in the
# band: one buffer at its middle, one between each pair of columns, and one in each column
# halfway between the column's two pins, so that every pin sees the same wire. Delay
# buffers at its root then bring the latest partition leaf level with the latest top flop,
# the partition's latest leaf being its Liberty view's max_clock_tree_path behind the pin.
#
# The comparison is made as the routed top will read it. The view's latency is written
# without the OCV derates, so it takes the SDC's late derate here, as the top's own arrivals
# do. The placement estimate also puts the top's flops later than the routed wires do: in
# run r18 it read the latest top flop at 566.4 ps at SS against 547.3 ps after routing, and
# the partitions' leaves, judged on the estimate alone, landed 37.8 ps after the latest top
# flop. The target is therefore taken that 19.1 ps earlier.
proc partition_tree_buffer {name input x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_$::env(PRIMARY_VT_TAG)]
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $net
}

proc remove_unloaded_buffers {net} {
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

set root_net [[[$block findInst clk_core_root_buffer] findITerm Y] getNet]
set columns {}
set pin_ys {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "mce_channel"} continue
  set pin [$inst findITerm clk_core]
  set old [$pin getNet]
  $pin disconnect
  remove_unloaded_buffers $old
  set box [$pin getBBox]
  dict lappend columns [expr {([$box xMin] + [$box xMax]) / 2}] $pin
  lappend pin_ys [expr {([$box yMin] + [$box yMax]) / 2}]
}
set column_xs [lsort -integer [dict keys $columns]]
if {[llength $column_xs] != 4 || [llength $pin_ys] != 8} {
  utl::error FLW 946 "Partition clock pins in [llength $column_xs] columns, [llength $pin_ys] pins, expected 4 and 8."
}
set band_y [expr {int([tcl::mathop::+ {*}$pin_ys] / 8)}]
lassign $column_xs x0 x1 x2 x3
set middle_net [partition_tree_buffer clk_core_partition_tree $root_net [expr {($x0 + $x3) / 2}] $band_y]
set column 0
foreach {left right} [list $x0 $x1 $x2 $x3] {
  set pair_net [partition_tree_buffer clk_core_partition_tree_pair_[expr {$column / 2}] $middle_net \
    [expr {($left + $right) / 2}] $band_y]
  foreach x [list $left $right] {
    set column_net [partition_tree_buffer clk_core_partition_tree_column_$column $pair_net $x $band_y]
    foreach pin [dict get $columns $x] {
      $pin connect $column_net
    }
    incr column
  }
}

set view [lsearch -inline -glob $::env(ADDITIONAL_SLOW_LIBS) */mce_channel_slow.lib]
if {$view eq ""} {
  utl::error FLW 949 "No partition slow view among ADDITIONAL_SLOW_LIBS."
}
set lib [open $view]
set text [read $lib]
close $lib
if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text -> channel_latency]} {
  utl::error FLW 947 "No max_clock_tree_path on clk_core in the partition's slow view."
}
set sdc [open $::env(TOP_SDC_FILE)]
set text [read $sdc]
close $sdc
if {![regexp -line {^set_timing_derate -late ([0-9.]+) -cell_delay$} $text -> late_derate]} {
  utl::error FLW 950 "No late cell derate in $::env(TOP_SDC_FILE)."
}
set channel_latency [expr {$channel_latency * $late_derate}]
set flop_estimate_bias 19.1
proc latest_flop {} {
  set latest 0
  foreach pin [get_pins -hierarchical */CLK] {
    if {![string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
  }
  return $latest
}
proc latest_partition_pin {} {
  set latest 0
  foreach pin [get_pins u_channel_*/clk_core] {
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
  }
  return $latest
}
# Delay chains above the gates
# The tree builder brings its register sinks level with its latest macro sink, the
# partitions' pins with their view latency. The clock gates are register sinks to it, so
# the flops behind them, a gate and a two-level subtree further on, came out about 90 ps
# after the macro level: in run r23 the latest top flop read 637.9 ps at SS on the global-
# route estimate, over the 600 ps insertion limit, behind up to nine delay buffers
# above its gate. The partitions' leaves now set the level instead: with the H-tree at its
# natural depth, a partition's latest leaf is its pin's arrival and the derated view
# latency. Delay buffers on single-load links of the tree builder's chains are taken out,
# nearest the root first, while every register below stays at or after a floor 45 ps ahead
# of that level. The floor leads because the top's flops then spread over some 65 ps above
# it (the chains' steps of about 24 ps and each leaf's own spread, on the tree of run r23)
# and the estimate reads them about 19 ps late (run r18): the routed top flops then lie
# around the partitions' leaves, and the latest of them no later than the latest leaf. The delay loop that follows brings the partitions level
# with the latest top flop if they still trail it.
set register_lead 45.0
estimate_parasitics -placement
set register_floor [expr {[latest_partition_pin] + $channel_latency - $register_lead}]
proc pin_arrival {inst pin} {
  set sta_pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "lib_pin_name == $pin"]
  if {[llength $sta_pin] != 1} {
    utl::error FLW 975 "No timing pin $pin on [$inst getName]."
  }
  return [get_property $sta_pin arrival_max_rise]
}
array unset ::earliest_below
proc earliest_below {net} {
  if {$net eq "NULL"} {
    return inf
  }
  set name [$net getName]
  if {[info exists ::earliest_below($name)]} {
    return $::earliest_below($name)
  }
  set earliest inf
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      set earliest [expr {min($earliest, [pin_arrival $inst CLK])}]
    } elseif {[string match ICG* $master]} {
      set earliest [expr {min($earliest, [earliest_below [[$inst findITerm GCLK] getNet]])}]
    } elseif {[string match BUF* $master]} {
      set earliest [expr {min($earliest, [earliest_below [[$inst findITerm Y] getNet]])}]
    }
  }
  set ::earliest_below($name) $earliest
  return $earliest
}
set links {}
set register_before {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend register_before [pin_arrival $inst CLK]
  }
  if {![string match delaybuf_* [$inst getName]]} continue
  set input [[$inst findITerm A] getNet]
  if {[llength [$input getITerms]] != 2 || [llength [$input getBTerms]] != 0} continue
  set ancestors {}
  set net $input
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} break
    lappend ancestors [[$driver getInst] getName]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  set arrival [pin_arrival $inst A]
  lappend links [list $inst $arrival [expr {[pin_arrival $inst Y] - $arrival}] \
    [earliest_below [[$inst findITerm Y] getNet]] $ancestors]
}
set removed_delay {}
foreach link [lsort -real -index 1 $links] {
  lassign $link buffer arrival delay earliest ancestors
  if {$earliest eq "inf"} continue
  set shift 0.0
  foreach ancestor $ancestors {
    if {[dict exists $removed_delay $ancestor]} {
      set shift [expr {$shift + [dict get $removed_delay $ancestor]}]
    }
  }
  if {$earliest - $shift - $delay < $register_floor} continue
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $buffer} continue
    $iterm disconnect
    $iterm connect $input
  }
  dict set removed_delay [$buffer getName] $delay
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}

# Small gated branches at the late end
# Below each gate the tree builder puts two levels of buffers, even for a gate of eight
# flops, about 55 ps from the gate's output to the flops at SS. Where a gate's branch is no
# more than 16 flops and still lands over 40 ps after the floor once the chains are
# trimmed, its buffers are taken out and the gate, one size up (x2 for 8 flops, x3 for 16),
# drives the flops itself: about 40 ps earlier.
estimate_parasitics -placement
set collapse_after [expr {$register_floor + 40.0}]
set collapsed 0
set collapsed_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match ICGx1_* $master]} continue
  set gate_net [[$inst findITerm GCLK] getNet]
  if {$gate_net eq "NULL"} continue
  set flops {}
  set buffers {}
  set branch_nets {}
  set frontier [list $gate_net]
  set plain 1
  while {$plain && [llength $frontier] > 0} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set sink [$iterm getInst]
      set sink_master [[$sink getMaster] getName]
      if {[string match SDFH* $sink_master]} {
        lappend flops $iterm
      } elseif {[string match BUF* $sink_master] && [[$sink findITerm Y] getNet] ne "NULL"} {
        lappend buffers $sink
        lappend branch_nets [[$sink findITerm Y] getNet]
        lappend frontier [[$sink findITerm Y] getNet]
      } else {
        set plain 0
        break
      }
    }
  }
  if {!$plain || [llength $buffers] == 0 || [llength $flops] == 0 || [llength $flops] > 16} continue
  set latest 0.0
  foreach iterm $flops {
    set latest [expr {max($latest, [pin_arrival [$iterm getInst] CLK])}]
  }
  if {$latest <= $collapse_after} continue
  foreach iterm $flops {
    $iterm disconnect
    $iterm connect $gate_net
  }
  foreach buffer $buffers {
    odb::dbInst_destroy $buffer
  }
  foreach net $branch_nets {
    odb::dbNet_destroy $net
  }
  set size [expr {[llength $flops] <= 8 ? "ICGx2_" : "ICGx3_"}]
  $inst swapMaster [[ord::get_db] findMaster [string map [list ICGx1_ $size] $master]]
  incr collapsed
  incr collapsed_flops [llength $flops]
}
utl::info FLW 976 [format "%d gates of %d flops in all drive their flops directly (latest flop over %.1f ps)" \
  $collapsed $collapsed_flops $collapse_after]

estimate_parasitics -placement
set register_after {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend register_after [pin_arrival $inst CLK]
  }
}
proc spread {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [format "%.1f to %.1f ps, mean %.1f" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
    [expr {$sum / [llength $values]}]]
}
utl::info FLW 973 [format "Register floor %.1f ps (natural partition pin and derated view latency less %.1f ps); %d of %d chain links taken out" \
  $register_floor $register_lead [dict size $removed_delay] [llength $links]]
utl::info FLW 974 "Top flops before [spread $register_before], after [spread $register_after]"

estimate_parasitics -placement
set target [expr {[latest_flop] - $flop_estimate_bias - $channel_latency}]
set delay_count 0
set feed_net $root_net
set root_box [[$block findInst clk_core_root_buffer] getBBox]
while {[latest_partition_pin] < $target - 12.5 && $delay_count < 8} {
  set delay_net [partition_tree_buffer clk_core_partition_delay_$delay_count $feed_net \
    [expr {[$root_box xMax] + $delay_count * 2000}] [$root_box yMin]]
  [[$block findInst clk_core_partition_tree] findITerm A] disconnect
  [[$block findInst clk_core_partition_tree] findITerm A] connect $delay_net
  set feed_net $delay_net
  incr delay_count
  estimate_parasitics -placement
}
utl::info FLW 948 [format "Partition pins by H-tree with %d delay buffers: latest pin %.1f ps, target %.1f ps (latest flop less %.1f ps estimate bias and %.1f ps derated view latency)" \
  $delay_count [latest_partition_pin] $target $flop_estimate_bias $channel_latency]

# SRAM clock branch
# The SRAM port gates get a branch of their own from the root buffer: one buffer at the
# middle of the gates and one at each group of four gates along the spine, with delay
# buffers at the branch's root until the SRAM pins are clocked 20 ps ahead of the earliest
# lane flop. The lead takes part of the SRAM's 50 ps write hold time, and costs the read
# path nothing, since the SRAM's read data has a whole cycle to reach the partition. In
# release 1.0 the gates hung on leaves of the register tree, 20 ps ahead of the mean flop.
# Behind their gates the lanes' staging slots, which drive the write data, are clocked up
# to 37 ps before the mean, and in run r22 the gates, climbing towards that target, all
# landed on the root net of the free register tree, which then trailed by 85 ps.
set lead 20.0
set lane_earliest ""
foreach pin [get_pins -hierarchical */CLK] {
  if {![string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  if {![string match *g_lane* [get_full_name $pin]]} continue
  set arrival [get_property $pin arrival_max_rise]
  if {$lane_earliest eq "" || $arrival < $lane_earliest} {
    set lane_earliest $arrival
  }
}
set sram_target [expr {$lane_earliest - $lead}]

set gate_points {}
foreach entry $::sram_gates {
  set gate [$block findInst [lindex $entry 0]]
  set box [$gate getBBox]
  lappend gate_points [list $gate [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc centre {points} {
  set sx 0
  set sy 0
  foreach point $points {
    incr sx [lindex $point 1]
    incr sy [lindex $point 2]
  }
  return [list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]]
}
set gate_points [lsort -integer -index 1 $gate_points]
lassign [centre $gate_points] x y
set sram_net [partition_tree_buffer clk_core_sram_tree $root_net $x $y]
for {set group 0} {$group < [llength $gate_points]} {incr group 4} {
  set members [lrange $gate_points $group [expr {$group + 3}]]
  lassign [centre $members] x y
  set group_net [partition_tree_buffer clk_core_sram_tree_group_[expr {$group / 4}] $sram_net $x $y]
  foreach member $members {
    [[lindex $member 0] findITerm CLK] connect $group_net
  }
}
proc sram_pin_mean {} {
  set sum 0.0
  set count 0
  foreach entry $::sram_gates {
    foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins [lindex $entry 0]/GCLK]] -filter "direction == input"] {
      set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
      incr count
    }
  }
  return [expr {$sum / $count}]
}
estimate_parasitics -placement
set sram_delays 0
set sram_feed $root_net
while {[sram_pin_mean] < $sram_target - 12.5 && $sram_delays < 16} {
  set delay_net [partition_tree_buffer clk_core_sram_delay_$sram_delays $sram_feed \
    [expr {[$root_box xMax] + $sram_delays * 2000}] [expr {[$root_box yMin] + 2000}]]
  [[$block findInst clk_core_sram_tree] findITerm A] disconnect
  [[$block findInst clk_core_sram_tree] findITerm A] connect $delay_net
  set sram_feed $delay_net
  incr sram_delays
  estimate_parasitics -placement
}
utl::info FLW 934 [format "SRAM branch with %d delay buffers: mean SRAM pin %.1f ps, target %.1f ps (earliest lane flop %.1f ps less %.1f ps)" \
  $sram_delays [sram_pin_mean] $sram_target $lane_earliest $lead]

# Scan chains by clock leaf
source [file join [file dirname [info script]] .. common scan_restitch.tcl]

# The port budgets count from the mean register arrival, which the steps above moved, so the
# SDC is read again before the repair.
read_sdc $::env(TOP_SDC_FILE)
estimate_parasitics -placement

# Repair
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
