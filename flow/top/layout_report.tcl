# Slack, clock tree, routing and size of the top at one corner, after the tree, global route or final
# The Makefile runs this once for each corner, with CORNERS set to that corner alone.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(TOP_STAGE)
set corner $::env(CORNERS)

read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)

# Parasitics of the stage
switch $stage {
  4_cts {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set source "placement parasitics, clock wire as M5"
  }
  5_1_grt {
    if {![grt::have_routes]} {
      utl::error FLW 940 "$stage.odb holds no global routes."
    }
    estimate_parasitics -global_routing
    set source "global route parasitics"
  }
  6_final {
    read_spef $::env(RESULTS_DIR)/6_final.spef
    set source "extracted parasitics (6_final.spef)"
  }
  default {
    utl::error FLW 941 "No parasitics known for stage $stage."
  }
}

set summary [open $::env(REPORTS_DIR)/${stage}_${corner}_summary.txt w]
proc line {text} {
  global summary
  puts $summary $text
  puts $text
}
line "$stage at $corner, propagated clocks, $source"

# Slack
# Path ends live only until the next search, so each is read at once.
foreach {check side} {setup max hold min} {
  set paths [find_timing_paths -path_delay $side -sort_by_slack]
  if {[llength $paths] == 0} {
    utl::error FLW 942 "No $check path at $corner."
  }
  set worst [get_property [lindex $paths 0] slack]
  set endpoint [get_full_name [get_property [lindex $paths 0] endpoint]]
  line [format "%s: worst slack %.1f ps, TNS %.1f ps, at %s" $check $worst \
    [sta::time_sta_ui [sta::total_negative_slack_cmd $side]] $endpoint]
}

# Clock sinks
# A partition's flops are clocked at its clk_core pin plus the latency that its view gives, the
# rising max_clock_tree_path of clk_core, which is also what the tree builder balances. The
# view's min_clock_tree_path is the partition's own spread and is printed beside it.
set view ""
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  if {[string match *mce_channel_*.lib $lib]} {
    set view $lib
  }
}
if {$view eq ""} {
  utl::error FLW 943 "No partition view among the $corner libraries."
}
set handle [open $view]
set text [read $handle]
close $handle

# Index of the brace that closes the group opened at or after start
proc group_end {text start} {
  set depth 0
  set length [string length $text]
  for {set index [string first "\{" $text $start]} {$index < $length} {incr index} {
    switch -- [string index $text $index] {
      "\{" { incr depth }
      "\}" {
        incr depth -1
        if {$depth == 0} {
          return $index
        }
      }
    }
  }
  utl::error FLW 944 "Unbalanced braces in the partition view."
}

if {![regexp {time_unit\s*:\s*"1(ns|ps)"} $text -> unit]} {
  utl::error FLW 949 "$view gives no time_unit of 1ns or 1ps."
}
set scale [expr {$unit eq "ns" ? 1000.0 : 1.0}]
if {![regexp -indices {pin\s*\(\s*"?clk_core"?\s*\)} $text found]} {
  utl::error FLW 950 "$view has no clk_core pin."
}
set pin_text [string range $text [lindex $found 0] [group_end $text [lindex $found 1]]]
set view_latency {}
set start 0
while {[regexp -indices -start $start {timing\s*\(\s*\)\s*\{} $pin_text found]} {
  set end [group_end $pin_text [lindex $found 0]]
  set timing [string range $pin_text [lindex $found 0] $end]
  set start $end
  if {[regexp {timing_type\s*:\s*"?(min|max)_clock_tree_path} $timing -> side] &&
      [regexp {cell_rise\s*\([^)]*\)\s*\{\s*values\s*\(\s*"([^",]+)"} $timing -> value]} {
    dict set view_latency $side [expr {$value * $scale}]
  }
}
if {![dict exists $view_latency max]} {
  utl::error FLW 951 "$view gives clk_core no rising max_clock_tree_path."
}
set latency [dict get $view_latency max]
line [format "partition view: clk_core latency %.1f ps, its own earliest flop at %s ps (%s)" $latency \
  [expr {[dict exists $view_latency min] ? [format %.1f [dict get $view_latency min]] : "none given"}] \
  [file tail $view]]

# Clock arrivals
# Each sink counts at the middle of its early and late arrival of the rising edge, and
# insertion is the latest late arrival.
set groups {flops {} gates {} srams {} partitions {}}
set insertion 0.0
set insertion_pin ""
foreach pin [get_pins -hierarchical {*/CLK */rclk */wclk */clk_core}] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  set port [get_property $pin lib_pin_name]
  switch -glob -- $cell {
    SDFH* - DFF* { set group flops }
    ICG* { set group gates }
    fakeregfile_128x64 { set group srams }
    mce_channel {
      if {$port ne "clk_core"} continue
      set group partitions
    }
    default continue
  }
  set minimum [get_property $pin arrival_min_rise]
  set maximum [get_property $pin arrival_max_rise]
  if {![string is double -strict $minimum] || ![string is double -strict $maximum]} {
    utl::error FLW 945 "No clock arrival at [get_full_name $pin]."
  }
  if {$group eq "partitions"} {
    set minimum [expr {$minimum + $latency}]
    set maximum [expr {$maximum + $latency}]
  }
  dict lappend groups $group [list [expr {($minimum + $maximum) / 2}] [get_full_name $pin]]
  if {$maximum > $insertion} {
    set insertion $maximum
    set insertion_pin [get_full_name $pin]
  }
}
set names {flops "top flops" gates "SRAM clock gates" srams "SRAM clock pins" partitions "partition flops"}
set block_sinks {}
foreach group {flops gates srams partitions} {
  set sinks [lsort -real -index 0 [dict get $groups $group]]
  if {[llength $sinks] == 0} {
    utl::error FLW 946 "No [dict get $names $group] on the clock."
  }
  set sum 0.0
  foreach sink $sinks {
    set sum [expr {$sum + [lindex $sink 0]}]
  }
  line [format "%s: %d, arrival %.1f to %.1f ps, mean %.1f (earliest %s, latest %s)" [dict get $names $group] \
    [llength $sinks] [lindex $sinks 0 0] [lindex $sinks end 0] [expr {$sum / [llength $sinks]}] \
    [lindex $sinks 0 1] [lindex $sinks end 1]]
  if {$group ne "gates"} {
    lappend block_sinks {*}$sinks
  }
}
set block_sinks [lsort -real -index 0 $block_sinks]
line [format "clk_core insertion %.1f ps (late, %s), skew %.1f ps over flops, SRAM pins and partition flops" \
  $insertion $insertion_pin [expr {[lindex $block_sinks end 0] - [lindex $block_sinks 0 0]}]]

# Routing figures from the stage logs
proc last_match {file pattern} {
  if {![file exists $file]} {
    utl::error FLW 947 "$file is missing."
  }
  set handle [open $file]
  set found ""
  while {[gets $handle text] >= 0} {
    if {[regexp $pattern $text -> value]} {
      set found $value
    }
  }
  close $handle
  if {$found eq ""} {
    utl::error FLW 948 "No line matching '$pattern' in $file."
  }
  return $found
}
if {$stage in {5_1_grt 6_final}} {
  set overflow [last_match $::env(LOG_DIR)/5_1_grt.log {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)}]
  line "global route overflow: $overflow"
}
if {$stage eq "6_final"} {
  set violations [last_match $::env(LOG_DIR)/5_2_route.log {Number of violations = (\d+)}]
  line "detailed route violations: $violations"
}

# Size
set block [ord::get_db_block]
set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match {TAPCELL*} [$master getName]] && ![string match {FILLER*} [$master getName]] &&
            ![string match {DECAP*} [$master getName]]} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set die [$block getDieArea]
line [format "cells: %d (taps and fill left out), %.1f um2; die %.2f x %.2f um; core utilization %.1f%% with macros" \
  $cells [expr {$cell_area / 1e6}] [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]] \
  [expr {100.0 * ($cell_area + $macro_area) / (double([$core dx]) * [$core dy])}]]
close $summary

# Binding paths
set prefix $::env(REPORTS_DIR)/${stage}_$corner
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -format end > ${prefix}_setup_endpoints.txt
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} > ${prefix}_setup_paths.txt
report_checks -path_delay min -group_path_count 30 -endpoint_path_count 1 -format end > ${prefix}_hold_endpoints.txt
report_checks -path_delay min -group_path_count 5 -fields {fanout capacitance slew} > ${prefix}_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > ${prefix}_electrical.txt
