# Placement summary of the top: slack by corner, binding paths, size and layout
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TOP_STAGE).odb 2_floorplan.sdc
estimate_parasitics -placement

set stage $::env(TOP_STAGE)
set summary [open $::env(REPORTS_DIR)/${stage}_summary.txt w]
proc line {text} {
  global summary
  puts $summary $text
  puts $text
}

# Timing
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
line "$stage, ideal clocks, placement parasitics"
# Path ends live only until the next search, so each slack is read at once.
set setup_slack [get_property [lindex [find_timing_paths -scenes slow -path_delay max -sort_by_slack] 0] slack]
set hold_slack [get_property [lindex [find_timing_paths -scenes fast -path_delay min -sort_by_slack] 0] slack]
line [format "setup worst slack at slow: %.1f ps, TNS %.1f ps" $setup_slack \
  [sta::total_negative_slack_scene_cmd $slow max]]
line [format "hold worst slack at fast: %.1f ps, TNS %.1f ps" $hold_slack \
  [sta::total_negative_slack_scene_cmd $fast min]]

# Size
# Taps are counted apart. Port, tie and repair buffers are part of the top's cells.
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set cell_area 0.0
set macro_area 0.0
set cells 0
set taps 0
set slvt 0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set name [$master getName]
  if {[string match TAPCELL* $name]} {
    incr taps
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
  if {[string match SDFH* $name]} {
    incr flops
  }
}
line [format "cells: %d against 15000 planned (%.0f%%), %d scan flops, %d taps" \
  $cells [expr {100.0 * $cells / 15000}] $flops $taps]
line [format "SLVT: %d (%.1f%% of cells)" $slvt [expr {100.0 * $slvt / $cells}]]
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
line [format "cell area: %.1f um2, utilization %.1f%% (cells, taps and macros over the core)" \
  [expr {$cell_area / 1e6}] [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
line [format "rows: %.1f um2, %.1f%% filled by cells and taps" [expr {$row_area / 1e6}] \
  [expr {100.0 * $cell_area / $row_area}]]

# Units
# Flattening keeps a unit's name on its registers only, so they stand for the unit. The
# stream ports and the mapper's shared part should sit at the west end of the band, each
# mapper lane by its own SRAM, and the arbiter at the centre.
set die [$block getDieArea]
set units {}
foreach unit {u_stream_port_0 u_stream_port_1 u_address_mapper u_config_unit u_power_arbiter u_clock_reset} {
  lappend units $unit "$unit.*"
}
for {set lane 0} {$lane < 8} {incr lane} {
  lappend units "mapper lane $lane" [format {u_address_mapper.g_lane\\\[%d\\\].*} $lane]
}
foreach {unit pattern} $units {
  set count 0
  set sum_x 0.0
  set sum_y 0.0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match $pattern $name]} continue
    if {$unit eq "u_address_mapper" && [string match {u_address_mapper.g_lane*} $name]} continue
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr count
  }
  if {$count == 0} {
    line "$unit: no cells"
    continue
  }
  line [format "%s: %d named cells, centre at %.0f%% of the width, %.0f%% of the height" $unit $count \
    [expr {100.0 * $sum_x / $count / [$die dx]}] [expr {100.0 * $sum_y / $count / [$die dy]}]]
}

close $summary

# Binding paths
set prefix $::env(REPORTS_DIR)/$stage
report_checks -scenes slow -path_delay max -group_path_count 30 -endpoint_path_count 1 -format end \
  > ${prefix}_setup_endpoints.txt
report_checks -scenes slow -path_delay max -group_path_count 5 -fields {fanout capacitance slew} \
  > ${prefix}_setup_paths.txt
report_checks -scenes fast -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end \
  > ${prefix}_hold_endpoints.txt
report_checks -scenes fast -path_delay min -group_path_count 3 -fields {fanout capacitance slew} \
  > ${prefix}_hold_paths.txt

# Outer edge feedthrough
# The partition's command budgets leave 40 ps for the top from its outer pin to the port.
# The partition pins get an input delay in this session only, to time the top's part.
set_input_delay 0 [get_pins {u_channel_*/row_cmd[*] u_channel_*/col_cmd[*] u_channel_*/col_tag[*]}]
set worst 0.0
set worst_port ""
foreach port [get_ports {row_cmd_* col_cmd_* col_tag_*}] {
  set name [get_name $port]
  regexp {^(\w+)_(\d)(.*)$} $name -> base channel bit
  set pin [get_pins u_channel_$channel/$base$bit]
  set path [lindex [find_timing_paths -from $pin -to $port -unconstrained -path_delay max] 0]
  if {[llength $path] == 0} {
    error "no path from [get_full_name $pin] to $name"
  }
  set delay [get_property [lindex [get_property $path points] end] arrival]
  if {$delay > $worst} {
    set worst $delay
    set worst_port $name
  }
}
set summary [open $::env(REPORTS_DIR)/${stage}_summary.txt a]
line [format "outer edge feedthrough: worst %.1f ps (%s)" $worst $worst_port]
close $summary
