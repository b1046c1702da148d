# Partition clock balance on the routed top (sourced by eco_vt.tcl, on its extraction)
# The hook runs inside a procedure, so its settings are global variables.
#
# The clock-tree stage sets the partitions' H-tree (cts_post.tcl) so that the latest
# partition leaf, the latest clk_core pin plus the view's max_clock_tree_path, lands within
# 12.5 ps of the latest top flop. It judges this on placement estimates. In run r18 the
# estimate put the latest top flop at 566.4 ps at SS; on the routed wires it read 547.3 ps,
# and the partitions' latest leaves landed 37.8 ps after it. The block's skew, the latest
# partition leaf against the earliest SRAM clock pin, then read 103.1 ps at SS against 100
# (make clock-report).
#
# Part of that is the comparison itself: the view's latency is written without the OCV
# derates (block_views.tcl, abstract.tcl), while the top's arrivals carry the late derate of
# 1.05, so the view's 290.6 ps stood for 305.1 ps. Since release 1.1, cts_post.tcl applies
# the derate and the estimate bias that r18 showed, and this step only trims what remains.
# Here too the view's latency takes the SDC's late derate first.
#
# The same rule is applied here on the extracted wires. While the latest partition leaf is
# more than 12.5 ps after the latest top flop, the H-tree's buffers take the SLVT cell of
# the same size, one level at a time from the root: the delay buffers, the middle buffer,
# the two pair buffers, the four column buffers. The cells keep their footprint and pins,
# so placement and wires stay as they are. Each level moves every pin by the same amount.
#
# Moving the partitions' clock earlier takes hold margin from the paths that leave a
# partition for the top (the SRAM read enable and address at the top of the list, 18.6 ps
# at FF in r18's flat run). A level is undone, and the balance stops, when the worst hold
# slack at the fast corner through the partitions' outputs would fall under 10 ps.

set ::balance_tolerance_ps 12.5
set ::balance_hold_floor_ps 10.0
set ::balance_levels {
  {clk_core_partition_delay_0} {clk_core_partition_delay_1} {clk_core_partition_delay_2}
  {clk_core_partition_delay_3} {clk_core_partition_delay_4} {clk_core_partition_delay_5}
  {clk_core_partition_delay_6} {clk_core_partition_delay_7} {clk_core_partition_tree}
  {clk_core_partition_tree_pair_0 clk_core_partition_tree_pair_1}
  {clk_core_partition_tree_column_0 clk_core_partition_tree_column_1
   clk_core_partition_tree_column_2 clk_core_partition_tree_column_3}
}

# Latency of the partition view behind its clk_core pin at SS, as cts_post.tcl reads it
set view [lsearch -inline -glob $::env(ADDITIONAL_SLOW_LIBS) */mce_channel_slow.lib]
if {$view eq ""} {
  utl::error FLW 955 "No partition slow view among ADDITIONAL_SLOW_LIBS."
}
set lib [open $view]
set text [read $lib]
close $lib
if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text -> ::balance_channel_latency]} {
  utl::error FLW 956 "No max_clock_tree_path on clk_core in the partition's slow view."
}

# The late derate of the top's constraints, which the view's latency leaves out
set sdc [open $::env(TOP_SDC_FILE)]
set text [read $sdc]
close $sdc
if {![regexp -line {^set_timing_derate -late ([0-9.]+) -cell_delay$} $text -> ::balance_late_derate]} {
  utl::error FLW 962 "No late cell derate in $::env(TOP_SDC_FILE)."
}
set ::balance_channel_latency [expr {$::balance_channel_latency * $::balance_late_derate}]

proc balance_latest_top_flop {} {
  set latest 0
  foreach pin [get_pins -hierarchical */CLK] {
    if {![string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
  }
  return $latest
}

proc balance_latest_partition_pin {} {
  set latest 0
  foreach pin [get_pins u_channel_*/clk_core] {
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
  }
  return $latest
}

# Partition outputs that carry timed data into the top: all but the command ports and the
# forwarded clocks, which the views give no arcs
set ::balance_outputs {}
foreach pin [get_pins u_channel_*/*] {
  if {[get_property $pin direction] ne "output"} continue
  if {[regexp {^(col_|row_)} [get_property $pin lib_pin_name]]} continue
  lappend ::balance_outputs $pin
}

proc balance_hold_slack {} {
  set paths [find_timing_paths -path_delay min -through $::balance_outputs -scenes fast \
    -sort_by_slack -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    utl::error FLW 957 "No hold path through the partitions' outputs at the fast corner."
  }
  return [get_property [lindex $paths 0] slack]
}

proc balance_report {label} {
  set ::balance_lateness [expr {[balance_latest_partition_pin] + $::balance_channel_latency \
    - [balance_latest_top_flop]}]
  utl::info FLW 958 [format "%s: latest partition leaf %.1f ps after the latest top flop at SS, hold through the partitions' outputs %.1f ps at FF" \
    $label $::balance_lateness [balance_hold_slack]]
}

set db [ord::get_db]
set block [ord::get_db_block]
balance_report "Partition clock balance as routed"
set ::balance_swapped 0
foreach level $::balance_levels {
  if {$::balance_lateness <= $::balance_tolerance_ps} break
  set instances {}
  foreach name $level {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      lappend instances $inst
    }
  }
  if {![llength $instances]} continue
  set undo {}
  foreach inst $instances {
    set master [$inst getMaster]
    if {![regexp {^(.+_ASAP7_75t_)(L|R)$} [$master getName] -> base]} continue
    set faster [$db findMaster ${base}SL]
    if {$faster eq "NULL" || [$faster getWidth] != [$master getWidth]} {
      utl::warn FLW 959 "[$inst getName] has no SLVT cell of the same size."
      continue
    }
    $inst swapMaster $faster
    lappend undo $inst $master
  }
  if {![llength $undo]} continue
  if {[balance_hold_slack] < $::balance_hold_floor_ps} {
    foreach {inst master} $undo {
      $inst swapMaster $master
    }
    utl::info FLW 960 [format "Level %s undone: hold through the partitions' outputs would fall under %.1f ps at FF." \
      [lindex $level 0] $::balance_hold_floor_ps]
    break
  }
  incr ::balance_swapped [expr {[llength $undo] / 2}]
  balance_report "After [lindex $level 0] and its level to SLVT"
}
utl::info FLW 961 "$::balance_swapped partition clock-tree buffers swapped to SLVT."
