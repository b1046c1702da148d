# Clock insertion delay and skew of the flat block in OpenSTA, one corner a session
source [file join [file dirname [info script]] flat_load.tcl]

set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set limits [dict create clk_core $::env(FLAT_MAX_CORE_INSERTION) clk_col $::env(FLAT_MAX_DIVIDED_INSERTION) \
  clk_row $::env(FLAT_MAX_DIVIDED_INSERTION)]
set partition_skew_limit $::env(FLAT_MAX_PARTITION_SKEW)
set block_skew_limit $::env(FLAT_MAX_BLOCK_SKEW)

if {!$::clock_tree_built} {
  flat_fail "insertion and skew need propagated clocks, and this run has ideal ones"
  flat_stop
}

# Clock-generation flops
# The register behind each divided-clock mux makes a clock, and is not a leaf of clk_core.
set generators {}
foreach partition $partitions {
  foreach mux {u_col_mux u_row_mux} {
    set starts [get_fanin -to [get_pins $partition/u_clock_divider.$mux.u_ao/B2] -flat -startpoints_only]
    if {[llength $starts] != 1} {
      flat_fail "$partition $mux: [llength $starts] registers drive the mux, 1 expected"
    }
    foreach pin $starts {
      dict set generators [get_full_name $pin] $pin
    }
  }
}

# Leaves
# A leaf is a register clock pin or an SRAM clock pin. Its arrival is the late one, with
# the SDC's OCV derate, at the edge that clocks it.
proc region {name} {
  if {[regexp {^(u_channel_\d)/} $name -> partition]} {
    return $partition
  }
  return top
}

# Pins of a cell by their Liberty names, without matching the cell's name as a pattern
proc cell_pins {cell names} {
  set found {}
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] in $names} {
      lappend found $pin
    }
  }
  return $found
}

set leaf_pins [all_registers -clock_pins]
foreach sram [get_cells -hierarchical * -filter "ref_name == fakeregfile_128x64"] {
  lappend leaf_pins {*}[cell_pins $sram {rclk wclk}]
}

set leaves {}
set instance_leaf {}
foreach pin $leaf_pins {
  set name [get_full_name $pin]
  if {[dict exists $generators $name]} continue
  set clocks {}
  foreach clock [get_property $pin clocks] {
    lappend clocks [get_name $clock]
  }
  if {[llength $clocks] != 1} {
    flat_fail "$name is reached by [llength $clocks] clocks ([join $clocks])"
    continue
  }
  set cell [get_cells -of_objects $pin]
  set edge [expr {[regexp {^(DFFL|DLL)} [get_property $cell ref_name]] ? "fall" : "rise"}]
  set arrival [get_property $pin arrival_max_$edge]
  if {![string is double -strict $arrival]} {
    flat_fail "$name has no arrival ($arrival)"
    continue
  }
  set group [regsub {_\d+$} [lindex $clocks 0] ""]
  dict set leaves $name [list $group [region $name] $arrival $cell]
  dict set instance_leaf [get_full_name $cell] $name
}
if {![dict size $leaves]} {
  flat_fail "no clock leaves found"
  flat_stop
}

# Arrival statistics of a set of leaves: count, min, mean, max
proc spread {arrivals} {
  set count [llength $arrivals]
  set sum [tcl::mathop::+ {*}$arrivals]
  return [list $count [tcl::mathfunc::min {*}$arrivals] [expr {$sum / $count}] [tcl::mathfunc::max {*}$arrivals]]
}

set by_group {}
set by_region {}
set by_region_group {}
set all {}
dict for {name leaf} $leaves {
  lassign $leaf group place arrival cell
  dict lappend by_group $group $arrival
  dict lappend by_region $place $arrival
  dict lappend by_region_group "$place $group" $arrival
  lappend all $arrival
}

set report [open $out/clock_report.txt w]
fconfigure $report -buffering line
proc line {text} {
  puts $::report $text
  puts $text
}
line "Clock leaves at $corner, late arrival from the clk_core port (ps)"
line [format "%-22s %7s %8s %8s %8s %8s %8s  %s" where clock leaves min mean max skew verdict]

# Insertion by clock
foreach group {clk_core clk_col clk_row} {
  if {![dict exists $by_group $group]} {
    flat_fail "$corner: no leaves of $group"
    continue
  }
  lassign [spread [dict get $by_group $group]] count low mean high
  set limit [dict get $limits $group]
  set verdict [expr {$high <= $limit ? "PASS" : "FAIL"}]
  line [format "%-22s %7s %8d %8.1f %8.1f %8.1f %8.1f  %s insertion, at most %g" block $group $count $low \
    $mean $high [expr {$high - $low}] $verdict $limit]
  if {$verdict eq "FAIL"} {
    flat_fail "$corner: $group insertion [format %.1f $high] ps, at most $limit"
  }
}

# Skew by partition, all clocks together
foreach place [lsort -dictionary [dict keys $by_region]] {
  foreach group {clk_core clk_col clk_row} {
    if {![dict exists $by_region_group "$place $group"]} continue
    lassign [spread [dict get $by_region_group "$place $group"]] count low mean high
    line [format "%-22s %7s %8d %8.1f %8.1f %8.1f %8.1f" $place $group $count $low $mean $high [expr {$high - $low}]]
  }
  lassign [spread [dict get $by_region $place]] count low mean high
  set skew [expr {$high - $low}]
  if {$place eq "top"} {
    line [format "%-22s %7s %8d %8.1f %8.1f %8.1f %8.1f  within the block figure" $place all $count $low $mean \
      $high $skew]
    continue
  }
  set verdict [expr {$skew <= $partition_skew_limit ? "PASS" : "FAIL"}]
  line [format "%-22s %7s %8d %8.1f %8.1f %8.1f %8.1f  %s skew, at most %g" $place all $count $low $mean $high \
    $skew $verdict $partition_skew_limit]
  if {$verdict eq "FAIL"} {
    flat_fail "$corner: $place skew [format %.1f $skew] ps, at most $partition_skew_limit"
  }
}
if {[llength [dict keys $by_region u_channel_*]] != [llength $partitions]} {
  flat_fail "$corner: leaves found in [llength [dict keys $by_region u_channel_*]] partitions of [llength $partitions]"
}

# Divider flops, for the record
foreach partition $partitions {
  set arrivals {}
  dict for {name pin} $generators {
    if {[region $name] eq $partition} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  if {[llength $arrivals]} {
    lassign [spread $arrivals] count low mean high
    line [format "%-22s %7s %8d %8.1f %8.1f %8.1f %8.1f  clock-generation flops, not leaves" $partition divider \
      $count $low $mean $high [expr {$high - $low}]]
  }
}

# Skew across the block
lassign [spread $all] count low mean high
set skew [expr {$high - $low}]
set verdict [expr {$skew <= $block_skew_limit ? "PASS" : "FAIL"}]
line [format "%-22s %7s %8d %8.1f %8.1f %8.1f %8.1f  %s skew, at most %g" block all $count $low $mean $high $skew \
  $verdict $block_skew_limit]
if {$verdict eq "FAIL"} {
  flat_fail "$corner: block skew [format %.1f $skew] ps, at most $block_skew_limit"
}

# Crossings from clk_core to the divided clocks
# Each register on a divided clock is paired with every clk_core register in the fan-in of
# its D pin. The difference is the capture arrival less the launch arrival.
line ""
line [format "%-22s %7s %8s %8s %8s  %s" crossings captures pairs "min" "max" verdict]
set pairs_file [open $out/crossings.txt w]
fconfigure $pairs_file -buffering line
foreach partition $partitions {
  set captures 0
  set differences {}
  dict for {name leaf} $leaves {
    lassign $leaf group place capture_arrival cell
    if {$place ne $partition || $group eq "clk_core"} continue
    set instance [get_full_name $cell]
    set data [cell_pins $cell D]
    if {[llength $data] != 1} {
      flat_fail "$name: a divided-clock leaf without a D pin"
      continue
    }
    incr captures
    foreach start [get_fanin -to $data -flat -startpoints_only] {
      if {[$start is_top_level_port]} continue
      set launch_instance [get_full_name [get_cells -of_objects $start]]
      if {![dict exists $instance_leaf $launch_instance]} continue
      lassign [dict get $leaves [dict get $instance_leaf $launch_instance]] launch_group launch_place launch_arrival
      if {$launch_group ne "clk_core"} continue
      set difference [expr {$capture_arrival - $launch_arrival}]
      lappend differences $difference
      puts $pairs_file [format "%8.1f %s -> %s" $difference $launch_instance $instance]
    }
  }
  if {![llength $differences]} {
    flat_fail "$corner: $partition has no register pair from clk_core to a divided clock"
    continue
  }
  set low [tcl::mathfunc::min {*}$differences]
  set high [tcl::mathfunc::max {*}$differences]
  set worst [expr {max(abs($low), abs($high))}]
  set verdict [expr {$worst <= $partition_skew_limit ? "PASS" : "FAIL"}]
  line [format "%-22s %7d %8d %8.1f %8.1f  %s, at most %g either way" $partition $captures [llength $differences] \
    $low $high $verdict $partition_skew_limit]
  if {$verdict eq "FAIL"} {
    flat_fail "$corner: $partition crossing skew [format %.1f $worst] ps, at most $partition_skew_limit"
  }
}
close $pairs_file
close $report

if {[llength $flat_failures]} {
  flat_stop
}
puts "CLOCKS PASS: $corner"
exit 0
