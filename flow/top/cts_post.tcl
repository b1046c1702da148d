# After the clock tree of the top

# Register tree
# A register leaf is a tree net whose sinks are all flops. Each leaf buffer is kept with its
# position, and each tree net with the tree net that feeds its driver.
set block [ord::get_db_block]
set leaves {}
set parents {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[$driver getInst] getSourceType] ne "TIMING"} continue
  set buffer [$driver getInst]
  dict set parents [$net getName] [[[$buffer findITerm A] getNet] getName]
  set flops 0
  set others 0
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver || ![$iterm isInputSignal]} continue
    if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      incr flops
    } else {
      incr others
    }
  }
  if {$flops > 0 && $others == 0} {
    set box [$buffer getBBox]
    lappend leaves [list $net [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}

# Only leaves of the free clock qualify. A leaf behind a register group's clock gate is
# clocked only while that group loads, so an SRAM gate hung there would stop with it.
proc tree_source {parents net_name} {
  while {[dict exists $parents $net_name]} {
    set net_name [dict get $parents $net_name]
  }
  return $net_name
}
set free_leaves {}
foreach leaf $leaves {
  set source [[ord::get_db_block] findNet [tree_source $parents [[lindex $leaf 0] getName]]]
  set driver [$source getFirstOutput]
  if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} continue
  lappend free_leaves $leaf
}
utl::info FLW 939 "[llength $free_leaves] of [llength $leaves] register leaves are on the free clock."
set leaves $free_leaves
if {[llength $leaves] == 0} {
  utl::error FLW 933 "No register leaf on the free clock."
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

# SRAM gates onto the register tree
# Each gate first joins the net that feeds the leaf buffer nearest to it, which measures the
# gate's own delay to the SRAM pin. It then may move one or more levels up that leaf's branch,
# to the net from which the SRAM pin is clocked closest to 20 ps ahead of the mean flop. The
# lead takes part of the SRAM's 50 ps write hold time, which would otherwise be met with a
# chain of hold buffers on every write pin, and costs the read path nothing, since the SRAM's
# read data has a whole cycle to reach the partition. The climb stops below any net that
# drives more than four tree cells, because those nets spread over a wide area and a branch
# to a gate would slow their whole subtree.
set lead 20.0
set gates {}
foreach entry $::sram_gates {
  lassign $entry gate_name root_name
  set gate [$block findInst $gate_name]
  set box [$gate getBBox]
  set gate_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set gate_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf net x y
    set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  set feed [$block findNet [dict get $parents [$best getName]]]
  [$gate findITerm CLK] connect $feed
  lappend gates [list $gate $feed]
}
estimate_parasitics -placement

set sum 0.0
set count 0
foreach pin [get_pins -hierarchical */CLK] {
  if {![string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  incr count
}
set target [expr {$sum / $count - $lead}]
utl::info FLW 938 [format "Mean flop clock arrival %.1f ps over %d flops, SRAM target %.1f ps" \
  [expr {$sum / $count}] $count $target]

proc arrival_at {net} {
  set driver [$net getFirstOutput]
  return [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] arrival_max_rise]
}
proc tree_sinks {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      incr count
    }
  }
  return $count
}
foreach entry $gates {
  lassign $entry gate feed
  set gate_name [$gate getName]
  set sram_pin [get_pins -of_objects [get_nets -of_objects [get_pins $gate_name/GCLK]] -filter "direction == input"]
  set gate_delay [expr {[get_property $sram_pin arrival_max_rise] - [arrival_at $feed]}]
  set chosen $feed
  set chosen_miss [expr {abs([arrival_at $feed] + $gate_delay - $target)}]
  set net $feed
  while {[dict exists $parents [$net getName]]} {
    set net [$block findNet [dict get $parents [$net getName]]]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[$driver getInst] getSourceType] ne "TIMING" || [tree_sinks $net] > 4} break
    set miss [expr {abs([arrival_at $net] + $gate_delay - $target)}]
    if {$miss < $chosen_miss} {
      set chosen $net
      set chosen_miss $miss
    }
  }
  [$gate findITerm CLK] disconnect
  [$gate findITerm CLK] connect $chosen
  utl::info FLW 934 [format "%s on %s, gate and wire %.1f ps, SRAM pin %.1f ps from the target" $gate_name \
    [$chosen getName] $gate_delay $chosen_miss]
}
estimate_parasitics -placement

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

# Scan chains by clock leaf
source [file join [file dirname [info script]] .. common scan_restitch.tcl]
estimate_parasitics -placement

# Repair
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
